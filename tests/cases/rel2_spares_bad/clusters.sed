# Release 2.0 spare clusters broken for scripts/check_spare_reach.py. Only
# clusters 0 to 2 keep spare names; cluster 1 loses the set pin of its first
# set-and-clear flop from the tie-high, and cluster 2 the clock pin of its
# second one.
s/\bspare_\([3-9]\|[1-9][0-9]\+\)_/detached_\1_/g
s/ ( spare_1_dffasr_0 SETN )//
s/ ( spare_2_dffasr_1 CLK )//
