// ============================================================================
// sre_tap_rev_unit.sv : TAP with its reset synchronizer, as in sre_top of
// release 1.2 and later, whose TAP reads the revision field
// ============================================================================

module sre_tap_unit (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tap_scan_out,
  output logic        bist_request,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_refused,
  input  logic [11:0] bist_result,
  input  logic [3:0]  revision
);

  logic tap_rst_n;

  sre_reset_sync u_tap_reset (
    .clk       (tck),
    .arst_n    (trst_n),
    .test_mode (test_mode),
    .rst_n     (tap_rst_n)
  );

  sre_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .rst_n        (tap_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .tap_scan_in  (1'b0),
    .tap_scan_out (tap_scan_out),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .bist_request (bist_request),
    .bist_busy    (bist_busy),
    .bist_done    (bist_done),
    .bist_refused (bist_refused),
    .bist_result  (bist_result),
    .revision     (revision)
  );

endmodule
