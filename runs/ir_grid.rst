..
   ===========================================================================
   ir_grid.rst : static IR drop of the placed grid, DR-13
   ===========================================================================

============================================
Run record: M8 and M9 mesh sized by IR drop
============================================

1. Run
======

The design review's case DR-13 found that a light M8 and M9 mesh would drop
3% to 4% against the limit of 2.4% at the workload power. The mesh was
therefore sized on the first placed design (``make ir``), by a static
analysis of both rails at the typical corner (0.7 V).

The macros draw the specification's estimates, 4 mW for each 256x128 and
1.5 mW for each 256x32 or 128x64 macro (33 mW in all). The logic draws
50 mW, the upper end of the plan's estimate, spread over the standard cells
by area. Each rail is fed only at its own bumps: 50 um pitch, VDD and VSS in
a checkerboard, the first VDD bump 25 um from the lower left corner, with one
source on every M9 strap of the rail under the 16 um pad.

2. Results
==========

The drop of each grid tried on the same placement is listed below. The M1,
M2, M5, M6 and M7 parts are the same in all four; straps are 1.6 um wide on
M8 and M9.

================================  ===========  ===========  ===========  ===========
Grid                              VDD (mV)     VDD (%)      VSS (mV)     VSS (%)
================================  ===========  ===========  ===========  ===========
M8 10.8 um, M9 10.0 um pitch      16.98        2.43         17.59        2.51
M8 5.4 um, M9 10.0 um pitch       12.42        1.77         12.75        1.82
M8 10.8 um, M9 5.2 um pitch       12.71        1.82         14.37        2.05
M8 5.4 um, M9 5.2 um pitch        8.99         1.28         10.42        1.49
================================  ===========  ===========  ===========  ===========

The light mesh misses the limit on VSS, as DR-13 foretold. The dense mesh,
with an M8 strap over every M6 strap and the M9 straps 1.0 um apart (the
least spacing of wide M9), leaves 0.9 points of margin on the worse rail.
M8 and M9 carry no signals, so the mesh is dense over the whole die,
macro columns included, and no local widening is needed. With the port
buffers of the final placement stage the drop is 9.29 mV (1.33%) on VDD and
10.40 mV (1.49%) on VSS.

The dense mesh gives 26 VDD and 21 VSS feed points, written by
``flow/bumps.py`` to ``flow/sre.sources.toml`` for the sign-off
configuration.

3. Routed layout
================

This run took concurrent BIST to draw the same macro power with less logic,
so that the workload would decide. The routed runs showed the opposite.
During a BIST run the clock gates of the datapath register arrays are held
open by the datapath reset, and BIST draws 92.70 mW against the workload's
81.55 mW (``ir_bist.rst``). The sign-off ``ir`` figures of the two cases on
the routed layout are listed below.

===================================  ================  ================
Run                                  Workload          Concurrent BIST
                                     VDD, VSS (%)      VDD, VSS (%)
===================================  ================  ================
``ir_bist.rst``, commit ``7a9fede``  2.159, 2.098      2.191, 2.135
Closing run of release 1.0,          2.137, 2.159      2.199, 2.201
commit ``850b6d4``
===================================  ================  ================

Concurrent BIST is the heavier case on both rails in both runs, and it
decides the drop. In the closing run of release 1.0
(``signoff_closing.rst`` and ``release_1_0.rst``) the worse rail is VSS
at 2.201%, 0.199 points under the limit of 2.4%.

4. Not checked
==============

The logic power of this run is an estimate spread by area, not a
workload's activity, and the macro powers are the specification's
estimates, so the figures of section 2 are estimates. The grid below M8 is
the same in all four runs. The routed figures of section 3 rest on the
estimated macro power and the typical-only macro views, and are estimates
as well.
