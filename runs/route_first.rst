..
   ===========================================================================
   route_first.rst : first routed layout and its whole sign-off run
   ===========================================================================

==============================================
Run record: first routed layout and sign-off
==============================================

1. Run
======

``make signoff`` rebuilt the level from synthesis to GDS (46,756 synthesized
cells, 71,074 after routing) and ran the sign-off command on all four modes
at the slow, typical and fast corners. It took 37 minutes on 8 threads.

.. code-block:: text

   FAIL  slack        75 of 78 items passed
         fail hold/shift/FF: -0.030085 ns, u_bridge.reg_addr[8]$_DFFE_PP_/QN to u_regs.clear_counters$_DFF_P_/D
   FAIL  clocks       40 of 44 items passed
         fail slew/func/TT: 141.23 ps (at most 60), u_ingress.buffer[0][5]$_DFFE_PP_/CLK; 70 of 11958 pins over
   FAIL  drc          3 of 4 items passed
         fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (146.20, 53.59)
   ERROR ir           power.sources: ['M9', 30.68, 225.0] lies on no wire of VDD
   SIGNOFF FAIL sre (not signed off): 17 passed

Setup closed with 79.7 ps, and placement, routing, LVS, equivalence with
synthesis and the RTL, gate simulation, electrical limits and power passed.

2. Diagnosis and fixes
======================

The misses of the layout and their fixes are listed below.

==================================  =============================================
Miss                                Cause and fix
==================================  =============================================
Shift hold, hclk to clk             The routed repair ran in the flow
                                    constraints only, which leave crossings
                                    without hold. The ECO now repairs hold in
                                    shift on extracted wires with 10 ps margin.
Clock pin slew 141 ps at TT         Leaf nets of up to 48 um behind BUFx4. The
                                    tree now aims at 45 ps, with clusters of
                                    30 um at most.
V0.M1.AUX.3, one marker             A router wire on M1 over a decap cell's V0.
                                    Signal routing now starts on M2.
Feed points off the die             ``flow/sre.sources.toml`` was older than the
                                    floorplan; ``make signoff`` now runs the
                                    bump stage.
Scan port delays without a budget   A port entry with a budget of 0 ns for the
                                    scan ports outside shift.
Exception from tck to hclk          No path runs between them; the bound was
                                    taken out.
Unread AHB inputs                   Listed under ``[[allow]]`` with the reason.
==================================  =============================================

The bench, coverage, mutant, crossing and throughput misses lie in the RTL
and the bench and are listed in ``signoff/pending``.

3. Before and after
===================

The flow's own figures of the two routed layouts are listed below. The
second layout has not had a whole sign-off run.

==============================  ==============  ==============
Figure                          First           Second
==============================  ==============  ==============
Setup WNS, flow constraints     +66.6 ps        +71.7 ps
Hold WNS, flow constraints      +7.6 ps         +5.4 ps
Hold WNS, shift                 not repaired    +11.3 ps
Router markers                  0               0
Cells after routing             71,074          65,127
Scan chain wire                 6.50%           4.34%
==============================  ==============  ==============

4. Not checked
==============

The second layout's slack, clock slew, DRC and IR drop are not yet signed
off. IR drop for concurrent BIST was not run; the first run's IR check
could not start because of the stale feed points. Macro paths rest on
typical-only views and are estimates.
