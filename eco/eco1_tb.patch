--- a/tb/sre_tb.sv
+++ b/tb/sre_tb.sv
@@ -47,6 +47,17 @@
 
     localparam int BIST_LIMIT = 5000;
 
+    // A BIST start is accepted in cycle t and the datapath reset follows in
+    // t+2, so ha_rx_ready, a register behind that reset, is low from t+3. No
+    // port shows the accept itself, so the bench takes it from that fall.
+    localparam int ACCEPT_TO_RX_LOW = 3;
+
+    // BIST_CTRL.START reaches the controller one cycle after the register
+    // write, which loads CTRL.ENABLE at the same edge
+    localparam int START_AFTER_WRITE = 1;
+
+    localparam longint HCLK_PERIOD_PS = 2000;
+
     // =========================================================================
     // Clocks
     // =========================================================================
@@ -54,16 +65,30 @@
     real    period_ns = 1.111;
     longint clk_high_ps;
     longint clk_low_ps;
+    longint clk_period_ps;
+    longint align_ps;
     logic   clk  = 1'b0;
     logic   hclk = 1'b0;
     logic   tck  = 1'b0;
     bit     tck_run = 1'b1;
 
+    function automatic longint greatest_divisor(input longint a, input longint b);
+        longint rest;
+        while (b != 0) begin
+            rest = a % b;
+            a    = b;
+            b    = rest;
+        end
+        return a;
+    endfunction
+
     initial begin
         if (!$value$plusargs("period_ns=%f", period_ns))
             period_ns = 1.111;
-        clk_high_ps = longint'(period_ns * 500.0);
-        clk_low_ps  = longint'(period_ns * 1000.0) - clk_high_ps;
+        clk_high_ps   = longint'(period_ns * 500.0);
+        clk_low_ps    = longint'(period_ns * 1000.0) - clk_high_ps;
+        clk_period_ps = clk_high_ps + clk_low_ps;
+        align_ps      = clk_period_ps / greatest_divisor(clk_period_ps, HCLK_PERIOD_PS) * HCLK_PERIOD_PS;
         #(0.213ns);
         forever begin
             clk = 1'b1;
@@ -234,6 +259,59 @@
     endtask
 
     // =========================================================================
+    // Clock edges in picoseconds
+    // =========================================================================
+
+    longint clk_edge_ps  = 0;
+    longint hclk_edge_ps = 0;
+
+    // $realtime is read into a real first, because inside a cast Verilator
+    // truncates it to whole nanoseconds
+    function automatic longint now_ps();
+        real now_ns;
+        now_ns = $realtime;
+        return longint'(now_ns * 1000.0);
+    endfunction
+
+    // clk edge n ends cycle n; clk_edge_ps is the edge that ended this cycle
+    function automatic longint edge_time(input int index);
+        return clk_edge_ps + longint'(index - cycle) * clk_period_ps;
+    endfunction
+
+    function automatic int edge_after(input longint time_ps);
+        longint since;
+        since = time_ps - clk_edge_ps;
+        if (since >= 0)
+            return cycle + int'(since / clk_period_ps) + 1;
+        return cycle - int'((clk_period_ps - 1 - since) / clk_period_ps) + 1;
+    endfunction
+
+    function automatic longint edge_distance(input longint time_ps);
+        longint to_next;
+        longint from_last;
+        to_next   = edge_time(edge_after(time_ps)) - time_ps;
+        from_last = time_ps - edge_time(edge_after(time_ps) - 1);
+        return to_next < from_last ? to_next : from_last;
+    endfunction
+
+    task automatic wait_until_ps(input longint time_ps);
+        if (time_ps > now_ps())
+            #((time_ps - now_ps()) * 1ps);
+    endtask
+
+    // hsel must stay low while the TAP alone drives the block
+    bit ahb_forbidden = 1'b0;
+    bit ahb_reported  = 1'b0;
+
+    always @(posedge hclk) begin
+        hclk_edge_ps = now_ps();
+        if (ahb_forbidden && hsel !== 1'b0 && !ahb_reported) begin
+            ahb_reported = 1'b1;
+            bench_error($sformatf("hsel is %b while the TAP alone drives the block", hsel));
+        end
+    end
+
+    // =========================================================================
     // Core-domain process
     // =========================================================================
 
@@ -296,11 +374,21 @@
     int engine_restarts  = 0;
     bit unknown_reported = 1'b0;
 
+    // BIST starts seen at the ports, and ingress closed from each accept
+    int rx_fall_cycle     = 0;
+    int rx_falls          = 0;
+    bit rx_ready_previous = 1'b0;
+    bit ready_history[16] = '{default: 1'b0};
+    bit ingress_closed    = 1'b0;
+    int closed_from       = 0;
+    int open_before       = 0;
+
     always @(posedge clk) begin
         bit          in_reset;
         flow_drive_t flow_drive;
         link_drive_t link_drive;
         cycle++;
