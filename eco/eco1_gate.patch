--- a/tb/gate/bist_table.py
+++ b/tb/gate/bist_table.py
@@ -13,6 +13,7 @@
 MARCH = re.compile(r'^bist march: run (\d+), (\S+): (\d+) words, (\d+) writes and (\d+) reads in order, '
                    r'cycles (\d+) to (\d+) of the run$')
 MACRO_CELL = re.compile(r'^\s*(fake\w+)\s+\\?(\S+)\s+\(', re.MULTILINE)
+ALONE = 'test=bist_tap_only'
 
 
 def read_log(path):
@@ -40,19 +41,31 @@
     parser.add_argument('--netlist', required=True)
     parser.add_argument('--order', required=True, help='macro paths in fail map order, bit 0 first')
     parser.add_argument('--out', required=True)
+    parser.add_argument('--tap-only', help='folder of the good and all-stuck runs that drive the TAP alone; '
+                        'their one-macro runs are in the --macros folder')
     args = parser.parse_args()
 
     order = args.order.split()
     cells = {name: cell for cell, name in MACRO_CELL.findall(pathlib.Path(args.netlist).read_text())}
     runs, marches, bist_passed = read_log(pathlib.Path(args.bist) / 'test=bist.log')
 
-    # Runs 1 and 2 of the bist test are started from AHB and from the TAP
-    starts = {runs[number][0]: number for number in (1, 2) if number in runs}
+    # The first runs of the bist test started from AHB and from the TAP.
+    # Release 1.1 opens the test with a run from the TAP alone.
+    starts = {}
+    for number in sorted(runs):
+        starts.setdefault(runs[number][0], number)
     if set(starts) != {'AHB', 'TAP'}:
         sys.exit('bist_table: the bist log has no AHB and TAP runs')
 
     header = ('Macro', 'Type', 'Words', 'Ops', 'Last op AHB', 'Last op TAP',
               'From AHB', 'From TAP', 'Stuck at 1', 'Stuck at 0')
+
+    # Runs that drive the TAP alone, each with one run
+    if args.tap_only:
+        header += ('Last op TAP alone', 'TAP alone', 'TAP alone at 1', 'TAP alone at 0')
+        alone_runs, alone_marches, alone_passed = read_log(pathlib.Path(args.tap_only) / f'{ALONE}.log')
+        alone_good = alone_passed and len(alone_runs) == 1 and \
+            all(source == 'TAP' for source, _, _ in alone_runs.values())
     rows = []
     failed = 0
     for bit, macro in enumerate(order):
@@ -78,9 +91,25 @@
             name = f'test=bist_fault,mem_fault={value},mem_fault_macro={macro}.log'
             stuck_runs, _, passed = read_log(pathlib.Path(args.macros) / name)
             maps = sorted({fail_map for _, _, fail_map in stuck_runs.values()})
-            good = passed and len(stuck_runs) == 2 and maps == [f'{1 << bit:03x}']
+            sources = {source for source, _, _ in stuck_runs.values()}
+            good = passed and sources == {'AHB', 'TAP'} and maps == [f'{1 << bit:03x}']
             row.append(f"{'/'.join(maps) or 'none'} {'named' if good else 'FAIL'}")
             failed += not good
+
+        if args.tap_only:
+            march = alone_marches.get((1, macro))
+            row.append(str(march[3]) if march else '-')
+            good = alone_good and march and not int(alone_runs[1][2], 16) >> bit & 1
+            row.append('pass' if good else 'FAIL')
+            failed += not good
+            for value in ('1', '0'):
+                name = f'{ALONE},mem_fault={value},mem_fault_macro={macro}.log'
+                stuck_runs, _, passed = read_log(pathlib.Path(args.macros) / name)
+                maps = sorted({fail_map for _, _, fail_map in stuck_runs.values()})
+                good = passed and len(stuck_runs) == 1 and stuck_runs.get(1, ('',))[0] == 'TAP' and \
+                    maps == [f'{1 << bit:03x}']
+                row.append(f"{'/'.join(maps) or 'none'} {'named' if good else 'FAIL'}")
+                failed += not good
         rows.append(row)
 
     widths = [max(len(text) for text in column) for column in zip(header, *rows)]
@@ -88,6 +117,22 @@
              for line in [header] + rows]
     for number, (source, cycles, fail_map) in sorted(runs.items()):
         lines.append(f'run {number} of test=bist from {source}: {cycles} core cycles to DONE, fail map {fail_map}')
