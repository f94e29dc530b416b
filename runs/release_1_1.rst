..
   ===========================================================================
   release_1_1.rst : release 1.1 of the level sre
   ===========================================================================

===========================
Run record: release 1.1
===========================

1. Release
==========

Release 1.1 of Crewkerne-SRE is the design of commit ``7a543ad``, a
functional ECO on the routed database of release 1.0 (commit ``850b6d4``)
that lets the TAP start BIST whatever ``CTRL.ENABLE`` holds. A clean clone
of ``7a543ad`` with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--record`` once, on the default 4 layout threads, in
73 min 36 s. That target rebuilt release 1.0, ran its sign-off, BIST power
and IR run and own scripts, then applied the patches, ran the ECO stage and
ran the same for release 1.1. ``make handoff`` followed in the same clone.
Every part ended as below.

==========================================  ====================================
Part                                        Result
==========================================  ====================================
``signoff run signoff/sre.toml``            SIGNOFF PASS, 28 checks
``make signoff-bist`` (release 1.0)         power and ir pass
``make signoff-own`` (release 1.0)          every target passes
``signoff run signoff/sre_eco1.toml``       SIGNOFF PASS, 29 checks
``make signoff-eco1-bist``                  power and ir pass
``make signoff-own-eco``,                   every target passes
``eco-bench-fails``, ``eco1-equiv-fails``
``make handoff`` (release 1.1)              every view built and read back
==========================================  ====================================

The commits after ``7a543ad`` that carry this record change documents and
``runs/signoff.csv`` only.

2. The ECO
==========

The ECO stage (``flow/eco1.tcl``, ``runs/eco1.rst``) adds seven gates and
six repair buffers to release 1.0's routed database. Sign-off's frozen check
against release 1.0's DEF passed on ports, pins, pin order, outline, clock
tree and placement. Its figures, and the design's before and after, are
listed below. Release 1.0's column is the ``sre`` run of the same closing
run, which repeated release 1.0's recorded figures.

========================================  ================  ================
Figure                                    Release 1.0       Release 1.1
========================================  ================  ================
Cells added                               n/a               13
Cells removed, resized, moved             n/a               0, 0, 0
Nets rerouted                             n/a               25
Synthesized cells                         49,815            49,952 (1)
Setup at SS, every mode                   +101.2 ps (est.)  +99.4 ps (est.)
Hold at FF, every mode                    +2.2 ps (est.)    +2.2 ps (est.)
IR drop, workload, VDD and VSS            2.137%, 2.159%    2.137%, 2.159%
IR drop, concurrent BIST, VDD and VSS     2.199%, 2.201%    2.199%, 2.202%
Power, workload                           80.89 mW (est.)   80.89 mW (est.)
Power, concurrent BIST                    92.99 mW (est.)   93.00 mW (est.)
Scan nets, share of signal wire           3.19%             3.18%
Hold cells                                2,834             2,834
Wire length                               484,146 um        484,775 um
Lines and branches covered                98.7%, 96.4%      98.7%, 96.4%
Mutants caught, all and control           27/30, 18/20      27/30, 18/20
========================================  ================  ================

(1) The synthesis of the patched RTL, which sign-off's equivalence check
compares with the ECO's routed netlist. The ECO edits release 1.0's
netlist, which keeps its own 49,815 cells.

The worst setup path is release 1.0's, from ``ha_tx_ready`` to a retransmit
queue clock gate. It reads 1.8 ps less because the port budget counts from
the clock arrival at the latest port register, which moved from
``u_regs.bist_status_q[2]`` (0.3327 ns) to ``u_coalesce.u_rec1.compare_1``
(0.3345 ns) with the small change of clock net loading near the rerouted
nets. The ECO's own endpoints have +226.6 ps of setup and +14.7 ps of hold
in the flow.

3. Release 1.1 behaviour at gate level
======================================

``make signoff-own-eco`` ran the bench's BIST runs on the ECO's routed
netlist in four states with the port monitors. Every run passed.

.. code-block:: text

   run 1 of test=bist from TAP: 3205 core cycles to DONE, fail map 000
   run 2 of test=bist from TAP: 2592 core cycles to DONE, fail map 000
   run 3 of test=bist from AHB: 2603 core cycles to DONE, fail map 000
   run 1 of test=bist_tap_only from TAP: 3205 core cycles to DONE, fail map 000
   run 1 of test=bist_tap_only,mem_fault=1 from TAP: 3205 core cycles to DONE, fail map fff
   bist_table: 12 macros, 0 results failed

Run 1 is the TAP-alone run from power-on: the request raised while
``rst_n`` is low starts nothing, and the count runs from the Update-DR of
the retry to the status read, through the TAP, that sees DONE. The march
completes at all twelve macros, the last operation at cycle 2,572 of an
AHB-started run and 2,570 of a TAP-started one. A stuck bit in one macro
at a time, of either polarity, from AHB-Lite and from the TAP alone, is
named as that macro alone in all 48 runs. The four-state reset run leaves
no control output unknown on the patched RTL and on the ECO netlist.

4. Hand-off views
=================

``make handoff`` built the views of release 1.1 into
``build/eco/handoff/`` in 2 min 48 s and read each back. The views are
those of release 1.0 (``runs/release_1_0.rst``), built from the ECO
database. The read-back printed these lines.

.. code-block:: text

   check_abstract: 685 signal pins against 685 in the DEF, 7 M7 stripes open, 47 supply pin shapes on M9; 0 misses
   check_gds: top cell sre_top, 163.566 by 228.150 um, 687 of 687 pins labelled; 0 misses
   check_chains: 16 chains, 12953 cells followed in the netlist; 0 misses
   handoff_load: sre_top_func_slow, 685 model pins against 685 abstract pins   (and the other 11 models)
   func     slow        26    -1.30 ps ev_ready max       flat func slow: setup 93.53 ps, hold 14.94 ps
   shift    fast        26    -0.88 ps ev_ready max       flat shift fast: setup 4574.13 ps, hold 4.02 ps
   compare_arcs: 312 arcs within 10 ps of flat timing, 0 misses
   compare_chains: 16 chains, 12951 flops
   chain definitions unchanged from release 1.0

No flop is added or renamed by the ECO, and the chain file traced from the
ECO's DEF equals the one traced from release 1.0's
(``make handoff-fails-eco`` sees a changed chain order refused).

5. Not checked
==============

The gate-level BIST runs use the kit's cell models without timing, and the
SRAM timing and power rest on typical-only views and estimated power. The
"before ``clk`` runs" half of DR-23 is not simulated, since the bench
cannot stop its clock. The CLEAR bit of a ``CTRL`` write in the cycle of an
accepted start, and an event taken in the accept cycle itself, are stated
in the specification but have no test of their own. On the routed netlist
a TAP request whose ``tck`` edge falls within 10 ps of a ``clk`` edge
lands one cycle later than on the RTL, because the cell models keep 10 ps
precision. The bench leaves requests within 150 ps of an edge out of its
landing-offset check. No chip-level run used the views.
