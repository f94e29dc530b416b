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
