--- a/rtl/sre_mbist_ctrl.sv
+++ b/rtl/sre_mbist_ctrl.sv
@@ -16,6 +16,7 @@
   output logic [7:0]  bist_addr,
   output logic        bist_bg,
   output logic        bist_clear,
+  output logic        bist_accept,
   output logic        bist_active,
   output logic        bist_busy,
   output logic        bist_done,
@@ -89,9 +90,12 @@
   logic start;
   logic run_end;
 
+  // A TAP start is taken whatever ENABLE holds, so that production test
+  // needs no register write. An AHB start while enabled is refused, and a
+  // start taken from either side sets no REFUSED.
   assign start  = bist_start_ahb | tap_start;
-  assign accept = start & (state_q == Idle) & ~enable;
-  assign refuse = start & (state_q == Idle) & enable;
+  assign accept = start & (state_q == Idle) & (tap_start | ~enable);
+  assign refuse = start & (state_q == Idle) & ~accept;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -124,6 +128,7 @@
     end
   end
 
+  assign bist_accept   = accept;
   assign bist_busy     = bist_active;
   assign bist_done     = done_q;
   assign bist_refused  = refused_q;
--- a/rtl/sre_regs.sv
+++ b/rtl/sre_regs.sv
@@ -27,6 +27,7 @@
   input  logic        link_up,
   input  logic        resync,
   input  logic        overflow,
+  input  logic        bist_accept,
   input  logic        bist_busy,
   input  logic        bist_done,
   input  logic        bist_failed,
@@ -92,7 +93,11 @@
     end else begin
       clear_counters <= write & (reg_addr == AddrCtrl) & reg_wdata[8];
       bist_start_ahb <= write & (reg_addr == AddrBistCtrl) & reg_wdata[0];
-      if (write & (reg_addr == AddrCtrl)) begin
+      // Every accepted BIST run leaves the engine disabled, also over a CTRL
+      // write in the same cycle.
+      if (bist_accept) begin
+        enable <= 1'b0;
+      end else if (write & (reg_addr == AddrCtrl)) begin
         enable <= reg_wdata[0];
       end
       if (write & (reg_addr == AddrAgePeriod)) begin
--- a/rtl/sre_top.sv
+++ b/rtl/sre_top.sv
@@ -90,6 +90,7 @@
   logic [7:0]                    bist_addr;
   logic                          bist_bg;
   logic                          bist_clear;
+  logic                          bist_accept;
   logic                          bist_active;
   logic [11:0]                   bist_fail;
   logic                          bist_busy;
@@ -253,6 +254,7 @@
     .link_up            (link_up),
     .resync             (resync),
     .overflow           (overflow),
+    .bist_accept        (bist_accept),
     .bist_busy          (bist_busy),
     .bist_done          (bist_done),
     .bist_failed        (bist_failed),
@@ -293,6 +295,7 @@
     .bist_addr      (bist_addr),
     .bist_bg        (bist_bg),
     .bist_clear     (bist_clear),
+    .bist_accept    (bist_accept),
     .bist_active    (bist_active),
     .bist_busy      (bist_busy),
     .bist_done      (bist_done),
@@ -331,8 +334,10 @@
   assign ram_rst_n = core_rst_n;
 
   // Ingress opens once the engine is enabled and the init sweep has ended.
-  // BIST holds the datapath in reset, which closes it as well.
-  assign accept_en = enable & ~init_busy;
+  // BIST holds the datapath in reset, which closes it as well. The reset
+  // comes two cycles after a run is accepted, so the accept itself closes
+  // ingress from the next cycle.
+  assign accept_en = enable & ~init_busy & ~bist_accept;
 
   // ---------------------------------------------------------------------------
   // Ingress, apply and ordering window
