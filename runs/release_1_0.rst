..
   ===========================================================================
   release_1_0.rst : release 1.0 of the level sre
   ===========================================================================

===========================
Run record: release 1.0
===========================

1. Release
==========

Release 1.0 of Crewkerne-SRE is the design of commit ``850b6d4``. A clean
clone of that commit with an empty build folder ran ``make signoff`` and
then ``make handoff`` once, on the default 4 layout threads. Sign-off of the
level ``sre`` ended SIGNOFF PASS with every own script passing
(``runs/signoff_closing.rst``). The commits after ``850b6d4`` that carry
this record change documents, pictures and ``runs/signoff.csv`` only.

2. Hand-off views
=================

``make handoff`` built the views into ``build/handoff/`` in 3 min 3 s and
read each of them back. ``make handoff-fails`` then refused each bad input
in 58 s. The views are listed below, as the integration notes (section 8)
describe them.

==================================  ===========================================
File in ``build/handoff/``          View
==================================  ===========================================
``sre_top.gds``                     Merged GDS of the routed block
``sre_top.lef``                     Abstract: outline, 685 signal pins, M1 to M8
                                    obstructions with the 7 M7 stripes open,
                                    VDD and VSS pins on M9 under the bumps
``lib/sre_top_MODE_CORNER.lib``     12 timing models, func, bist, capture and
                                    shift at slow, typical and fast
``sre_top.v``                       Routed, scan-inserted netlist
``spef/sre_top_CORNER.spef``        Parasitics at each corner
``sdc/sre_top_MODE.sdc``            Constraints of each mode
``sre_top.chains``                  16 scan chains in shift order with their
                                    ports, domains, lockup latches and the
                                    shift procedure
==================================  ===========================================

The read-back checks printed these lines.

.. code-block:: text

   check_abstract: 685 signal pins against 685 in the DEF, 7 M7 stripes open, 47 supply pin shapes on M9; 0 misses
   check_gds: top cell sre_top, 163.566 by 228.150 um, 687 of 687 pins labelled; 0 misses
   check_chains: 16 chains, 12953 cells followed in the netlist; 0 misses
   handoff_load: sre_top_func_slow, 685 model pins against 685 abstract pins   (and the other 11 models)
   func     slow        26    -1.30 ps ev_ready max       flat func slow: setup 93.53 ps, hold 14.92 ps
   shift    fast        26    -0.87 ps ev_ready max       flat shift fast: setup 4574.29 ps, hold 4.02 ps
   compare_arcs: 312 arcs within 10 ps of flat timing, 0 misses
   handoff-fails: the bad abstract, chains, SDC and model are refused

3. Not checked
==============

The model check compares 312 arcs of 13 ports, not every port. Flat
timing of the hand-off netlist in OpenSTA reads hold at the fast corner
about 1.8 ps above sign-off's (+4.02 against +2.2 ps), so the chip must not
take the models' hold as margin. The kit has one set of RC rules, so the
three SPEF files hold the same parasitics. The SRAM timing and power rest on
typical-only views and estimated power. No chip-level run used the views.
