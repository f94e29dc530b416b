// ============================================================================
// bridge_launch_proof.sv : bridge launch mutant proof on timed clocks
// ============================================================================

// One solver step is one instant at which either clock or both rise, and
// time is counted in units of a ninth of a nanosecond, so that both
// specified periods are whole numbers of units. Each clock rises on a grid
// of its period from a free phase, and each edge may stand up to Jitter
// units off its grid point. The hclk grid may also slip by one unit against
// clk once in SlipCycles of its periods, for the slow drift of two
// free-running sources.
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

// The miter holds the design and the mutant with shared inputs, every input
// left open here free at every step. FAST_FABRIC takes hclk at 1.0 ns,
// outside the specification.
module mutant_proof (
  input logic rst_n,
  input logic hresetn
);

  localparam int ClkPeriod  = 10;
`ifdef FAST_FABRIC
  localparam int HclkPeriod = 9;
`else
  localparam int HclkPeriod = 18;
`endif
  localparam int ResetEdges = 4;

  logic       clk;
  logic       hclk;
  logic [5:0] clk_left;
  logic [5:0] hclk_left;
  logic [5:0] advance;
  logic [2:0] clk_edges = '0;
  logic [2:0] hclk_edges = '0;
  logic       checked;
  logic       differ;
  logic       core_rst_n;
  logic       read;
  logic       reg_valid, reg_valid_mutant;
  logic       reg_write, reg_write_mutant;
  logic [9:0] reg_addr, reg_addr_mutant;
  logic [31:0] write_data, write_data_mutant;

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

  always @($global_clock) begin
    if (clk && clk_edges != 3'd7) begin
      clk_edges <= clk_edges + 3'd1;
    end
    if (hclk && hclk_edges != 3'd7) begin
      hclk_edges <= hclk_edges + 3'd1;
    end
  end

  // ==========================================================================
  // Resets and checks
  // ==========================================================================

  // Both resets are held until each clock has risen ResetEdges times.
  // Afterwards every input is free at every step, resets included.
  assign checked = clk_edges >= ResetEdges && hclk_edges >= ResetEdges;

  always @* begin
    if (!checked) begin
      assume (!rst_n && !hresetn);
    end
  end

  mutant_miter u_miter (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .differ             (differ),
    .d_probe_core_rst_n (core_rst_n),
    .m_probe_core_rst_n (),
    .d_reg_valid        (reg_valid),
    .m_reg_valid        (reg_valid_mutant),
    .d_reg_write        (reg_write),
    .m_reg_write        (reg_write_mutant),
    .d_reg_addr         (reg_addr),
    .m_reg_addr         (reg_addr_mutant),
    .d_write_data       (write_data),
    .m_write_data       (write_data_mutant)
  );

  // The fabric half's outputs must agree at every step. The registers take
  // the core half's outputs only at a clk edge outside the core reset,
  // which they share, so they are compared there.
  assign read = clk && core_rst_n;

  always @* begin
    assert (!differ);
    if (read) begin
      assert (reg_valid == reg_valid_mutant);
      assert (reg_write == reg_write_mutant);
      assert (reg_addr == reg_addr_mutant);
      assert (write_data == write_data_mutant);
    end
  end

endmodule
