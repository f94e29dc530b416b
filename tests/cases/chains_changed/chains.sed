# ==========================================================================
# chains.sed : a chain order that differs from release 1.0
# ==========================================================================
# Chain 9 has its 200th and 201st cells swapped, as a restitch after the
# ECO would leave them.
/^chain 9$/,/^end chain 9$/{
  /^ *200  /{
    h
    d
  }
  /^ *201  /G
}
