..
   ===========================================================================
   signoff_closing.rst : closing whole sign-off run from a clean checkout
   ===========================================================================

====================================
Run record: closing whole sign-off
====================================

1. Run
======

A clean clone of commit ``850b6d4`` with an empty build folder ran
``make signoff SIGNOFF_ARGS=--record`` on the default 4 layout threads and
8 sign-off cores. The target built synthesis through the routed GDS, ran
``signoff run signoff/sre.toml --record``, the BIST power and IR run of
``signoff/sre_bist.toml`` and every own script of ``signoff-own``. The whole
target took 34 min 11 s of wall time and exited 0. Its routed DEF is byte
for byte the one of the separate 4-thread build of the same commit, which
gave the slack and congestion runs quoted below. ``runs/signoff.csv`` holds
this run's figures.

.. code-block:: text

   PASS  slack        78 of 78 items passed, 479 s
   PASS  drc          3 of 3 items passed, 1046 s
   PASS  mutants      2 of 2 items passed, 1209 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... synth_cells=49815 die_area_um2=37318 core_area_um2=36476 cell_area_um2=9325.8
            wire_length_um=4.8415e+05 power_mw=80.893 period_ns=1.111 setup_slack_ns=0.10115
            hold_slack_ns=0.002242 ...
   SIGNOFF PASS sre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PARTIAL sre-bist (not signed off): 2 passed; ...
   check_layout: 58073 cells, SLVT 3.1%, 16 chains of 809 to 810, 2 lockup latches,
                 scan wire 3.19% and scan enable 3.34% of 484146 um; 0 misses
   hold_cells 2834

The results of the run are listed below. Figures that rest on the
typical-only SRAM views or on estimated macro power are estimates.

==========================================  ===========================  ==================
Figure                                      Result                       Limit or target
==========================================  ===========================  ==================
Sign-off verdict, level ``sre``             SIGNOFF PASS, 28 checks      every check
Setup at SS, func, bist and capture (est.)  +101.2 ps                    0 or more
Hold at FF, func, capture, shift (est.)     +2.2 ps (bist +2.9 ps)       0 or more
Hold at TT and SS (est.)                    +6.9 ps and +14.7 ps         0 or more
Shift setup at SS                           +4,542.7 ps                  0 or more
Synthesized cells                           49,815                       about 50,000
Die area                                    37,317.6 um2                 at most 37,400
Routed cells, hold cells                    58,073, 2,834                about 5,000 hold
Routed signal wire, scan share              484,146 um, 3.19%            under 4%
Power, workload (est.)                      80.89 mW                     n/a
VDD and VSS drop, workload (est.)           2.137%, 2.159%               at most 2.4%
VDD and VSS drop, concurrent BIST (est.)    2.199%, 2.201%               at most 2.4%
Lines and branches covered                  98.7%, 96.4%                 90% each
Mutants caught, all and control             27 of 30, 18 of 20           85% and 70%
BIST, longest run on the routed netlist     2,610 core cycles            under 5,000
Own scripts (``signoff-own``)               all pass, each bad input     every script
                                            refused
==========================================  ===========================  ==================

The own scripts printed these lines among others: 16 chains flushed
(``make scan-shift``), the BIST table with 12 macros and 0 failed results,
no unknown control output in 5,087 samples after reset on RTL and netlist,
port-register latency at SS of 313.4 ps mean for ``clk`` with 0 misses, and
the two mutant proofs of ``runs/mutants.rst`` again EQUIVALENT. Each
``-fails`` target refused its bad input.

2. Worst paths
==============

The worst setup path at the slow corner is the same in func, bist and
capture. It starts at the port ``ha_tx_ready``, whose input delay counts
from the clock arrival at the port registers (the reference register here
is ``u_regs.bist_status_q[2]`` at 332.7 ps), and ends at the enable of a
retransmit queue entry's clock gate. Four levels of logic and the ICG's
54 ps setup time limit it. The input's hold pad (``HB3xp67``, 62 ps) lies on
this path too, because the same port needs it for hold at the fast corner.

.. code-block:: text

   Startpoint ha_tx_ready (in), Endpoint u_retx.u_queue.g_entry[2].u_entry_gate.u_icg/ENA
        0.9449 v ha_tx_ready (in)
        1.0072 v input5893/Y (HB3xp67_ASAP7_75t_L)
        1.0418 v _056371_/Y (OA211x2_ASAP7_75t_SL)
        1.0729 v _056372_/Y (AO21x2_ASAP7_75t_SL)
        1.0975 ^ _056373_/Y (INVx1_ASAP7_75t_L)
        1.1299 ^ _056379_/Y (AO32x2_ASAP7_75t_SL)
        1.1309 ^ .../u_icg/ENA (ICGx1_ASAP7_75t_L)        data arrival time
        1.3210 ^ .../u_icg/CLK, -0.0350 uncertainty, -0.0539 library setup time
        1.2321   data required time
        0.1012   slack (MET)

The worst hold path at the fast corner is the same in func and shift (capture
reads the same; bist reads +2.9 ps). It runs from an ingress event register
through an inverter and an AO21 to the write data of the FIFO register file
``u_fifo_lo``. The macro's clock buffer hangs one level above the leaf but,
as the FIFO column's clock branch is long, the macro pin is still clocked
15 ps after the launching register, and the typical-only view's 50 ps hold
time takes the rest.

.. code-block:: text

   Startpoint u_ingress.event_data_q[56]$_DFF_P_, Endpoint u_ingress.u_fifo_lo.u_ram/wdata_in[56]
        0.1899 ^ u_ingress.event_data_q[56]$_DFF_P_/CLK   (clkbuf_leaf_63_clk)
        0.2206 v .../QN (SDFHx1_ASAP7_75t_L)
        0.2281 ^ _056013_/Y (INVx1_ASAP7_75t_L)
        0.2491 ^ _056014_/Y (AO21x1_ASAP7_75t_L)
        0.2497 ^ u_ingress.u_fifo_lo.u_ram/wdata_in[56]    data arrival time
        0.2048 ^ u_ingress.u_fifo_lo.u_ram/wclk            (macro_clock_9)
        0.0100 uncertainty, 0.0500 library hold time
        0.2474   data required time
        0.0022   slack (MET)

The routed repair aims at 4 ps of hold at the fast corner and sign-off reads
this end 1.9 ps lower. The margin is small, and it rests on the macro's
typical-only view.

3. Congestion at global route
=============================

``make congestion-image`` routes the layout entering the route stage
globally with the route stage's settings and draws the routing heat map
(``runs/sre_congestion.png``). No gcell is over 100% of its capacity there.
Macro areas read as full, because their obstructions count as used
tracks, and the densest logic lies in the channels beside the tag column
and in the drain block on the west side, below the FIFO.

.. code-block:: text

   congestion_map: 286 x 400 gcells, usage max 100.0%, mean 66.2%, over 80% 35.66%,
                   over 90% 15.83%, over 100% 0

.. image:: sre_congestion.png
   :alt: Routing congestion at global route, layout of 850b6d4

The route stage's own global route, after the routed-stage repair and fill,
left 142 gcells one track over capacity, all horizontal and between x 60
and 80 um, y 90 and 150 um, where wires cross the tag column. Detailed
routing ended with no router marker, and sign-off's DRC passed.

4. Not checked
==============

The hand-off views were built and read back in the same clone after the
run (``runs/release_1_0.rst``). Antenna, frozen, rebuilt, levels and faults
were not applicable to this level, and neither was the record check in a
run with ``--record``. Timing and power of the macros rest on their
typical-only views and the estimated macro power of the limits.
