// ============================================================================
// sre_ingress.sv : event edge register and ingress FIFO
// ============================================================================

module sre_ingress
  import sre_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ram_rst_n,
  input  logic          scan_en,

  // flow pipeline
  input  logic          ev_valid,
  output logic          ev_ready,
  input  logic [127:0]  ev_data,
  input  logic          accept_en,

  // coalesce
  output logic          evq_valid,
  input  logic          evq_ready,
  output logic [127:0]  evq_data,

  output logic          cnt_event_in,

  // BIST broadcast
  input  logic          bist_sel,
  input  logic          bist_ce,
  input  logic          bist_we,
  input  logic [7:0]    bist_addr,
  input  logic          bist_bg,
  input  logic          bist_clear,
  output logic [1:0]    bist_fail
);

  // ---------------------------------------------------------------------------
  // Edge register
  // ---------------------------------------------------------------------------

  logic         ready_q;
  logic         accept;
  logic         keep;
  logic         event_q;
  logic [127:0] event_data_q;

  // ev_ready also falls with rst_n itself, so no event is taken at the first
  // edge of a reset.
  assign ev_ready = ready_q & rst_n;
  assign accept   = ev_valid & ev_ready;
  assign keep     = accept & (record_op(ev_data) != OpNone);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q      <= 1'b0;
      event_data_q <= '0;
      cnt_event_in <= 1'b0;
    end else begin
      event_q      <= keep;
      event_data_q <= ev_data;
      cnt_event_in <= accept;
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO pointers
  // ---------------------------------------------------------------------------

  logic [6:0] write_addr;
  logic [6:0] read_addr;
  logic [7:0] stored;
  logic       read;

  logic [7:0] stored_next;

  always_comb begin
    stored_next = stored;
    if (event_q) begin
      stored_next = stored_next + 8'd1;
    end
    if (read) begin
      stored_next = stored_next - 8'd1;
    end
  end

  // Fewer than four free entries drops ev_ready. The event taken at this edge
  // is counted by choosing between two precomputed compares, to keep ev_valid
  // off the adder.
  logic room_taken;
  logic room_idle;

  assign room_taken = stored_next <= 8'd123;
  assign room_idle  = stored_next <= 8'd124;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_addr <= '0;
      read_addr  <= '0;
      stored     <= '0;
      ready_q    <= 1'b0;
    end else begin
      if (event_q) begin
        write_addr <= write_addr + 7'd1;
      end
      if (read) begin
        read_addr <= read_addr + 7'd1;
      end
      stored  <= stored_next;
      ready_q <= accept_en & (keep ? room_taken : room_idle);
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO macros
  // ---------------------------------------------------------------------------

  logic [127:0] read_data;

  sre_ram_2p_128x64 u_fifo_lo (
    .clk        (clk),
    .ram_rst_n  (ram_rst_n),
    .scan_en    (scan_en),
    .we         (event_q),
    .waddr      (write_addr),
    .wdata      (event_data_q[63:0]),
    .re         (read),
    .raddr      (read_addr),
    .rdata      (read_data[63:0]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[FailFifoLow])
  );

  sre_ram_2p_128x64 u_fifo_hi (
    .clk        (clk),
    .ram_rst_n  (ram_rst_n),
    .scan_en    (scan_en),
    .we         (event_q),
    .waddr      (write_addr),
    .wdata      (event_data_q[127:64]),
    .re         (read),
    .raddr      (read_addr),
    .rdata      (read_data[127:64]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[FailFifoHigh])
  );

  // ---------------------------------------------------------------------------
  // Prefetch buffer
  // ---------------------------------------------------------------------------

  // Three slots cover the two-cycle read latency. A read is issued on
  // registered occupancy only, so evq_ready never reaches the macro pins.
  logic         read_1;
  logic         read_2;
  logic [2:0]   held;
  logic [127:0] buffer [3];
  logic         pop;
  logic [2:0]   pending;

  assign pop     = held[0] & evq_ready;
  assign pending = 3'(held[0]) + 3'(held[1]) + 3'(held[2]) + 3'(read_1) + 3'(read_2);
  assign read    = (stored != '0) & (pending < 3'd3);

  // shift on pop, then land
  logic [2:0]   shifted;
  logic [2:0]   land;

  assign shifted = pop ? {1'b0, held[2:1]} : held;

  for (genvar i = 0; i < 3; i++) begin : g_land
    if (i == 0) begin : g_first
      assign land[i] = read_2 & ~shifted[0];
    end else begin : g_rest
      assign land[i] = read_2 & ~shifted[i] & shifted[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_1 <= 1'b0;
      read_2 <= 1'b0;
      held   <= '0;
      buffer <= '{default: '0};
    end else begin
      read_1 <= read;
      read_2 <= read_1;
      held   <= shifted | land;
      if (land[0]) begin
        buffer[0] <= read_data;
      end else if (pop) begin
        buffer[0] <= buffer[1];
      end
      if (land[1]) begin
        buffer[1] <= read_data;
      end else if (pop) begin
        buffer[1] <= buffer[2];
      end
      if (land[2]) begin
        buffer[2] <= read_data;
      end
    end
  end

  assign evq_valid = held[0];
  assign evq_data  = buffer[0];

endmodule
