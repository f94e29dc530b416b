..
   ===========================================================================
   rel2_grid.rst : release 2.0 power grid, sized on its drop map (DR-39)
   ===========================================================================

=================================================
Run record: release 2.0 grid and its drop (DR-39)
=================================================

1. Starting point
=================

Release 1.3's closing run dropped 2.137% (VDD) and 2.159% (VSS) in the
workload and 2.199% and 2.202% in concurrent BIST, VSS the worse rail in
both. At 1.0 GHz, with leakage held, the same grid was expected near 2.40%
and 2.44% on VSS, over the 2.2% that the design keeps against the limit of
2.4%. M8 (1.6 um on 5.4 um) and M9 (1.6 um on 5.2 um) are at their least
spacing, so metal can only be added in M5 and M6 and their via stacks, and
M7 keeps only via stacks outside the reserved stripes.

2. Study on the first placed design
===================================

Each grid below was built under release 2.0's first placed design (its
RTL before the clock-gate change, its flow at 1.000 ns, no spares) and its
static drop found by ``scripts/ir_drop.tcl`` at the typical corner. The
cell power is release 1.3's signed-off power (sign-off ``power/instances.tsv``
of the workload and of BIST) carried over in 5 um tiles to the new
placement and scaled to 1.0 GHz with leakage held (``scripts/ir_density.py``,
13.56 mW of cells in the workload, 27.12 mW in BIST); the macros draw their
Liberty power and the specification's estimate, both scaled, and each rail
is fed on M9 at its bumps. ``make rel2-grid-study`` repeats the table
(``rel2/grid``).

The drop of each grid is listed below as workload and BIST, VDD and VSS.

=========================================================  ===============  ===============
Grid (release 1.3's, with the change given)                Workload (%)     BIST (%)
                                                           VDD, VSS         VDD, VSS
=========================================================  ===============  ===============
v0: release 1.3's grid                                     2.656, 3.308     2.724, 3.342
v1: core M5 pitch 2.7 um                                   2.614, 3.273     2.682, 3.308
v2: v1 and M6 straps 0.576 um                              2.327, 3.027     2.393, 3.060
v4: macro M5 pitch 1.35 um                                 2.243, 2.649     2.297, 2.685
v5: macro M5 straps 0.312 um                               2.268, 2.625     2.322, 2.660
v7: macro M5 0.312 um on 1.35 um, M6 0.576 um              1.918, 2.111     1.969, 2.147
v6: v7 and core M5 pitch 2.7 um                            1.898, 2.091     1.950, 2.127
=========================================================  ===============  ===============

The study's map put the worst point of both rails on the supply pins of
the ingress FIFO macros (``u_ingress.u_fifo_hi.u_ram`` and
``u_fifo_lo.u_ram`` at x = 33.26 um), which the macro grid's M5 straps
feed, and the macro straps gave most of the gain. The same script on
release 1.3's routed layout with its own sign-off power read 2.395% and
2.982% against sign-off's 2.137% and 2.159%, so the study ranks grids but
overstates VSS, and v7 was taken into the flow.

3. Sign-off drop of v7, and the last step
=========================================

Sign-off's ``ir`` on the routed layouts with v7 (``rel2_power.rst``) gave
the figures below. Its VSS worst point is not on a macro but at
(26.622, 223.56) in the west band's top row, the cell ``macro_clock_9``,
about 48 um from the nearest VSS bumps, as in release 1.3.

==========================================  =====================  =====================
Layout and case                             VDD                    VSS
==========================================  =====================  =====================
v7, release 1.3's RTL, workload             1.938%                 2.178%
v7, release 1.3's RTL, BIST                 2.014%                 2.230%
v7, release 2.0's RTL, workload             2.118%                 2.181%
v7, release 2.0's RTL, BIST                 2.070%                 2.166%
v7 and core M5 pitch 2.7 um, 2.0, workload  1.731%                 1.780%
==========================================  =====================  =====================

v7 met the 2.2% with 0.02 points to spare on VSS. Halving the core's M5
pitch puts an M5 strap pair and its via stacks within 1.35 um of every
rail segment, and sign-off read 1.78% on VSS at the same top-row point
and 1.73% on VDD, now on the FIFO macro. That grid, v7 with core M5
straps on 2.7 um, is release 2.0's (``flow/rel2_settings.tcl``). The
closing run's figures are in ``release_2_0.rst``.

4. Grid as built
================

The grid of release 2.0 is listed below. Rails, M7 and the mesh are
release 1.3's.

=========  ===================  ============  ==========================================
Layer      Width (um)           Pitch (um)    Note
=========  ===================  ============  ==========================================
M1, M2     0.018                0.54          rails on every row
M5         0.12                 2.7           core; was 5.4 in release 1.3
M5         0.312                1.35          over the macros; was 0.12 on 2.7
M6         0.576                5.4           was 0.288
M7         via stacks only      5.4           outside the reserved stripes
M8         1.6                  5.4           unchanged
M9         1.6                  5.2           unchanged, fed at the bumps
=========  ===================  ============  ==========================================

The added M5 straps take signal tracks, so the placed design was globally
routed before the route stage (``make rel2-groute``): no gcell over its
capacity, mean use 69.6%, 22.7% of gcells over 90%
(``runs/rel2_congestion.png``, from the closing layout). The route stage ended with no router
marker. Setup at the flow's last stage was +47.7 ps with v7, +16.0 ps in
the first layout with the core M5 straps, and +36.7 ps in the closing
layout (``release_2_0.rst``), whose sign-off drop is 1.732% on VDD and
1.780% on VSS in the workload and 1.705% and 1.764% in concurrent BIST.

The drop picture of the closing run's workload is
``runs/rel2_drop_map.png`` (``make rel2-drop-map``): VDD left, VSS right,
marks at the worst points. The worst point of VDD is the supply pin of
``u_ingress.u_fifo_hi.u_ram`` at (33.26, 173.76), 12.1 mV, and that of VSS
the cell ``macro_clock_9`` at (26.622, 223.56) in the west band's top row,
12.5 mV.

5. Not checked
==============

The study's power is carried over from another placement, and its VSS
figures are high against sign-off. Current density is not judged, since
the kit gives no limit. Every drop figure rests on estimated macro power.
