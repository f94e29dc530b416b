// ============================================================================
// sre_retx.sv : go-back-N window, replay and transmit sequencer
// ============================================================================

module sre_retx
  import sre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ram_rst_n,
  input  logic         scan_en,

  input  logic [15:0]  retx_timeout,

  // packer
  input  logic [15:0]  build_seq,
  input  logic         window_write,
  input  logic [8:0]   window_address,
  input  logic [127:0] window_data,
  output logic         window_write_done,
  input  logic         close_valid,
  input  logic [3:0]   close_count,
  output logic [15:0]  oldest_seq,
  output logic         send_waiting,

  // local receiver state carried in every header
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

  // fields of good peer headers
  input  logic         peer_valid,
  input  logic         peer_ack_valid,
  input  logic [15:0]  peer_ack,
  input  logic         peer_nak,
  input  logic [15:0]  peer_nak_seq,
  input  logic         peer_restart,

  // HA link transmit
  output logic         ha_tx_valid,
  input  logic         ha_tx_ready,
  output logic [127:0] ha_tx_flit,
  output logic         ha_tx_last,

  // counter pulses
  output logic         cnt_record_sent,
  output logic         cnt_message_sent,
  output logic         cnt_replay,
  output logic         cnt_nak_sent,
  output logic         cnt_timeout,

  // BIST
  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_bg,
  input  logic         bist_clear,
  output logic [1:0]   bist_fail
);

  localparam logic [1:0] KindHeader = 2'd0;
  localparam logic [1:0] KindRecord = 2'd1;
  localparam logic [1:0] KindCrc    = 2'd2;

  // --------------------------------------------------------------------------
  // Window pointers
  // --------------------------------------------------------------------------

  // Sequence order: oldest <= send <= next_new <= build_seq, all within 64 of oldest
  logic [15:0] oldest;
  logic [15:0] send;
  logic [15:0] next_new;

  assign oldest_seq = oldest;

  // Registered for the packer's close decision. A MAC that raises
  // ha_tx_ready only for an offered flit still lets a short message close,
  // because a header leaves at least every ACK_PERIOD cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_waiting <= 1'b0;
    end else begin
      send_waiting <= (send != build_seq) | ~ha_tx_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Message counts
  // --------------------------------------------------------------------------

  logic [3:0] record_counts [MaxOutstanding];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < MaxOutstanding; i++) begin
        record_counts[i] <= '0;
      end
    end else if (close_valid) begin
      record_counts[build_seq[5:0]] <= close_count;
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic        busy;
  logic [3:0]  remaining;
  logic [2:0]  record_index;
  logic [1:0]  queue_count;
  logic        stage1_valid;
  logic        stage2_valid;
  logic        credit;
  logic        data_ready;
  logic        start_data;
  logic        start_ack;
  logic        restart_taken;
  logic        issue_record;
  logic        issue_crc;
  logic        issue;
  logic        apply_restart;
  logic [1:0]  issue_kind;

  // Message being sent, held from its header issue until the next one
  logic [15:0] message_seq;
  logic [3:0]  message_records;
  logic        message_new;
  logic        message_restart;
  logic        message_sync;
  logic        message_nak;
  logic        message_ack_valid;
  logic [15:0] message_ack;
  logic [15:0] message_nak_seq;
  logic [15:0] message_echo;

  // The queue holds three flits and two more can be in the read pipeline.
  assign credit = ({1'b0, queue_count} + {2'b0, stage1_valid} + {2'b0, stage2_valid}) < 3'd3;

  // No header starts while a peer restart is applied, so the answer with
  // sync goes out on the first message of the replay.
  assign restart_taken = (peer_valid & peer_restart) | apply_restart;

  assign data_ready   = ~restarting & (send != build_seq);
  assign start_data   = credit & ~busy & ~restart_taken & data_ready;
  assign start_ack    = credit & ~busy & ~restart_taken & ~data_ready & header_request;
  assign issue_record = credit & busy & (remaining != 4'd0);
  assign issue_crc    = credit & busy & (remaining == 4'd0);
  assign issue        = start_data | start_ack | issue_record | issue_crc;

  always_comb begin
    if (issue_record) begin
      issue_kind = KindRecord;
    end else if (issue_crc) begin
      issue_kind = KindCrc;
    end else begin
      issue_kind = KindHeader;
    end
  end

  assign header_issued = start_data | start_ack;
  assign header_nak    = tx_nak;
  assign header_sync   = tx_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      remaining    <= '0;
      record_index <= '0;
    end else if (start_data) begin
      busy         <= 1'b1;
      remaining    <= record_counts[send[5:0]];
      record_index <= '0;
    end else if (start_ack) begin
      busy         <= 1'b1;
      remaining    <= '0;
      record_index <= '0;
    end else if (issue_record) begin
      remaining    <= remaining - 4'd1;
      record_index <= record_index + 3'd1;
    end else if (issue_crc) begin
      busy         <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_seq       <= '0;
      message_records   <= '0;
      message_new       <= 1'b0;
      message_restart   <= 1'b0;
      message_sync      <= 1'b0;
      message_nak       <= 1'b0;
      message_ack_valid <= 1'b0;
      message_ack       <= '0;
      message_nak_seq   <= '0;
      message_echo      <= '0;
    end else if (header_issued) begin
      message_seq       <= start_data ? send : next_new;
      message_records   <= start_data ? record_counts[send[5:0]] : 4'd0;
      message_new       <= start_data & (send == next_new);
      message_restart   <= restarting;
      message_sync      <= tx_sync;
      message_nak       <= tx_nak;
      message_ack_valid <= tx_ack_valid;
      message_ack       <= tx_ack_valid ? tx_ack : 16'd0;
      message_nak_seq   <= tx_nak ? tx_nak_seq : 16'd0;
      message_echo      <= tx_sync ? tx_echo : 16'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Window macros
  // --------------------------------------------------------------------------

  // Message s lives in macro s[0] at words {s[5:1], record}, so the message
  // being filled and the one being sent are usually in different macros.
  // Reads win and a write waits for the other macro's cycle.
  logic         read_macro;
  logic [7:0]   read_address;
  logic         write_macro;
  logic [7:0]   write_address;
  logic [1:0]   macro_ce;
  logic [1:0]   macro_we;
  logic [7:0]   macro_address [2];
  logic [127:0] macro_rdata   [2];

  assign read_macro    = message_seq[0];
  assign read_address  = {message_seq[5:1], record_index};
  assign write_macro   = window_address[3];
  assign write_address = {window_address[8:4], window_address[2:0]};

  assign window_write_done = window_write & ~(issue_record & (read_macro == write_macro));

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic read_here;
    logic write_here;

    assign read_here        = issue_record & (read_macro == m);
    assign write_here       = window_write_done & (write_macro == m);
    assign macro_ce[m]      = read_here | write_here;
    assign macro_we[m]      = write_here;
    assign macro_address[m] = read_here ? read_address : write_address;
  end

  sre_ram_sp_256x128 u_win0 (
    .clk        (clk),
    .ram_rst_n  (ram_rst_n),
    .scan_en    (scan_en),
    .ce         (macro_ce[0]),
    .we         (macro_we[0]),
    .addr       (macro_address[0]),
    .wdata      (window_data),
    .rdata      (macro_rdata[0]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[0])
  );

  sre_ram_sp_256x128 u_win1 (
    .clk        (clk),
    .ram_rst_n  (ram_rst_n),
    .scan_en    (scan_en),
    .ce         (macro_ce[1]),
    .we         (macro_we[1]),
    .addr       (macro_address[1]),
    .wdata      (window_data),
    .rdata      (macro_rdata[1]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[1])
  );

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------

  // Every flit takes the two-cycle read latency, so headers and CRC flits
  // stay in order with the records.
  logic [1:0] stage1_kind;
  logic       stage1_macro;
  logic       stage1_new;
  logic       stage1_nak;
  logic [3:0] stage1_count;
  logic [1:0] stage2_kind;
  logic       stage2_macro;
  logic       stage2_new;
  logic       stage2_nak;
  logic [3:0] stage2_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_kind  <= '0;
      stage1_macro <= 1'b0;
      stage1_new   <= 1'b0;
      stage1_nak   <= 1'b0;
      stage1_count <= '0;
      stage2_valid <= 1'b0;
      stage2_kind  <= '0;
      stage2_macro <= 1'b0;
      stage2_new   <= 1'b0;
      stage2_nak   <= 1'b0;
      stage2_count <= '0;
    end else begin
      stage1_valid <= issue;
      stage1_kind  <= issue_kind;
      stage1_macro <= read_macro;
      stage1_new   <= header_issued ? (start_data & (send == next_new)) : message_new;
      stage1_nak   <= header_issued & tx_nak;
      stage1_count <= message_records;
      stage2_valid <= stage1_valid;
      stage2_kind  <= stage1_kind;
      stage2_macro <= stage1_macro;
      stage2_new   <= stage1_new;
      stage2_nak   <= stage1_nak;
      stage2_count <= stage1_count;
    end
  end

  // --------------------------------------------------------------------------
  // Flit assembly and CRC
  // --------------------------------------------------------------------------

  logic [127:0] header_flit;
  logic [127:0] stage2_flit;
  logic [31:0]  crc_value;
  logic         crc_enable;
  logic         crc_start;

  // The header stage reads the message registers exactly two cycles after
  // its issue, and the next header issue is two cycles after this one at
  // the earliest, so the registers still hold this message.
  assign header_flit = {HeaderMarker, message_restart, message_sync, message_nak, message_ack_valid,
                        message_records, message_seq, message_ack, message_nak_seq, message_echo,
                        48'd0};

  always_comb begin
    case (stage2_kind)
      KindRecord: stage2_flit = macro_rdata[stage2_macro];
      KindCrc:    stage2_flit = {96'd0, crc_value};
      default:    stage2_flit = header_flit;
    endcase
  end

  assign crc_enable = stage2_valid & (stage2_kind != KindCrc);
  assign crc_start  = stage2_kind == KindHeader;

  sre_crc32 u_crc (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (crc_enable),
    .start  (crc_start),
    .data   (stage2_flit),
    .crc    (crc_value)
  );

  // stage2_count is the message count taken when the CRC flit was issued;
  // the message registers may already hold the next message by now.
  sre_link_tx_queue u_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .push             (stage2_valid),
    .push_flit        (stage2_flit),
    .push_last        (stage2_kind == KindCrc),
    .push_count       (stage2_count),
    .push_record_new  (stage2_new & (stage2_kind == KindRecord)),
    .push_message_new (stage2_new & (stage2_kind == KindCrc)),
    .push_nak         (stage2_nak & (stage2_kind == KindHeader)),
    .queue_count      (queue_count),
    .ha_tx_valid      (ha_tx_valid),
    .ha_tx_ready      (ha_tx_ready),
    .ha_tx_flit       (ha_tx_flit),
    .ha_tx_last       (ha_tx_last),
    .cnt_record_sent  (cnt_record_sent),
    .cnt_message_sent (cnt_message_sent),
    .cnt_nak_sent     (cnt_nak_sent)
  );

  // --------------------------------------------------------------------------
  // Peer acknowledgement and NAK
  // --------------------------------------------------------------------------

  // Checked in one cycle and applied in the next. Good peer headers are at
  // least two cycles apart, so oldest cannot move in between.
  logic [15:0] sent_span;
  logic [15:0] ack_next;
  logic [15:0] ack_distance;
  logic [15:0] nak_distance;
  logic        ack_in_window;
  logic        nak_in_window;

  logic        apply_valid;
  logic        apply_oldest;
  logic [15:0] apply_oldest_value;
  logic        apply_nak_replay;
  logic [15:0] apply_nak_seq;

  assign sent_span     = next_new - oldest;
  assign ack_next      = peer_ack + 16'd1;
  assign ack_distance  = ack_next - oldest;
  assign nak_distance  = peer_nak_seq - oldest;
  assign ack_in_window = peer_ack_valid & (ack_distance <= sent_span);
  assign nak_in_window = peer_nak & (nak_distance <= sent_span);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_valid        <= 1'b0;
      apply_oldest       <= 1'b0;
      apply_oldest_value <= '0;
      apply_nak_replay   <= 1'b0;
      apply_nak_seq      <= '0;
      apply_restart      <= 1'b0;
    end else begin
      apply_valid        <= peer_valid;
      apply_oldest       <= peer_valid & (ack_in_window | nak_in_window);
      apply_oldest_value <= nak_in_window ? peer_nak_seq : ack_next;
      apply_nak_replay   <= peer_valid & nak_in_window & (peer_nak_seq != next_new);
      apply_nak_seq      <= peer_nak_seq;
      apply_restart      <= peer_valid & peer_restart;
    end
  end

  // --------------------------------------------------------------------------
  // Replay and timeout
  // --------------------------------------------------------------------------

  logic [15:0] oldest_after;
  logic        restart_replay;
  logic        replay;
  logic [15:0] replay_seq;
  logic [15:0] progress_timer;
  logic        timeout;
  logic        send_behind;

  assign oldest_after   = apply_oldest ? apply_oldest_value : oldest;
  assign restart_replay = apply_valid & apply_restart & (oldest_after != next_new);
  assign replay         = (apply_valid & apply_nak_replay) | restart_replay | timeout;
  assign replay_seq     = (apply_valid & apply_nak_replay) ? apply_nak_seq : oldest_after;

  // An acknowledgement can pass the send pointer during a replay; the pointer
  // catches up one cycle later, and a message started in that cycle is only
  // a duplicate for the peer.
  assign send_behind = (send - oldest) >= 16'h8000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest   <= '0;
      send     <= '0;
      next_new <= '0;
    end else begin
      oldest <= oldest_after;

      if (replay) begin
        send <= replay_seq;
      end else if (start_data) begin
        send <= send + 16'd1;
      end else if (send_behind) begin
        send <= oldest;
      end

      if (start_data & (send == next_new)) begin
        next_new <= next_new + 16'd1;
      end
    end
  end

  // The progress timer runs while sent messages are unacknowledged and
  // restarts on progress or on any replay. A repeated acknowledgement that
  // frees nothing is not progress, or the peer's acknowledgement timer
  // would hold off the timeout for ever.
  logic progress;
  logic progress_run;
  logic link_stalled;

  // The timer holds while the MAC refuses a flit, because a replay cannot
  // reach the peer sooner than the flits already queued.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_stalled <= 1'b0;
    end else begin
      link_stalled <= ha_tx_valid & ~ha_tx_ready;
    end
  end

  assign progress     = apply_oldest & (apply_oldest_value != oldest);
  assign progress_run = (oldest != next_new) & ~progress & ~replay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      progress_timer <= '0;
      timeout        <= 1'b0;
    end else begin
      if (!progress_run) begin
        progress_timer <= '0;
      end else if (!link_stalled && progress_timer != 16'hFFFF) begin
        progress_timer <= progress_timer + 16'd1;
      end
      timeout <= progress_run & ~link_stalled & ~timeout & (progress_timer >= retx_timeout)
               & (progress_timer != 16'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_replay  <= 1'b0;
      cnt_timeout <= 1'b0;
    end else begin
      cnt_replay  <= (apply_valid & apply_nak_replay) | timeout;
      cnt_timeout <= timeout & ~(apply_valid & apply_nak_replay);
    end
  end

endmodule
