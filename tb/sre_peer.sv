// =============================================================================
// sre_peer.sv : HA link peer model with error injection
// =============================================================================

`timescale 1ns / 1ps

package sre_peer_pkg;

    import sre_tb_pkg::*;
    import sre_ref_pkg::*;

    // -------------------------------------------------------------------------
    // Types
    // -------------------------------------------------------------------------

    // Message held in the peer's own go-back-N window
    typedef struct packed {
        bit [15:0]        seq;
        bit [3:0]         count;
        bit [7:0][127:0]  records;
        int               message_id;
    } window_entry_t;

    // Record that the engine must apply, in order
    typedef struct packed {
        record_t record;
        int      message_id;
        bit      first;
        bit      optional;
    } expect_t;

    // Faults put on a message on its way across the link
    typedef enum int {
        FAULT_NONE,
        FAULT_RECORD,
        FAULT_CRC,
        FAULT_HEADER_SEQ,
        FAULT_HEADER_ACK,
        FAULT_MARKER,
        FAULT_DROP_FLIT,
        FAULT_DROP_LAST,
        FAULT_DROP_MESSAGE,
        FAULT_DUPLICATE,
        FAULT_ACK_AHEAD
    } fault_t;

    // Which messages a fault may hit
    typedef enum int {
        TARGET_DATA,
        TARGET_ACK,
        TARGET_ANY
    } target_t;

    function automatic string fault_text(fault_t fault);
        case (fault)
            FAULT_RECORD:       return "corrupt record";
            FAULT_CRC:          return "corrupt CRC";
            FAULT_HEADER_SEQ:   return "corrupt header sequence";
            FAULT_HEADER_ACK:   return "corrupt header acknowledgement";
            FAULT_MARKER:       return "corrupt marker";
            FAULT_DROP_FLIT:    return "lost record flit";
            FAULT_DROP_LAST:    return "lost CRC flit";
            FAULT_DROP_MESSAGE: return "lost message";
            FAULT_DUPLICATE:    return "duplicated message";
            FAULT_ACK_AHEAD:    return "corrupt header acknowledging every engine message";
            default:            return "none";
        endcase
    endfunction

    // -------------------------------------------------------------------------
    // Peer
    // -------------------------------------------------------------------------

    class sre_peer;

        // ---------------------------------------------------------------------
        // Settings
        // ---------------------------------------------------------------------

        int        ack_period;
        int        retx_timeout;
        int        window_limit;
        bit        send_enable;
        int        size_min;
        int        size_max;
        int        gap_percent;
        int        tx_ready_percent;
        bit        tx_block;
        bit        hold_ack;
        bit [15:0] held_ack;
        bit        nak_enable;
        bit        verbose;

        // Directed link cases
        bit        ignore_acks;
        bit        send_hold;
        bit        answer_each_restart;
        bit        drop_answers;
        header_t   directed_headers[$];
        int        answers_dropped;

        // A copy of an answer held back in the link and delivered late
        bit        keep_answer;
        bit        late_answer;
        flit_t     kept_flits[$];
        bit        kept_lasts[$];
        int        late_answers;

        // Session IDs of the peer's own records
        bit [23:0] sid_base;
        int        sid_span;

        // ---------------------------------------------------------------------
        // Fault requests, taken one at a time by the next matching message
        // ---------------------------------------------------------------------

        fault_t    to_engine_fault[$];
        target_t   to_engine_target[$];
        fault_t    from_engine_fault[$];
        int        faults_to_engine;
        int        faults_from_engine;

        // ---------------------------------------------------------------------
        // Links to the rest of the bench
        // ---------------------------------------------------------------------

        sre_ref_model     reference;
        sre_session_table peer_table;

        // ---------------------------------------------------------------------
        // Sender
        // ---------------------------------------------------------------------

        bit [15:0]     next_seq;
        window_entry_t window[$];
        bit            replaying;
        bit [15:0]     replay_seq;
        bit            replay_sync;
        bit            restarting;
        bit [15:0]     start_seq;
        int            restart_sent_cycle;
        bit            answer_due;
        bit [15:0]     answer_echo;
        int            answer_again;
        int            progress_cycle;
        int            header_cycle;
        int            crc_cycle;
        int            crc_count;
        record_t       directed_records[$];
        int            message_count;

        // Message on the wire: flits as presented, and what they stand for
        flit_t         tx_flits[$];
        bit            tx_lasts[$];
        int            tx_index;
        bit            tx_active;
        bit            tx_data;
        int            tx_message_id;
        header_t       tx_header;
        int            tx_count;

        // Present on the port this cycle
        bit            out_valid;
        flit_t         out_flit;
        bit            out_last;
        bit            out_ready;

        // ---------------------------------------------------------------------
        // Receiver
        // ---------------------------------------------------------------------

        bit            rx_synced;
        bit [15:0]     rx_expected;
        bit            ack_due;
        bit            nak_due;
        bit            nak_sent_valid;
        bit [15:0]     nak_sent_seq;
        int            nak_sent_cycle;
        flit_t         rx_flits[$];
        flit_t         duplicate_flits[$];
        bit            duplicate_lasts[$];
        bit            duplicate_pending;
        flit_t         engine_rx_flits[$];

        // Scoreboard high-water mark of engine messages already checked, so
        // that replays after a peer restart are applied but not checked again
        bit            checked_valid;
        bit [15:0]     checked_seq;

        // ---------------------------------------------------------------------
        // Monitor of the engine's own flits, before any fault
        // ---------------------------------------------------------------------

        flit_t         raw_flits[$];
        bit            raw_prev_valid;
        bit            raw_prev_ready;
        flit_t         raw_prev_flit;
        bit            raw_prev_last;
        bit            engine_started;
        bit            engine_start_known;
        bit [15:0]     engine_start_seq;
        bit            engine_answered;
        bit            engine_new_known;
        bit [15:0]     engine_new_seq;
        bit            engine_acked_known;
        bit [15:0]     engine_acked_next;
        bit            engine_last_data_valid;
        bit [15:0]     engine_last_data_seq;
        bit [7:0][127:0] engine_sent[bit [15:0]];
        bit [3:0]      engine_sent_count[bit [15:0]];
        int            engine_crc_cycle;
        int            engine_crc_count;
        bit            peer_delivered_valid;
        bit [15:0]     peer_delivered_max;

        int            raw_first_cycle;

        // New engine messages timed for the sync rate
        bit            sync_window;
        int            sync_first[$];
        int            sync_last[$];
        int            sync_records[$];

        // Records applied by the peer, by session
        record_t       received[bit [23:0]][$];
        int            received_cycle[bit [23:0]][$];

        // Mirror of the engine's receiver, exact while nothing is discarded
        bit            mirror_synced;
        bit [15:0]     mirror_expected;

        // ---------------------------------------------------------------------
        // Expected records on the update port and message timing
        // ---------------------------------------------------------------------

        expect_t       expected[$];
        int            message_crc_cycle[int];
        int            message_deliveries[int];
        int            message_records[int];

        // ---------------------------------------------------------------------
        // Counts
        // ---------------------------------------------------------------------

        int errors;
        int stat_new_messages;
        int stat_new_records;
        int stat_naks_sent;
        int stat_replay_starts;
        int stat_restarts_seen;
        int stat_peer_commits;
        int stat_peer_naks;
        int stat_peer_replays;
        int stat_peer_timeouts;
        int stat_lost_records;
        int mirror_crc_errors;
        int mirror_seq_errors;
        int mirror_duplicates;
        int max_outstanding;

        // ---------------------------------------------------------------------
        // Set-up
        // ---------------------------------------------------------------------

        function new(sre_ref_model reference_model);
            reference        = reference_model;
            peer_table            = new();
            ack_period       = 64;
            retx_timeout     = 700;
            window_limit     = 64;
            send_enable      = 1'b0;
            size_min         = 1;
            size_max         = 8;
            gap_percent      = 0;
            tx_ready_percent = 100;
            tx_block         = 1'b0;
            hold_ack         = 1'b0;
            held_ack         = '0;
            nak_enable       = 1'b1;
            verbose          = 1'b0;
            ignore_acks      = 1'b0;
            send_hold        = 1'b0;
            answer_each_restart = 1'b0;
            drop_answers     = 1'b0;
            answers_dropped  = 0;
            keep_answer      = 1'b0;
            late_answer      = 1'b0;
            late_answers     = 0;
            sid_base         = 24'h80_0000;
            sid_span         = 4096;
            faults_to_engine   = 0;
            faults_from_engine = 0;
            errors           = 0;
            message_count    = 0;
            clear_counts();
            restart(0);
            out_ready        = 1'b1;
            engine_started   = 1'b0;
            sync_window      = 1'b0;
            raw_first_cycle  = 0;
            reset_engine_view();
        endfunction

        function void clear_counts();
            stat_new_messages    = 0;
            stat_new_records     = 0;
            stat_naks_sent       = 0;
            stat_replay_starts   = 0;
            stat_restarts_seen   = 0;
            stat_peer_commits    = 0;
            stat_peer_naks       = 0;
            stat_peer_replays    = 0;
            stat_peer_timeouts   = 0;
            stat_lost_records    = 0;
            mirror_crc_errors    = 0;
            mirror_seq_errors    = 0;
            mirror_duplicates    = 0;
            max_outstanding      = 0;
        endfunction

        virtual function void error(int cycle, string text);
            errors++;
            $display("BENCH ERROR cycle %0d link: %s", cycle, text);
        endfunction

        // ---------------------------------------------------------------------
        // Restarts
        // ---------------------------------------------------------------------

        // The peer's own restart: its window is lost and it starts at 0
        function void restart(int cycle);
            foreach (expected[i])
                if (message_in_window(expected[i].message_id))
                    expected[i].optional = 1'b1;
            window.delete();
            next_seq           = 16'h0;
            start_seq          = 16'h0;
            restarting         = 1'b1;
            restart_sent_cycle = -1000000;
            answer_due         = 1'b0;
            answer_again       = 0;
            replaying          = 1'b0;
            replay_sync        = 1'b0;
            rx_synced          = 1'b0;
            rx_expected        = 16'h0;
            ack_due            = 1'b0;
            nak_due            = 1'b0;
            nak_sent_valid     = 1'b0;
            progress_cycle     = cycle;
            header_cycle       = cycle;
            crc_cycle          = -100;
            crc_count          = 0;
            rx_flits.delete();
            duplicate_pending  = 1'b0;
            abort_message();
            mirror_synced      = 1'b0;
            peer_delivered_valid = 1'b0;
        endfunction

        function bit message_in_window(int message_id);
            foreach (window[i])
                if (window[i].message_id == message_id)
                    return 1'b1;
            return 1'b0;
        endfunction

        function void reset_engine_view();
            raw_flits.delete();
            raw_prev_valid         = 1'b0;
            raw_prev_ready         = 1'b0;
            engine_start_known     = 1'b0;
            engine_answered        = 1'b0;
            engine_new_known       = 1'b0;
            engine_acked_known     = 1'b0;
            engine_last_data_valid = 1'b0;
            engine_sent.delete();
            engine_sent_count.delete();
            engine_crc_cycle       = -100;
            engine_crc_count       = 0;
            checked_valid          = 1'b0;
            mirror_synced          = 1'b0;
            peer_delivered_valid   = 1'b0;
        endfunction

        // Engine reset or BIST run: the engine's apply queue and window are
        // lost, and the peer's unacknowledged messages will be replayed
        function void engine_restart(int cycle);
            int owed_before;
            owed_before = 0;
            foreach (expected[i])
                if (!expected[i].optional)
                    owed_before++;
            expected.delete();
            foreach (window[i])
                for (int r = 0; r < window[i].count; r++)
                    expected.push_back('{record: window[i].records[r], message_id: window[i].message_id,
                                         first: r == 0, optional: 1'b0});
            stat_lost_records += owed_before > expected.size() ? owed_before - expected.size() : 0;
            reference.rebase(peer_table);
            reset_engine_view();
            abort_message();
            engine_rx_flits.delete();
            replaying   = 1'b0;
            replay_sync = 1'b0;
            rx_flits.delete();
            duplicate_pending = 1'b0;
            engine_started = 1'b1;
            if (verbose)
                $display("bench: cycle %0d engine restart, %0d peer records to replay", cycle,
                         expected.size());
        endfunction

        // ---------------------------------------------------------------------
        // Sender
        // ---------------------------------------------------------------------

        function void abort_message();
            tx_flits.delete();
            tx_lasts.delete();
            tx_index  = 0;
            tx_active = 1'b0;
            out_valid = 1'b0;
            out_flit  = '0;
            out_last  = 1'b0;
        endfunction

        function record_t random_record();
            bit [1:0]  op;
            bit [5:0]  mask;
            bit [95:0] fields;
            bit [23:0] sid;
            int        choice;
            choice = $urandom_range(0, 9);
            op     = choice < 3 ? OP_CREATE : (choice < 9 ? OP_UPDATE : OP_DELETE);
            sid    = sid_base + 24'($urandom_range(0, sid_span - 1));
            fields = {$urandom, $urandom, $urandom};
            mask   = 6'($urandom_range(1, 63));
            if (op == OP_CREATE)
                mask = MASK_ALL;
            if (op == OP_DELETE) begin
                mask   = '0;
                fields = '0;
            end
            if (op == OP_UPDATE)
                fields &= field_bits(mask);
            return make_record(op, mask, fields, sid);
        endfunction

        virtual function bit [15:0] current_ack();
            return hold_ack ? held_ack : rx_expected - 16'h1;
        endfunction

        function header_t base_header(int cycle);
            header_t header;
            header = '0;
            header.ackv = rx_synced;
            header.ack  = rx_synced ? current_ack() : 16'h0;
            if (nak_due && rx_synced && nak_enable && !(nak_sent_valid && nak_sent_seq == rx_expected
                                                         && cycle - nak_sent_cycle < ack_period)) begin
                header.nak     = 1'b1;
                header.nak_seq = rx_expected;
            end
            return header;
        endfunction

        function void note_header_sent(header_t header, int cycle);
            header_cycle = cycle;
            ack_due      = 1'b0;
            if (header.nak) begin
                nak_due        = 1'b0;
                nak_sent_valid = 1'b1;
                nak_sent_seq   = header.nak_seq;
                nak_sent_cycle = cycle;
                stat_peer_naks++;
            end
        endfunction

        // Choose and build the next message, if one is due
        function void compose(int cycle);
            header_t       header;
            window_entry_t entry;
            record_t       records[$];
            int            size;
            int            index;

            // Kept answer, ahead of everything sent since
            if (late_answer && kept_flits.size() > 0) begin
                send_kept(cycle);
                return;
            end

            // Headers written by a test, sent as they are
            if (directed_headers.size() > 0) begin
                header = directed_headers.pop_front();
                start_message(header, records, 0, cycle);
                return;
            end

            header = base_header(cycle);

            // Answer to the engine's restart, with nothing to replay
            if (answer_due && window.size() == 0) begin
                header.sync  = 1'b1;
                header.echo  = answer_echo;
                header.seq   = next_seq;
                answer_due   = 1'b0;
                answer_next();
                start_message(header, records, 0, cycle);
                return;
            end

            // Own restart, repeated until answered
            if (restarting && cycle - restart_sent_cycle >= ack_period) begin
                header      = '0;
                header.restart = 1'b1;
                header.seq  = start_seq;
                restart_sent_cycle = cycle;
                start_message(header, records, 0, cycle);
                return;
            end

            // Replay
            if (answer_due && window.size() > 0) begin
                replaying   = 1'b1;
                replay_seq  = window[0].seq;
                replay_sync = 1'b1;
                answer_due  = 1'b0;
                answer_next();
            end
            if (replaying) begin
                index = -1;
                foreach (window[i])
                    if (window[i].seq == replay_seq)
                        index = i;
                if (index < 0 && window.size() > 0 && seq_diff(replay_seq, window[0].seq) < 0) begin
                    replay_seq = window[0].seq;
                    index = 0;
                end
                if (index >= 0) begin
                    entry = window[index];
                    header.seq   = entry.seq;
                    header.count = entry.count;
                    if (replay_sync) begin
                        header.sync = 1'b1;
                        header.echo = answer_echo;
                        replay_sync = 1'b0;
                    end
                    for (int r = 0; r < entry.count; r++)
                        records.push_back(entry.records[r]);
                    replay_seq = replay_seq + 16'h1;
                    if (replay_seq == next_seq)
                        replaying = 1'b0;
                    start_message(header, records, entry.message_id, cycle);
                    return;
                end
                replaying = 1'b0;
            end

            // New data message
            if (!restarting && send_enable && window.size() < window_limit) begin
                size = $urandom_range(size_min, size_max);
                for (int r = 0; r < size; r++) begin
                    if (directed_records.size() > 0)
                        records.push_back(directed_records.pop_front());
                    else
                        records.push_back(random_record());
                end
                message_count++;
                entry            = '0;
                entry.seq        = next_seq;
                entry.count      = 4'(size);
                entry.message_id = message_count;
                foreach (records[r])
                    entry.records[r] = records[r];
                window.push_back(entry);
                if (window.size() == 1)
                    progress_cycle = cycle;
                message_records[message_count]    = size;
                message_deliveries[message_count] = 0;
                foreach (records[r])
                    expected.push_back('{record: records[r], message_id: message_count,
                                         first: r == 0, optional: 1'b0});
                header.seq   = next_seq;
                header.count = 4'(size);
                next_seq     = next_seq + 16'h1;
                start_message(header, records, message_count, cycle);
                return;
            end

            // Acknowledgement alone
            if (ack_due || (nak_due && header.nak) || cycle - header_cycle >= ack_period) begin
                header.seq = next_seq;
                start_message(header, records, 0, cycle);
                return;
            end
        endfunction

        // A restart received while an answer was still owed is answered again
        function void answer_next();
            if (answer_again > 0) begin
                answer_again--;
                answer_due = 1'b1;
            end
        endfunction

        // Build the flits and put any requested fault on them. While the peer
        // restarts, every header it sends carries restart with ackv clear.
        function void start_message(header_t header, record_t records[$], int message_id, int cycle);
            flit_t   flits[$];
            fault_t  fault;
            int      position;
            bit      is_data;

            if (restarting) begin
                header.restart = 1'b1;
                header.ackv    = 1'b0;
                header.ack     = 16'h0;
                header.nak     = 1'b0;
                header.nak_seq = 16'h0;
                restart_sent_cycle = cycle;
            end

            flits.push_back(make_header(header));
            foreach (records[r])
                flits.push_back(records[r]);
            flits.push_back({96'h0, crc_message(flits)});
            note_header_sent(header, cycle);
            if (verbose)
                $display("bench: cycle %0d peer sends %s", cycle, header_text(header));

            is_data = header.count != 0;
            fault   = FAULT_NONE;
            if (drop_answers && header.sync) begin
                fault = FAULT_DROP_MESSAGE;
                answers_dropped++;
            end
            foreach (to_engine_fault[i])
                if (fault == FAULT_NONE
                        && (to_engine_target[i] == TARGET_ANY || (to_engine_target[i] == TARGET_DATA) == is_data)) begin
                    if (to_engine_fault[i] inside {FAULT_RECORD, FAULT_DROP_FLIT} && !is_data)
                        continue;
                    fault = to_engine_fault[i];
                    to_engine_fault.delete(i);
                    to_engine_target.delete(i);
                    break;
                end

            if (fault != FAULT_NONE && !(drop_answers && header.sync)) begin
                faults_to_engine++;
                if (verbose)
                    $display("bench: cycle %0d fault to engine: %s on %s", cycle, fault_text(fault),
                             header_text(header));
            end

            case (fault)
                FAULT_RECORD: begin
                    position = $urandom_range(1, flits.size() - 2);
                    flits[position] = flip_bit(flits[position], 0, 127);
                end
                FAULT_CRC: begin
                    position = flits.size() - 1;
                    flits[position] = flip_bit(flits[position], 0, 31);
                end
                FAULT_HEADER_SEQ: flits[0] = flip_bit(flits[0], 96, 111);
                FAULT_HEADER_ACK: flits[0][95:80] = flits[0][95:80] + 16'd5;
                FAULT_ACK_AHEAD: begin
                    flits[0][116]    = 1'b1;
                    flits[0][95:80]  = engine_new_seq - 16'h1;
                end
                FAULT_MARKER:     flits[0] = flip_bit(flits[0], 120, 127);
                FAULT_DROP_FLIT: begin
                    position = $urandom_range(1, flits.size() - 2);
                    flits.delete(position);
                end
                FAULT_DROP_LAST:  void'(flits.pop_back());
                default: ;
            endcase

            tx_lasts.delete();
            foreach (flits[i])
                tx_lasts.push_back(i == flits.size() - 1 && fault != FAULT_DROP_LAST);
            tx_header     = header;
            tx_count      = records.size();
            tx_data       = is_data;
            tx_message_id = message_id;
            tx_index      = 0;
            tx_active     = 1'b1;
            tx_flits      = flits;
            if (fault == FAULT_DROP_MESSAGE) begin
                tx_flits.delete();
                tx_lasts.delete();
                tx_active = 1'b0;
                if (is_data)
                    message_deliveries[message_id] = message_deliveries[message_id] + 1;
            end
            if (fault == FAULT_DUPLICATE) begin
                duplicate_flits   = flits;
                duplicate_lasts   = tx_lasts;
                duplicate_pending = 1'b1;
            end
            if (keep_answer && header.sync && tx_active) begin
                kept_flits  = flits;
                kept_lasts  = tx_lasts;
                keep_answer = 1'b0;
            end
        endfunction

        // The kept answer, flit for flit, once
        function void send_kept(int cycle);
            tx_header     = read_header(kept_flits[0]);
            tx_count      = tx_header.count;
            tx_data       = 1'b0;
            tx_message_id = 0;
            tx_flits      = kept_flits;
            tx_lasts      = kept_lasts;
            tx_index      = 0;
            tx_active     = 1'b1;
            kept_flits.delete();
            kept_lasts.delete();
            late_answer   = 1'b0;
            late_answers++;
            if (verbose)
                $display("bench: cycle %0d peer sends a kept answer %s", cycle, header_text(tx_header));
        endfunction

        // Free acknowledged messages. An acknowledgement outside the outstanding
        // messages is stale and ignored.
        function void take_ack(bit [15:0] ack, int cycle);
            int freed;
            freed = 0;
            if (ignore_acks || window.size() == 0 || seq_diff(ack, window[0].seq - 16'h1) < 0
                    || seq_diff(ack, next_seq - 16'h1) > 0)
                return;
            while (window.size() > 0 && seq_diff(window[0].seq, ack) <= 0) begin
                void'(window.pop_front());
                freed++;
            end
            if (freed > 0)
                progress_cycle = cycle;
            if (replaying && window.size() == 0)
                replaying = 1'b0;
        endfunction

        function void take_nak(bit [15:0] nak_seq, int cycle);
            if (ignore_acks || window.size() == 0 || seq_diff(nak_seq, window[0].seq) < 0
                    || seq_diff(nak_seq, next_seq - 16'h1) > 0)
                return;
            while (window.size() > 0 && seq_diff(window[0].seq, nak_seq) < 0)
                void'(window.pop_front());
            if (window.size() > 0 && window[0].seq == nak_seq) begin
                replaying      = 1'b1;
                replay_seq     = nak_seq;
                progress_cycle = cycle;
                stat_peer_replays++;
            end
        endfunction

        // ---------------------------------------------------------------------
        // Receiver: a whole message from the engine, after any fault
        // ---------------------------------------------------------------------

        virtual function void receive(flit_t flits[$], int cycle);
            header_t header;
            int      diff;
            record_t record;
            string   reason;

            if (!message_good(flits)) begin
                if (rx_synced)
                    nak_due = 1'b1;
                return;
            end
            header = read_header(flits[0]);

            // Acknowledgement and NAK, taken from every good header
            if (header.ackv) begin
                take_ack(header.ack, cycle);
                if (header.nak)
                    take_nak(header.nak_seq, cycle);
            end

            // Restart exchange
            if (header.restart) begin
                if (answer_due && answer_each_restart)
                    answer_again++;
                rx_expected    = header.seq;
                rx_synced      = 1'b1;
                answer_due     = 1'b1;
                answer_echo    = header.seq;
                replaying      = 1'b0;
                nak_due        = 1'b0;
                nak_sent_valid = 1'b0;
                stat_restarts_seen++;
            end
            if (header.sync && restarting && header.echo == start_seq) begin
                restarting = 1'b0;
                if (!rx_synced) begin
                    rx_expected = header.seq;
                    rx_synced   = 1'b1;
                end
            end

            if (header.count == 0 || !rx_synced)
                return;

            diff = seq_diff(header.seq, rx_expected);
            if (diff < 0) begin
                ack_due = 1'b1;
                return;
            end
            if (diff > 0) begin
                nak_due = 1'b1;
                return;
            end

            // In order: apply to the peer table
            for (int r = 0; r < header.count; r++) begin
                record = flits[1 + r];
                if (record_op(record) == OP_NONE)
                    error(cycle, $sformatf("record with op 00 applied from message %04h: %032h",
                                           header.seq, record));
                else if (!checked_valid || seq_diff(header.seq, checked_seq) > 0) begin
                    if (!reference.check_record(record, reason)) begin
                        error(cycle, $sformatf("engine record %s in message %04h %s", record_text(record),
                                               header.seq, reason));
                        for (int k = 0; k < received[record_sid(record)].size(); k++)
                            $display("        record applied in cycle %0d: %s",
                                     received_cycle[record_sid(record)][k],
                                     record_text(received[record_sid(record)][k]));
                    end
                end
                peer_table.apply(record);
                received[record_sid(record)].push_back(record);
                received_cycle[record_sid(record)].push_back(cycle);
            end
            if (!checked_valid || seq_diff(header.seq, checked_seq) > 0) begin
                checked_valid = 1'b1;
                checked_seq   = header.seq;
            end
            rx_expected = rx_expected + 16'h1;
            ack_due     = 1'b1;
            nak_due     = 1'b0;
            nak_sent_valid = 1'b0;
            stat_peer_commits++;
        endfunction

        // ---------------------------------------------------------------------
        // Monitor: a whole message as the engine sent it
        // ---------------------------------------------------------------------

        function bit [7:0][127:0] pack_records(flit_t flits[$]);
            bit [7:0][127:0] records;
            records = '0;
            for (int r = 0; r < 8 && r + 2 < flits.size(); r++)
                records[r] = flits[1 + r];
            return records;
        endfunction

        function void monitor(flit_t flits[$], int cycle);
            header_t header;
            int      diff;
            int      outstanding;

            if (!message_good(flits)) begin
                error(cycle, $sformatf("engine sent a corrupt message of %0d flits, first %032h",
                                       flits.size(), flits[0]));
                return;
            end
            header = read_header(flits[0]);
            if (flits[0][47:0] != 48'h0)
                error(cycle, $sformatf("reserved header bits set: %032h", flits[0]));
            if (flits[flits.size()-1][127:32] != 96'h0)
                error(cycle, $sformatf("CRC flit has bits set above [31:0]: %032h",
                                       flits[flits.size()-1]));
            if (header.nak)
                stat_naks_sent++;
            if (verbose)
                $display("bench: cycle %0d engine sends %s", cycle, header_text(header));

            // The engine's acknowledgement never runs ahead of what it received
            if (header.ackv && peer_delivered_valid && !restarting
                    && seq_diff(header.ack, peer_delivered_max) > 0)
                error(cycle, $sformatf("engine acknowledges %04h, newest delivered is %04h",
                                       header.ack, peer_delivered_max));

            if (engine_started && engine_start_known && !engine_answered && !header.restart)
                error(cycle, $sformatf("header sent while restarting without restart: %s",
                                       header_text(header)));
            if (header.restart) begin
                if (header.count != 0)
                    error(cycle, "restart in a data message");
                if (header.ackv)
                    error(cycle, "restart message with ackv set");
                if (engine_start_known && header.seq != engine_start_seq)
                    error(cycle, $sformatf("restart carries %04h, earlier %04h", header.seq,
                                           engine_start_seq));
                if (!engine_start_known) begin
                    engine_start_known = 1'b1;
                    engine_start_seq   = header.seq;
                    engine_new_known   = 1'b1;
                    engine_new_seq     = header.seq;
                    engine_answered    = 1'b0;
                end
            end

            if (header.count == 0)
                return;

            // Data message
            if (engine_started && !engine_answered)
                error(cycle, $sformatf("data message %04h before the restart was answered", header.seq));
            if (!engine_new_known) begin
                engine_new_known = 1'b1;
                engine_new_seq   = header.seq;
            end
            diff = seq_diff(header.seq, engine_new_seq);
            if (diff == 0) begin
                engine_sent[header.seq]       = pack_records(flits);
                engine_sent_count[header.seq] = header.count;
                engine_new_seq = engine_new_seq + 16'h1;
                stat_new_messages++;
                stat_new_records += header.count;
                if (sync_window) begin
                    sync_first.push_back(raw_first_cycle);
                    sync_last.push_back(cycle);
                    sync_records.push_back(header.count);
                end
                if (engine_acked_known) begin
                    outstanding = seq_diff(engine_new_seq, engine_acked_next);
                    if (outstanding > max_outstanding)
                        max_outstanding = outstanding;
                    if (outstanding > 64)
                        error(cycle, $sformatf("%0d messages outstanding", outstanding));
                end
            end else if (diff < 0) begin
                if (!engine_sent.exists(header.seq))
                    error(cycle, $sformatf("replay of %04h, which was never sent", header.seq));
                else if (engine_sent_count[header.seq] != header.count
                         || engine_sent[header.seq] != pack_records(flits))
                    error(cycle, $sformatf("replay of %04h differs from the first sending", header.seq));
            end else begin
                error(cycle, $sformatf("data message %04h skips ahead of %04h", header.seq,
                                       engine_new_seq));
            end
            if (engine_last_data_valid && seq_diff(header.seq, engine_last_data_seq + 16'h1) < 0)
                stat_replay_starts++;
            engine_last_data_valid = 1'b1;
            engine_last_data_seq   = header.seq;
        endfunction

        // A run of flits that the engine framed as one message
        function void delivered(flit_t flits[$], int cycle);
            header_t header;
            int      diff;
            if (!message_good(flits)) begin
                mirror_crc_errors++;
                return;
            end
            header = read_header(flits[0]);
            if (tx_data && header.count != 0 && header == tx_header) begin
                message_crc_cycle[tx_message_id]  = cycle;
                message_deliveries[tx_message_id] = message_deliveries[tx_message_id] + 1;
            end
            if (header.ackv) begin
                engine_acked_known = 1'b1;
                engine_acked_next  = header.ack + 16'h1;
            end
            if (header.restart) begin
                mirror_synced   = 1'b1;
                mirror_expected = header.seq;
            end
            if (header.sync && engine_start_known && !engine_answered && header.echo == engine_start_seq) begin
                engine_answered = 1'b1;
                if (!mirror_synced) begin
                    mirror_synced   = 1'b1;
                    mirror_expected = header.seq;
                end
            end
            if (header.count == 0 || !mirror_synced)
                return;
            diff = seq_diff(header.seq, mirror_expected);
            if (diff == 0) begin
                mirror_expected = mirror_expected + 16'h1;
                if (!peer_delivered_valid || seq_diff(header.seq, peer_delivered_max) > 0) begin
                    peer_delivered_valid = 1'b1;
                    peer_delivered_max   = header.seq;
                end
            end else if (diff < 0)
                mirror_duplicates++;
            else
                mirror_seq_errors++;
        endfunction

        // ---------------------------------------------------------------------
        // One clock edge
        // ---------------------------------------------------------------------

        function void step(int cycle, bit in_reset, bit tx_valid, flit_t tx_flit, bit tx_last,
                           bit rx_ready, output link_drive_t drive);
            flit_t  flits[$];
            fault_t fault;
            int     position;

            // Engine to peer: protocol and monitor
            if (engine_started && !in_reset && raw_prev_valid && !raw_prev_ready) begin
                if (!tx_valid)
                    error(cycle, "ha_tx_valid fell before its flit was accepted");
                else if (tx_flit != raw_prev_flit || tx_last != raw_prev_last)
                    error(cycle, "ha_tx_flit changed before it was accepted");
            end
            raw_prev_valid = tx_valid && !in_reset;
            raw_prev_ready = out_ready;
            raw_prev_flit  = tx_flit;
            raw_prev_last  = tx_last;

            if (tx_valid && out_ready && !in_reset && engine_started) begin
                if (raw_flits.size() == 0)
                    raw_first_cycle = cycle;
                raw_flits.push_back(tx_flit);
                rx_flits.push_back(tx_flit);
                if (tx_last) begin
                    if (engine_crc_cycle >= 0 && cycle - engine_crc_cycle < engine_crc_count)
                        error(cycle, $sformatf("CRC flit %0d cycles after the previous one, which had %0d records",
                                               cycle - engine_crc_cycle, engine_crc_count));
                    engine_crc_cycle = cycle;
                    engine_crc_count = raw_flits[0][127:120] == MARKER ? int'(raw_flits[0][115:112]) : 0;
                    monitor(raw_flits, cycle);
                    raw_flits.delete();

                    // Faults on the way to the peer
                    flits = rx_flits;
                    rx_flits.delete();
                    fault = FAULT_NONE;
                    if (from_engine_fault.size() > 0 && flits.size() > 2) begin
                        fault = from_engine_fault.pop_front();
                        faults_from_engine++;
                        if (verbose)
                            $display("bench: cycle %0d fault from engine: %s", cycle, fault_text(fault));
                    end
                    position = $urandom_range(1, flits.size() - 2);
                    case (fault)
                        FAULT_RECORD:     flits[position] = flip_bit(flits[position], 0, 127);
                        FAULT_CRC: begin
                            position = flits.size() - 1;
                            flits[position] = flip_bit(flits[position], 0, 31);
                        end
                        FAULT_HEADER_SEQ: flits[0] = flip_bit(flits[0], 96, 111);
                        FAULT_HEADER_ACK: flits[0][95:80] = flits[0][95:80] + 16'd3;
                        FAULT_MARKER:     flits[0] = flip_bit(flits[0], 120, 127);
                        FAULT_DROP_FLIT:  flits.delete(position);
                        default: ;
                    endcase
                    if (fault != FAULT_DROP_MESSAGE && fault != FAULT_DROP_LAST)
                        receive(flits, cycle);
                    if (fault == FAULT_DROP_LAST)
                        rx_flits = flits[0:flits.size()-2];
                    if (fault == FAULT_DUPLICATE)
                        receive(flits, cycle);
                end
            end

            // Peer to engine: the flit presented this cycle
            if (out_valid && rx_ready && !in_reset) begin
                engine_rx_flits.push_back(out_flit);
                if (out_last) begin
                    crc_cycle = cycle;
                    crc_count = tx_count;
                    delivered(engine_rx_flits, cycle);
                    engine_rx_flits.delete();
                end
                tx_index++;
                if (tx_index >= tx_flits.size()) begin
                    tx_active = 1'b0;
                    if (duplicate_pending) begin
                        duplicate_pending = 1'b0;
                        tx_flits  = duplicate_flits;
                        tx_lasts  = duplicate_lasts;
                        tx_index  = 0;
                        tx_active = 1'b1;
                    end
                end
            end

            // Timers
            if (window.size() > 0 && !replaying && cycle - progress_cycle >= retx_timeout) begin
                replaying      = 1'b1;
                replay_seq     = window[0].seq;
                progress_cycle = cycle;
                stat_peer_timeouts++;
                stat_peer_replays++;
            end

            // Next flit
            if (!tx_active && !in_reset && rx_ready && !send_hold)
                compose(cycle);
            out_valid = 1'b0;
            out_last  = 1'b0;
            if (tx_active && !in_reset) begin
                if (tx_lasts[tx_index] && cycle + 1 - crc_cycle < crc_count)
                    out_valid = 1'b0;
                else if (tx_index > 0 && $urandom_range(1, 100) <= gap_percent)
                    out_valid = 1'b0;
                else begin
                    out_valid = 1'b1;
                    out_flit  = tx_flits[tx_index];
                    out_last  = tx_lasts[tx_index];
                end
            end
            out_ready = !tx_block && ($urandom_range(1, 100) <= tx_ready_percent);

            drive.tx_ready = out_ready;
            drive.rx_valid = out_valid;
            drive.rx_flit  = out_flit;
            drive.rx_last  = out_last;
        endfunction

        // ---------------------------------------------------------------------
        // Update port expectations
        // ---------------------------------------------------------------------

        // Take an accepted record. Optional entries ahead of it may have been lost.
        function bit take_expected(record_t record, output int message_id, output bit first,
                                   output string reason);
            int index;
            message_id = 0;
            first      = 1'b0;
            index      = -1;
            foreach (expected[i]) begin
                if (expected[i].record == record) begin
                    index = i;
                    break;
                end
                if (!expected[i].optional)
                    break;
            end
            if (index < 0) begin
                if (expected.size() == 0)
                    reason = "no record is owed";
                else
                    reason = $sformatf("expected %s", record_text(expected[0].record));
                return 1'b0;
            end
            for (int i = 0; i < index; i++)
                void'(expected.pop_front());
            message_id = expected[0].message_id;
            first      = expected[0].first;
            void'(expected.pop_front());
            return 1'b1;
        endfunction

        function int mandatory_count();
            int count;
            count = 0;
            foreach (expected[i])
                if (!expected[i].optional)
                    count++;
            return count;
        endfunction

        function bit idle();
            return window.size() == 0 && !tx_active && !replaying && !restarting;
        endfunction

    endclass

endpackage
