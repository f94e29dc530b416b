// ============================================================================
// rel2_proof_gate_window_apply.sv : window entry gate mutant through apply
// ============================================================================

// Every flop but the session of window entry 14 and the apply unit's match
// vectors is held once for both netlists. Every output of the scope must be
// equal after the reset cycles. The match vectors must be equal except at
// entry 14, and there, like the session, only while the entry is valid,
// because an invalid entry's match is masked by its valid bit in both hold
// terms and is written again with the push compare when the entry is.
module gate_proof (
  input logic clk,
  input logic rst_n
);

  localparam int ResetCycles  = 4;
  localparam int Entry        = 14;
  localparam int RegisterBits = `STATE_D_BITS;

  logic [2:0]              cycle = '0;
  logic                    checked;
  logic                    differ;
  logic                    valid;
  logic [23:0]             sid, sid_mutant;
  logic [95:0]             check_match, check_match_mutant;
  logic [95:0]             port_match, port_match_mutant;
  logic [95:0]             others;
  logic [RegisterBits-1:0] registers;
  logic [RegisterBits-1:0] registers_next, registers_next_mutant;

  always @($global_clock) begin
    registers <= registers_next;
    if (cycle != 3'd7) begin
      cycle <= cycle + 3'd1;
    end
  end

  assign checked = cycle >= ResetCycles;
  assign others  = ~(96'd1 << Entry);

  mutant_miter u_miter (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .differ                (differ),
    .d_probe_valid         (valid),
    .m_probe_valid         (),
    .d_probe_sid           (sid),
    .m_probe_sid           (sid_mutant),
    .d_probe_check_match   (check_match),
    .m_probe_check_match   (check_match_mutant),
    .d_probe_port_match    (port_match),
    .m_probe_port_match    (port_match_mutant),
    .probe_state_q         (registers),
    .d_probe_state_d       (registers_next),
    .m_probe_state_d       (registers_next_mutant)
  );

  always @* begin
    if (!checked) begin
      assume (!rst_n);
    end
    if (checked) begin
      assert (!differ);
    end
    assert (registers_next == registers_next_mutant);
    assert ((check_match & others) == (check_match_mutant & others));
    assert ((port_match & others) == (port_match_mutant & others));
    if (valid) begin
      assert (sid == sid_mutant);
      assert (check_match[Entry] == check_match_mutant[Entry]);
      assert (port_match[Entry] == port_match_mutant[Entry]);
    end
  end

endmodule
