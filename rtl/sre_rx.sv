// ============================================================================
// sre_rx.sv : link receiver, message check and restart exchange
// ============================================================================

module sre_rx
  import sre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [15:0]  ack_period,
  input  logic [15:0]  retx_timeout,

  // HA link receive
  input  logic         ha_rx_valid,
  output logic         ha_rx_ready,
  input  logic [127:0] ha_rx_flit,
  input  logic         ha_rx_last,

  // apply queue
  output logic         aq_wr_valid,
  output logic [127:0] aq_wr_data,
  output logic         aq_commit,
  output logic         aq_abort,
  input  logic [4:0]   aq_space,

  // header fields for the sender
  output logic         restarting,
  output logic         tx_ack_valid,
  output logic [15:0]  tx_ack,
  output logic         tx_nak,
  output logic [15:0]  tx_nak_seq,
  output logic         tx_sync,
  output logic [15:0]  tx_echo,
  output logic         header_request,
  input  logic         header_issued,
  input  logic         header_nak,
  input  logic         header_sync,

  // fields of good peer headers
  output logic         peer_valid,
  output logic         peer_ack_valid,
  output logic [15:0]  peer_ack,
  output logic         peer_nak,
  output logic [15:0]  peer_nak_seq,
  output logic         peer_restart,

  output logic         link_up,

  // counter pulses
  output logic         cnt_crc_error,
  output logic         cnt_seq_error,
  output logic         cnt_duplicate,
  output logic         cnt_discard
);

  localparam logic [15:0] StartSeq = 16'd0;

  // --------------------------------------------------------------------------
  // Quiet time
  // --------------------------------------------------------------------------

  // Every restart starts at sequence 0, and an answer to an earlier restart
  // still in the link would match the new one. For RETX_TIMEOUT cycles after
  // reset, which exceeds the round trip, nothing is sent and every message
  // is dropped.
  logic        quiet;
  logic [15:0] quiet_timer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet       <= 1'b1;
      quiet_timer <= '0;
    end else if (quiet) begin
      quiet       <= quiet_timer < retx_timeout;
      quiet_timer <= quiet_timer + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  logic         flit_valid;
  logic         flit_last;
  logic [127:0] flit;
  logic         flit_enable;
  logic         flit_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ha_rx_ready <= 1'b0;
      flit_valid  <= 1'b0;
      flit_last   <= 1'b0;
    end else begin
      ha_rx_ready <= 1'b1;
      flit_valid  <= ha_rx_valid & ha_rx_ready;
      flit_last   <= ha_rx_last;
    end
  end

  assign flit_enable = (ha_rx_valid & ha_rx_ready) | ~rst_n;

  sre_clock_gate u_flit_gate (
    .clk     (clk),
    .enable  (flit_enable),
    .scan_en (scan_en),
    .gclk    (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    if (!rst_n) begin
      flit <= '0;
    end else begin
      flit <= ha_rx_flit;
    end
  end

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------

  logic [3:0] position;
  logic       at_header;

  assign at_header = position == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
    end else if (flit_valid) begin
      if (flit_last) begin
        position <= '0;
      end else if (position != 4'hF) begin
        position <= position + 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Header check
  // --------------------------------------------------------------------------

  logic [15:0] expected;
  logic [15:0] ack_value;
  logic        synced;
  logic        sync_due;
  logic [15:0] echo;

  logic        header_marker;
  logic [3:0]  header_count;
  logic [15:0] header_seq;
  logic        header_restart;
  logic        header_sync_match;
  logic        header_sync_adopt;
  logic        header_synced;
  logic        header_in_order;
  logic        header_duplicate;
  logic        header_room;
  logic        header_data;
  logic        header_accept;

  assign header_marker  = flit[HdrMarkerLow +: 8] == HeaderMarker;
  assign header_count   = flit[HdrCountLow +: 4];
  assign header_seq     = flit[HdrSeqLow +: 16];
  assign header_restart = flit[HdrRestart];

  // Only a side that is still restarting takes a sync header as its answer;
  // later sync headers are ordinary, so a second answer is only a duplicate.
  // A receiver already synchronized by the peer's own restart keeps its
  // expected sequence, because it may have committed messages since.
  assign header_sync_match = restarting & flit[HdrSync] & (flit[HdrEchoLow +: 16] == StartSeq);
  assign header_sync_adopt = header_sync_match & ~synced;
  assign header_synced     = synced | header_sync_adopt;

  assign header_in_order  = header_sync_adopt | (header_seq == expected);
  assign header_duplicate = ~header_sync_adopt & ((header_seq - expected) >= 16'h8000);
  assign header_room      = {1'b0, header_count} <= aq_space;
  assign header_data      = (header_count != 4'd0) & ~header_restart;
  assign header_accept    = header_marker & header_data & (header_count <= 4'(MaxRecords)) &
                            header_synced & header_in_order & header_room & ~quiet;

  // Held from the header flit to the CRC flit
  logic        held_marker;
  logic [3:0]  held_count;
  logic [15:0] held_seq;
  logic        held_ack_valid;
  logic [15:0] held_ack;
  logic        held_nak;
  logic [15:0] held_nak_seq;
  logic        held_restart;
  logic        held_sync_match;
  logic        held_sync_adopt;
  logic        held_data;
  logic        held_synced;
  logic        held_in_order;
  logic        held_duplicate;
  logic        held_accept;
  logic        held_quiet;
  logic        header_load;
  logic        header_clk;

  assign header_load = (flit_valid & at_header) | ~rst_n;

  sre_clock_gate u_header_gate (
    .clk     (clk),
    .enable  (header_load),
    .scan_en (scan_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (!rst_n) begin
      held_marker     <= 1'b0;
      held_count      <= '0;
      held_seq        <= '0;
      held_ack_valid  <= 1'b0;
      held_ack        <= '0;
      held_nak        <= 1'b0;
      held_nak_seq    <= '0;
      held_restart    <= 1'b0;
      held_sync_match <= 1'b0;
      held_sync_adopt <= 1'b0;
      held_data       <= 1'b0;
      held_synced     <= 1'b0;
      held_in_order   <= 1'b0;
      held_duplicate  <= 1'b0;
      held_accept     <= 1'b0;
      held_quiet      <= 1'b1;
    end else begin
      held_marker     <= header_marker;
      held_count      <= header_count;
      held_seq        <= header_seq;
      held_ack_valid  <= flit[HdrAckValid];
      held_ack        <= flit[HdrAckLow +: 16];
      held_nak        <= flit[HdrNak];
      held_nak_seq    <= flit[HdrNakSeqLow +: 16];
      held_restart    <= header_restart;
      held_sync_match <= header_sync_match;
      held_sync_adopt <= header_sync_adopt;
      held_data       <= header_data;
      held_synced     <= header_synced;
      held_in_order   <= header_in_order;
      held_duplicate  <= header_duplicate;
      held_accept     <= header_accept & ~flit_last;
      held_quiet      <= quiet;
    end
  end

  // --------------------------------------------------------------------------
  // CRC and message result
  // --------------------------------------------------------------------------

  logic [31:0] crc_value;
  logic        message_end;
  logic        length_ok;
  logic        good;
  logic        commit;
  logic        abort;
  logic        record_write;

  sre_crc32 u_crc (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (flit_valid & ~flit_last),
    .start  (at_header),
    .data   (flit),
    .crc    (crc_value)
  );

  assign message_end = flit_valid & flit_last;
  assign length_ok   = ~at_header & (position == held_count + 4'd1);
  assign good        = length_ok & held_marker & (held_count <= 4'(MaxRecords)) &
                       (flit[31:0] == crc_value);

  assign commit = message_end & good & held_accept;
  assign abort  = message_end & ~good & held_accept & ~at_header;

  assign record_write = flit_valid & ~flit_last & ~at_header & held_accept & (position <= held_count);

  // --------------------------------------------------------------------------
  // Apply queue writes
  // --------------------------------------------------------------------------

  logic record_enable;
  logic record_clk;

  assign record_enable = record_write | ~rst_n;

  sre_clock_gate u_record_gate (
    .clk     (clk),
    .enable  (record_enable),
    .scan_en (scan_en),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (!rst_n) begin
      aq_wr_data <= '0;
    end else begin
      aq_wr_data <= flit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aq_wr_valid <= 1'b0;
      aq_commit   <= 1'b0;
      aq_abort    <= 1'b0;
    end else begin
      aq_wr_valid <= record_write;
      aq_commit   <= commit;
      aq_abort    <= abort;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence state and restart exchange
  // --------------------------------------------------------------------------

  logic good_end;
  logic good_data;
  logic duplicate;
  logic gap;
  logic discard;
  logic corrupt;
  logic nak_event;
  logic expected_moves;
  logic rebase;

  // A message whose header came in the quiet time is dropped whole.
  assign good_end  = message_end & good & ~held_quiet;
  assign good_data = good_end & held_data & held_synced;
  assign duplicate = good_data & held_duplicate;
  assign discard   = good_data & held_in_order & ~held_accept;
  assign gap       = good_data & ~held_in_order & ~held_duplicate;
  assign corrupt   = message_end & ~good;

  // A corrupt message is answered with a NAK only once a base is known.
  assign nak_event      = ((corrupt & synced) | discard | gap);
  assign rebase         = good_end & (held_restart | held_sync_adopt);
  assign expected_moves = commit | rebase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected   <= StartSeq;
      ack_value  <= StartSeq - 16'd1;
      synced     <= 1'b0;
      restarting <= 1'b1;
    end else begin
      if (commit) begin
        expected  <= held_seq + 16'd1;
        ack_value <= held_seq;
      end else if (rebase) begin
        expected  <= held_seq;
        ack_value <= held_seq - 16'd1;
      end
      if (rebase) begin
        synced <= 1'b1;
      end
      if (good_end & held_sync_match) begin
        restarting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_due <= 1'b0;
      echo     <= '0;
    end else if (good_end & held_restart) begin
      sync_due <= 1'b1;
      echo     <= held_seq;
    end else if (header_issued & header_sync) begin
      sync_due <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Acknowledgement and NAK requests
  // --------------------------------------------------------------------------

  logic        ack_due;
  logic        nak_due;
  logic        nak_sent;
  logic [15:0] ack_timer;
  logic [15:0] nak_timer;
  logic        ack_timer_done;
  logic        nak_timer_done;

  assign ack_timer_done = ack_timer >= ack_period;
  assign nak_timer_done = nak_timer >= ack_period;

  // Reset value 1 sends the first restart message straight after reset.
  // The end of a restart asks for a header too, because messages committed
  // while restarting went unacknowledged.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_due <= 1'b1;
    end else if (commit | duplicate | (good_end & held_sync_match)) begin
      ack_due <= 1'b1;
    end else if (header_issued) begin
      ack_due <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_timer <= '0;
    end else if (header_issued) begin
      ack_timer <= '0;
    end else if (!ack_timer_done) begin
      ack_timer <= ack_timer + 16'd1;
    end
  end

  // One NAK per expected sequence, armed again after ACK_PERIOD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nak_due   <= 1'b0;
      nak_sent  <= 1'b0;
      nak_timer <= '0;
    end else begin
      if (expected_moves) begin
        nak_due <= 1'b0;
      end else if (nak_event & ~nak_sent & ~(header_issued & header_nak)) begin
        nak_due <= 1'b1;
      end else if (header_issued & header_nak) begin
        nak_due <= 1'b0;
      end

      if (expected_moves) begin
        nak_sent <= 1'b0;
      end else if (header_issued & header_nak) begin
        nak_sent <= 1'b1;
      end else if (nak_timer_done) begin
        nak_sent <= 1'b0;
      end

      if (header_issued & header_nak) begin
        nak_timer <= '0;
      end else if (nak_sent & ~nak_timer_done) begin
        nak_timer <= nak_timer + 16'd1;
      end
    end
  end

  assign header_request = ~quiet & (ack_due | nak_due | sync_due | ack_timer_done);

  // Headers sent while restarting carry no acknowledgement, even once the
  // peer's own restart has synchronized this receiver.
  assign tx_ack_valid = synced & ~restarting;
  assign tx_ack       = ack_value;
  assign tx_nak       = nak_due & synced;
  assign tx_nak_seq   = expected;
  assign tx_sync      = sync_due;
  assign tx_echo      = echo;
  assign link_up      = synced & ~restarting;

  // --------------------------------------------------------------------------
  // Peer fields and counter pulses
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peer_valid     <= 1'b0;
      peer_ack_valid <= 1'b0;
      peer_ack       <= '0;
      peer_nak       <= 1'b0;
      peer_nak_seq   <= '0;
      peer_restart   <= 1'b0;
      cnt_crc_error  <= 1'b0;
      cnt_seq_error  <= 1'b0;
      cnt_duplicate  <= 1'b0;
      cnt_discard    <= 1'b0;
    end else begin
      peer_valid     <= good_end;
      peer_ack_valid <= held_ack_valid;
      peer_ack       <= held_ack;
      peer_nak       <= held_nak;
      peer_nak_seq   <= held_nak_seq;
      peer_restart   <= held_restart;
      cnt_crc_error  <= corrupt;
      cnt_seq_error  <= gap;
      cnt_duplicate  <= duplicate;
      cnt_discard    <= discard;
    end
  end

endmodule
