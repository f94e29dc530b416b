// ============================================================================
// sre_top.sv : Crewkerne-SRE session state replication engine
// ============================================================================

module sre_top #(
  parameter int ORD_DEPTH = 96
) (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         tck,
  input  logic         trst_n,

  // flow pipeline events
  input  logic         ev_valid,
  output logic         ev_ready,
  input  logic [127:0] ev_data,

  // ordering window
  input  logic         ord_push,
  input  logic [23:0]  ord_sid,
  input  logic         ord_pop,
  input  logic [7:0]   ord_count,

  // peer updates
  output logic         upd_valid,
  input  logic         upd_ready,
  output logic [127:0] upd_data,

  // HA link transmit
  output logic         ha_tx_valid,
  input  logic         ha_tx_ready,
  output logic [127:0] ha_tx_flit,
  output logic         ha_tx_last,

  // HA link receive
  input  logic         ha_rx_valid,
  output logic         ha_rx_ready,
  input  logic [127:0] ha_rx_flit,
  input  logic         ha_rx_last,

  // AHB-Lite
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // TAP
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ==========================================================================
  // Internal signals
  // ==========================================================================

  logic                          core_rst_n;
  logic                          fabric_rst_n;
  logic                          tap_rst_n;
  logic                          datapath_rst_n;
  logic                          reg_valid;
  logic                          reg_write;
  logic [9:0]                    reg_addr;
  logic [31:0]                   reg_wdata;
  logic [31:0]                   reg_rdata;
  logic                          enable;
  logic [15:0]                   age_period;
  logic [15:0]                   retx_timeout;
  logic [15:0]                   ack_period;
  logic                          clear_counters;
  logic                          bist_start_ahb;
  logic                          bist_sel;
  logic                          bist_ce;
  logic                          bist_we;
  logic [7:0]                    bist_addr;
  logic                          bist_bg;
  logic                          bist_clear;
  logic                          bist_active;
  logic [11:0]                   bist_fail;
  logic                          bist_busy;
  logic                          bist_done;
  logic                          bist_failed;
  logic                          bist_refused;
  logic [11:0]                   bist_fail_map;
  logic [11:0]                   bist_result;
  logic                          bist_request;
  logic                          tap_scan_in;
  logic                          tap_scan_out;
  logic                          ram_rst_n;
  logic                          init_busy;
  logic                          accept_en;
  logic                          evq_valid;
  logic                          evq_ready;
  logic [127:0]                  evq_data;
  logic                          cnt_event_in;
  logic [1:0]                    ingress_bist_fail;
  logic [ORD_DEPTH*24-1:0]       ord_entry_sid;
  logic [ORD_DEPTH-1:0]          ord_entry_valid;
  logic [ORD_DEPTH-1:0]          ord_entry_write;
  logic                          ord_push_valid;
  logic [23:0]                   ord_push_sid;
  logic                          ord_push_evict;
  logic                          ord_hold;
  logic                          resync;
  logic                          overflow;
  logic                          cnt_record_applied;
  logic                          stg_valid;
  logic                          stg_ready;
  logic [127:0]                  stg_data;
  logic                          cnt_eviction;
  logic [7:0]                    coalesce_bist_fail;
  logic                          aq_wr_valid;
  logic [127:0]                  aq_wr_data;
  logic                          aq_commit;
  logic                          aq_abort;
  logic [4:0]                    aq_space;
  logic                          restarting;
  logic                          link_up;
  logic                          cnt_record_sent;
  logic                          cnt_message_sent;
  logic                          cnt_replay;
  logic                          cnt_nak_sent;
  logic                          cnt_timeout;
  logic                          cnt_crc_error;
  logic                          cnt_seq_error;
  logic                          cnt_duplicate;
  logic                          cnt_discard;
  logic [1:0]                    retx_bist_fail;
  logic [15:0]                   link_build_seq;
  logic [15:0]                   link_oldest_seq;
  logic                          link_window_write;
  logic [8:0]                    link_window_address;
  logic [127:0]                  link_window_data;
  logic                          link_window_write_done;
  logic                          link_send_waiting;
  logic                          link_close_valid;
  logic [3:0]                    link_close_count;
  logic                          link_tx_ack_valid;
  logic [15:0]                   link_tx_ack;
  logic                          link_tx_nak;
  logic [15:0]                   link_tx_nak_seq;
  logic                          link_tx_sync;
  logic [15:0]                   link_tx_echo;
  logic                          link_header_request;
  logic                          link_header_issued;
  logic                          link_header_nak;
  logic                          link_header_sync;
  logic                          link_peer_valid;
  logic                          link_peer_ack_valid;
  logic [15:0]                   link_peer_ack;
  logic                          link_peer_nak;
  logic [15:0]                   link_peer_nak_seq;
  logic                          link_peer_restart;

  // ==========================================================================
  // Resets
  // ==========================================================================

  sre_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  sre_reset_sync u_fabric_reset (
    .clk       (hclk),
    .arst_n    (hresetn),
    .test_mode (test_mode),
    .rst_n     (fabric_rst_n)
  );

  sre_reset_sync u_tap_reset (
    .clk       (tck),
    .arst_n    (trst_n),
    .test_mode (test_mode),
    .rst_n     (tap_rst_n)
  );

  // A BIST run restarts the datapath exactly like rst_n. Registers, counters
  // and collars stay on core_rst_n (ram_rst_n of the units).
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      datapath_rst_n <= 1'b0;
    end else begin
      datapath_rst_n <= ~bist_active;
    end
  end

  // ==========================================================================
  // Registers and bridge
  // ==========================================================================

  sre_ahb_bridge u_bridge (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hrst_n    (fabric_rst_n),
    .test_mode (test_mode),
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .reg_valid (reg_valid),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  sre_regs #(
    .ORD_DEPTH (ORD_DEPTH)
  ) u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .reg_valid          (reg_valid),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .enable             (enable),
    .age_period         (age_period),
    .retx_timeout       (retx_timeout),
    .ack_period         (ack_period),
    .clear_counters     (clear_counters),
    .bist_start_ahb     (bist_start_ahb),
    .init_busy          (init_busy),
    .restarting         (restarting),
    .link_up            (link_up),
    .resync             (resync),
    .overflow           (overflow),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_failed        (bist_failed),
    .bist_refused       (bist_refused),
    .bist_fail_map      (bist_fail_map),
    .cnt_event_in       (cnt_event_in),
    .cnt_record_sent    (cnt_record_sent),
    .cnt_message_sent   (cnt_message_sent),
    .cnt_replay         (cnt_replay),
    .cnt_crc_error      (cnt_crc_error),
    .cnt_seq_error      (cnt_seq_error),
    .cnt_duplicate      (cnt_duplicate),
    .cnt_record_applied (cnt_record_applied),
    .cnt_nak_sent       (cnt_nak_sent),
    .cnt_timeout        (cnt_timeout),
    .cnt_eviction       (cnt_eviction),
    .cnt_discard        (cnt_discard)
  );

  // ==========================================================================
  // Memory BIST and TAP
  // ==========================================================================

  // fail map order: FIFO low and high, tags 0 to 3, records 0 to 3, window 0 and 1
  assign bist_fail = {retx_bist_fail, coalesce_bist_fail, ingress_bist_fail};

  sre_mbist_ctrl u_mbist (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .enable         (enable),
    .bist_start_ahb (bist_start_ahb),
    .tap_request    (bist_request),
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

  sre_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .rst_n        (tap_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .tap_scan_in  (tap_scan_in),
    .tap_scan_out (tap_scan_out),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .bist_request (bist_request),
    .bist_busy    (bist_busy),
    .bist_done    (bist_done),
    .bist_refused (bist_refused),
    .bist_result  (bist_result)
  );

  // The nine TAP flops with an asynchronous clear are chained in the RTL.
  // Until the chains are stitched the chain input is tied low.
  assign tap_scan_in = 1'b0;

  // ==========================================================================
  // Engine control
  // ==========================================================================

  assign ram_rst_n = core_rst_n;

  // Ingress opens once the engine is enabled and the init sweep has ended.
  // BIST holds the datapath in reset, which closes it as well.
  assign accept_en = enable & ~init_busy;

  // ---------------------------------------------------------------------------
  // Ingress, apply and ordering window
  // ---------------------------------------------------------------------------

  sre_ingress u_ingress (
    .clk          (clk),
    .rst_n        (datapath_rst_n),
    .ram_rst_n    (ram_rst_n),
    .scan_en      (scan_en),
    .ev_valid     (ev_valid),
    .ev_ready     (ev_ready),
    .ev_data      (ev_data),
    .accept_en    (accept_en),
    .evq_valid    (evq_valid),
    .evq_ready    (evq_ready),
    .evq_data     (evq_data),
    .cnt_event_in (cnt_event_in),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_bg      (bist_bg),
    .bist_clear   (bist_clear),
    .bist_fail    (ingress_bist_fail)
  );

  sre_ord_window #(
    .ORD_DEPTH (ORD_DEPTH)
  ) u_ord_window (
    .clk         (clk),
    .rst_n       (datapath_rst_n),
    .scan_en     (scan_en),
    .ord_push    (ord_push),
    .ord_sid     (ord_sid),
    .ord_pop     (ord_pop),
    .ord_count   (ord_count),
    .entry_sid   (ord_entry_sid),
    .entry_valid (ord_entry_valid),
    .entry_write (ord_entry_write),
    .push_valid  (ord_push_valid),
    .push_sid    (ord_push_sid),
    .push_evict  (ord_push_evict),
    .hold        (ord_hold),
    .resync      (resync),
    .overflow    (overflow)
  );

  sre_apply #(
    .ORD_DEPTH (ORD_DEPTH)
  ) u_apply (
    .clk                (clk),
    .rst_n              (datapath_rst_n),
    .scan_en            (scan_en),
    .aq_wr_valid        (aq_wr_valid),
    .aq_wr_data         (aq_wr_data),
    .aq_commit          (aq_commit),
    .aq_abort           (aq_abort),
    .aq_space           (aq_space),
    .upd_valid          (upd_valid),
    .upd_ready          (upd_ready),
    .upd_data           (upd_data),
    .entry_sid          (ord_entry_sid),
    .entry_valid        (ord_entry_valid),
    .entry_write        (ord_entry_write),
    .push_valid         (ord_push_valid),
    .push_sid           (ord_push_sid),
    .push_evict         (ord_push_evict),
    .window_hold        (ord_hold),
    .cnt_record_applied (cnt_record_applied)
  );

  // --------------------------------------------------------------------------
  // Coalesce and drain
  // --------------------------------------------------------------------------

  sre_coalesce u_coalesce (
    .clk          (clk),
    .rst_n        (datapath_rst_n),
    .ram_rst_n    (ram_rst_n),
    .scan_en      (scan_en),
    .evq_valid    (evq_valid),
    .evq_ready    (evq_ready),
    .evq_data     (evq_data),
    .stg_valid    (stg_valid),
    .stg_ready    (stg_ready),
    .stg_data     (stg_data),
    .age_period   (age_period),
    .init_busy    (init_busy),
    .cnt_eviction (cnt_eviction),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_bg      (bist_bg),
    .bist_clear   (bist_clear),
    .bist_fail    (coalesce_bist_fail)
  );

  // --------------------------------------------------------------------------
  // Apply queue writes from the receiver
  // --------------------------------------------------------------------------

  // --------------------------------------------------------------------------
  // Link: packer, retransmit window and receiver
  // --------------------------------------------------------------------------

  sre_packer u_packer (
    .clk               (clk),
    .rst_n             (datapath_rst_n),
    .scan_en           (scan_en),
    .stg_valid         (stg_valid),
    .stg_ready         (stg_ready),
    .stg_data          (stg_data),
    .oldest_seq        (link_oldest_seq),
    .build_seq         (link_build_seq),
    .window_write      (link_window_write),
    .window_address    (link_window_address),
    .window_data       (link_window_data),
    .window_write_done (link_window_write_done),
    .send_waiting      (link_send_waiting),
    .close_valid       (link_close_valid),
    .close_count       (link_close_count)
  );

  sre_retx u_retx (
    .clk               (clk),
    .rst_n             (datapath_rst_n),
    .ram_rst_n         (ram_rst_n),
    .scan_en           (scan_en),
    .retx_timeout      (retx_timeout),
    .build_seq         (link_build_seq),
    .window_write      (link_window_write),
    .window_address    (link_window_address),
    .window_data       (link_window_data),
    .window_write_done (link_window_write_done),
    .send_waiting      (link_send_waiting),
    .close_valid       (link_close_valid),
    .close_count       (link_close_count),
    .oldest_seq        (link_oldest_seq),
    .restarting        (restarting),
    .tx_ack_valid      (link_tx_ack_valid),
    .tx_ack            (link_tx_ack),
    .tx_nak            (link_tx_nak),
    .tx_nak_seq        (link_tx_nak_seq),
    .tx_sync           (link_tx_sync),
    .tx_echo           (link_tx_echo),
    .header_request    (link_header_request),
    .header_issued     (link_header_issued),
    .header_nak        (link_header_nak),
    .header_sync       (link_header_sync),
    .peer_valid        (link_peer_valid),
    .peer_ack_valid    (link_peer_ack_valid),
    .peer_ack          (link_peer_ack),
    .peer_nak          (link_peer_nak),
    .peer_nak_seq      (link_peer_nak_seq),
    .peer_restart      (link_peer_restart),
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

  sre_rx u_rx (
    .clk               (clk),
    .rst_n             (datapath_rst_n),
    .scan_en           (scan_en),
    .ack_period        (ack_period),
    .retx_timeout      (retx_timeout),
    .ha_rx_valid       (ha_rx_valid),
    .ha_rx_ready       (ha_rx_ready),
    .ha_rx_flit        (ha_rx_flit),
    .ha_rx_last        (ha_rx_last),
    .aq_wr_valid       (aq_wr_valid),
    .aq_wr_data        (aq_wr_data),
    .aq_commit         (aq_commit),
    .aq_abort          (aq_abort),
    .aq_space          (aq_space),
    .restarting        (restarting),
    .tx_ack_valid      (link_tx_ack_valid),
    .tx_ack            (link_tx_ack),
    .tx_nak            (link_tx_nak),
    .tx_nak_seq        (link_tx_nak_seq),
    .tx_sync           (link_tx_sync),
    .tx_echo           (link_tx_echo),
    .header_request    (link_header_request),
    .header_issued     (link_header_issued),
    .header_nak        (link_header_nak),
    .header_sync       (link_header_sync),
    .peer_valid        (link_peer_valid),
    .peer_ack_valid    (link_peer_ack_valid),
    .peer_ack          (link_peer_ack),
    .peer_nak          (link_peer_nak),
    .peer_nak_seq      (link_peer_nak_seq),
    .peer_restart      (link_peer_restart),
    .link_up           (link_up),
    .cnt_crc_error     (cnt_crc_error),
    .cnt_seq_error     (cnt_seq_error),
    .cnt_duplicate     (cnt_duplicate),
    .cnt_discard       (cnt_discard)
  );

  // ==========================================================================
  // Scan outputs
  // ==========================================================================

  // Chains are stitched in the layout, which drives these ports.
  assign scan_out = 16'h0000;

endmodule
