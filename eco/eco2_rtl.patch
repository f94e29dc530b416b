--- a/rtl/sre_regs.sv
+++ b/rtl/sre_regs.sv
@@ -44,7 +44,8 @@
   input  logic        cnt_nak_sent,
   input  logic        cnt_timeout,
   input  logic        cnt_eviction,
-  input  logic        cnt_discard
+  input  logic        cnt_discard,
+  input  logic [3:0]  revision
 );
 
   // --------------------------------------------------------------------------
@@ -62,7 +63,8 @@
   localparam logic [9:0] AddrCounter     = 10'h008;
   localparam logic [9:0] AddrParams      = 10'h014;
 
-  localparam logic [31:0] IdValue         = 32'h5352_4501;
+  // ID: block identifier and version; the low byte is the revision field
+  localparam logic [23:0] IdBlock         = 24'h5352_45;
   localparam logic [15:0] AgeReset        = 16'h0100;
   localparam logic [15:0] RetxReset       = 16'h0400;
   localparam logic [15:0] AckReset        = 16'h0100;
@@ -207,7 +209,7 @@
   always_comb begin
     read_value = '0;
     case (reg_addr)
-      AddrId:          read_value = IdValue;
+      AddrId:          read_value = {IdBlock, 4'd0, revision};
       AddrCtrl:        read_value = {31'd0, enable};
       AddrStatus:      read_value = {27'd0, status_q};
       AddrAgePeriod:   read_value = {16'd0, age_value};
--- a/rtl/sre_revision.sv
+++ b/rtl/sre_revision.sv
@@ -0,0 +1,19 @@
+// ============================================================================
+// sre_revision.sv : metal-programmable revision field
+// ============================================================================
+// The four revision bits read by IDCODE (bits 31:28) and by the ID register
+// (bits 3:0). Each bit is one kit tie cell that synthesis keeps, so every
+// netlist has a capture and a read path for each bit and a later revision
+// changes a bit by moving its net to a tie of the other value in metal.
+// Revision 2: 4'b0010.
+
+module sre_revision (
+  output logic [3:0] revision
+);
+
+  (* keep *) TIELOx1_ASAP7_75t_L u_bit_0 (.L(revision[0]));
+  (* keep *) TIEHIx1_ASAP7_75t_L u_bit_1 (.H(revision[1]));
+  (* keep *) TIELOx1_ASAP7_75t_L u_bit_2 (.L(revision[2]));
+  (* keep *) TIELOx1_ASAP7_75t_L u_bit_3 (.L(revision[3]));
+
+endmodule
--- a/rtl/sre_tap.sv
+++ b/rtl/sre_tap.sv
@@ -17,7 +17,8 @@
   input  logic        bist_busy,
   input  logic        bist_done,
   input  logic        bist_refused,
-  input  logic [11:0] bist_result
+  input  logic [11:0] bist_result,
+  input  logic [3:0]  revision
 );
 
   // --------------------------------------------------------------------------
@@ -47,7 +48,8 @@
   localparam logic [3:0]  InstMbistCtrl   = 4'b1000;
   localparam logic [3:0]  InstMbistStatus = 4'b1001;
   localparam logic [3:0]  IrCapture       = 4'b0001;
-  localparam logic [31:0] IdcodeValue     = 32'h1C5E_0001;
+  // IDCODE: version [31:28] from the revision field, part and manufacturer
+  localparam logic [27:0] IdcodeLow       = 28'hC5E_0001;
 
   tap_state_t state_q;
   tap_state_t state_next;
@@ -188,7 +190,7 @@
       dr_q <= '0;
     end else if (state_q == CaptureDr) begin
       case (ir_q)
-        InstIdcode:      dr_q <= IdcodeValue;
+        InstIdcode:      dr_q <= {revision, IdcodeLow};
         InstMbistStatus: dr_q <= {16'd0, status};
         default:         dr_q <= '0;
       endcase
--- a/rtl/sre_top.sv
+++ b/rtl/sre_top.sv
@@ -141,6 +141,7 @@
   logic                          cnt_seq_error;
   logic                          cnt_duplicate;
   logic                          cnt_discard;
+  logic [3:0]                    revision;
   logic [1:0]                    retx_bist_fail;
   logic [15:0]                   link_build_seq;
   logic [15:0]                   link_oldest_seq;
@@ -271,13 +272,20 @@
     .cnt_nak_sent       (cnt_nak_sent),
     .cnt_timeout        (cnt_timeout),
     .cnt_eviction       (cnt_eviction),
-    .cnt_discard        (cnt_discard)
+    .cnt_discard        (cnt_discard),
+    .revision           (revision)
   );
 
   // ==========================================================================
   // Memory BIST and TAP
   // ==========================================================================
 
+  // Revision field read by IDCODE and ID, in tie cells that a metal-only
+  // revision rewires
+  sre_revision u_revision (
+    .revision (revision)
+  );
+
   // fail map order: FIFO low and high, tags 0 to 3, records 0 to 3, window 0 and 1
   assign bist_fail = {retx_bist_fail, coalesce_bist_fail, ingress_bist_fail};
 
@@ -320,7 +328,8 @@
     .bist_busy    (bist_busy),
     .bist_done    (bist_done),
     .bist_refused (bist_refused),
-    .bist_result  (bist_result)
+    .bist_result  (bist_result),
+    .revision     (revision)
   );
 
   // The nine TAP flops with an asynchronous clear are chained in the RTL.
