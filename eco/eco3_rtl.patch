--- a/rtl/sre_ahb_bridge.sv
+++ b/rtl/sre_ahb_bridge.sv
@@ -9,6 +9,7 @@
   input  logic        test_mode,
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        core_arst_n,
   input  logic        scan_en,
   input  logic        hsel,
   // Byte lanes are not decoded and SEQ is served like NONSEQ.
@@ -52,6 +53,29 @@
   logic   core_ready_sync;
   logic   core_ready;
   logic   acknowledge;
+  logic   core_hrst_n;
+  logic   view_rst_n;
+
+  // --------------------------------------------------------------------------
+  // The core reset, seen by the fabric half
+  // --------------------------------------------------------------------------
+
+  // The fabric half's own synchronizer of the core reset input: asserted
+  // asynchronously, so that the fabric treats the core as not ready from the
+  // instant the core reset falls, and released on hclk. Every level that the
+  // core sends returns to the same value at each of its resets, so no echo
+  // of those levels could tell the fabric that a reset came between. Held
+  // inactive in test mode, like the other reset synchronizers.
+  sre_reset_sync u_core_hreset (
+    .clk       (hclk),
+    .arst_n    (core_arst_n),
+    .test_mode (test_mode),
+    .rst_n     (core_hrst_n)
+  );
+
+  // The fabric's copies of the core's ready and acknowledgement levels are
+  // cleared while the core reset lasts, so none from before it survives.
+  assign view_rst_n = hrst_n & core_hrst_n;
 
   // --------------------------------------------------------------------------
   // Crossings from the core
@@ -59,14 +83,14 @@
 
   sre_sync u_ack_sync (
     .clk   (hclk),
-    .rst_n (hrst_n),
+    .rst_n (view_rst_n),
     .d     (acknowledge),
     .q     (ack_sync)
   );
 
   sre_sync u_ready_sync (
     .clk   (hclk),
-    .rst_n (hrst_n),
+    .rst_n (view_rst_n),
     .d     (core_ready),
     .q     (core_ready_sync)
   );
@@ -101,11 +125,12 @@
   // The raw hresetn reaches hreadyout alone. sample takes the synchronized
   // reset, so that it never feeds the capture gate or the request bundle.
   assign sample    = hrst_n & ((state_q == Idle) | (state_q == ErrorLast)) & hsel & htrans[1] & hready;
-  assign launch    = (state_q == Wait) & flushed_q[1] & ~ack_sync & core_ready_sync;
+  assign launch    = (state_q == Wait) & core_hrst_n & flushed_q[1] & ~ack_sync & core_ready_sync;
 
   // A transfer that can't be served is refused in its address phase, so that
-  // the ERROR response takes no more than its two data-phase cycles.
-  assign refuse    = (hsize != SizeWord) | (flushed_q[1] & ~core_ready_sync);
+  // the ERROR response takes no more than its two data-phase cycles. The
+  // core is not ready while its reset lasts.
+  assign refuse    = (hsize != SizeWord) | ~core_hrst_n | (flushed_q[1] & ~core_ready_sync);
 
   always_ff @(posedge hclk) begin
     if (!hrst_n) begin
@@ -122,8 +147,13 @@
             state_q <= Idle;
           end
         end
+        // A core reset ends a transfer with ERROR before it launches, and
+        // drops a launched request: the core, back from reset, never serves
+        // a request that was high when its reset ended.
         Wait: begin
-          if (flushed_q[1] & ~ack_sync) begin
+          if (!core_hrst_n) begin
+            state_q   <= Error;
+          end else if (flushed_q[1] & ~ack_sync) begin
             if (core_ready_sync) begin
               state_q   <= Request;
               request_q <= 1'b1;
@@ -133,7 +163,10 @@
           end
         end
         Request: begin
-          if (ack_sync & reg_write) begin
+          if (!core_hrst_n) begin
+            state_q   <= Error;
+            request_q <= 1'b0;
+          end else if (ack_sync & reg_write) begin
             state_q   <= Idle;
             request_q <= 1'b0;
           end else if (ack_sync) begin
@@ -147,7 +180,7 @@
           state_q <= Confirm;
         end
         Confirm: begin
