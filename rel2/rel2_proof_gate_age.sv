// ============================================================================
// rel2_proof_gate_age.sv : age group clock gate mutant against the design
// ============================================================================

// Every flop but those of group 7 (sets 112 to 127) is held once for both
// netlists. Group 7 of the design and of the mutant must stay equal, and
// must be clear in every cycle that follows a reset cycle, which is what
// lets the mutant's extra loads in a reset without an edge change nothing.
module gate_proof (
  input logic clk,
  input logic rst_n
);

  localparam int ResetCycles  = 4;
  localparam int RegisterBits = `STATE_D_BITS;

  logic [2:0]    cycle = '0;
  logic          checked;
  logic          differ;
  logic          held;
  logic [1023:0] high, high_mutant;
  logic [1023:0] low, low_mutant;
  logic [RegisterBits-1:0] registers;
  logic [RegisterBits-1:0] registers_next, registers_next_mutant;

  always @($global_clock) begin
    registers <= registers_next;
    if (cycle != 3'd7) begin
      cycle <= cycle + 3'd1;
    end
  end

  assign checked = cycle >= ResetCycles;

  mutant_miter u_miter (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .differ          (differ),
    .d_probe_high    (high),
    .m_probe_high    (high_mutant),
    .d_probe_low     (low),
    .m_probe_low     (low_mutant),
    .d_probe_held    (held),
    .m_probe_held    (),
    .probe_state_q   (registers),
    .d_probe_state_d (registers_next),
    .m_probe_state_d (registers_next_mutant)
  );

  always @* begin
    if (!checked) begin
      assume (!rst_n);
    end
    if (checked) begin
      assert (!differ);
    end
    assert (registers_next == registers_next_mutant);
    assert (high[511:448] == high_mutant[511:448] && low[511:448] == low_mutant[511:448]);
    if (held) begin
      assert (high[511:448] == '0 && low[511:448] == '0);
    end
  end

endmodule
