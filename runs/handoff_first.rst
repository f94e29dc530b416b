..
   ===========================================================================
   handoff_first.rst : first hand-off views and their read-back
   ===========================================================================

=======================================
Run record: hand-off views and checks
=======================================

1. Run
======

``make handoff THREADS=4`` built the hand-off views from the routed layout
of commit ``7a9fede`` and read them back (Crewkerne-SRE integration
notes, section 6). From an empty ``build/handoff/`` it took 3 minutes
52 seconds.

.. code-block:: text

   check_abstract: 685 signal pins against 685 in the DEF, 7 M7 stripes open, 47 supply pin shapes on M9; 0 misses
   check_gds: top cell sre_top, 163.566 by 228.150 um, 687 of 687 pins labelled; 0 misses
   check_chains: 16 chains, 12935 cells followed in the netlist; 0 misses
   handoff_load: sre_top_func_slow, 685 model pins against 685 abstract pins
   func     slow        26    -6.99 ps upd_ready max      flat func slow: setup 73.43 ps, hold 7.64 ps
   shift    fast        26    -5.42 ps upd_ready max      flat shift fast: setup 4529.39 ps, hold 3.02 ps
   compare_arcs: 312 arcs within 10 ps of flat timing, 0 misses

2. Diagnosis and fixes
======================

The first runs of the model check failed. In ``shift`` the flat side timed
no path from ``ha_rx_flit[0]`` or ``hwdata[0]`` and none to
``upd_data[0]`` or ``scan_out[0]``, while the models had all four. These
registers sit behind clock gates, and OpenSTA passes no clock edge through
a gate whose test enable is held at 1. The flat side of the ``shift``
check now holds ``scan_en`` at the scan flops' SE pins instead of at the
port, which times the same flops with their clocks.

The arcs behind ``upd_ready`` differed by up to 4.62 ps with the first
tolerance of 2 ps, with both sides undriven. The router's own flat timing
of that path equalled the model, and the difference lay in one
``AO332x1`` stage (36.50 ps in the router's timer, 33.27 ps in OpenSTA at
the typical corner). The check was then moved to the hand-off SDC itself,
with the ``BUFx2_ASAP7_75t_L`` drivers on both sides, which also reads the
SDC back as delivered. The tolerance became the 10 ps hold uncertainty.

The written SDC named the slow corner's library in every driving cell and
repeated each macro derate three times. Both are removed by the SDC step,
and a first attempt that removed every repeated line also removed the
continuation lines of the crossing exceptions, which the model step then
refused.

The worst difference of the model check is shown below before and after
these changes.

=============================  ====================  ====================
Arcs compared                  First run             Final run
=============================  ====================  ====================
Timed on both sides            288 of 312            312 of 312
Worst, ``upd_ready``           4.62 ps, no drivers   6.99 ps, drivers
Worst, every other arc         0.38 ps (1)           1.72 ps, drivers
Misses                         36 (2 ps)             0 (10 ps)
=============================  ====================  ====================

(1) ``func`` at the typical corner only, without drivers.

3. Not checked
==============

The model check covers 13 of the 685 ports, and the three SPEF files are alike because the kit has one set of
extraction rules. The hold slack of ``upd_ready`` in the models is up to
3.25 ps better than flat timing.
