// ============================================================================
// sre_packer.sv : builds sync messages into the retransmit window
// ============================================================================

module sre_packer
  import sre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // staging FIFO
  input  logic         stg_valid,
  output logic         stg_ready,
  input  logic [127:0] stg_data,

  // retransmit window (only the low seven bits of oldest_seq take part)
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  oldest_seq,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  build_seq,
  output logic         window_write,
  output logic [8:0]   window_address,
  output logic [127:0] window_data,
  input  logic         window_write_done,
  input  logic         send_waiting,
  output logic         close_valid,
  output logic [3:0]   close_count
);

  localparam int IdleLimit = 4;

  // --------------------------------------------------------------------------
  // Input buffer
  // --------------------------------------------------------------------------

  // Two entries keep stg_ready a register output at one record per cycle.
  logic [1:0]   buffer_count;
  logic         write_pointer;
  logic         read_pointer;
  logic         buffer_push;
  logic         buffer_pop;
  logic [127:0] entry [2];

  assign stg_ready   = buffer_count != 2'd2;
  assign buffer_push = stg_valid & stg_ready;
  assign buffer_pop  = window_write_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count  <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      buffer_count  <= buffer_count + {1'b0, buffer_push} - {1'b0, buffer_pop};
      write_pointer <= write_pointer ^ buffer_push;
      read_pointer  <= read_pointer ^ buffer_pop;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic         entry_enable;
    logic         entry_clk;
    logic [127:0] value;

    assign entry_enable = (buffer_push & (write_pointer == 1'(i))) | ~rst_n;

    sre_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (entry_enable),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= stg_data;
      end
    end

    assign entry[i] = value;
  end

  // --------------------------------------------------------------------------
  // Admission and window write
  // --------------------------------------------------------------------------

  logic [2:0] record_count;
  logic [6:0] outstanding;
  logic       admitted;

  // Sequences in the window span at most 64, so seven bits of the
  // difference are exact.
  assign outstanding = build_seq[6:0] - oldest_seq[6:0];
  assign admitted    = outstanding < 7'(MaxOutstanding);

  assign window_write   = (buffer_count != 2'd0) & admitted;
  assign window_address = {build_seq[5:0], record_count};
  assign window_data    = entry[read_pointer];

  // --------------------------------------------------------------------------
  // Message close
  // --------------------------------------------------------------------------

  logic       open;
  logic [2:0] idle_cycles;
  logic       idle;
  logic       close_full;
  logic       close_idle;

  assign open       = record_count != 3'd0;
  assign idle       = ~stg_valid & (buffer_count == 2'd0);
  assign close_full = window_write_done & (record_count == 3'd7);
  // A short message stays open while an earlier message waits to be sent
  // or the MAC holds ha_tx_ready low, because closing it would not send it
  // any sooner and a backlog behind a slow link then leaves in full messages.
  assign close_idle = open & (idle_cycles == 3'(IdleLimit)) & ~send_waiting;

  assign close_valid = close_full | close_idle;
  assign close_count = close_full ? 4'(MaxRecords) : {1'b0, record_count};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_cycles <= '0;
    end else if (!idle) begin
      idle_cycles <= '0;
    end else if (idle_cycles != 3'(IdleLimit)) begin
      idle_cycles <= idle_cycles + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_seq    <= '0;
      record_count <= '0;
    end else if (close_valid) begin
      build_seq    <= build_seq + 16'd1;
      record_count <= '0;
    end else if (window_write_done) begin
      record_count <= record_count + 3'd1;
    end
  end

endmodule
