# Spare clusters broken for scripts/check_spare_reach.py, all but cluster 0.
# Odd clusters lose their XOR2 to a name outside the spare set, and even
# clusters from 2 on have input A of their first NAND2 cut from the tie.
s/\bspare_\([0-9]*[13579]\)_xor2\b/detached_xor2_\1/g
s/ ( spare_\([2468]\|[1-9][0-9]*[02468]\)_nand2_0 A )//
