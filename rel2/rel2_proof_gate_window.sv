// ============================================================================
// rel2_proof_gate_window.sv : window entry clock gate mutant
// ============================================================================

// Every flop but the session of entry 14 is held once for both netlists.
// The sessions and valid bits leave the scope apart from the other outputs:
// the valid bits must be equal, and a session only while its entry is
// valid. The apply unit compares a session that is not valid only when the
// entry is written in that cycle, and then takes the pushed session instead.
module gate_proof (
  input logic clk,
  input logic rst_n
);

  localparam int ResetCycles  = 4;
  localparam int RegisterBits = `STATE_D_BITS;

  logic [2:0]    cycle = '0;
  logic          checked;
  logic          differ;
  logic [2303:0] sid, sid_mutant;
  logic [95:0]   valid, valid_mutant;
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
    .d_entry_sid     (sid),
    .m_entry_sid     (sid_mutant),
    .d_entry_valid   (valid),
    .m_entry_valid   (valid_mutant),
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
    assert (valid == valid_mutant);
    for (int i = 0; i < 96; i++) begin
      if (valid[i]) begin
        assert (sid[i*24 +: 24] == sid_mutant[i*24 +: 24]);
      end
    end
  end

endmodule
