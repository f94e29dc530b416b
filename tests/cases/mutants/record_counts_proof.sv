// ============================================================================
// record_counts_proof.sv : count mutant proof over one shared state
// ============================================================================

// The miter holds the design and the mutant with shared inputs, one clock
// cycle to a solver step. Inputs left open here are free in every cycle.
// Every flop but the counts is cut out of both netlists and kept here once,
// loaded from the design's next value. Asserting in every cycle that the
// mutant's next value is the same makes this one state stand for both.
module mutant_proof (
  input logic clk,
  input logic rst_n,
  input logic ram_rst_n
);

  localparam int ResetCycles = 4;

  // Flop bits of the scope outside the counts
  localparam int RegisterBits = `STATE_D_BITS;

  logic [2:0]  cycle = '0;
  logic        differ;
  logic        checked;
  logic [15:0] build_seq;
  logic [15:0] send;
  logic [15:0] oldest;
  logic [15:0] next_new;
  logic        apply_oldest;
  logic [15:0] apply_oldest_value;
  logic        apply_nak_replay;
  logic [15:0] apply_nak_seq;
  logic [255:0] counts, counts_mutant;
  logic [RegisterBits-1:0] registers;
  logic [RegisterBits-1:0] registers_next, registers_next_mutant;

  always @($global_clock) begin
    registers <= registers_next;
    if (cycle != 3'd7) begin
      cycle <= cycle + 3'd1;
    end
  end

  assign checked = cycle >= ResetCycles;

  // Both resets held, scan off throughout
  always @* begin
    if (!checked) begin
      assume (!rst_n && !ram_rst_n);
    end
  end

  mutant_miter u_miter (
    .clk                        (clk),
    .rst_n                      (rst_n),
    .ram_rst_n                  (ram_rst_n),
    .scan_en                    (1'b0),
    .differ                     (differ),
    .d_probe_build_seq          (build_seq),
    .m_probe_build_seq          (),
    .d_probe_send               (send),
    .m_probe_send               (),
    .d_probe_oldest             (oldest),
    .m_probe_oldest             (),
    .d_probe_next_new           (next_new),
    .m_probe_next_new           (),
    .d_probe_apply_oldest       (apply_oldest),
    .m_probe_apply_oldest       (),
    .d_probe_apply_oldest_value (apply_oldest_value),
    .m_probe_apply_oldest_value (),
    .d_probe_apply_nak_replay   (apply_nak_replay),
    .m_probe_apply_nak_replay   (),
    .d_probe_apply_nak_seq      (apply_nak_seq),
    .m_probe_apply_nak_seq      (),
    .d_probe_record_counts      (counts),
    .m_probe_record_counts      (counts_mutant),
    .probe_state_q              (registers),
    .d_probe_state_d            (registers_next),
    .m_probe_state_d            (registers_next_mutant)
  );

  // --------------------------------------------------------------------------
  // Equal outputs and macro pins
  // --------------------------------------------------------------------------

  always @* begin
    if (checked) begin
      assert (!differ);
    end
    assert (registers_next == registers_next_mutant);
  end

  // --------------------------------------------------------------------------
  // Strengthening invariants
  // --------------------------------------------------------------------------

  // Until build_seq first reaches 64 after a reset, the counts written since
  // that reset are exactly the slots below build_seq, and every pointer that
  // can select a count to read stays at or below next_new and build_seq.
  // From then on every slot has been written.
  logic reached = 1'b0;
  logic filled;

  always @($global_clock) begin
    if (!rst_n) begin
      reached <= 1'b0;
    end else if (build_seq[15:6] != '0) begin
      reached <= 1'b1;
    end
  end

  assign filled = reached || build_seq[15:6] != '0;

  always @* begin
    if (checked) begin
      if (!filled) begin
        assert (next_new <= build_seq && oldest <= next_new && send <= next_new);
        assert (!apply_oldest || apply_oldest_value <= next_new);
        assert (!apply_nak_replay || apply_nak_seq <= next_new);
      end
    end
  end

  for (genvar slot = 0; slot < 64; slot++) begin : g_slot
    always @* begin
      if (checked && (filled || slot < build_seq[5:0])) begin
        assert (counts[4*slot +: 4] == counts_mutant[4*slot +: 4]);
      end
    end
  end

endmodule