-          state_q   <= ack_sync ? Idle : Error;
+          state_q   <= (ack_sync & core_hrst_n) ? Idle : Error;
           request_q <= 1'b0;
         end
         Error: begin
@@ -213,10 +246,29 @@
   logic [1:0] core_flushed_q;
   logic       armed_q;
   logic       ack_q;
+  logic       fabric_crst_n;
+  logic       link_rst_n;
+
+  // The core half's own synchronizer of the fabric reset. A request cut by
+  // a fabric reset can still be high in the request synchronizer for a few
+  // clk edges, and its acknowledgement would reach the fabric after the
+  // fabric has launched its next request. The synchronizer clears the
+  // request copy and the acknowledgement from the instant the fabric reset
+  // falls. It takes the fabric's synchronized reset, which releases only
+  // after an hclk edge has cleared request_q, so no request from before
+  // the reset is left to sample when the core's copy releases.
+  sre_reset_sync u_fabric_creset (
+    .clk       (clk),
+    .arst_n    (hrst_n),
+    .test_mode (test_mode),
+    .rst_n     (fabric_crst_n)
+  );
+
+  assign link_rst_n = rst_n & fabric_crst_n;
 
   sre_sync u_request_sync (
     .clk   (clk),
-    .rst_n (rst_n),
+    .rst_n (link_rst_n),
     .d     (request_q),
     .q     (request_sync)
   );
@@ -228,22 +280,30 @@
     if (!rst_n) begin
       core_flushed_q <= 2'b00;
       armed_q        <= 1'b0;
-      ack_q          <= 1'b0;
     end else begin
       core_flushed_q <= {core_flushed_q[0], 1'b1};
       if (core_flushed_q[1] & ~request_sync) begin
         armed_q <= 1'b1;
       end
-      if (!request_sync) begin
-        ack_q <= 1'b0;
-      end else if (armed_q) begin
-        ack_q <= 1'b1;
-      end
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!link_rst_n) begin
+      ack_q <= 1'b0;
+    end else if (!request_sync) begin
+      ack_q <= 1'b0;
+    end else if (armed_q) begin
+      ack_q <= 1'b1;
+    end
+  end
+
+  // The levels sent to the fabric fall with the core reset itself, not at
+  // the next clk edge, so that the fabric, which leaves its view of the
+  // core reset on hclk, never reads a level from before the reset however
+  // fast hclk runs against clk.
   assign reg_valid   = request_sync & armed_q & ~ack_q;
-  assign acknowledge = ack_q;
-  assign core_ready  = armed_q;
+  assign acknowledge = ack_q & rst_n;
+  assign core_ready  = armed_q & rst_n;
 
 endmodule
--- a/rtl/sre_revision.sv
+++ b/rtl/sre_revision.sv
@@ -5,13 +5,13 @@
 // (bits 3:0). Each bit is one kit tie cell that synthesis keeps, so every
 // netlist has a capture and a read path for each bit and a later revision
 // changes a bit by moving its net to a tie of the other value in metal.
-// Revision 2: 4'b0010.
+// Revision 3: 4'b0011, bit 0 moved to its tie-high.
 
 module sre_revision (
   output logic [3:0] revision
 );
 
-  (* keep *) TIELOx1_ASAP7_75t_L u_bit_0 (.L(revision[0]));
+  (* keep *) TIEHIx1_ASAP7_75t_L u_bit_0 (.H(revision[0]));
   (* keep *) TIEHIx1_ASAP7_75t_L u_bit_1 (.H(revision[1]));
   (* keep *) TIELOx1_ASAP7_75t_L u_bit_2 (.L(revision[2]));
   (* keep *) TIELOx1_ASAP7_75t_L u_bit_3 (.L(revision[3]));
--- a/rtl/sre_top.sv
+++ b/rtl/sre_top.sv
@@ -215,6 +215,7 @@
     .test_mode (test_mode),
     .clk       (clk),
     .rst_n     (core_rst_n),
+    .core_arst_n (rst_n),
     .scan_en   (scan_en),
     .hsel      (hsel),
     .haddr     (haddr),
