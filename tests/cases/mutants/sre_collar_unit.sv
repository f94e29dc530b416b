// ============================================================================
// sre_collar_unit.sv : BIST controller driving one record macro collar
// ============================================================================

module sre_collar_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         bist_start_ahb,
  input  logic         tap_request,
  input  logic [10:0]  other_fail,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  output logic         bist_active,
  output logic         bist_busy,
  output logic         bist_done,
  output logic         bist_failed,
  output logic         bist_refused,
  output logic [11:0]  bist_fail_map,
  output logic [11:0]  bist_result
);

  logic       bist_sel;
  logic       bist_ce;
  logic       bist_we;
  logic [7:0] bist_addr;
  logic       bist_bg;
  logic       bist_clear;
  logic       record_fail;

  // The collar takes bit 7 of the fail map, as the record macro of way 1
  sre_mbist_ctrl u_mbist (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .enable         (enable),
    .bist_start_ahb (bist_start_ahb),
    .tap_request    (tap_request),
    .bist_fail      ({other_fail[10:6], record_fail, other_fail[5:0]}),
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

  sre_ram_sp_256x128 u_rec1 (
    .clk        (clk),
    .ram_rst_n  (rst_n),
    .scan_en    (scan_en),
    .ce         (ce),
    .we         (we),
    .addr       (addr),
    .wdata      (wdata),
    .rdata      (rdata),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_clear (bist_clear),
    .bist_fail  (record_fail)
  );

endmodule