+        clk_edge_ps = now_ps();
         in_reset = (s_rst_n !== 1'b1 || rst_n !== 1'b1) && test_mode !== 1'b1;
         if (bench_running) begin
 
@@ -339,6 +427,32 @@
                 bench_error($sformatf("unknown control output after reset: ev_ready %b upd_valid %b ha_tx_valid %b ha_tx_last %b ha_rx_ready %b",
                                       s_ev_ready, s_upd_valid, s_ha_tx_valid, s_ha_tx_last, s_ha_rx_ready));
             end
+            // ha_rx_ready falls outside reset only for a BIST run. ev_ready
+            // must be low from the cycle after its accept, and stays low
+            // until ENABLE is written 1, since every accepted run clears it.
+            if (in_reset)
+                ingress_closed = 1'b0;
+            else if (rx_ready_previous && s_ha_rx_ready !== 1'b1) begin
+                rx_fall_cycle = cycle;
+                rx_falls++;
+                for (int back = ACCEPT_TO_RX_LOW - 1; back >= 1; back--)
+                    if (ready_history[(cycle - back) % 16])
+                        bench_error($sformatf("ev_ready high in cycle %0d, %0d cycles after a BIST start was accepted",
+                                              cycle - back, ACCEPT_TO_RX_LOW - back));
+                ingress_closed = 1'b1;
+                closed_from    = cycle - ACCEPT_TO_RX_LOW;
+                open_before    = 0;
+                for (int back = ACCEPT_TO_RX_LOW; back < ACCEPT_TO_RX_LOW + 4; back++)
+                    open_before += ready_history[(cycle - back) % 16];
+            end
+            if (ingress_closed && s_ev_ready === 1'b1) begin
+                bench_error($sformatf("ev_ready high %0d cycles after a BIST start was accepted, before ENABLE was written 1",
+                                      cycle - closed_from));
+                ingress_closed = 1'b0;
+            end
+            ready_history[cycle % 16] = s_ev_ready === 1'b1;
+            rx_ready_previous = !in_reset && s_ha_rx_ready === 1'b1;
+
             if (cycle >= trace_from && cycle <= trace_to)
                 $display("trace %0d: ev %b/%b %06h ord push %b %06h pop %b count %0d upd %b/%b %032h tx %b/%b %b rx %b/%b %b live %0d",
                          cycle, ev_valid, s_ev_ready, ev_data[23:0], ord_push, ord_sid, ord_pop, ord_count,
@@ -406,7 +520,10 @@
     // Register access
     // =========================================================================
 
+    // Writing ENABLE = 1 lets ev_ready rise again after a run
     task automatic reg_write(input bit [11:0] address, input bit [31:0] data);
+        if (address == REG_CTRL && data[0])
+            ingress_closed = 1'b0;
         u_ahb.write_ok(address, data);
     endtask
 
@@ -466,11 +583,15 @@
         value = out[31:0];
     endtask
 
+    // Time of the tck edge that left Update-DR with the last request
+    longint tap_request_ps = 0;
+
     task automatic tap_bist_request(input bit value);
         bit [3:0]  captured;
         bit [63:0] out;
         u_tap.shift_ir(IR_MBIST_CTRL, captured);
         u_tap.shift_dr(1, {63'h0, value}, out);
+        tap_request_ps = now_ps();
         if (out[0] !== 1'b0)
             bench_error("MBIST_CTRL captured 1");
     endtask
@@ -2103,13 +2224,18 @@
             wait_engine_up("reset during access");
         end
 
-        // trst_n with TCK stopped: the TAP resets and requests no BIST run
+        // trst_n with TCK stopped: the TAP resets and requests no BIST run.
+        // The request is raised while enabled, which starts a run and leaves
+        // the request high for trst_n to clear.
         reg_write(REG_CTRL, 32'h1);
+        restarts = engine_restarts;
         tap_bist_request(1'b1);
-        wait_cycles(20);
-        reg_read(REG_BIST_STATUS, data);
-        if (data[3] !== 1'b1 || data[0] !== 1'b0)
-            bench_error($sformatf("start from the TAP while enabled: BIST_STATUS %08h", data));
+        bist_wait_done("TAP start while enabled", data, cycles);
+        ctrl_cleared_check("TAP start while enabled");
+        wait_engine_up("TAP start while enabled");
+        wait_cycles(300);
+        if (s_ev_ready !== 1'b0)
+            bench_error("ev_ready high after a TAP start while enabled");
         traffic_on(0);
         flow.event_mode = EVENTS_IDLE;
         reg_write(REG_CTRL, 32'h0);
@@ -2122,7 +2248,7 @@
         trst_n = 1'b1;
         wait_cycles(300);
         reg_read(REG_BIST_STATUS, data);
-        if (data[0] !== 1'b0 || data[1] !== 1'b0 || s_ha_rx_ready !== 1'b1)
+        if (data[0] !== 1'b0 || data[1] !== 1'b1 || s_ha_rx_ready !== 1'b1 || engine_restarts != restarts + 1)
             bench_error($sformatf("trst_n with TCK stopped started BIST: BIST_STATUS %08h", data));
         tck_run = 1'b1;
         repeat (2) @(posedge tck);
@@ -2131,7 +2257,7 @@
         if (value != IDCODE_VALUE)
             bench_error($sformatf("scan after trst_n with TCK stopped reads %08h", value));
         tap_bist_status(status);
-        if (status[1:0] !== 2'b00)
+        if (status[1:0] !== 2'b10)
             bench_error($sformatf("MBIST_STATUS %04h after trst_n with TCK stopped", status));
 
         // trst_n cleared the request, so loading 1 again is a new start
@@ -2222,28 +2348,30 @@
         bit [15:0] tap_status;
         int        cycles;
         int        restarts;
+        int        falls;
 
-        watchdog_limit = 60000;
-        start_up();
+        watchdog_limit = 100000;
+        tap_alone_power_on("TAP alone");
+        ahb_after_tap_alone("TAP alone");
+        reg_write(REG_CTRL, 32'h1);
         reg_write(REG_AGE_PERIOD, 32'd32);
         traffic_on(60);
         wait_cycles(1000);
 
-        // Start refused while enabled, from AHB and from the TAP
+        // Start from AHB refused while enabled
         restarts = engine_restarts;
         reg_write(REG_BIST_CTRL, 32'h1);
         wait_cycles(40);
         reg_read(REG_BIST_STATUS, status);
-        if (status[3:0] !== 4'b1000)
+        if (status[3:0] !== 4'b1010)
             bench_error($sformatf("start from AHB while enabled: BIST_STATUS %08h", status));
-        tap_bist_request(1'b1);
-        tap_bist_request(1'b0);
-        tap_bist_status(tap_status);
-        if (tap_status[3:0] !== 4'b1000)
-            bench_error($sformatf("start from the TAP while enabled: MBIST_STATUS %04h", tap_status));
+        wait_cycles(100);
         if (engine_restarts != restarts)
             bench_error("a refused start restarted the engine");
 
+        // Start from the TAP while enabled, in mid-traffic
+        tap_start_in_traffic("TAP start while enabled");
+
         // BIST from AHB after traffic with messages unacknowledged
         peer.hold_ack = 1'b1;
         peer.held_ack = peer.rx_expected - 16'h1;
@@ -2251,7 +2379,8 @@
         flow.event_mode = EVENTS_IDLE;
         reg_write(REG_CTRL, 32'h0);
         wait_cycles(50);
-        reg_write(REG_BIST_CTRL, 32'h1);
+        restarts = engine_restarts;
+        ahb_start_measured("AHB start");
         bist_wait_done("AHB start", status, cycles);
         $display("bench: BIST from AHB done after %0d core cycles", cycles);
 
@@ -2273,8 +2402,10 @@
         flow.event_mode = EVENTS_IDLE;
         reg_write(REG_CTRL, 32'h0);
         restarts = engine_restarts;
+        falls    = rx_falls;
         tap_bist_request(1'b1);
         wait_cycles(100);
+        note_tap_start("TAP start", rx_falls == falls + 1 ? rx_fall_cycle : -1);
         reg_read(REG_BIST_STATUS, status);
         if (status[0] !== 1'b1)
             bench_error($sformatf("start from the TAP not accepted: BIST_STATUS %08h", status));
@@ -2301,6 +2432,8 @@
             bench_error($sformatf("%0d runs for starts from AHB and TAP together", engine_restarts - restarts));
         tap_bist_request(1'b0);
         wait_engine_up("after both starts");
+
+        same_cycle_starts();
         reg_write(REG_CTRL, 32'h1);
         reg_write(REG_AGE_PERIOD, 32'd32);
         traffic_on(60);
@@ -2356,12 +2489,15 @@
         int        cycles;
         int        restarts;
 
-        watchdog_limit = 40000;
+        watchdog_limit = 50000;
         if (!$test$plusargs("mem_fault="))
             bench_error("the bist_fault run needs +mem_fault=1 or +mem_fault=0");
         bist_fault_map(bist_expected_map);
         $display("bench: stuck bits expected in fail map %03h", bist_expected_map);
-        start_up();
+
+        // From the TAP alone after power-on, then from AHB and the TAP
+        tap_alone_power_on("TAP alone with stuck bits");
+        ahb_after_tap_alone("TAP alone with stuck bits");
         reg_write(REG_CTRL, 32'h0);
         wait_cycles(20);
 
@@ -2399,6 +2535,494 @@
     endtask
 
     // =========================================================================
+    // BIST from the TAP alone, and runs started while enabled
+    // =========================================================================
+
+    // Poll MBIST_STATUS with data scans alone until DONE, counting core
+    // cycles from the request's Update-DR
+    task automatic tap_wait_done(input string label, input int start, output bit [15:0] status,
+                                 output int cycles);
+        bit [3:0]  captured;
+        bit [63:0] out;
+        u_tap.shift_ir(IR_MBIST_STATUS, captured);
+        do begin
+            u_tap.shift_dr(16, 64'h0, out);
+            status = out[15:0];
+        end while (status[1] !== 1'b1 && cycle - start < 3 * BIST_LIMIT);
+        cycles = cycle - start;
+        if (status[1] !== 1'b1)
+            bench_error($sformatf("%s: MBIST_STATUS %04h, not done after %0d core cycles", label, status, cycles));
+        else if (cycles >= BIST_LIMIT)
+            bench_error($sformatf("%s: BIST took %0d core cycles through the TAP, limit %0d", label, cycles,
+                                  BIST_LIMIT));
+        if (status[15:4] !== bist_expected_map || status[2] !== (bist_expected_map != 12'h0))
+            bench_error($sformatf("%s: MBIST_STATUS %04h, expected fail map %03h", label, status, bist_expected_map));
+        if (status[0] !== 1'b0 || status[3] !== 1'b0)
+            bench_error($sformatf("%s: MBIST_STATUS %04h after the run", label, status));
+    endtask
+
+    task automatic wait_run_start(input string label, input int falls_before, input int limit, output int fall);
+        int waited;
+        waited = 0;
+        while (rx_falls == falls_before && waited < limit) begin
+            @(posedge clk);
+            waited++;
+        end
+        fall = -1;
+        if (rx_falls == falls_before)
+            bench_error($sformatf("%s: no BIST run started within %0d cycles", label, limit));
+        else if (rx_falls != falls_before + 1)
+            bench_error($sformatf("%s: %0d BIST runs started, expected one", label, rx_falls - falls_before));
+        else
+            fall = rx_fall_cycle;
+    endtask
+
+    task automatic ctrl_cleared_check(input string label);
+        bit [31:0] data;
+        reg_read(REG_CTRL, data);
+        if (data[0] !== 1'b0)
+            bench_error($sformatf("%s: CTRL reads %08h after a run started with ENABLE = 1", label, data));
+    endtask
+
+    // Cycles from the first clk edge after a request's tck edge to the run's
+    // ha_rx_ready fall. Every TAP run must give the same count. A request
+    // whose tck edge lies close to a clk edge is left out, because on the
+    // routed netlist the synchronizer can take it one edge later than the
+    // RTL does.
+    int tap_start_offset = -1;
+    localparam longint TAP_EDGE_GUARD_PS = 150;
+
+    task automatic note_tap_start(input string label, input int fall);
+        int offset;
+        if (fall < 0 || edge_distance(tap_request_ps) < TAP_EDGE_GUARD_PS)
+            return;
+        offset = fall - edge_after(tap_request_ps);
+        if (tap_start_offset < 0)
+            tap_start_offset = offset;
+        else if (offset != tap_start_offset)
+            bench_error($sformatf("%s: run started %0d cycles after the TAP request, earlier runs %0d", label,
+                                  offset, tap_start_offset));
+    endtask
+
+    // From power-on with hsel low throughout. The request is raised while
+    // rst_n is low, which must start nothing, and the procedure's status
+    // read after Update-DR sees neither BUSY nor DONE. Lowering and raising
+    // the request again must start the run.
+    task automatic tap_alone_power_on(input string label);
+        bit [15:0] status;
+        int        falls;
+        int        start;
+        int        fall;
+        int        cycles;
+
+        reference = new();
+        peer      = new(reference);
+        flow      = new(reference, peer);
+        peer.verbose = $test$plusargs("verbose");
+        peer.engine_restart(0);
+        flow.engine_restart(0);
+        bench_running = 1'b1;
+        ahb_forbidden = 1'b1;
+
+        fork
+            begin
+                #(25ns);
+                random_delay_ps(5000);
+                trst_n = 1'b1;
+            end
+            begin
+                repeat (8) @(posedge hclk);
+                random_delay_ps(1500);
+                hresetn = 1'b1;
+            end
+        join
+        u_tap.monitor = 1'b1;
+        u_tap.go_reset();
+
+        // Request raised in reset
+        falls = rx_falls;
+        tap_bist_request(1'b1);
+        if (rst_n !== 1'b0)
+            bench_error($sformatf("%s: rst_n rose before the request", label));
+        random_delay_ps(1000);
+        rst_n = 1'b1;
+        wait_ev_ready(label, 2000);
+        tap_bist_status(status);
+        if (status !== 16'h0000 || rx_falls != falls)
+            bench_error($sformatf("%s: request raised while rst_n was low: MBIST_STATUS %04h, %0d runs, expected none",
+                                  label, status, rx_falls - falls));
+
+        // Retry of the procedure
+        tap_bist_request(1'b0);
+        tap_bist_request(1'b1);
+        start = cycle;
+        tap_wait_done(label, start, status, cycles);
+        $display("bench: %s: BIST from the TAP alone done after %0d core cycles, MBIST_STATUS %04h", label,
+                 cycles, status);
+        if (rx_falls != falls + 1)
+            bench_error($sformatf("%s: %0d runs after the retry, expected one", label, rx_falls - falls));
+        else begin
+            note_tap_start(label, rx_fall_cycle);
+            if (open_before != 4)
+                bench_error($sformatf("%s: ev_ready high in %0d of the 4 cycles up to the accept", label,
+                                      open_before));
+        end
+        wait_engine_up(label);
+
+        // ENABLE was cleared by the run, so ingress stays closed
+        wait_cycles(300);
+        if (s_ev_ready !== 1'b0)
+            bench_error($sformatf("%s: ev_ready high after a run from the TAP alone", label));
+        tap_bist_request(1'b0);
+    endtask
+
+    // The first AHB transfer after a run from the TAP alone
+    task automatic ahb_after_tap_alone(input string label);
+        ahb_forbidden = 1'b0;
+        ctrl_cleared_check(label);
+        read_params();
+    endtask
+
+    // A TAP start while the engine is enabled, events offered in every
+    // cycle and engine messages unacknowledged. The accepted run is an
+    // engine restart, checked by the peer and flow models as any other.
+    task automatic tap_start_in_traffic(input string label);
+        bit [31:0] status;
+        bit [15:0] tap_status;
+        int        cycles;
+        int        restarts;
+        int        falls;
+        int        fall;
+        int        events;
+        int        records;
+        int        applied;
+        int        outstanding;
+
+        // Events are offered below the ingress rate, so that ev_ready is high
+        // up to the accept, and in every cycle from the request on
+        peer.hold_ack = 1'b1;
+        peer.held_ack = peer.rx_expected - 16'h1;
+        flow.offer_percent = 40;
+        wait_cycles(600);
+        outstanding = peer.engine_acked_known ? seq_diff(peer.engine_new_seq, peer.engine_acked_next) : 0;
+        if (outstanding == 0)
+            bench_error($sformatf("%s: no engine message unacknowledged at the start", label));
+
+        restarts = engine_restarts;
+        falls    = rx_falls;
+        tap_bist_request(1'b1);
+        flow.offer_percent = 100;
+        wait_run_start(label, falls, 200, fall);
+        note_tap_start(label, fall);
+        if (fall >= 0 && open_before != 4)
+            bench_error($sformatf("%s: ev_ready high in %0d of the 4 cycles up to the accept, so the cycle after it shows nothing",
+                                  label, open_before));
+        $display("bench: %s: accepted in cycle %0d with %0d engine messages unacknowledged", label,
+                 fall - ACCEPT_TO_RX_LOW, outstanding);
+        bist_busy_check(label);
+        ctrl_cleared_check(label);
+        bist_wait_done(label, status, cycles);
+        tap_bist_status(tap_status);
+        if (tap_status[3:0] !== status[3:0] || tap_status[15:4] !== status[27:16])
+            bench_error($sformatf("%s: MBIST_STATUS %04h disagrees with BIST_STATUS %08h", label, tap_status, status));
+        peer.hold_ack = 1'b0;
+        flow.offer_percent = 60;
+        wait_engine_up(label);
+        if (engine_restarts != restarts + 1)
+            bench_error($sformatf("%s: %0d engine restarts for one run", label, engine_restarts - restarts));
+
+        // Ingress stays closed after the run until ENABLE is written 1
+        wait_cycles(400);
+        ctrl_cleared_check(label);
+        if (s_ev_ready !== 1'b0)
+            bench_error($sformatf("%s: ev_ready high after the run with ENABLE 0", label));
+        tap_bist_request(1'b0);
+        events  = flow.events_accepted;
+        records = peer.stat_new_records;
+        applied = flow.records_applied;
+        reg_write(REG_CTRL, 32'h1);
+        wait_ev_ready(label, 100);
+
+        // Traffic resumes in both directions
+        wait_cycles(1500);
+        if (flow.events_accepted == events || peer.stat_new_records == records || flow.records_applied == applied)
+            bench_error($sformatf("%s: traffic after ENABLE = 1: %0d events, %0d records sent, %0d applied", label,
+                                  flow.events_accepted - events, peer.stat_new_records - records,
+                                  flow.records_applied - applied));
+    endtask
+
+    // =========================================================================
+    // Starts in one core cycle
+    // =========================================================================
+
+    // A TAP request lands a fixed number of cycles after the first clk edge
+    // that follows its tck edge. An AHB write lands a fixed number of cycles
+    // after its address phase when that phase keeps its place against clk,
+    // which it does every align_ps. Both counts are measured on earlier runs
+    // and used to place the requests, and every planned run must start in
+    // the cycle that the plan gives.
+    longint ahb_reference_ps = -1;
+    int     ahb_start_offset = -1;
+
+    localparam longint PLAN_LEAD_PS = 600000;
+
+    function automatic longint aligned_hclk_edge(input longint earliest_ps);
+        longint launch_ps;
+        if (ahb_reference_ps < 0) begin
+            launch_ps = hclk_edge_ps;
+            while (launch_ps < earliest_ps)
+                launch_ps += HCLK_PERIOD_PS;
+            return launch_ps;
+        end
+        launch_ps = ahb_reference_ps;
+        if (launch_ps < earliest_ps)
+            launch_ps += (earliest_ps - launch_ps + align_ps - 1) / align_ps * align_ps;
+        return launch_ps;
+    endfunction
+
+    // A register write whose address phase starts at hclk edge edge_ps
+    task automatic ahb_write_at(input longint edge_ps, input bit [11:0] address, input bit [31:0] data);
+        wait_until_ps(edge_ps - 500);
+        if (hclk_edge_ps + HCLK_PERIOD_PS != edge_ps)
+            bench_error($sformatf("write to %03h planned at %0d ps, not the next hclk edge", address, edge_ps));
+        reg_write(address, data);
+    endtask
+
+    // A BIST_CTRL start with ENABLE 0, aligned with the first one, which
+    // measures where AHB starts land
+    task automatic ahb_start_measured(input string label);
+        longint launch_ps;
+        int     falls;
+        int     fall;
+        int     offset;
+        launch_ps = aligned_hclk_edge(now_ps() + 20000);
+        falls     = rx_falls;
+        ahb_write_at(launch_ps, REG_BIST_CTRL, 32'h1);
+        wait_run_start(label, falls, 200, fall);
+        if (fall < 0)
+            return;
+        offset = fall - edge_after(launch_ps);
+        if (ahb_reference_ps < 0) begin
+            ahb_reference_ps = launch_ps;
+            ahb_start_offset = offset;
+        end else if (offset != ahb_start_offset)
+            bench_error($sformatf("%s: AHB start landed %0d cycles after its address phase, earlier %0d", label,
+                                  offset, ahb_start_offset));
+    endtask
+
+    // Raise or lower the request so that its tck edge leaving Update-DR falls
+    // just before clk edge target. TCK is held low in Update-DR until then,
+    // and the edge is placed on a 1 ns step as far from clk edges as it can.
+    task automatic tap_request_at(input bit value, input int target, input string label);
+        bit [3:0] captured;
+        bit       out;
+        longint   entered;
+        longint   candidate;
+        longint   margin;
+        longint   best;
+        longint   best_margin;
+
+        u_tap.shift_ir(IR_MBIST_CTRL, captured);
+        u_tap.clock(1'b1, 1'b0, out);
+        u_tap.clock(1'b0, 1'b0, out);
+        u_tap.clock(1'b0, 1'b0, out);
+        u_tap.clock(1'b1, value, out);
+        if (out !== 1'b0)
+            bench_error("MBIST_CTRL captured 1");
+        u_tap.clock(1'b1, 1'b0, out);
+        entered = now_ps();
+        tck_run = 1'b0;
+
+        best        = entered + 20000;
+        best_margin = -1;
+        for (int step = 0; step < 10000; step++) begin
+            candidate = entered + 20000 + longint'(step) * 1000;
+            if (candidate >= edge_time(target))
+                break;
+            if (candidate > edge_time(target - 1)) begin
+                margin = candidate - edge_time(target - 1);
+                if (edge_time(target) - candidate < margin)
+                    margin = edge_time(target) - candidate;
+                if (margin > best_margin) begin
+                    best        = candidate;
+                    best_margin = margin;
+                end
+            end
+        end
+        if (best_margin < 0)
+            bench_error($sformatf("%s: TAP request cannot reach clk edge %0d, Update-DR entered in cycle %0d", label,
+                                  target, cycle));
+
+        fork
+            u_tap.clock(1'b0, 1'b0, out);
+            begin
+                wait_until_ps(best - 500);
+                tck_run = 1'b1;
+            end
+        join
+        tap_request_ps = now_ps();
+        if (edge_after(tap_request_ps) != target && best_margin >= 0)
+            bench_error($sformatf("%s: TAP request reached clk edge %0d, planned %0d", label,
+                                  edge_after(tap_request_ps), target));
+    endtask
+
+    // A write at an aligned hclk edge and a TAP request whose run starts
+    // lead cycles after the run that the write would start from BIST_CTRL.
+    // Both are given as the cycle in which ha_rx_ready falls.
+    task automatic planned_pair(input string label, input bit [11:0] address, input bit [31:0] data,
+                                input int lead, output int planned, output int fall);
+        longint launch_ps;
+        int     falls;
+        int     target;
+        launch_ps = aligned_hclk_edge(now_ps() + PLAN_LEAD_PS);
+        planned   = edge_after(launch_ps) + ahb_start_offset;
+        target    = planned + lead - tap_start_offset;
+        falls     = rx_falls;
+        fork
+            ahb_write_at(launch_ps, address, data);
+            tap_request_at(1'b1, target, label);
+        join
+        wait_run_start(label, falls, 200, fall);
+    endtask
+
+    task automatic same_cycle_starts();
+        bit [31:0] status;
+        bit [31:0] data;
+        bit [15:0] tap_status;
+        int        cycles;
+        int        restarts;
+        int        planned;
+        int        fall;
+        string     label;
+
+        if (ahb_start_offset < 0 || tap_start_offset < 0) begin
+            bench_error($sformatf("same-cycle starts: landing of AHB starts (%0d) or TAP starts (%0d) not measured",
+                                  ahb_start_offset, tap_start_offset));
+            return;
+        end
+        $display("bench: AHB starts land %0d cycles after the address phase, TAP starts %0d after the request, every %0d ps",
+                 ahb_start_offset, tap_start_offset, align_ps);
+
+        // With ENABLE 0 and the AHB start one cycle ahead, the run must start
+        // where the plan puts the AHB start, and the TAP start is ignored.
+        // This checks the AHB half of the plan.
+        label    = "AHB start one cycle ahead of the TAP";
+        restarts = engine_restarts;
+        planned_pair(label, REG_BIST_CTRL, 32'h1, 1, planned, fall);
+        if (fall >= 0 && fall != planned)
+            bench_error($sformatf("%s: run started in cycle %0d, AHB start planned for %0d", label,
+                                  fall - ACCEPT_TO_RX_LOW, planned - ACCEPT_TO_RX_LOW));
+        bist_wait_done(label, status, cycles);
+        if (engine_restarts != restarts + 1)
+            bench_error($sformatf("%s: %0d runs", label, engine_restarts - restarts));
+        tap_bist_request(1'b0);
+        wait_engine_up(label);
+
+        // Both starts in one cycle with ENABLE 1 give one run, accepted from
+        // both sides
+        label = "TAP and AHB starts in one cycle with ENABLE 1";
+        reg_write(REG_CTRL, 32'h1);
+        wait_ev_ready(label, 400);
+        restarts = engine_restarts;
+        planned_pair(label, REG_BIST_CTRL, 32'h1, 0, planned, fall);
+        if (fall >= 0 && fall != planned)
+            bench_error($sformatf("%s: run started in cycle %0d, both starts planned for %0d", label,
+                                  fall - ACCEPT_TO_RX_LOW, planned - ACCEPT_TO_RX_LOW));
+        else if (fall >= 0)
+            $display("bench: %s met in cycle %0d", label, planned - ACCEPT_TO_RX_LOW);
+        if (fall >= 0 && open_before != 4)
+            bench_error($sformatf("%s: ev_ready high in %0d of the 4 cycles up to the accept", label, open_before));
+        bist_busy_check(label);
+        ctrl_cleared_check(label);
+        bist_wait_done(label, status, cycles);
+        tap_bist_status(tap_status);
+        if (tap_status[3:0] !== 4'b0010)
+            bench_error($sformatf("%s: MBIST_STATUS %04h after the run", label, tap_status));
+        if (engine_restarts != restarts + 1)
+            bench_error($sformatf("%s: %0d runs", label, engine_restarts - restarts));
+        tap_bist_request(1'b0);
+        wait_engine_up(label);
+
+        // A CTRL write of ENABLE = 1 one cycle after an accepted TAP start
+        // takes effect, and one in the same cycle loses
+        for (int shift = -1; shift <= 0; shift++) begin
+            label = shift < 0 ? "CTRL write one cycle after a TAP start" : "CTRL write in the cycle of a TAP start";
+            reg_write(REG_CTRL, 32'h0);
+            wait_cycles(50);
+            restarts = engine_restarts;
+            planned_pair(label, REG_CTRL, 32'h1, -START_AFTER_WRITE + shift, planned, fall);
+            planned = planned - START_AFTER_WRITE + shift;
+            if (fall >= 0 && fall != planned)
+                bench_error($sformatf("%s: run started in cycle %0d, planned for %0d", label,
+                                      fall - ACCEPT_TO_RX_LOW, planned - ACCEPT_TO_RX_LOW));
+            reg_read(REG_CTRL, data);
+            if (data[0] !== (shift < 0))
+                bench_error($sformatf("%s: CTRL reads %08h", label, data));
+            if (data[0] === 1'b1)
+                ingress_closed = 1'b0;
+            bist_wait_done(label, status, cycles);
+            if (engine_restarts != restarts + 1)
+                bench_error($sformatf("%s: %0d runs", label, engine_restarts - restarts));
+            tap_bist_request(1'b0);
+            wait_engine_up(label);
+        end
+    endtask
+
+    // =========================================================================
+    // Tests: bist_tap_only, bist_tap_traffic, bist_same_cycle
+    // =========================================================================
+
+    // No AHB transfer at all. With +mem_fault, every macro or the one that
+    // +mem_fault_macro names has a stuck bit.
+    task automatic test_bist_tap_only();
+        watchdog_limit = 30000;
+        if ($test$plusargs("mem_fault="))
+            bist_fault_map(bist_expected_map);
+        tap_alone_power_on("TAP alone");
+    endtask
+
+    task automatic test_bist_tap_traffic();
+        watchdog_limit = 40000;
+        start_up();
+        reg_write(REG_AGE_PERIOD, 32'd32);
+        traffic_on(60);
+        wait_cycles(1000);
+        tap_start_in_traffic("TAP start in traffic");
+        drain_check("bist_tap_traffic", 6000);
+    endtask
+
+    // The first runs measure where each side's start lands
+    task automatic test_bist_same_cycle();
+        bit [31:0] status;
+        int        cycles;
+        int        falls;
+        int        fall;
+
+        watchdog_limit = 60000;
+        start_up();
+        reg_write(REG_CTRL, 32'h0);
+        wait_cycles(50);
+        ahb_start_measured("AHB start");
+        bist_wait_done("AHB start", status, cycles);
+        wait_engine_up("AHB start");
+
+        falls = rx_falls;
+        tap_request_at(1'b1, edge_after(now_ps() + PLAN_LEAD_PS), "TAP start");
+        wait_run_start("TAP start", falls, 200, fall);
+        note_tap_start("TAP start", fall);
+        bist_wait_done("TAP start", status, cycles);
+        tap_bist_request(1'b0);
+        wait_engine_up("TAP start");
+
+        same_cycle_starts();
+        reg_write(REG_CTRL, 32'h1);
+        reg_write(REG_AGE_PERIOD, 32'd32);
+        traffic_on(60);
+        wait_cycles(1000);
+        drain_check("bist_same_cycle", 6000);
+    endtask
+
+    // =========================================================================
     // Test: registers
     // =========================================================================
 
@@ -2629,6 +3253,9 @@
             "resets":       test_resets();
             "bist":         test_bist();
             "bist_fault":   test_bist_fault();
+            "bist_tap_only":    test_bist_tap_only();
+            "bist_tap_traffic": test_bist_tap_traffic();
+            "bist_same_cycle":  test_bist_same_cycle();
             "registers":    test_registers();
             "sequences":    test_sequences();
             default: begin
