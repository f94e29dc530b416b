# ==========================================================================
# bist.sed : BIST results with a failed macro, a long run and a slow clock
# ==========================================================================
# The first macro row gets a failed result, the first run from AHB-Lite
# takes 5,123 core cycles and the runs are said to be at 1.111 ns.
0,/^u_.* pass /s/ pass / FAIL /
0,/^run [0-9]* of test=bist from AHB: /{/ from AHB: /s/: [0-9]* core cycles/: 5123 core cycles/}
s/^\(# [0-9]* runs at a core period of \)[0-9.]* ns/\11.111 ns/