+
+    # Every macro with a stuck bit, from the TAP alone
+    if args.tap_only:
+        for number, (source, cycles, fail_map) in sorted(alone_runs.items()):
+            lines.append(f'run {number} of {ALONE} from {source}: {cycles} core cycles to DONE, fail map {fail_map}')
+        stuck_runs, _, passed = read_log(pathlib.Path(args.tap_only) / f'{ALONE},mem_fault=1.log')
+        good = passed and len(stuck_runs) == 1 and stuck_runs.get(1, ('',))[0] == 'TAP' and \
+            stuck_runs[1][2] == f'{(1 << len(order)) - 1:03x}'
+        for number, (source, cycles, fail_map) in sorted(stuck_runs.items()):
+            lines.append(f'run {number} of {ALONE},mem_fault=1 from {source}: {cycles} core cycles to DONE, '
+                         f'fail map {fail_map}')
+        if not alone_good:
+            lines.append(f'{ALONE}: FAIL, one passing run from the TAP expected')
+        if not good:
+            lines.append(f'{ALONE},mem_fault=1: FAIL, one passing run from the TAP naming every macro expected')
+            failed += 1
     lines.append(f'bist_table: {len(order)} macros, {failed} results failed')
     pathlib.Path(args.out).write_text('\n'.join(lines) + '\n')
     print('\n'.join(lines))
--- a/tb/gate/sre_bist_monitor.sv
+++ b/tb/gate/sre_bist_monitor.sv
@@ -48,11 +48,17 @@
     int expected_runs = 2;
     int expected_macros = 12;
 
+    // "tap" for a test that drives the TAP alone, with hsel low throughout
+    string sources = "both";
+
     string own_name = "u_bist_monitor";
 
     initial begin
         void'($value$plusargs("bist_limit=%d", limit));
         void'($value$plusargs("bist_runs=%d", expected_runs));
+        void'($value$plusargs("bist_sources=%s", sources));
+        if (sources != "both" && sources != "tap")
+            trace_error($sformatf("+bist_sources=%s is neither both nor tap", sources));
         scope = $sformatf("%m");
         scope = scope.substr(0, scope.len() - own_name.len() - 1);
     end
@@ -158,6 +164,15 @@
         end else if (status[0] === 1'b0 && status[3] === 1'b1 && !running) begin
             pending = 1'b0;
             disarm();
+        end else if (status[3:0] === 4'b0000 && pending && !running && pending_from == SOURCE_TAP &&
+                     where == "the TAP") begin
+            // A TAP request raised before the core's reset has ended starts
+            // nothing, and the procedure then lowers and raises it again. The
+            // run is timed from that second request.
+            $display("bist monitor: TAP request of cycle %0d started nothing, status %04h read at cycle %0d",
+                     pending_cycle, status, cycle);
+            pending = 1'b0;
+            disarm();
         end else if ($isunknown(status[3:0])) begin
             monitor_error($sformatf("BIST status %04h read through %s", status, where));
         end
@@ -179,7 +194,13 @@
     bit [9:0] data_word  = '0;
     longint   data_cycle = 0;
 
+    bit ahb_selected = 1'b0;
+
     always @(posedge hclk) begin
+        if (sources == "tap" && hsel === 1'b1 && !ahb_selected) begin
+            ahb_selected = 1'b1;
+            monitor_error("hsel high in a test that drives the TAP alone");
+        end
         if (data_phase && hreadyout === 1'b1) begin
             data_phase = 1'b0;
             if (hresp === 1'b0) begin
@@ -252,9 +273,13 @@
                     dr_in  <= tdi;
                 end
                 UPDATE_DR: begin
+                    // A request raised while rst_n is low starts nothing, and
+                    // arming on it would take the init sweep for a march.
                     if (ir == IR_MBIST_CTRL) begin
-                        if (dr_in && !request)
+                        if (dr_in && !request && rst_n === 1'b1)
                             start_request(SOURCE_TAP, cycle);
+                        else if (dr_in && !request)
+                            $display("bist monitor: TAP request at cycle %0d with rst_n low", cycle);
                         request <= dr_in;
                     end
                     if (ir == IR_MBIST_STATUS)
@@ -274,7 +299,9 @@
         if (running)
             monitor_error($sformatf("run started from %s at cycle %0d never read DONE", source_name(run_from),
                                     run_cycle));
-        if (runs_ahb == 0)
+        if (sources == "tap" && runs_ahb != 0)
+            monitor_error($sformatf("%0d runs started from AHB in a test that drives the TAP alone", runs_ahb));
+        if (sources != "tap" && runs_ahb == 0)
             monitor_error("no run started from AHB");
         if (runs_tap == 0)
             monitor_error("no run started from the TAP");
