// ============================================================================
// sre_window_unit.sv : retransmit window with BIST and resets, as in sre_top
// ============================================================================

// The packer is reduced to its window side, as in sre_retx_unit. The core
// reset synchronizer, the datapath reset register and the BIST controller are
// wired as in sre_top, because a window read meets a BIST access only around
// a run's start and end. The fail bits of the other ten collars are free.
module sre_window_unit
  import sre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         bist_start_ahb,
  input  logic         tap_request,
  input  logic [9:0]   other_fail,
  input  logic [15:0]  retx_timeout,
  input  logic         write_request,
  input  logic [2:0]   write_record,
  input  logic [127:0] write_data,
  input  logic         close_request,
  input  logic [3:0]   close_size,
  input  logic         restarting,
  input  logic         tx_ack_valid,
  input  logic [15:0]  tx_ack,
  input  logic         tx_nak,
  input  logic [15:0]  tx_nak_seq,
  input  logic         tx_sync,
  input  logic [15:0]  tx_echo,
  input  logic         header_request,
  output logic         header_issued,
  output logic         header_nak,
  output logic         header_sync,
  input  logic         peer_valid,
  input  logic         peer_ack_valid,
  input  logic [15:0]  peer_ack,
  input  logic         peer_nak,
  input  logic [15:0]  peer_nak_seq,
  input  logic         peer_restart,
  output logic         ha_tx_valid,
  input  logic         ha_tx_ready,
  output logic [127:0] ha_tx_flit,
  output logic         ha_tx_last,
  output logic         cnt_record_sent,
  output logic         cnt_message_sent,
  output logic         cnt_replay,
  output logic         cnt_nak_sent,
  output logic         cnt_timeout,
  output logic [15:0]  oldest_seq,
  output logic [15:0]  build_seq,
  output logic         window_write_done,
  output logic         send_waiting,
  output logic         bist_active,
  output logic         bist_busy,
  output logic         bist_done,
  output logic         bist_failed,
  output logic         bist_refused,
  output logic [11:0]  bist_fail_map,
  output logic [11:0]  bist_result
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

  logic       bist_sel;
  logic       bist_ce;
  logic       bist_we;
  logic [7:0] bist_addr;
  logic       bist_bg;
  logic       bist_clear;
  logic [1:0] retx_bist_fail;

  sre_mbist_ctrl u_mbist (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .enable         (enable),
    .bist_start_ahb (bist_start_ahb),
    .tap_request    (tap_request),
    .bist_fail      ({retx_bist_fail, other_fail}),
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
  // Packer window side
  // --------------------------------------------------------------------------

  logic [6:0] outstanding;
  logic       admitted;
  logic       window_write;
  logic       close_valid;

  assign outstanding  = build_seq[6:0] - oldest_seq[6:0];
  assign admitted     = outstanding < 7'(MaxOutstanding);
  assign window_write = write_request & admitted;
  assign close_valid  = close_request & admitted;

  always_ff @(posedge clk) begin
    if (!datapath_rst_n) begin
      build_seq <= '0;
    end else if (close_valid) begin
      build_seq <= build_seq + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Retransmit window
  // --------------------------------------------------------------------------

  sre_retx u_retx (
    .clk               (clk),
    .rst_n             (datapath_rst_n),
    .ram_rst_n         (core_rst_n),
    .scan_en           (scan_en),
    .retx_timeout      (retx_timeout),
    .build_seq         (build_seq),
    .window_write      (window_write),
    .window_address    ({build_seq[5:0], write_record}),
    .window_data       (write_data),
    .window_write_done (window_write_done),
    .send_waiting      (send_waiting),
    .close_valid       (close_valid),
    .close_count       (close_size),
    .oldest_seq        (oldest_seq),
    .restarting        (restarting),
    .tx_ack_valid      (tx_ack_valid),
    .tx_ack            (tx_ack),
    .tx_nak            (tx_nak),
    .tx_nak_seq        (tx_nak_seq),
    .tx_sync           (tx_sync),
    .tx_echo           (tx_echo),
    .header_request    (header_request),
    .header_issued     (header_issued),
    .header_nak        (header_nak),
    .header_sync       (header_sync),
    .peer_valid        (peer_valid),
    .peer_ack_valid    (peer_ack_valid),
    .peer_ack          (peer_ack),
    .peer_nak          (peer_nak),
    .peer_nak_seq      (peer_nak_seq),
    .peer_restart      (peer_restart),
    .ha_tx_valid       (ha_tx_valid),
    .ha_tx_ready       (ha_tx_ready),
    .ha_tx_flit        (ha_tx_flit),
    .ha_tx_last        (ha_tx_last),
    .cnt_record_sent   (cnt_record_sent),
    .cnt_message_sent  (cnt_message_sent),
    .cnt_replay        (cnt_replay),
    .cnt_nak_sent      (cnt_nak_sent),
    .cnt_timeout       (cnt_timeout),
    .bist_sel          (bist_sel),
    .bist_ce           (bist_ce),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_bg           (bist_bg),
    .bist_clear        (bist_clear),
    .bist_fail         (retx_bist_fail)
  );

endmodule
