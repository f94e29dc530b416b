..
   ===========================================================================
   rel2_power.rst : power of the workload and of BIST, before and after
   ===========================================================================

=====================================================
Run record: clock gates of the datapath reset (DR-40)
=====================================================

1. Change
=========

In release 1.3 the datapath reset (``datapath_rst_n``) is low for the whole
of a BIST march, and 148 clock gates had ``~rst_n`` in their enables, so
they stayed open while the registers behind them held still: the ordering
window (96 entries), the apply slots and port (17), the coalesce event and
write gates, the drain, its eight stage entries and sixteen age groups,
the two packer buffers, the three TX queue entries and the receive flit,
header and record gates. Every register behind them resets to a constant,
so one edge clears them. Release 2.0 (``rel2/rel2_rtl.patch``) adds one
register in ``sre_top``, ``datapath_reset_edge``, which is 1 while the
core reset is asserted and for the first edge of any later datapath reset
(BIST start, engine restart through ``rst_n``), and the gates take it in
place of ``~rst_n``. The gates stay open through a core reset, as before.
In scan shift the gates' test enable opens them; in capture a gate passes
the edge when its enable or the shifted-in register is 1. The clock gates
of the core reset alone (event counters, the BIST controller, the RAM
collars) and the bridge's fabric gate are not changed.

In the bench's BIST run the 148 gates were open for 3,431,380 gate-cycles
of datapath reset outside the core reset before the change and 1,480
after (one edge of each gate at each of the ten entries). Gate-open cycles
outside any reset (74,203) and in the core reset (68,820) are unchanged.
These counts are from a simulator run with a counter in a scratch copy of
the bench top, which is not part of the repository.

2. Runs
=======

Both layouts are release 2.0's flow at 1.000 ns with the grid of
``rel2_grid.rst`` before its last step (core M5 straps on 5.4 um): release
1.3's RTL (``make rel2-before``) and release 2.0's RTL. Each was signed off
for power and drop in the workload (``signoff/sre_1ghz.toml``, mode
``func``, the whole ``test=workload`` run of 17,008 ns) and in concurrent
BIST (``signoff/sre_1ghz_bist.toml``, mode ``bist``, 14,976.8 to
17,516.8 ns of ``test=bist``), at the typical corner (``make rel2-power``;
the release 2.0 workload figures are from its whole sign-off run).

3. Results
==========

The breakdown of the four runs is given below, as in ``ir_bist.rst``.

==============================  ============  ============  ============  ============
Figure                          Workload,     Workload,     BIST,         BIST,
                                before        after         before        after
==============================  ============  ============  ============  ============
Power, total (mW)               90.07         89.90         103.23        85.47
Macros (mW)                     76.13         76.12         76.02         76.02
Clock network (mW)              2.99          2.88          9.09          2.73
Sequential (mW)                 5.86          5.89          15.39         3.95
Combinational (mW)              5.09          5.02          2.74          2.77
Leakage (mW)                    1.66          1.64          1.67          1.64
VDD drop                        1.938%        2.118%        2.014%        2.070%
VSS drop                        2.178%        2.181%        2.230%        2.166%
==============================  ============  ============  ============  ============

The change takes 17.76 mW off concurrent BIST, nearly all from the clock
network and the sequential cells. The logic of BIST (total less macros)
falls from 27.21 mW to 9.45 mW, below the workload's 13.78 mW, so the
workload is now the heavier case, as the plan expected. The workload's
power is unchanged within 0.2%. BIST's VSS drop falls from 2.230% to
2.166%, and the workload's stays at 2.18%. Both worst VSS points lie at
(26.622, 223.56), in the west band's top row, and the VDD points at
(26.622, 188.73) or nearby; ``rel2_grid.rst`` takes the grid on from
there.

Against release 1.3 at 900 MHz (80.90 mW workload, 93.01 mW BIST), the
workload rose by 9.00 mW with the clock, and BIST fell by 7.54 mW.

4. Not checked
==============

The macros draw their typical Liberty power and the specification's
estimates scaled to 1.0 GHz, so every figure here is an estimate. The
activity comes from runs without cell delays, so glitch power is left out.
The gate-open counts were not repeated on the routed netlist.
