--- a/tb/gate/sre_reset_x_tb.sv
+++ b/tb/gate/sre_reset_x_tb.sv
@@ -7,9 +7,9 @@
 module sre_reset_x_tb;
 
     localparam bit [11:0] REG_ID       = 12'h000;
-    // Revision 2, in the low byte of ID and in IDCODE bits 31:28
-    localparam bit [31:0] ID_VALUE     = 32'h5352_4502;
-    localparam bit [31:0] IDCODE_VALUE = 32'h2C5E_0001;
+    // Revision 3, in the low byte of ID and in IDCODE bits 31:28
+    localparam bit [31:0] ID_VALUE     = 32'h5352_4503;
+    localparam bit [31:0] IDCODE_VALUE = 32'h3C5E_0001;
 
     // =========================================================================
     // Clocks
--- a/tb/sre_ahb_master.sv
+++ b/tb/sre_ahb_master.sv
@@ -30,8 +30,12 @@
     // Cleared for accesses that meet a reset, whose length is not specified
     bit timing_check   = 1'b1;
 
-    // Single slave: the bus's ready is the slave's own
-    assign hready = hreadyout;
+    // Single slave: the bus's ready is the slave's own, unless a replayed
+    // bus sets it
+    bit hready_forced = 1'b0;
+    bit hready_value  = 1'b1;
+
+    assign hready = hready_forced ? hready_value : hreadyout;
 
     initial begin
         hsel   = 1'b0;
@@ -43,6 +47,20 @@
     end
 
     // -------------------------------------------------------------------------
+    // Bus values set directly, for pipelined and replayed transfers
+    // -------------------------------------------------------------------------
+
+    task automatic drive(input bit select, input bit [1:0] trans, input bit write_bit,
+                         input bit [11:0] address, input bit [2:0] size, input bit [31:0] data);
+        hsel   = select;
+        htrans = trans;
+        hwrite = write_bit;
+        haddr  = address;
+        hsize  = size;
+        hwdata = data;
+    endtask
+
+    // -------------------------------------------------------------------------
     // One transfer, started at the next rising edge
     // -------------------------------------------------------------------------
 
--- a/tb/sre_tb.sv
+++ b/tb/sre_tb.sv
@@ -37,9 +37,9 @@
     localparam bit [11:0] REG_DISCARDS        = 12'h04C;
     localparam bit [11:0] REG_PARAMS          = 12'h050;
 
-    // Revision 2, in the low byte of ID and in IDCODE bits 31:28
-    localparam bit [31:0] ID_VALUE     = 32'h5352_4502;
-    localparam bit [31:0] IDCODE_VALUE = 32'h2C5E_0001;
+    // Revision 3, in the low byte of ID and in IDCODE bits 31:28
+    localparam bit [31:0] ID_VALUE     = 32'h5352_4503;
+    localparam bit [31:0] IDCODE_VALUE = 32'h3C5E_0001;
 
     localparam bit [3:0]  IR_BYPASS       = 4'b1111;
     localparam bit [3:0]  IR_IDCODE       = 4'b0001;
@@ -73,6 +73,15 @@
     logic   tck  = 1'b0;
     bit     tck_run = 1'b1;
 
+    // A slip lengthens the next low phase of a clock, which moves its phase
+    // against the other clock. A script lists the times of the next rising
+    // edges, each cycle falling halfway to the next rise, and the clock runs
+    // free again from its last scripted edge.
+    longint clk_slip_ps  = 0;
+    longint hclk_slip_ps = 0;
+    longint clk_script_ps[$];
+    longint hclk_script_ps[$];
+
     function automatic longint greatest_divisor(input longint a, input longint b);
         longint rest;
         while (b != 0) begin
@@ -92,20 +101,38 @@
         align_ps      = clk_period_ps / greatest_divisor(clk_period_ps, HCLK_PERIOD_PS) * HCLK_PERIOD_PS;
         #(0.213ns);
         forever begin
+            longint next_ps;
             clk = 1'b1;
