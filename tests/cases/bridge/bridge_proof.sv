// ============================================================================
// bridge_proof.sv : bridge transfers against core and fabric resets
// ============================================================================

// One solver step is one instant at which either clock or both rise. Time
// is counted in units of a ninth of a nanosecond, so that both specified
// periods are whole numbers of units. Each clock rises on a grid of its
// period from a free phase, and each edge may stand up to Jitter units off
// its grid point. A grid may slip by one unit once in SlipCycles periods.
module timed_clock #(
  parameter int Period     = 10,
  parameter int Jitter     = 1,
  parameter int SlipCycles = 0
) (
  input  logic [5:0]        start,
  input  logic signed [3:0] skew_next,
  input  logic signed [1:0] slip_next,
  input  logic [5:0]        advance,
  output logic [5:0]        left,
  output logic              rising
);

  logic              started = 1'b0;
  logic signed [3:0] skew = '0;
  logic [5:0]        since_slip = '0;
  logic              slip_allowed;
  logic              due;

  assign slip_allowed = SlipCycles != 0 && since_slip >= SlipCycles;
  assign due          = left == advance;

  always @* begin
    if (!started) begin
      assume (start >= 6'd1 && start <= Period);
    end
    assume (skew_next >= -Jitter && skew_next <= Jitter);
    assume (slip_next >= -2'sd1 && slip_next <= 2'sd1);
    if (!slip_allowed) begin
      assume (slip_next == 2'sd0);
    end
  end

  // left counts the units from this step to the clock's next edge
  initial rising = 1'b0;
  always @($global_clock) begin
    started <= 1'b1;
    if (!started) begin
      left <= start;
    end else begin
      rising <= due;
      if (due) begin
        skew <= skew_next;
        left <= 6'(Period + slip_next + skew_next - skew);
        if (slip_next != 2'sd0) begin
          since_slip <= '0;
        end else if (since_slip != 6'd63) begin
          since_slip <= since_slip + 6'd1;
        end
      end else begin
        left <= left - advance;
      end
    end
  end

endmodule

// Every input is free at every step once the power-on reset is over.
// AccessTimes adds the bounded checks of the access times, which hold at
// the specified hclk grid of 18 units only. WritesOnly restricts the master
// to writes, for a counterexample that a bench sees at the registers.
module bridge_proof #(
  parameter int HclkPeriod  = 18,
  parameter bit AccessTimes = 1'b0,
  parameter bit WritesOnly  = 1'b0
) (
  input logic        rst_n,
  input logic        hresetn,
  input logic        hsel,
  input logic [11:0] haddr,
  input logic [1:0]  htrans,
  input logic        hwrite,
  input logic [2:0]  hsize,
  input logic [31:0] hwdata_next,
  input logic        hready,
  input logic [31:0] read_value
);

  localparam int         ClkPeriod  = 10;
  localparam int         ResetEdges = 4;
  localparam logic [2:0] SizeWord   = 3'b010;

  // An access whose address phase comes at least this many hclk edges after
  // both resets were last low is served with OKAY
  localparam int Settled = 6;

  logic        clk;
  logic        hclk;
  logic [5:0]  clk_left;
  logic [5:0]  hclk_left;
  logic [5:0]  advance;
  logic [2:0]  clk_edges = '0;
  logic [2:0]  hclk_edges = '0;
  logic        powered;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic [31:0] hwdata;
  logic        core_rst_n;
  logic        reg_valid;
  logic        reg_write;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The next step is the nearer of the two next edges
  assign advance = clk_left < hclk_left ? clk_left : hclk_left;

  timed_clock #(
    .Period (ClkPeriod)
  ) u_clk (
    .start     (),
    .skew_next (),
    .slip_next (),
    .advance   (advance),
    .left      (clk_left),
    .rising    (clk)
  );

  timed_clock #(
    .Period     (HclkPeriod),
    .SlipCycles (16)
  ) u_hclk (
    .start     (),
    .skew_next (),
    .slip_next (),
    .advance   (advance),
    .left      (hclk_left),
    .rising    (hclk)
  );

  // ==========================================================================
  // Power-on reset
  // ==========================================================================

  always @($global_clock) begin
    if (clk && clk_edges != 3'd7) begin
      clk_edges <= clk_edges + 3'd1;
    end
    if (hclk && hclk_edges != 3'd7) begin
      hclk_edges <= hclk_edges + 3'd1;
    end
  end

  assign powered = clk_edges >= ResetEdges && hclk_edges >= ResetEdges;

  always @* begin
    if (!powered) begin
      assume (!rst_n && !hresetn);
    end
  end

  bridge_unit u_unit (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata_next  (hwdata_next),
    .hready       (hready),
    .read_value   (read_value),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .hwdata       (hwdata),
    .core_rst_n   (core_rst_n),
    .fabric_rst_n (),
    .reg_valid    (reg_valid),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    ()
  );

  // ==========================================================================
  // Transfers as the bus sees them
  // ==========================================================================

  // A transfer opens at the hclk edge that takes its address phase and
  // ends at the first later hclk edge with hreadyout high, with hresp as
  // its response. A fabric reset cuts it off with no response, because the
  // master is reset with the fabric.
  logic        open = 1'b0;
  logic        write_q = 1'b0;
  logic [9:0]  addr_q = '0;
  logic        performed = 1'b0;
  logic        in_effect = 1'b0;
  logic        stray = 1'b0;
  logic [31:0] expected = '0;
  logic        start;
  logic        finish;
  logic        cut;
  logic        perform;
  logic        core_reset;
  logic        late;

  assign start      = hclk & hresetn & hsel & htrans[1] & hready & hreadyout;
  assign finish     = hclk & open & hresetn & hreadyout;
  assign cut        = open & ~hresetn;
  assign perform    = clk & core_rst_n & reg_valid;
  assign core_reset = ~rst_n;

  // A perform belongs to the open transfer. The one exception is a transfer
  // cut off by a fabric reset before the core performed it: the core may
  // still perform it once, until the next transfer opens or the core resets.
  assign late = cut | (~open & stray);

  always @* begin
    if (WritesOnly && start) begin
      assume (hwrite);
    end
  end

  always @($global_clock) begin
    if (start) begin
      open       <= 1'b1;
      write_q    <= hwrite;
      addr_q     <= haddr[11:2];
      performed  <= 1'b0;
      in_effect  <= 1'b0;
      stray      <= 1'b0;
    end else begin
      if (finish | cut) begin
        open <= 1'b0;
      end
      if (cut) begin
        stray <= ~performed & ~perform;
      end
      if (perform) begin
        performed <= 1'b1;
        in_effect <= 1'b1;
        if (late) begin
          stray <= 1'b0;
        end
        if (!reg_write) begin
          expected <= read_value;
        end
      end
      // A core reset clears every register, so it undoes a perform, and
      // before the response it starts the count of performs again
      if (core_reset) begin
        in_effect <= 1'b0;
        stray     <= 1'b0;
        if (!hreadyout) begin
          performed <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // B1 to B3
  // ==========================================================================

  always @* begin
    if (perform && !late) begin
      b3_open:       assert (open);
      b3_unanswered: assert (!hreadyout);
      b3_once:       assert (!performed);
      b3_bundle:     assert (reg_write == write_q && reg_addr == addr_q);
      b3_data:       assert (!reg_write || reg_wdata == hwdata);
    end
    if (perform && late) begin
      b3_late_once:   assert (!cut || !performed);
      b3_late_bundle: assert (!reg_write || reg_addr == addr_q);
    end
    // A core reset that asserts before the edge that ends the transfer
    // undoes the perform before the master can see the response
    if (finish && hresp) begin
      b1_no_effect: assert (!in_effect || core_reset);
    end
    if (finish && !hresp) begin
      b2_performed: assert (performed);
      b2_read_data: assert (write_q || hrdata == expected);
    end
  end

  // ==========================================================================
  // B4, access times
  // ==========================================================================

  // released counts the hclk edges since either reset was last low, cycles
  // the edges since the address phase, and waited the edges since a core
  // reset interrupted the transfer before its response
  logic       refused = 1'b0;
  logic       fresh = 1'b0;
  logic       interrupted = 1'b0;
  logic [3:0] released = '0;
  logic [3:0] cycles = '0;
  logic [2:0] waited = '0;
  logic       interrupt;

  assign interrupt = open & ~hreadyout & ~rst_n;

  always @($global_clock) begin
    if (!rst_n || !hresetn) begin
      released <= '0;
    end else if (hclk && released != 4'd15) begin
      released <= released + 4'd1;
    end
    if (start) begin
      refused     <= hsize != SizeWord || !rst_n;
      fresh       <= hsize == SizeWord && released >= Settled && rst_n;
      interrupted <= 1'b0;
      cycles      <= '0;
      waited      <= '0;
    end else begin
      if (interrupt) begin
        interrupted <= 1'b1;
      end
      if (hclk && cycles != 4'd15) begin
        cycles <= cycles + 4'd1;
      end
      if (hclk && interrupted && waited != 3'd7) begin
        waited <= waited + 3'd1;
      end
    end
  end

  // A transfer of n hclk cycles, counted from its address phase as the
  // bench counts them, ends at the edge where cycles reads n - 2
  if (AccessTimes) begin : g_access_times
    always @* begin
      if (finish && !hresp) begin
        b4_okay_length: assert (cycles >= 4'd4 && cycles <= 4'd10);
      end
      if (finish && refused) begin
        b4_refused: assert (hresp && cycles == 4'd1);
      end
      if (finish && interrupted) begin
        b4_interrupted: assert (hresp);
      end
      if (finish && fresh && !interrupted) begin
        b4_served: assert (!hresp);
      end
      if (hclk && open && hresetn && cycles >= 4'd10) begin
        b4_longest: assert (hreadyout);
      end
      if (hclk && open && hresetn && interrupted && waited >= 3'd3) begin
        b4_no_wait: assert (hreadyout);
      end
    end
  end

endmodule
