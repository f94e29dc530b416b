// ============================================================================
// window_read_proof.sv : window read register mutant proof
// ============================================================================

// The miter holds the design and the mutant with shared inputs, one clock
// cycle to a solver step, and every flop but the read register of the first
// window macro is held here once, as in record_counts_proof.sv. Inputs left
// open are free in every cycle.
module mutant_proof (
  input logic clk,
  input logic rst_n
);

  localparam int ResetCycles = 4;

  localparam int RegisterBits = `STATE_D_BITS;

  localparam logic [1:0] KindRecord = 2'd1;

  localparam logic [2:0] Idle  = 3'd0;
  localparam logic [2:0] Lead  = 3'd1;
  localparam logic [2:0] March = 3'd2;
  localparam logic [2:0] Drain = 3'd3;
  localparam logic [2:0] Trail = 3'd4;

  logic [2:0]   cycle = '0;
  logic         differ;
  logic         checked;
  logic [127:0] rdata, rdata_mutant;
  logic         datapath_rst_n;
  logic         stage1_valid;
  logic [1:0]   stage1_kind;
  logic         stage1_macro;
  logic         stage2_valid;
  logic [1:0]   stage2_kind;
  logic         stage2_macro;
  logic         read_pending;
  logic         sel_q;
  logic         compare_1;
  logic         compare_2;
  logic         bist_sel;
  logic         bist_active;
  logic [2:0]   run_state;
  logic [3:0]   run_count;
  logic [RegisterBits-1:0] registers;
  logic [RegisterBits-1:0] registers_next, registers_next_mutant;

  always @($global_clock) begin
    registers <= registers_next;
    if (cycle != 3'd7) begin
      cycle <= cycle + 3'd1;
    end
  end

  assign checked = cycle >= ResetCycles;

  // Core reset held first, scan and test mode off throughout
  always @* begin
    if (!checked) begin
      assume (!rst_n);
    end
  end

  mutant_miter u_miter (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .test_mode              (1'b0),
    .scan_en                (1'b0),
    .differ                 (differ),
    .d_probe_rdata          (rdata),
    .m_probe_rdata          (rdata_mutant),
    .d_probe_datapath_rst_n (datapath_rst_n),
    .m_probe_datapath_rst_n (),
    .d_probe_stage1_valid   (stage1_valid),
    .m_probe_stage1_valid   (),
    .d_probe_stage1_kind    (stage1_kind),
    .m_probe_stage1_kind    (),
    .d_probe_stage1_macro   (stage1_macro),
    .m_probe_stage1_macro   (),
    .d_probe_stage2_valid   (stage2_valid),
    .m_probe_stage2_valid   (),
    .d_probe_stage2_kind    (stage2_kind),
    .m_probe_stage2_kind    (),
    .d_probe_stage2_macro   (stage2_macro),
    .m_probe_stage2_macro   (),
    .d_probe_read_pending   (read_pending),
    .m_probe_read_pending   (),
    .d_probe_sel_q          (sel_q),
    .m_probe_sel_q          (),
    .d_probe_compare_1      (compare_1),
    .m_probe_compare_1      (),
    .d_probe_compare_2      (compare_2),
    .m_probe_compare_2      (),
    .d_probe_bist_sel       (bist_sel),
    .m_probe_bist_sel       (),
    .d_probe_bist_active    (bist_active),
    .m_probe_bist_active    (),
    .d_probe_run_state      (run_state),
    .m_probe_run_state      (),
    .d_probe_run_count      (run_count),
    .m_probe_run_count      (),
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

  // The two read registers may differ, but never where the record stage or
  // the collar compare reads them. Both read in the cycle after a read of
  // the macro, in which read_pending loads the design's register as well.
  // A window read and a BIST access never meet, because the collar selects
  // BIST only while the run holds the datapath in reset.
  always @* begin
    if (checked) begin
      if (stage2_valid && stage2_kind == KindRecord && !stage2_macro) begin
        assert (rdata == rdata_mutant);
      end
      if (compare_2) begin
        assert (rdata == rdata_mutant);
      end
      if (stage1_valid && stage1_kind == KindRecord && !stage1_macro && datapath_rst_n) begin
        assert (read_pending);
      end
      if (compare_1) begin
        assert (read_pending);
      end
      if (sel_q) begin
        assert (!datapath_rst_n);
      end
      if (bist_sel) begin
        assert (run_state == Lead || run_state == March || run_state == Drain
                || (run_state == Trail && run_count == 4'd0));
      end
      assert (run_state <= Trail);
      assert (bist_active == (run_state != Idle));
    end
  end

endmodule