-            #(clk_high_ps * 1ps);
-            clk = 1'b0;
-            #(clk_low_ps * 1ps);
+            if (clk_script_ps.size() != 0) begin
+                next_ps = clk_script_ps.pop_front();
+                wait_until_ps((now_ps() + next_ps) / 2);
+                clk = 1'b0;
+                wait_until_ps(next_ps);
+            end else begin
+                #(clk_high_ps * 1ps);
+                clk = 1'b0;
+                #((clk_low_ps + clk_slip_ps) * 1ps);
+                clk_slip_ps = 0;
+            end
         end
     end
 
     initial begin
         #(0.771ns);
         forever begin
+            longint next_ps;
             hclk = 1'b1;
-            #(1.0ns);
-            hclk = 1'b0;
-            #(1.0ns);
+            if (hclk_script_ps.size() != 0) begin
+                next_ps = hclk_script_ps.pop_front();
+                wait_until_ps((now_ps() + next_ps) / 2);
+                hclk = 1'b0;
+                wait_until_ps(next_ps);
+            end else begin
+                #(1.0ns);
+                hclk = 1'b0;
+                #((HCLK_PERIOD_PS / 2 + hclk_slip_ps) * 1ps);
+                hclk_slip_ps = 0;
+            end
         end
     end
 
@@ -367,6 +394,15 @@
     int trace_from = -1;
     int trace_to   = -1;
 
+    // A core reset pulse can fall and rise between two of the bench's
+    // samples. The core's synchronizer still holds the engine in reset for
+    // two more clk edges, so the bench counts three edges of reset at least.
+    bit rst_n_fell = 1'b0;
+    int rst_n_hold = 0;
+
+    always @(negedge rst_n)
+        rst_n_fell = 1'b1;
+
     bit engine_previous  = 1'b0;
     bit reset_previous   = 1'b1;
     int release_cycles   = 0;
@@ -395,7 +431,12 @@
         link_drive_t link_drive;
         cycle++;
         clk_edge_ps = now_ps();
-        in_reset = (s_rst_n !== 1'b1 || rst_n !== 1'b1) && test_mode !== 1'b1;
+        if (rst_n_fell)
+            rst_n_hold = 3;
+        in_reset = (s_rst_n !== 1'b1 || rst_n !== 1'b1 || rst_n_hold > 0) && test_mode !== 1'b1;
+        rst_n_fell = 1'b0;
+        if (rst_n_hold > 0)
+            rst_n_hold--;
         if (bench_running) begin
 
             // Engine restarts: a core reset, or a BIST run seen as ha_rx_ready low
@@ -579,6 +620,265 @@
     endtask
 
     // =========================================================================
