// ============================================================================
// drain_fetch_proof.sv : drain fetch valid mutant proof
// ============================================================================

// The miter holds the design and the mutant with shared inputs, one clock
// cycle to a solver step, and every flop but fetch_valid of the drain is held
// here once, as in record_counts_proof.sv. Inputs left open are free in every
// cycle. The core reset enters after its synchronizer, which holds it low at
// two rising edges at least, so a core reset lasts two cycles or more here.
// SHORT_RESETS drops that rule, the first reset and the invariants, for the
// bounded search that must fail. Starting from any state, it reaches aged
// entries at once instead of after two age ticks.
module mutant_proof (
  input logic clk,
  input logic rst_n
);

`ifdef SHORT_RESETS
  localparam int ResetCycles = 0;
`else
  localparam int ResetCycles = 4;
`endif

  localparam int RegisterBits = `STATE_D_BITS;

  localparam logic [2:0] Lead = 3'd1;

  logic [2:0] cycle = '0;
  logic       differ;
  logic       checked;
  logic       fetch_valid, fetch_valid_mutant;
  logic [3:0] fetch_way;
  logic       issue;
  logic       datapath_rst_n;
  logic       bist_active;
  logic [2:0] run_state;
  logic       last_rst_n = 1'b0;
  logic       reset_fell = 1'b0;
  logic [RegisterBits-1:0] registers;
  logic [RegisterBits-1:0] registers_next, registers_next_mutant;

  always @($global_clock) begin
    registers  <= registers_next;
    last_rst_n <= rst_n;
    reset_fell <= last_rst_n && !rst_n;
    if (cycle != 3'd7) begin
      cycle <= cycle + 3'd1;
    end
  end

  assign checked = cycle >= ResetCycles;

  // Core reset held first, then two cycles long at least
  always @* begin
    if (!checked) begin
      assume (!rst_n);
    end
`ifndef SHORT_RESETS
    if (reset_fell) begin
      assume (!rst_n);
    end
`endif
  end

  mutant_miter u_miter (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .test_mode              (1'b0),
    .scan_en                (1'b0),
    .differ                 (differ),
    .d_probe_fetch_valid    (fetch_valid),
    .m_probe_fetch_valid    (fetch_valid_mutant),
    .d_probe_fetch_way      (fetch_way),
    .m_probe_fetch_way      (),
    .d_probe_issue          (issue),
    .m_probe_issue          (),
    .d_probe_datapath_rst_n (datapath_rst_n),
    .m_probe_datapath_rst_n (),
    .d_probe_bist_active    (bist_active),
    .m_probe_bist_active    (),
    .d_probe_run_state      (run_state),
    .m_probe_run_state      (),
    .probe_state_q          (registers),
    .d_probe_state_d        (registers_next),
    .m_probe_state_d        (registers_next_mutant)
  );

  // --------------------------------------------------------------------------
  // Equal outputs, macro pins and held flops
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

  // The two fetch_valid flops differ only after the first edge of a
  // datapath reset that found a transaction to issue. That edge cleared the
  // age flops and fetch_way, and the reset holds for one more edge, because
  // the core reset lasts two cycles and a BIST run starts in Lead.
`ifndef SHORT_RESETS
  always @* begin
    if (checked) begin
      if (fetch_valid != fetch_valid_mutant) begin
        assert (!datapath_rst_n && !issue && fetch_way == '0);
      end
      if (!datapath_rst_n && issue) begin
        assert (reset_fell || bist_active);
      end
      if (datapath_rst_n) begin
        assert (last_rst_n);
      end
      if (datapath_rst_n && bist_active) begin
        assert (run_state == Lead);
      end
    end
  end
`endif

endmodule
