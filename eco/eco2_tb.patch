--- a/tb/gate/sre_reset_x_tb.sv
+++ b/tb/gate/sre_reset_x_tb.sv
@@ -7,8 +7,9 @@
 module sre_reset_x_tb;
 
     localparam bit [11:0] REG_ID       = 12'h000;
-    localparam bit [31:0] ID_VALUE     = 32'h5352_4501;
-    localparam bit [31:0] IDCODE_VALUE = 32'h1C5E_0001;
+    // Revision 2, in the low byte of ID and in IDCODE bits 31:28
+    localparam bit [31:0] ID_VALUE     = 32'h5352_4502;
+    localparam bit [31:0] IDCODE_VALUE = 32'h2C5E_0001;
 
     // =========================================================================
     // Clocks
--- a/tb/models/TIEHIx1_ASAP7_75t_L.v
+++ b/tb/models/TIEHIx1_ASAP7_75t_L.v
@@ -0,0 +1,13 @@
+// =============================================================================
+// TIEHIx1_ASAP7_75t_L.v : tie-high cell simulation model
+// =============================================================================
+
+`timescale 1ns / 1ps
+
+module TIEHIx1_ASAP7_75t_L (
+    output wire H
+);
+
+    assign H = 1'b1;
+
+endmodule
--- a/tb/models/TIELOx1_ASAP7_75t_L.v
+++ b/tb/models/TIELOx1_ASAP7_75t_L.v
@@ -0,0 +1,13 @@
+// =============================================================================
+// TIELOx1_ASAP7_75t_L.v : tie-low cell simulation model
+// =============================================================================
+
+`timescale 1ns / 1ps
+
+module TIELOx1_ASAP7_75t_L (
+    output wire L
+);
+
+    assign L = 1'b0;
+
+endmodule
--- a/tb/sre_tb.sv
+++ b/tb/sre_tb.sv
@@ -37,8 +37,9 @@
     localparam bit [11:0] REG_DISCARDS        = 12'h04C;
     localparam bit [11:0] REG_PARAMS          = 12'h050;
 
-    localparam bit [31:0] ID_VALUE     = 32'h5352_4501;
-    localparam bit [31:0] IDCODE_VALUE = 32'h1C5E_0001;
+    // Revision 2, in the low byte of ID and in IDCODE bits 31:28
+    localparam bit [31:0] ID_VALUE     = 32'h5352_4502;
+    localparam bit [31:0] IDCODE_VALUE = 32'h2C5E_0001;
 
     localparam bit [3:0]  IR_BYPASS       = 4'b1111;
     localparam bit [3:0]  IR_IDCODE       = 4'b0001;
@@ -383,6 +384,11 @@
     int closed_from       = 0;
     int open_before       = 0;
 
+    // An event offered in an accept cycle uses a session that no traffic
+    // uses, and the cycle in which it was last taken is kept
+    localparam bit [23:0] ACCEPT_CYCLE_SID = 24'hA0_0001;
+    int accept_cycle_taken = -1;
+
     always @(posedge clk) begin
         bit          in_reset;
         flow_drive_t flow_drive;
@@ -452,6 +458,8 @@
             end
             ready_history[cycle % 16] = s_ev_ready === 1'b1;
             rx_ready_previous = !in_reset && s_ha_rx_ready === 1'b1;
+            if (!in_reset && ev_valid === 1'b1 && s_ev_ready === 1'b1 && record_sid(ev_data) == ACCEPT_CYCLE_SID)
+                accept_cycle_taken = cycle;
 
             if (cycle >= trace_from && cycle <= trace_to)
                 $display("trace %0d: ev %b/%b %06h ord push %b %06h pop %b count %0d upd %b/%b %032h tx %b/%b %b rx %b/%b %b live %0d",
@@ -2866,6 +2874,22 @@
                                   edge_after(tap_request_ps), target));
     endtask
 
