// =============================================================================
// sre_ref_model.sv : transaction-level reference model of the session table
// =============================================================================

`timescale 1ns / 1ps

package sre_ref_pkg;

    import sre_tb_pkg::*;

    // -------------------------------------------------------------------------
    // Table entry and merge rules
    // -------------------------------------------------------------------------

    typedef enum bit [2:0] {
        ENTRY_INVALID,
        ENTRY_CLEAN,
        ENTRY_CREATE,
        ENTRY_UPDATE,
        ENTRY_DELETE
    } entry_state_t;

    typedef struct packed {
        entry_state_t state;
        bit           reissue;
        bit [5:0]     mask;
        bit [95:0]    fields;
    } entry_t;

    function automatic entry_t start_entry(entry_state_t state);
        entry_t entry;
        entry = '0;
        entry.state = state;
        return entry;
    endfunction

    function automatic bit entry_dirty(entry_t entry);
        return entry.state inside {ENTRY_CREATE, ENTRY_UPDATE, ENTRY_DELETE};
    endfunction

    function automatic entry_t merge_event(entry_t entry, record_t event_record);
        entry_t    next;
        bit [95:0] bits;
        next = entry;
        bits = field_bits(record_mask(event_record));
        case (record_op(event_record))

            OP_CREATE: begin
                next.state  = ENTRY_CREATE;
                next.mask   = MASK_ALL;
                next.fields = record_fields(event_record);
                case (entry.state)
                    ENTRY_INVALID: next.reissue = 1'b0;
                    ENTRY_CREATE:  next.reissue = entry.reissue;
                    default:       next.reissue = 1'b1;
                endcase
            end

            OP_UPDATE: begin
                case (entry.state)
                    ENTRY_CREATE: begin
                        next.fields = (entry.fields & ~bits) | (record_fields(event_record) & bits);
                    end
                    ENTRY_UPDATE: begin
                        next.fields = (entry.fields & ~bits) | (record_fields(event_record) & bits);
                        next.mask   = entry.mask | record_mask(event_record);
                    end
                    default: begin
                        next.state  = ENTRY_UPDATE;
                        next.mask   = record_mask(event_record);
                        next.fields = record_fields(event_record) & bits;
                    end
                endcase
            end

            OP_DELETE: begin
                if (entry.state == ENTRY_CREATE && !entry.reissue) begin
                    next = start_entry(ENTRY_INVALID);
                end else begin
                    next.state  = ENTRY_DELETE;
                    next.mask   = '0;
                    next.fields = '0;
                end
            end

            default: ;
        endcase
        return next;
    endfunction

    function automatic record_t entry_record(entry_t entry, bit [23:0] sid);
        case (entry.state)
            ENTRY_CREATE: return make_record(OP_CREATE, MASK_ALL, entry.fields, sid);
            ENTRY_UPDATE: return make_record(OP_UPDATE, entry.mask, entry.fields, sid);
            ENTRY_DELETE: return make_record(OP_DELETE, 6'h0, 96'h0, sid);
            default:      return make_record(OP_NONE, 6'h0, 96'h0, sid);
        endcase
    endfunction

    // Fields that a record's mask does not name are zero, so every bit is compared
    function automatic bit record_matches(record_t sent, record_t expected);
        return sent == expected;
    endfunction

    // Record owed for a run of events from one start state, if any
    function automatic bit merged_record(record_t run[$], entry_state_t start,
                                         output record_t record);
        entry_t    entry;
        bit [23:0] sid;
        entry = start_entry(start);
        sid   = '0;
        foreach (run[i]) begin
            entry = merge_event(entry, run[i]);
            sid   = record_sid(run[i]);
        end
        record = entry_record(entry, sid);
        return entry_dirty(entry);
    endfunction

    // -------------------------------------------------------------------------
    // Session table
    // -------------------------------------------------------------------------

    class sre_session_table;

        session_t sessions[bit [23:0]];

        function session_t get(bit [23:0] sid);
            session_t empty;
            empty = '0;
            return sessions.exists(sid) ? sessions[sid] : empty;
        endfunction

        function bit present(bit [23:0] sid);
            return sessions.exists(sid) && sessions[sid].present;
        endfunction

        function void apply(record_t record);
            sessions[record_sid(record)] = apply_record(get(record_sid(record)), record);
        endfunction

        function void copy_from(sre_session_table other);
            sessions.delete();
            foreach (other.sessions[sid])
                sessions[sid] = other.sessions[sid];
        endfunction

        function int present_count();
            int count;
            count = 0;
            foreach (sessions[sid])
                if (sessions[sid].present)
                    count++;
            return count;
        endfunction

    endclass

    // -------------------------------------------------------------------------
    // Events of one session not yet covered by a sent record
    // -------------------------------------------------------------------------

    // A record may cover any prefix of the pending events, because the drain
    // can take an entry between any two events. Every cut that the records
    // seen so far allow is kept, and the events before the earliest are dropped.
    class sre_session_track;
        record_t events[$];
        int      cycles[$];
        int      cuts[$];

        function new();
            cuts.push_back(0);
        endfunction
    endclass

    // -------------------------------------------------------------------------
    // Reference model
    // -------------------------------------------------------------------------

    class sre_ref_model;

        sre_session_table expected;
        sre_session_track tracks[bit [23:0]];
        bit               unsettled[bit [23:0]];
        string            history[bit [23:0]];
        int               events_accepted;
        int               events_dropped;
        int               cut_limit;

        function new();
            expected        = new();
            events_accepted = 0;
            events_dropped  = 0;
            cut_limit       = 8;
        endfunction

        function bit present(bit [23:0] sid);
            return expected.present(sid);
        endfunction

        // Accepted event, in the order of acceptance
        function void accept_event(record_t event_record, int cycle);
            bit [23:0] sid;
            if (record_op(event_record) == OP_NONE) begin
                events_dropped++;
                return;
            end
            events_accepted++;
            sid = record_sid(event_record);
            expected.apply(event_record);
            if (!tracks.exists(sid))
                tracks[sid] = new();
            tracks[sid].events.push_back(event_record);
            tracks[sid].cycles.push_back(cycle);
            unsettled[sid] = 1'b1;
            history[sid] = {history.exists(sid) ? history[sid] : "",
                            $sformatf("\n        event accepted in cycle %0d: %s", cycle, record_text(event_record))};
        endfunction

        // A record sent by the engine, in the order sent
        function bit check_record(record_t record, output string reason);
            bit [23:0]        sid;
            sre_session_track track;
            int               next_cuts[$];
            entry_t           entry;
            int               base;

            sid = record_sid(record);
            reason = "";

            if (record_op(record) == OP_NONE) begin
                reason = "record with op 00";
                return 1'b0;
            end
            if (!tracks.exists(sid)) begin
                reason = "no accepted event for this session";
                return 1'b0;
            end
            track = tracks[sid];

            foreach (track.cuts[k]) begin
                for (int start = 0; start < 2; start++) begin
                    entry = start_entry(start == 0 ? ENTRY_INVALID : ENTRY_CLEAN);
                    for (int j = track.cuts[k]; j < track.events.size(); j++) begin
                        entry = merge_event(entry, track.events[j]);
                        if (entry_dirty(entry) && record_matches(record, entry_record(entry, sid)))
                            if (!((j + 1) inside {next_cuts}))
                                next_cuts.push_back(j + 1);
                    end
                end
            end

            if (next_cuts.size() == 0) begin
                reason = $sformatf("matches no merge of the %0d pending events; all events of the session:%s",
                                   track.events.size() - track.cuts[0], history[sid]);
                return 1'b0;
                for (int j = track.cuts[0]; j < track.events.size() && j < track.cuts[0] + 6; j++)
                    reason = {reason, $sformatf("\n        event accepted in cycle %0d: ", track.cycles[j]),
                              record_text(track.events[j])};
                return 1'b0;
            end

            next_cuts.sort();
            while (next_cuts.size() > cut_limit)
                void'(next_cuts.pop_back());
            base = next_cuts[0];
            repeat (base) begin
                void'(track.events.pop_front());
                void'(track.cycles.pop_front());
            end
            track.cuts.delete();
            foreach (next_cuts[k])
                track.cuts.push_back(next_cuts[k] - base);
            return 1'b1;
        endfunction

        // True while some event of the session still has to be sent
        function bit owes(bit [23:0] sid);
            sre_session_track track;
            record_t          run[$];
            record_t          record;
            if (!tracks.exists(sid))
                return 1'b0;
            track = tracks[sid];
            foreach (track.cuts[k]) begin
                run.delete();
                for (int j = track.cuts[k]; j < track.events.size(); j++)
                    run.push_back(track.events[j]);
                if (!merged_record(run, ENTRY_INVALID, record))
                    return 1'b0;
            end
            return 1'b1;
        endfunction

        // Only sessions with events since their last record can owe one
        function int owed_count(output bit [23:0] first_sid);
            int        count;
            bit [23:0] settled[$];
            count = 0;
            first_sid = '0;
            foreach (unsettled[sid])
                if (owes(sid)) begin
                    if (count == 0)
                        first_sid = sid;
                    count++;
                end else
                    settled.push_back(sid);
            foreach (settled[i])
                unsettled.delete(settled[i]);
            return count;
        endfunction

        function string pending_text(bit [23:0] sid);
            sre_session_track track;
            string            text;
            text = "";
            if (tracks.exists(sid)) begin
                track = tracks[sid];
                for (int j = 0; j < track.events.size(); j++)
                    text = {text, $sformatf("\n        event accepted in cycle %0d: ", track.cycles[j]),
                            record_text(track.events[j])};
            end
            return text;
        endfunction

        // Engine restart: whatever the peer holds is the new base
        function void rebase(sre_session_table peer);
            expected.copy_from(peer);
            tracks.delete();
            unsettled.delete();
        endfunction

        // Session states that differ from the peer's, reported up to a limit
        function int compare(sre_session_table peer, int report_limit);
            int       mismatches;
            session_t want;
            session_t have;
            mismatches = 0;
            foreach (expected.sessions[sid]) begin
                want = expected.get(sid);
                have = peer.get(sid);
                if (want.present != have.present || (want.present && want.fields != have.fields)) begin
                    if (mismatches < report_limit)
                        $display("BENCH ERROR session %06h: peer holds %s %024h, expected %s %024h",
                                 sid, have.present ? "present" : "absent", have.fields,
                                 want.present ? "present" : "absent", want.fields);
                    mismatches++;
                end
            end
            foreach (peer.sessions[sid])
                if (!expected.sessions.exists(sid) && peer.sessions[sid].present) begin
                    if (mismatches < report_limit)
                        $display("BENCH ERROR session %06h: peer holds it, no event created it", sid);
                    mismatches++;
                end
            return mismatches;
        endfunction

    endclass

endpackage
