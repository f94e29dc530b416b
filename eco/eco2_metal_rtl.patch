--- a/rtl/sre_revision.sv
+++ b/rtl/sre_revision.sv
@@ -5,13 +5,13 @@
 // (bits 3:0). Each bit is one kit tie cell that synthesis keeps, so every
 // netlist has a capture and a read path for each bit and a later revision
 // changes a bit by moving its net to a tie of the other value in metal.
-// Revision 2: 4'b0010.
+// Revision 3: 4'b0011, bit 0 moved to its tie-high in metal.
 
 module sre_revision (
   output logic [3:0] revision
 );
 
-  (* keep *) TIELOx1_ASAP7_75t_L u_bit_0 (.L(revision[0]));
+  (* keep *) TIEHIx1_ASAP7_75t_L u_bit_0 (.H(revision[0]));
   (* keep *) TIEHIx1_ASAP7_75t_L u_bit_1 (.H(revision[1]));
   (* keep *) TIELOx1_ASAP7_75t_L u_bit_2 (.L(revision[2]));
   (* keep *) TIELOx1_ASAP7_75t_L u_bit_3 (.L(revision[3]));