+    // The flow model drives a queued event in the cycle after the edge that
+    // takes it from the queue, so the event is queued two cycles ahead
+    task automatic offer_in_cycle(input int target, input record_t event_record);
+        if (cycle >= target - 2) begin
+            bench_error($sformatf("event for cycle %0d queued too late, in cycle %0d", target, cycle + 1));
+            return;
+        end
+        while (cycle < target - 2)
+            @(negedge clk);
+        flow.directed_events.push_front(event_record);
+    endtask
+
+    // Set before a planned pair to offer an event in the cycle of its accept
+    bit      pair_offer       = 1'b0;
+    record_t pair_offer_event = '0;
+
     // A write at an aligned hclk edge and a TAP request whose run starts
     // lead cycles after the run that the write would start from BIST_CTRL.
     // Both are given as the cycle in which ha_rx_ready falls.
@@ -2874,20 +2898,49 @@
         longint launch_ps;
         int     falls;
         int     target;
+        int     accept;
         launch_ps = aligned_hclk_edge(now_ps() + PLAN_LEAD_PS);
         planned   = edge_after(launch_ps) + ahb_start_offset;
         target    = planned + lead - tap_start_offset;
         falls     = rx_falls;
+        accept    = (address == REG_BIST_CTRL && lead > 0 ? planned : planned + lead) - ACCEPT_TO_RX_LOW;
         fork
             ahb_write_at(launch_ps, address, data);
             tap_request_at(1'b1, target, label);
+            if (pair_offer)
+                offer_in_cycle(accept, pair_offer_event);
         join
+        pair_offer = 1'b0;
         wait_run_start(label, falls, 200, fall);
     endtask
 
+    // The peer sends one more message and stops. Every record it sent is
+    // then applied and acknowledged, so that no counter moves and
+    // RECORDS_APPLIED is not 0.
+    task automatic link_quiet(input string label);
+        int waited;
+        int count;
+        count = peer.message_count;
+        peer.send_enable = 1'b1;
+        while (peer.message_count == count)
+            @(posedge clk);
+        peer.send_enable = 1'b0;
+        waited = 0;
+        while ((peer.window.size() != 0 || peer.mandatory_count() != 0) && waited < 4000) begin
+            @(posedge clk);
+            waited++;
+        end
+        if (waited >= 4000)
+            bench_error($sformatf("%s: peer still has %0d messages unacknowledged and %0d records to apply",
+                                  label, peer.window.size(), peer.mandatory_count()));
+        wait_cycles(100);
+    endtask
+
     task automatic same_cycle_starts();
         bit [31:0] status;
         bit [31:0] data;
+        bit [31:0] events_before;
+        counters_t counters;
         bit [15:0] tap_status;
         int        cycles;
         int        restarts;
@@ -2919,11 +2972,16 @@
         wait_engine_up(label);
 
         // Both starts in one cycle with ENABLE 1 give one run, accepted from
-        // both sides
+        // both sides. An event offered in the accept cycle itself is taken,
+        // counted by EVENTS_IN and discarded with the unsent entries.
         label = "TAP and AHB starts in one cycle with ENABLE 1";
         reg_write(REG_CTRL, 32'h1);
         wait_ev_ready(label, 400);
-        restarts = engine_restarts;
+        reg_read(REG_EVENTS_IN, events_before);
+        restarts           = engine_restarts;
+        accept_cycle_taken = -1;
+        pair_offer         = 1'b1;
+        pair_offer_event   = event_of(OP_CREATE, ACCEPT_CYCLE_SID);
         planned_pair(label, REG_BIST_CTRL, 32'h1, 0, planned, fall);
         if (fall >= 0 && fall != planned)
             bench_error($sformatf("%s: run started in cycle %0d, both starts planned for %0d", label,
@@ -2932,8 +2990,21 @@
             $display("bench: %s met in cycle %0d", label, planned - ACCEPT_TO_RX_LOW);
         if (fall >= 0 && open_before != 4)
             bench_error($sformatf("%s: ev_ready high in %0d of the 4 cycles up to the accept", label, open_before));
+        if (fall == planned && accept_cycle_taken < 0)
+            bench_error($sformatf("%s: event offered in the accept cycle %0d was not taken", label,
+                                  planned - ACCEPT_TO_RX_LOW));
+        else if (fall == planned && accept_cycle_taken != planned - ACCEPT_TO_RX_LOW)
+            bench_error($sformatf("%s: event offered in the accept cycle %0d was taken in cycle %0d", label,
+                                  planned - ACCEPT_TO_RX_LOW, accept_cycle_taken));
         bist_busy_check(label);
         ctrl_cleared_check(label);
+        reg_read(REG_EVENTS_IN, data);
+        if (data != events_before + 32'd1)
+            bench_error($sformatf("%s: EVENTS_IN reads %0d after the event of the accept cycle, %0d before", label,
+                                  data, events_before));
+        else
+            $display("bench: %s: event of session %06h taken in cycle %0d, EVENTS_IN %0d to %0d", label,
+                     ACCEPT_CYCLE_SID, accept_cycle_taken, events_before, data);
         bist_wait_done(label, status, cycles);
         tap_bist_status(tap_status);
         if (tap_status[3:0] !== 4'b0010)
@@ -2943,23 +3014,50 @@
         tap_bist_request(1'b0);
         wait_engine_up(label);
 
+        // An entry left from the event would be sent within two age periods
+        reg_read(REG_AGE_PERIOD, data);
+        wait_cycles(2 * int'(data[15:0] < 16'd16 ? 16'd16 : data[15:0]) + 200);
+        if (received_count(ACCEPT_CYCLE_SID) != 0)
+            bench_error($sformatf("%s: the event of the accept cycle reached the peer %0d times", label,
+                                  received_count(ACCEPT_CYCLE_SID)));
+
         // A CTRL write of ENABLE = 1 one cycle after an accepted TAP start
-        // takes effect, and one in the same cycle loses
+        // takes effect, and one in the same cycle loses. The write in the
+        // same cycle also sets CLEAR, which empties every counter as usual.
+        // No counter moves on the quiet link, so each must read 0 during
+        // the run.
         for (int shift = -1; shift <= 0; shift++) begin
-            label = shift < 0 ? "CTRL write one cycle after a TAP start" : "CTRL write in the cycle of a TAP start";
+            label = shift < 0 ? "CTRL write one cycle after a TAP start"
+                              : "CTRL write with CLEAR in the cycle of a TAP start";
             reg_write(REG_CTRL, 32'h0);
+            if (shift == 0) begin
+                link_quiet(label);
+                read_counters(counters);
+                if (counters == '0)
+                    bench_error($sformatf("%s: every counter reads 0 before the write, so CLEAR shows nothing",
+                                          label));
+                $display("bench: %s: EVENTS_IN %0d, RECORDS_APPLIED %0d before the write", label,
+                         counters.events_in, counters.records_applied);
+            end
             wait_cycles(50);
             restarts = engine_restarts;
-            planned_pair(label, REG_CTRL, 32'h1, -START_AFTER_WRITE + shift, planned, fall);
+            planned_pair(label, REG_CTRL, shift < 0 ? 32'h1 : 32'h101, -START_AFTER_WRITE + shift, planned, fall);
             planned = planned - START_AFTER_WRITE + shift;
             if (fall >= 0 && fall != planned)
                 bench_error($sformatf("%s: run started in cycle %0d, planned for %0d", label,
                                       fall - ACCEPT_TO_RX_LOW, planned - ACCEPT_TO_RX_LOW));
             reg_read(REG_CTRL, data);
-            if (data[0] !== (shift < 0))
+            if (data !== (shift < 0 ? 32'h1 : 32'h0))
                 bench_error($sformatf("%s: CTRL reads %08h", label, data));
             if (data[0] === 1'b1)
                 ingress_closed = 1'b0;
+            if (shift == 0) begin
+                read_counters(counters);
+                if (counters != '0)
+                    bench_error($sformatf("%s: counters read %h during the run, CLEAR lost", label, counters));
+                else if (fall == planned)
+                    $display("bench: %s met in cycle %0d, every counter reads 0", label, planned - ACCEPT_TO_RX_LOW);
+            end
             bist_wait_done(label, status, cycles);
             if (engine_restarts != restarts + 1)
                 bench_error($sformatf("%s: %0d runs", label, engine_restarts - restarts));
