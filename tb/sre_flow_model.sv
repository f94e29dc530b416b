// =============================================================================
// sre_flow_model.sv : flow pipeline model for events, ordering and updates
// =============================================================================

`timescale 1ns / 1ps

package sre_flow_pkg;

    import sre_tb_pkg::*;
    import sre_ref_pkg::*;
    import sre_peer_pkg::*;

    typedef enum int {
        EVENTS_IDLE,
        EVENTS_RANDOM,
        EVENTS_SINGLE
    } event_mode_t;

    class sre_flow_model;

        // ---------------------------------------------------------------------
        // Settings
        // ---------------------------------------------------------------------

        int          window_depth;

        // Events
        event_mode_t event_mode;
        int          offer_percent;
        bit [23:0]   event_sid_base;
        int          event_sid_span;
        int          event_sid_stride;
        bit [23:0]   single_sid;
        int          percent_delete;
        int          percent_none;
        int          percent_stray_delete;
        int          event_budget;
        record_t     directed_events[$];

        // Ordering window
        bit          push_enable;
        bit          pop_enable;
        int          push_percent;
        int          pop_percent;
        int          live_limit;
        int          live_floor;
        bit [23:0]   push_sid_base;
        int          push_sid_span;
        bit [23:0]   directed_pushes[$];
        int          directed_pops;

        // Update port
        int          ready_percent;
        int          ready_low_cycles;
        int          ready_high_cycles;
        bit          ready_hold;

        // ---------------------------------------------------------------------
        // Links
        // ---------------------------------------------------------------------

        sre_ref_model reference;
        sre_peer      peer;

        // ---------------------------------------------------------------------
        // Port state
        // ---------------------------------------------------------------------

        bit          ev_valid;
        record_t     ev_data;
        bit          ev_directed;
        bit          ord_push;
        bit          ord_pop;
        bit [23:0]   ord_sid;
        bit [7:0]    ord_count;
        bit          upd_ready;

        // Live events, oldest first, and a count for each session
        bit [23:0]   live[$];
        int          live_cycle[$];
        int          live_sessions[bit [23:0]];
        int          resync_left;
        bit          hold_previous;

        // Update port history
        bit          upd_previous_valid;
        bit          upd_previous_accepted;
        record_t     upd_previous_data;
        int          restart_cycle;
        bit          engine_down;
        int          pattern_position;

        // ---------------------------------------------------------------------
        // Figures and counts
        // ---------------------------------------------------------------------

        int          errors;
        int          events_accepted;
        int          records_applied;
        int          ev_ready_low_seen;
        int          pops_blocked;

        // Ingress rate window: accepts counted between the first and last
        bit          rate_armed;
        bit          rate_running;
        int          rate_first;
        int          rate_last;
        int          rate_count;

        // Apply rate window, and records left of each message once offered
        bit          apply_window;
        int          apply_cycles;
        int          apply_records;
        int          message_left[int];

        // Latency of the first record of a message after its CRC flit
        int          first_offer[int];
        int          latency_max;
        int          latency_count;
        int          latency_sum;
        int          disturbed_cycle;

        // Records applied per session, for directed checks
        record_t     applied_by_session[bit [23:0]][$];

        // ---------------------------------------------------------------------
        // Set-up
        // ---------------------------------------------------------------------

        function new(sre_ref_model reference_model, sre_peer peer_model);
            reference            = reference_model;
            peer                 = peer_model;
            window_depth         = 0;
            event_mode           = EVENTS_IDLE;
            offer_percent        = 100;
            event_sid_base       = 24'h00_0000;
            event_sid_span       = 4096;
            event_sid_stride     = 1;
            single_sid           = 24'h00_0100;
            percent_delete       = 10;
            percent_none         = 2;
            percent_stray_delete = 2;
            event_budget         = -1;
            push_enable          = 1'b0;
            pop_enable           = 1'b1;
            push_percent         = 0;
            pop_percent          = 30;
            live_limit           = 48;
            live_floor           = 0;
            push_sid_base        = 24'h40_0000;
            push_sid_span        = 4096;
            directed_pops        = 0;
            ready_percent        = 100;
            ready_low_cycles     = 0;
            ready_high_cycles    = 0;
            ready_hold           = 1'b0;
            ev_valid             = 1'b0;
            ev_data              = '0;
            ev_directed          = 1'b0;
            ord_push             = 1'b0;
            ord_pop              = 1'b0;
            ord_sid              = '0;
            ord_count            = '0;
            upd_ready            = 1'b1;
            resync_left          = 0;
            hold_previous        = 1'b0;
            upd_previous_valid   = 1'b0;
            upd_previous_accepted = 1'b0;
            upd_previous_data    = '0;
            restart_cycle        = 0;
            engine_down          = 1'b1;
            pattern_position     = 0;
            errors               = 0;
            events_accepted      = 0;
            records_applied      = 0;
            ev_ready_low_seen    = 0;
            pops_blocked         = 0;
            rate_armed           = 1'b0;
            rate_running         = 1'b0;
            rate_first           = 0;
            rate_last            = 0;
            rate_count           = 0;
            apply_window         = 1'b0;
            apply_cycles         = 0;
            apply_records        = 0;
            latency_max          = 0;
            latency_count        = 0;
            latency_sum          = 0;
            disturbed_cycle      = 0;
        endfunction

        function void error(int cycle, string text);
            errors++;
            $display("BENCH ERROR cycle %0d flow: %s", cycle, text);
        endfunction

        // ---------------------------------------------------------------------
        // Engine restarts, seen as ha_rx_ready falling and rising
        // ---------------------------------------------------------------------

        function void engine_restart(int cycle);
            engine_down     = 1'b1;
            restart_cycle   = cycle;
            disturbed_cycle = cycle;
            message_left.delete();
            if (ev_valid && ev_directed)
                directed_events.push_front(ev_data);
            ev_valid        = 1'b0;
            ev_directed     = 1'b0;
        endfunction

        // Events live when the engine comes back are unknown to its window.
        // Those pushed in the last four cycles may already be tracked by it,
        // so they are left to the match check alone.
        function void engine_resume(int cycle);
            engine_down   = 1'b0;
            restart_cycle = cycle;
            resync_left   = 0;
            foreach (live[i])
                if (live_cycle[i] <= cycle - 4)
                    resync_left = i + 1;
        endfunction

        // ---------------------------------------------------------------------
        // Events
        // ---------------------------------------------------------------------

        function record_t next_event();
            bit [23:0] sid;
            bit [1:0]  op;
            bit [5:0]  mask;
            bit [95:0] fields;

            if (directed_events.size() > 0)
                return directed_events.pop_front();

            if (event_mode == EVENTS_SINGLE)
                sid = single_sid;
            else
                sid = event_sid_base + 24'($urandom_range(0, event_sid_span - 1) * event_sid_stride);

            fields = {$urandom, $urandom, $urandom};
            mask   = 6'($urandom_range(1, 63));
            if (reference.present(sid))
                op = $urandom_range(1, 100) <= percent_delete ? OP_DELETE : OP_UPDATE;
            else
                op = $urandom_range(1, 100) <= percent_stray_delete ? OP_DELETE : OP_CREATE;
            if (event_mode == EVENTS_SINGLE && op == OP_DELETE && reference.present(sid))
                op = OP_UPDATE;
            if ($urandom_range(1, 100) <= percent_none)
                op = OP_NONE;
            return make_record(op, mask, fields, sid);
        endfunction

        function bit events_wanted();
            if (directed_events.size() > 0)
                return 1'b1;
            return event_mode != EVENTS_IDLE && event_budget != 0;
        endfunction

        // ---------------------------------------------------------------------
        // Ordering window
        // ---------------------------------------------------------------------

        function void live_push(bit [23:0] sid, int cycle);
            live.push_back(sid);
            live_cycle.push_back(cycle);
            live_sessions[sid] = live_sessions.exists(sid) ? live_sessions[sid] + 1 : 1;
        endfunction

        function void live_pop();
            bit [23:0] sid;
            sid = live.pop_front();
            void'(live_cycle.pop_front());
            live_sessions[sid] = live_sessions[sid] - 1;
            if (live_sessions[sid] == 0)
                live_sessions.delete(sid);
            if (resync_left > 0)
                resync_left--;
        endfunction

        function bit live_match(bit [23:0] sid);
            return live_sessions.exists(sid);
        endfunction

        function bit window_hold();
            return resync_left > 0 || live.size() > window_depth;
        endfunction

        // ---------------------------------------------------------------------
        // One clock edge
        // ---------------------------------------------------------------------

        // The next cycle's port values are returned, not read from the members
        // afterwards, because Verilator can read a member stale after the call
        function void step(int cycle, bit in_reset, bit ev_ready, bit upd_valid, record_t upd_data,
                           output flow_drive_t drive);
            bit      hold_now;
            bit      accepted;
            int      message_id;
            bit      first;
            string   reason;
            bit [23:0] sid;

            hold_now = window_hold();

            // Events
            if (ev_valid && ev_ready && !in_reset) begin
                reference.accept_event(ev_data, cycle);
                events_accepted++;
                if (!ev_directed && event_budget > 0)
                    event_budget--;
                if (rate_armed && !rate_running && ev_ready_low_seen > 0) begin
                    rate_running = 1'b1;
                    rate_first   = cycle;
                    rate_count   = 0;
                end
                if (rate_running) begin
                    rate_last = cycle;
                    rate_count++;
                end
                ev_valid    = 1'b0;
                ev_directed = 1'b0;
            end
            if (rate_armed && !ev_ready)
                ev_ready_low_seen++;

            // Update port checks
            accepted = upd_valid && upd_ready && !in_reset;
            if (upd_valid && !in_reset) begin
                sid = record_sid(upd_data);
                if (live_match(sid))
                    error(cycle, $sformatf("record for session %06h offered while a matching event is live",
                                           sid));
                if (hold_now && hold_previous)
                    error(cycle, $sformatf("record offered while the window %s (%0d live, %0d from before the restart)",
                                           resync_left > 0 ? "resynchronizes" : "has overflowed",
                                           live.size(), resync_left));
                if (upd_previous_valid && !upd_previous_accepted && upd_data != upd_previous_data)
                    error(cycle, $sformatf("upd_data changed before it was accepted: %s", record_text(upd_data)));
            end
            if (upd_previous_valid && !upd_previous_accepted && !upd_valid && !in_reset && !engine_down
                    && cycle - restart_cycle > 4 && !live_match(record_sid(upd_previous_data)) && !hold_now)
                error(cycle, $sformatf("upd_valid fell without a transfer or a hold: %s",
                                       record_text(upd_previous_data)));

            // Latency of a message's first record
            if (upd_valid && !in_reset) begin
                if (peek_expected(upd_data, message_id, first) && first && !first_offer.exists(message_id)) begin
                    first_offer[message_id] = cycle;
                    if (peer.message_records.exists(message_id))
                        message_left[message_id] = peer.message_records[message_id];
                    if (peer.message_crc_cycle.exists(message_id) && peer.message_deliveries[message_id] == 1
                            && disturbed_cycle < peer.message_crc_cycle[message_id] - 16) begin
                        latency_count++;
                        latency_sum += cycle - peer.message_crc_cycle[message_id];
                        if (cycle - peer.message_crc_cycle[message_id] > latency_max)
                            latency_max = cycle - peer.message_crc_cycle[message_id];
                    end
                end
            end

            // Apply rate: cycles with upd_ready high while a message that has
            // begun on the port still has records to apply
            if (apply_window && upd_ready && !hold_now && !in_reset && (upd_valid || message_left.size() > 0)) begin
                apply_cycles++;
                if (accepted)
                    apply_records++;
            end

            if (accepted) begin
                if (!peer.take_expected(upd_data, message_id, first, reason))
                    error(cycle, $sformatf("update port record %s: %s", record_text(upd_data), reason));
                else if (message_left.exists(message_id)) begin
                    message_left[message_id] = message_left[message_id] - 1;
                    if (message_left[message_id] <= 0)
                        message_left.delete(message_id);
                end
                records_applied++;
                applied_by_session[record_sid(upd_data)].push_back(upd_data);
            end
            if (!upd_ready || hold_now || in_reset || (upd_valid && live_match(record_sid(upd_data))))
                disturbed_cycle = cycle;

            upd_previous_valid    = upd_valid && !in_reset;
            upd_previous_accepted = accepted;
            upd_previous_data     = upd_data;
            hold_previous         = hold_now;

            // Ordering window: pop first, then push. A pop never waits for ev_ready.
            if (ord_pop && ev_valid && !ev_ready && !in_reset)
                pops_blocked++;
            if (ord_pop)
                live_pop();
            if (ord_push)
                live_push(ord_sid, cycle);

            // Next cycle's drives
            if (!ev_valid && !in_reset && !engine_down && events_wanted()) begin
                if ($urandom_range(1, 100) <= offer_percent || directed_events.size() > 0) begin
                    ev_directed = directed_events.size() > 0;
                    ev_data     = next_event();
                    ev_valid    = 1'b1;
                end
            end

            ord_count = 8'(live.size());
            ord_pop   = 1'b0;
            ord_push  = 1'b0;
            if (directed_pops > 0 && live.size() > 0) begin
                ord_pop = 1'b1;
                directed_pops--;
            end else if (pop_enable && live.size() > live_floor && $urandom_range(1, 100) <= pop_percent)
                ord_pop = 1'b1;
            if (directed_pushes.size() > 0) begin
                ord_push = 1'b1;
                ord_sid  = directed_pushes.pop_front();
            end else if (push_enable && live.size() < live_limit && $urandom_range(1, 100) <= push_percent) begin
                ord_push = 1'b1;
                ord_sid  = push_sid_base + 24'($urandom_range(0, push_sid_span - 1));
            end
            if (live.size() >= 250 && !ord_pop)
                ord_push = 1'b0;

            if (ready_hold)
                upd_ready = 1'b0;
            else if (ready_low_cycles > 0) begin
                pattern_position = (pattern_position + 1) % (ready_low_cycles + ready_high_cycles);
                upd_ready = pattern_position >= ready_low_cycles;
            end else
                upd_ready = $urandom_range(1, 100) <= ready_percent;

            drive.ev_valid  = ev_valid;
            drive.ev_data   = ev_data;
            drive.ord_push  = ord_push;
            drive.ord_sid   = ord_sid;
            drive.ord_pop   = ord_pop;
            drive.ord_count = ord_count;
            drive.upd_ready = upd_ready;
        endfunction

        // Match an offered record against the owed ones without taking it
        function bit peek_expected(record_t record, output int message_id, output bit first);
            message_id = 0;
            first      = 1'b0;
            foreach (peer.expected[i]) begin
                if (peer.expected[i].record == record) begin
                    message_id = peer.expected[i].message_id;
                    first      = peer.expected[i].first;
                    return 1'b1;
                end
                if (!peer.expected[i].optional)
                    return 1'b0;
            end
            return 1'b0;
        endfunction

        // ---------------------------------------------------------------------
        // Figures
        // ---------------------------------------------------------------------

        function real ingress_rate();
            if (rate_count < 2 || rate_last == rate_first)
                return 0.0;
            return real'(rate_count - 1) / real'(rate_last - rate_first);
        endfunction

        function void rate_start();
            rate_armed        = 1'b1;
            rate_running      = 1'b0;
            ev_ready_low_seen = 0;
            rate_count        = 0;
        endfunction

        function void rate_stop();
            rate_armed   = 1'b0;
            rate_running = 1'b0;
        endfunction

        function real apply_rate();
            return apply_cycles == 0 ? 0.0 : real'(apply_records) / real'(apply_cycles);
        endfunction

    endclass

endpackage
