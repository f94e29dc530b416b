// ============================================================================
// sre_ord_window.sv : session IDs of live local events
// ============================================================================

module sre_ord_window #(
  parameter int ORD_DEPTH = 64                      // 32 to 96
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          ord_push,
  input  logic [23:0]                   ord_sid,
  input  logic                          ord_pop,
  input  logic [7:0]                    ord_count,

  output logic [ORD_DEPTH*24-1:0]       entry_sid,
  output logic [ORD_DEPTH-1:0]          entry_valid,
  output logic [ORD_DEPTH-1:0]          entry_write,
  output logic                          push_valid,
  output logic [23:0]                   push_sid,
  output logic                          push_evict,
  output logic                          hold,

  output logic                          resync,
  output logic                          overflow
);

  localparam int IndexBits = $clog2(ORD_DEPTH);
  localparam int CountBits = $clog2(ORD_DEPTH + 1);

  localparam logic [IndexBits-1:0] LastIndex = IndexBits'(ORD_DEPTH - 1);
  localparam logic [CountBits-1:0] FullCount = CountBits'(ORD_DEPTH);

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  // Pushes and pops are taken one cycle late, together, so their order holds.
  logic        push_q;
  logic [23:0] sid_q;
  logic        pop_q;
  logic [7:0]  count_q;
  logic        first_q;
  logic        load_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_q  <= 1'b0;
      sid_q   <= '0;
      pop_q   <= 1'b0;
      count_q <= '0;
      first_q <= 1'b1;
      load_q  <= 1'b0;
    end else begin
      push_q  <= ord_push;
      sid_q   <= ord_sid;
      pop_q   <= ord_pop;
      count_q <= ord_count;
      first_q <= 1'b0;
      load_q  <= first_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Occupancy and overflow count
  // ---------------------------------------------------------------------------

  logic [IndexBits-1:0] oldest;
  logic [IndexBits-1:0] tail;
  logic [CountBits-1:0] live;
  logic [7:0]           spill;
  logic                 resync_q;
  logic                 hold_q;
  logic                 overflow_q;

  // The first registered cycle after reset carries the live count at reset.
  logic [7:0] spill_base;
  logic       pop_spill;
  logic       pop_entry;
  logic       evict;

  assign spill_base = load_q ? count_q : spill;
  assign pop_spill  = pop_q & (spill_base != '0);
  assign pop_entry  = pop_q & (spill_base == '0) & (live != '0);
  assign evict      = push_q & (live == FullCount) & ~pop_entry;

  logic [7:0]           spill_next;
  logic [CountBits-1:0] live_next;
  logic                 resync_next;

  always_comb begin
    spill_next = spill_base;
    if (pop_spill) begin
      spill_next = spill_next - 8'd1;
    end
    if (evict) begin
      spill_next = spill_next + 8'd1;
    end

    live_next = live;
    if (pop_entry) begin
      live_next = live_next - 1'b1;
    end
    if (push_q && !evict) begin
      live_next = live_next + 1'b1;
    end
  end

  assign resync_next = resync_q & (first_q | (spill_next != '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest     <= '0;
      tail       <= '0;
      live       <= '0;
      spill      <= '0;
      resync_q   <= 1'b1;
      hold_q     <= 1'b1;
      overflow_q <= 1'b0;
    end else begin
      if (pop_entry || evict) begin
        oldest <= (oldest == LastIndex) ? '0 : oldest + 1'b1;
      end
      if (push_q) begin
        tail <= (tail == LastIndex) ? '0 : tail + 1'b1;
      end
      live       <= live_next;
      spill      <= spill_next;
      resync_q   <= resync_next;
      hold_q     <= resync_next | (spill_next != '0);
      overflow_q <= ~resync_next & (spill_next != '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < ORD_DEPTH; i++) begin : g_entry
    logic        write;
    logic        gclk;
    logic [23:0] sid;
    logic        valid;

    assign write = push_q & (tail == IndexBits'(i));

    sre_clock_gate u_gate (
      .clk     (clk),
      .enable  (write | ~rst_n),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        sid <= '0;
      end else begin
        sid <= sid_q;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else if (write) begin
        valid <= 1'b1;
      end else if (pop_entry && oldest == IndexBits'(i)) begin
        valid <= 1'b0;
      end
    end

    assign entry_sid[i*24 +: 24] = sid;
    assign entry_valid[i]        = valid;
    assign entry_write[i]        = write;
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign push_valid = push_q;
  assign push_sid   = sid_q;
  assign push_evict = evict;
  assign hold       = hold_q;
  assign resync     = resync_q;
  assign overflow   = overflow_q;

endmodule