+    // Bridge monitor and register model
+    // =========================================================================
+
+    // Transfers are followed at the pins as the bridge takes them. One opens
+    // at the hclk edge that takes its address phase and ends at the first
+    // later edge with hreadyout high. A write answered OKAY took effect
+    // before hreadyout rose, a write answered ERROR took none, and a core
+    // reset returns every register to its reset value, so a read answered
+    // OKAY must return the model's value. hwdata and the bus inputs are read
+    // at the edge, and the bridge's outputs at the falling edge before it.
+    localparam int MODELLED = 4;
+
+    localparam bit [11:0] MODEL_ADDRESS[MODELLED] = '{REG_ID, REG_AGE_PERIOD, REG_RETX_TIMEOUT, REG_ACK_PERIOD};
+    localparam bit [31:0] MODEL_RESET[MODELLED]   = '{ID_VALUE, 32'h100, 32'h400, 32'h100};
+
+    bit        bridge_check = 1'b0;
+    string     model_name[MODELLED] = '{"ID", "AGE_PERIOD", "RETX_TIMEOUT", "ACK_PERIOD"};
+    bit [31:0] model_value[MODELLED];
+    bit        model_known[MODELLED];
+
+    // The last write of each register, for the report of a mismatch
+    bit        write_seen[MODELLED];
+    bit [31:0] write_data[MODELLED];
+    bit        write_error[MODELLED];
+    longint    write_open_ps[MODELLED];
+    longint    write_ps[MODELLED];
+
+    bit        bus_open = 1'b0;
+    bit        bus_write;
+    bit [11:0] bus_address;
+    longint    bus_open_ps;
+    int        bus_edges;
+    bit        bus_refused;
+    bit        bus_fresh;
+    bit        bus_interrupted;
+    int        bus_interrupt_edges;
+    bit        bus_ready;
+    bit        bus_resp;
+    bit [31:0] bus_rdata;
+    longint    bus_edge_ps    = 0;
+    int        released_edges = 0;
+    longint    core_falls_ps[$];
+    longint    core_fall_ps   = -1;
+    longint    core_rise_ps   = -1;
+
+    int bridge_transfers     = 0;
+    int bridge_error_replies = 0;
+    int bridge_interrupts    = 0;
+    int bridge_short_resets  = 0;
+    int bridge_faults        = 0;
+
+    function automatic real ns_of(input longint time_ps);
+        return real'(time_ps) / 1000.0;
+    endfunction
+
+    function automatic int model_index(input bit [11:0] address);
+        for (int i = 0; i < MODELLED; i++)
+            if (address[11:2] == MODEL_ADDRESS[i][11:2])
+                return i;
+        return -1;
+    endfunction
+
+    // ID is constant and keeps the model's value
+    function automatic void model_core_reset();
+        for (int i = 1; i < MODELLED; i++) begin
+            model_value[i] = MODEL_RESET[i];
+            model_known[i] = 1'b1;
+        end
+    endfunction
+
+    task automatic bridge_fault(input string text);
+        bridge_faults++;
+        bench_error({"bridge: ", text});
+    endtask
+
+    // The registers start unknown, unless the core is in reset
+    task automatic bridge_check_start();
+        for (int i = 0; i < MODELLED; i++) begin
+            model_known[i] = i == 0 || rst_n !== 1'b1;
+            model_value[i] = MODEL_RESET[i];
+            write_seen[i]  = 1'b0;
+        end
+        core_falls_ps.delete();
+        bus_open     = 1'b0;
+        bridge_check = 1'b1;
+    endtask
+
+    task automatic bridge_check_stop(input string label);
+        bridge_check = 1'b0;
+        $display("bench: %s: %0d transfers, %0d answered ERROR, %0d interrupted by a core reset, %0d bridge faults",
+                 label, bridge_transfers, bridge_error_replies, bridge_interrupts, bridge_faults);
+    endtask
+
+    function automatic void bridge_open(input longint edge_ps);
+        bus_open            = 1'b1;
+        bus_write           = hwrite === 1'b1;
+        bus_address         = haddr;
+        bus_open_ps         = edge_ps;
+        bus_edges           = 0;
+        bus_refused         = rst_n !== 1'b1;
+        bus_fresh           = hsize === 3'b010 && released_edges >= 6;
+        bus_interrupted     = 1'b0;
+        bus_interrupt_edges = 0;
+    endfunction
+
+    // A transfer cut off by hresetn may still be performed once, so its
+    // register is no longer known
+    function automatic void bridge_cut();
+        int index;
+        bus_open = 1'b0;
+        index    = model_index(bus_address);
+        if (bus_write && index > 0)
+            model_known[index] = 1'b0;
+    endfunction
+
+    task automatic bridge_finish(input longint edge_ps);
+        longint    ready_ps;
+        int        length;
+        int        index;
+        bit        reset_before;
+        bit        reset_after;
+        string     kind;
+        string     name;
+        string     when;
+        string     previous;
+        bit [31:0] data;
+
+        // hreadyout rose at the edge before this one. A core reset that fell
+        // before that edge acted before the reply, one after it after.
+        ready_ps     = bus_edge_ps;
+        length       = bus_edges + 1;
+        bus_open     = 1'b0;
+        reset_before = 1'b0;
+        reset_after  = 1'b0;
+        foreach (core_falls_ps[i])
+            if (core_falls_ps[i] < ready_ps)
+                reset_before = 1'b1;
+            else
+                reset_after = 1'b1;
+        core_falls_ps.delete();
+        if (reset_before)
+            model_core_reset();
+
+        index = model_index(bus_address);
+        kind  = bus_write ? "write" : "read";
+        name  = index >= 0 ? model_name[index] : $sformatf("%03h", bus_address);
+        when  = bus_refused ? "in its address phase" : "before hreadyout rose";
+        bridge_transfers++;
+        bridge_error_replies += bus_resp;
+        bridge_interrupts    += bus_interrupted;
+
+        // Replies and their lengths
+        if (!bus_resp && (bus_refused || bus_interrupted))
+            bridge_fault($sformatf("%s of %s answered OKAY at %0.3f ns, with the core reset low %s", kind, name,
+                                   ns_of(edge_ps), when));
+        if (!bus_resp && (length < 6 || length > 12))
+            bridge_fault($sformatf("%s of %s answered OKAY in %0d hclk cycles at %0.3f ns", kind, name, length,
+                                   ns_of(edge_ps)));
+        if (bus_resp && !bus_interrupted && length != 3)
+            bridge_fault($sformatf("%s of %s answered ERROR in %0d hclk cycles at %0.3f ns, with no core reset while it waited",
+                                   kind, name, length, ns_of(edge_ps)));
+        if (bus_resp && bus_interrupted && (length > 12 || bus_interrupt_edges > 4))
+            bridge_fault($sformatf("%s of %s answered ERROR at %0.3f ns, %0d hclk edges after a core reset interrupted it",
+                                   kind, name, ns_of(edge_ps), bus_interrupt_edges));
+        if (bus_resp && bus_fresh && !bus_interrupted)
+            bridge_fault($sformatf("%s of %s answered ERROR at %0.3f ns, six hclk edges after both resets", kind, name,
+                                   ns_of(edge_ps)));
+
+        // Effects
+        if (bus_write && index > 0) begin
+            data                 = hwdata;
+            write_seen[index]    = 1'b1;
+            write_data[index]    = {16'h0, data[15:0]};
+            write_error[index]   = bus_resp;
+            write_open_ps[index] = bus_open_ps;
+            write_ps[index]      = edge_ps;
+            if (!bus_resp) begin
+                model_value[index] = write_data[index];
+                model_known[index] = !(bus_refused || bus_interrupted);
+            end
+
+            // The DR-5 case: the write is answered ERROR around a core reset
+            // that had already ended, so a core that leaves reset early can
+            // still take the write's request
+            if (bus_resp && core_fall_ps >= bus_open_ps - 2 * HCLK_PERIOD_PS && core_rise_ps > core_fall_ps
+                    && core_rise_ps < ready_ps)
+                bridge_short_resets++;
+        end
+        if (!bus_write && !bus_resp && index >= 0 && model_known[index] && bus_rdata !== model_value[index]) begin
+            if (write_seen[index] && write_error[index] && bus_rdata === write_data[index])
+                bridge_fault($sformatf("write of %08h to %s answered ERROR at %0.3f ns took effect: read at %0.3f ns returns it, expected %08h",
+                                       write_data[index], name, ns_of(write_ps[index]), ns_of(edge_ps),
+                                       model_value[index]));
+            else if (write_seen[index]) begin
+                previous = write_error[index] ? "ERROR" : "OKAY";
+                bridge_fault($sformatf("%s reads %08h at %0.3f ns, expected %08h, after the write of %08h answered %s at %0.3f ns",
+                                       name, bus_rdata, ns_of(edge_ps), model_value[index], write_data[index],
+                                       previous, ns_of(write_ps[index])));
+            end
+            else
+                bridge_fault($sformatf("%s reads %08h at %0.3f ns, expected %08h", name, bus_rdata, ns_of(edge_ps),
+                                       model_value[index]));
+            model_value[index] = bus_rdata;
+        end
+        if (reset_after)
+            model_core_reset();
+    endtask
+
+    always @(negedge rst_n) begin
+        core_fall_ps   = now_ps();
+        released_edges = 0;
+        if (bridge_check) begin
+            core_falls_ps.push_back(core_fall_ps);
+            if (bus_open && hreadyout !== 1'b1 && !bus_interrupted) begin
+                bus_interrupted     = 1'b1;
+                bus_interrupt_edges = 0;
+            end
+        end
+    end
+
+    always @(posedge rst_n)
+        core_rise_ps = now_ps();
+
+    always @(negedge hclk) begin
+        bus_ready = hreadyout === 1'b1;
+        bus_resp  = hresp === 1'b1;
+        bus_rdata = hrdata;
+    end
+
+    always @(posedge hclk) begin
+        longint edge_ps;
+        bit     hready_now;
+        edge_ps = now_ps();
+        if (bridge_check) begin
+            if (bus_open && hresetn !== 1'b1) begin
+                bridge_cut();
+            end else if (bus_open) begin
+                bus_edges++;
+                if (bus_interrupted)
+                    bus_interrupt_edges++;
+                if (bus_ready) begin
+                    bridge_finish(edge_ps);
+                end else if (rst_n !== 1'b1 && !bus_interrupted) begin
+                    bus_interrupted     = 1'b1;
+                    bus_interrupt_edges = 0;
+                end
+            end
+            hready_now = u_ahb.hready_forced ? u_ahb.hready_value : bus_ready;
+            if (!bus_open && hresetn === 1'b1 && hsel === 1'b1 && htrans[1] === 1'b1 && hready_now && bus_ready)
+                bridge_open(edge_ps);
+        end
+        if (rst_n !== 1'b1 || hresetn !== 1'b1)
+            released_edges = 0;
+        else if (released_edges < 1000)
+            released_edges++;
+        bus_edge_ps = edge_ps;
+    end
+
+    // =========================================================================
     // TAP access
     // =========================================================================
 
@@ -2080,6 +2380,166 @@
         reg_expect(REG_ID, ID_VALUE, {label, " ID"});
     endtask
 
+    // -------------------------------------------------------------------------
+    // Random core resets against pipelined transfers
+    // -------------------------------------------------------------------------
+
+    typedef struct packed {
+        bit        write;
+        bit [11:0] address;
+        bit [31:0] data;
+    } bus_op_t;
+
+    localparam realtime BUS_DRIVE_DELAY = 0.1ns;
+
+    bus_op_t bus_ops[$];
+    int      write_serial = 0;
+
+    function automatic void add_op(input bit write, input bit [11:0] address, input bit [31:0] data);
+        bus_op_t op;
+        op.write   = write;
+        op.address = address;
+        op.data    = data;
+        bus_ops.push_back(op);
+    endfunction
+
+    // Each address phase is driven in the last cycle of the data phase
+    // before it, as a pipelined master does. The monitor judges every
+    // reply, and the last one is returned.
+    task automatic bus_burst(output bit last_error);
+        int address_op;
+        int data_op;
+        int next;
+        int waited;
+        bit ready;
+        bit resp;
+
+        last_error = 1'b0;
+        @(posedge hclk);
+        #(BUS_DRIVE_DELAY);
+        u_ahb.drive(1'b1, 2'b10, bus_ops[0].write, bus_ops[0].address, 3'b010, 32'h0);
+        address_op = 0;
+        data_op    = -1;
+        next       = 1;
+        waited     = 0;
+        forever begin
+            @(negedge hclk);
+            ready = hreadyout === 1'b1;
+            resp  = hresp === 1'b1;
+            @(posedge hclk);
+            if (!ready) begin
+                waited++;
+                if (waited > 64) begin
+                    bench_error($sformatf("bus: hreadyout low for %0d hclk cycles", waited));
+                    break;
+                end
+                continue;
+            end
+            waited = 0;
+            if (data_op >= 0)
+                last_error = resp;
+            data_op    = address_op;
+            address_op = -1;
+            if (data_op < 0)
+                break;
+            #(BUS_DRIVE_DELAY);
+            if (next < bus_ops.size()) begin
+                u_ahb.drive(1'b1, 2'b10, bus_ops[next].write, bus_ops[next].address, 3'b010,
+                            bus_ops[data_op].write ? bus_ops[data_op].data : 32'h0);
+                address_op = next;
+                next++;
+            end else begin
+                u_ahb.drive(1'b0, 2'b00, 1'b0, bus_ops[data_op].address, 3'b010,
+                            bus_ops[data_op].write ? bus_ops[data_op].data : 32'h0);
+            end
+        end
+        #(BUS_DRIVE_DELAY);
+        u_ahb.drive(1'b0, 2'b00, 1'b0, 12'h0, 3'b010, 32'h0);
+    endtask
+
+    // Writes of distinct values and reads of AGE_PERIOD and ACK_PERIOD,
+    // with a read of ID in one transfer of ten
+    function automatic void random_ops(input int count);
+        int pick;
+        bus_ops.delete();
+        for (int i = 0; i < count; i++) begin
+            pick = $urandom_range(0, 9);
+            add_op(pick < 5, pick == 9 ? REG_ID : pick % 2 == 0 ? REG_AGE_PERIOD : REG_ACK_PERIOD,
+                   {16'($urandom), 16'h0200 | 16'(write_serial % 512)});
+            if (pick < 5)
+                write_serial++;
+        end
+    endfunction
+
+    // Four pulses in ten are shorter than a clk period and may fall between
+    // two clk edges, three outlast the core's synchronizer, and the rest
+    // last many cycles
+    task automatic random_core_reset(input int window_ps);
+        int kind;
+        int low_ps;
+        kind   = $urandom_range(0, 9);
+        low_ps = kind < 4 ? $urandom_range(1, 1100)
+               : kind < 7 ? $urandom_range(1100, 4400)
+               : kind < 9 ? $urandom_range(4400, 20000)
+               :            $urandom_range(20000, 60000);
+        #($urandom_range(0, window_ps) * 1ps);
+        rst_n = 1'b0;
+        #(low_ps * 1ps);
+        rst_n = 1'b1;
+    endtask
+
+    localparam int RESET_TRIALS       = 160;
+    localparam int RESET_BURST        = 8;
+    localparam int RESET_WINDOW_PS    = 110000;
+    localparam int SHORT_RESETS_LEAST = 10;
+
+    // Both clocks slip by a random part of their period before each trial,
+    // so that the trials meet every phase of hclk against clk
+    task automatic random_resets();
+        int trials;
+        int seed;
+        int tries;
+        bit error_reply;
+
+        if (!$value$plusargs("reset_trials=%d", trials))
+            trials = RESET_TRIALS;
+        if (!$value$plusargs("reset_seed=%d", seed))
+            seed = int'($urandom_range(1, 32'h7FFF_FFFF));
+        void'($urandom(seed));
+        watchdog_limit += trials * 300;
+        $display("bench: random core resets: %0d trials from seed %0d (+reset_seed=%0d repeats them)", trials, seed,
+                 seed);
+        bridge_check_start();
+        for (int trial = 0; trial < trials; trial++) begin
+            clk_slip_ps  = $urandom_range(0, int'(clk_period_ps) - 1);
+            hclk_slip_ps = $urandom_range(0, int'(HCLK_PERIOD_PS) - 1);
+            repeat (2) @(posedge hclk);
+            random_ops(RESET_BURST);
+            fork
+                bus_burst(error_reply);
+                random_core_reset(RESET_WINDOW_PS);
+            join
+
+            // Served again once the reset has ended
+            tries = 0;
+            do begin
+                bus_ops.delete();
+                add_op(1'b0, REG_AGE_PERIOD, 32'h0);
+                add_op(1'b0, REG_ACK_PERIOD, 32'h0);
+                bus_burst(error_reply);
+                tries++;
+            end while (error_reply && tries < 20);
+            if (error_reply)
+                bench_error($sformatf("bridge: still ERROR 20 reads after the core reset of trial %0d", trial));
+        end
+        bridge_check_stop("random core resets");
+        $display("bench: random core resets: %0d writes answered ERROR around a short core reset at their address phase",
+                 bridge_short_resets);
+        if (bridge_short_resets < SHORT_RESETS_LEAST)
+            bench_error($sformatf("random core resets met the DR-5 case %0d times, fewer than %0d",
+                                  bridge_short_resets, SHORT_RESETS_LEAST));
+    endtask
+
     task automatic test_resets();
         int        cycles;
         int        applied;
@@ -2232,6 +2692,11 @@
             wait_engine_up("reset during access");
         end
 
+        // Random core resets in pipelined traffic, at random clock phases
+        random_resets();
+        wait_ev_ready("random core resets", 3000);
+        wait_engine_up("random core resets");
+
         // trst_n with TCK stopped: the TAP resets and requests no BIST run.
         // The request is raised while enabled, which starts a run and leaves
         // the request high for trst_n to clear.
@@ -3254,6 +3719,129 @@
     endtask
 
     // =========================================================================
+    // Test: bridge_reset
+    // =========================================================================
+
+    // The bridge proof's counterexample on release 1.2 (DR-5 at the specified
+    // clocks), replayed with its clock edges, reset pulses and bus values
+    // from TRACE_START_PS, after the whole block has been held in reset. The
+    // times below are the trace's, in ps from that instant. The proof wrote
+    // data 0 to 0x040, which no port shows, and leaves both free, so the
+    // replay writes TRACE_DATA to ACK_PERIOD instead.
+    localparam longint    TRACE_START_PS = 100000;
+    localparam longint    TRACE_END_PS   = 22111;
+    localparam bit [31:0] TRACE_DATA     = 32'h0000_0135;
+
+    localparam longint TRACE_CLK_PS[19]  = '{1111, 2333, 3222, 4333, 5556, 6778, 7889, 9000, 10111, 11222, 12111,
+                                             13222, 14333, 15444, 16778, 17889, 19000, 20111, 21222};
+    localparam longint TRACE_HCLK_PS[12] = '{222, 2333, 4333, 6333, 8222, 10111, 12111, 14333, 16333, 18111, 20111,
+                                             22111};
+
+    task automatic trace_bus(input longint at_ps, input bit select, input bit [1:0] trans, input bit write,
+                             input bit [11:0] address, input bit [2:0] size, input bit ready, input bit [31:0] data);
+        wait_until_ps(TRACE_START_PS + at_ps);
+        u_ahb.hready_value = ready;
+        u_ahb.drive(select, trans, write, address, size, data);
+    endtask
+
+    task automatic trace_resets();
+        wait_until_ps(TRACE_START_PS + 6556);
+        rst_n = 1'b1;
+        wait_until_ps(TRACE_START_PS + 7333);
+        hresetn = 1'b1;
+        wait_until_ps(TRACE_START_PS + 11667);
+        rst_n = 1'b0;
+        wait_until_ps(TRACE_START_PS + 12667);
+        rst_n = 1'b1;
+    endtask
+
+    // The trace's write is taken at 14.333 ns; it passes when the core never
+    // performs it
+    task automatic trace_replay();
+        trace_bus(    0, 1'b0, 2'b00, 1'b0, 12'h000,        3'd0, 1'b0, 32'h0000_0000);
+        trace_bus( 6556, 1'b1, 2'b10, 1'b0, 12'h000,        3'd2, 1'b0, 32'h0200_0000);
+        trace_bus( 7333, 1'b1, 2'b10, 1'b0, 12'h000,        3'd2, 1'b1, 32'h0200_0000);
+        trace_bus( 8056, 1'b0, 2'b10, 1'b0, 12'h400,        3'd2, 1'b1, 32'h0200_0000);
+        trace_bus( 8611, 1'b1, 2'b10, 1'b0, 12'h400,        3'd2, 1'b1, 32'h0200_0000);
+        trace_bus( 9556, 1'b0, 2'b10, 1'b0, 12'h800,        3'd2, 1'b1, 32'h0200_0000);
+        trace_bus(10667, 1'b0, 2'b10, 1'b0, 12'h400,        3'd2, 1'b0, 32'h0200_0000);
+        trace_bus(11667, 1'b0, 2'b10, 1'b1, REG_ACK_PERIOD, 3'd2, 1'b1, 32'h0200_0000);
+        trace_bus(12667, 1'b1, 2'b10, 1'b0, 12'h000,        3'd2, 1'b1, 32'h0200_0000);
+        trace_bus(13778, 1'b1, 2'b10, 1'b1, REG_ACK_PERIOD, 3'd2, 1'b1, 32'h0200_0000);
+        trace_bus(14889, 1'b1, 2'b10, 1'b0, 12'h800,        3'd2, 1'b1, TRACE_DATA);
+        trace_bus(15889, 1'b0, 2'b10, 1'b0, 12'h000,        3'd2, 1'b1, TRACE_DATA);
+        trace_bus(16556, 1'b1, 2'b10, 1'b0, 12'h000,        3'd2, 1'b1, TRACE_DATA);
+        trace_bus(17333, 1'b0, 2'b10, 1'b0, 12'h000,        3'd2, 1'b1, TRACE_DATA);
+        trace_bus(18000, 1'b0, 2'b00, 1'b0, 12'h000,        3'd0, 1'b0, TRACE_DATA);
+        trace_bus(18556, 1'b0, 2'b10, 1'b0, 12'h400,        3'd2, 1'b1, TRACE_DATA);
+        trace_bus(19556, 1'b0, 2'b00, 1'b0, 12'h000,        3'd0, 1'b0, TRACE_DATA);
+        trace_bus(20667, 1'b1, 2'b10, 1'b0, 12'h000,        3'd0, 1'b1, TRACE_DATA);
+        trace_bus(21667, 1'b0, 2'b00, 1'b0, 12'h000,        3'd0, 1'b0, TRACE_DATA);
+    endtask
+
+    task automatic test_bridge_reset();
+        bit [31:0] data;
+        bit        error_reply;
+        int        tries;
+        int        index;
+        string     reply;
+
+        reference = new();
+        peer      = new(reference);
+        flow      = new(reference, peer);
+        peer.engine_restart(0);
+        flow.engine_restart(0);
+        bench_running = 1'b1;
+
+        // Every domain in reset on free-running clocks first, then the
+        // trace's edges from its start
+        #(30ns);
+        trst_n = 1'b1;
+        wait_until_ps(TRACE_START_PS - 5000);
+        foreach (TRACE_CLK_PS[i])
+            clk_script_ps.push_back(TRACE_START_PS + TRACE_CLK_PS[i]);
+        foreach (TRACE_HCLK_PS[i])
+            hclk_script_ps.push_back(TRACE_START_PS + TRACE_HCLK_PS[i]);
+        u_ahb.hready_forced = 1'b1;
+        u_ahb.timing_check  = 1'b0;
+        bridge_check_start();
+        $display("bench: bridge_reset: trace time 0 at %0.3f ns", ns_of(TRACE_START_PS));
+        fork
+            trace_replay();
+            trace_resets();
+        join
+        wait_until_ps(TRACE_START_PS + TRACE_END_PS + 100);
+
+        // The master takes the bus from the next edge, and reads until it
+        // is served
+        u_ahb.hready_forced = 1'b0;
+        u_ahb.drive(1'b0, 2'b00, 1'b0, 12'h000, 3'b010, 32'h0);
+        tries = 0;
+        do begin
+            u_ahb.read(REG_ACK_PERIOD, data, error_reply);
+            tries++;
+        end while (error_reply && tries < 20);
+        if (error_reply)
+            bench_error("bridge_reset: ACK_PERIOD still answers ERROR after 20 reads");
+        wait_cycles(100);
+        u_ahb.read(REG_ACK_PERIOD, data, error_reply);
+        u_ahb.read(REG_ID, data, error_reply);
+        u_ahb.timing_check = 1'b1;
+        bridge_check_stop("bridge_reset");
+
+        // The replay must reach the trace's write, taken at 14.333 ns
+        index = model_index(REG_ACK_PERIOD);
+        if (!write_seen[index] || write_open_ps[index] != TRACE_START_PS + 14333)
+            bench_error("bridge_reset: the trace's write to ACK_PERIOD was not taken at 14.333 ns");
+        else begin
+            reply = write_error[index] ? "ERROR" : "OKAY";
+            $display("bench: bridge_reset: write of %08h to ACK_PERIOD taken at %0.3f ns, answered %s at %0.3f ns of the trace",
+                     TRACE_DATA, ns_of(write_open_ps[index] - TRACE_START_PS), reply,
+                     ns_of(write_ps[index] - TRACE_START_PS));
+        end
+    endtask
+
+    // =========================================================================
     // Test: sequences
     // =========================================================================
 
@@ -3355,6 +3943,7 @@
             "bist_tap_traffic": test_bist_tap_traffic();
             "bist_same_cycle":  test_bist_same_cycle();
             "registers":    test_registers();
+            "bridge_reset": test_bridge_reset();
             "sequences":    test_sequences();
             default: begin
                 reference = new();
