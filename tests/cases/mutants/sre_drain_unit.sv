// ============================================================================
// sre_drain_unit.sv : drain with the datapath reset, as in sre_top
// ============================================================================

// The core reset synchronizer, the datapath reset register and the BIST
// controller, whose run also resets the datapath, are wired as in sre_top.
// Every input of the drain from the event pipeline and the macros is free.
module sre_drain_unit
  import sre_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic                 enable,
  input  logic                 bist_start_ahb,
  input  logic                 tap_request,
  input  logic [11:0]          bist_fail,
  output logic                 bist_active,
  output logic                 bist_busy,
  output logic                 bist_done,
  output logic                 bist_failed,
  output logic                 bist_refused,
  output logic [11:0]          bist_fail_map,
  output logic [11:0]          bist_result,
  output logic                 bist_sel,
  output logic                 bist_ce,
  output logic                 bist_we,
  output logic [7:0]           bist_addr,
  output logic                 bist_bg,
  output logic                 bist_clear,
  input  logic [15:0]          age_period,
  input  logic                 init_busy,
  input  logic                 event_read,
  input  logic                 event_release,
  input  logic                 head_valid,
  input  logic [7:0]           head_set,
  output logic [3:0]           drain_ways,
  output logic                 event_credit,
  input  logic                 hold_valid,
  input  logic [7:0]           hold_set,
  input  logic                 write_valid,
  input  logic [7:0]           write_set,
  input  logic [3:0]           write_own,
  input  logic [3:0]           write_clean,
  input  logic                 write_dirty,
  input  logic                 write_fresh,
  input  logic                 handoff_valid,
  input  logic [127:0]         handoff_data,
  input  logic [7:0]           lookup_set,
  output logic [3:0]           lookup_aged,
  output logic [7:0]           epoch,
  input  logic [3:0][127:0]    record_data,
  output logic [3:0]           record_read,
  output logic [7:0]           record_set,
  output logic [3:0]           tag_write,
  output logic [7:0]           tag_set,
  output logic [31:0]          tag_word,
  output logic                 stg_valid,
  input  logic                 stg_ready,
  output logic [127:0]         stg_data
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic datapath_rst_n;

  sre_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      datapath_rst_n <= 1'b0;
    end else begin
      datapath_rst_n <= ~bist_active;
    end
  end

  // --------------------------------------------------------------------------
  // BIST controller
  // --------------------------------------------------------------------------

  sre_mbist_ctrl u_mbist (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .enable         (enable),
    .bist_start_ahb (bist_start_ahb),
    .tap_request    (tap_request),
    .bist_fail      (bist_fail),
    .bist_sel       (bist_sel),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_bg        (bist_bg),
    .bist_clear     (bist_clear),
    .bist_active    (bist_active),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_failed    (bist_failed),
    .bist_refused   (bist_refused),
    .bist_fail_map  (bist_fail_map),
    .bist_result    (bist_result)
  );

  // --------------------------------------------------------------------------
  // Drain
  // --------------------------------------------------------------------------

  sre_drain u_drain (
    .clk           (clk),
    .rst_n         (datapath_rst_n),
    .scan_en       (scan_en),
    .age_period    (age_period),
    .init_busy     (init_busy),
    .event_read    (event_read),
    .event_release (event_release),
    .head_valid    (head_valid),
    .head_set      (head_set),
    .drain_ways    (drain_ways),
    .event_credit  (event_credit),
    .hold_valid    (hold_valid),
    .hold_set      (hold_set),
    .write_valid   (write_valid),
    .write_set     (write_set),
    .write_own     (write_own),
    .write_clean   (write_clean),
    .write_dirty   (write_dirty),
    .write_fresh   (write_fresh),
    .handoff_valid (handoff_valid),
    .handoff_data  (handoff_data),
    .lookup_set    (lookup_set),
    .lookup_aged   (lookup_aged),
    .epoch         (epoch),
    .record_data   (record_data),
    .record_read   (record_read),
    .record_set    (record_set),
    .tag_write     (tag_write),
    .tag_set       (tag_set),
    .tag_word      (tag_word),
    .stg_valid     (stg_valid),
    .stg_ready     (stg_ready),
    .stg_data      (stg_data)
  );

endmodule
