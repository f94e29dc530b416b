# ==========================================================================
# eco1_settings.tcl : release 1.1 ECO cells, window and margins
# ==========================================================================

# ==========================================================================
# Cells of the logic change
# ==========================================================================
# The idle decode and the accept drive wires across the core, from the
# controller's state registers to the start registers and on to ingress.
set eco1(cells,nor2)   NOR2x1_ASAP7_75t_L
set eco1(cells,oai21)  OAI21x1_ASAP7_75t_L
set eco1(cells,or2)    OR2x2_ASAP7_75t_L
set eco1(cells,and3)   AND3x4_ASAP7_75t_L
set eco1(cells,nand3)  NAND3x2_ASAP7_75t_L
set eco1(cells,and2)   AND2x2_ASAP7_75t_L
set eco1(cells,oa21)   OA21x2_ASAP7_75t_L

# ==========================================================================
# Window and repair
# ==========================================================================
set eco1(window_um)     1.5
set eco1(setup_margin)  0
set eco1(hold_margin)   4
