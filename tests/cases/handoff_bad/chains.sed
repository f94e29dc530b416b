# ==========================================================================
# chains.sed : faults for the chain definition check
# ==========================================================================
# Chain 7 has its 12th and 13th cells swapped, and chain 4 names the scan
# output of chain 5.
/^chain 7$/,/^end chain 7$/{
  /^ *12  /{
    h
    d
  }
  /^ *13  /G
}
/^chain 4$/,/^end chain 4$/s/^  scan_out   scan_out\[4\]$/  scan_out   scan_out[5]/
