..
   ===========================================================================
   runs.rst : table of the implementation runs
   ===========================================================================

=================================
Crewkerne-SRE implementation runs
=================================

1. Runs
=======

Each run of the level ``sre`` is listed below, with the last stage that it
reached. Timing is at the slow corner for setup and the fast corner for hold,
with the constraints' derates and uncertainty. Before the clock tree the
clocks are ideal, and hold is read without hold repair. Area is the core
area; the cell area is in the run's record. Figures that rest on the
typical-only SRAM views are estimates.

============  ===========  ========  ========  ========  ==========  ======  ==========  ======================
Date          Stage        WNS (ps)  TNS (ps)  Hold      Overflow    DRC     Area (um2)  Record
                                               (ps)
============  ===========  ========  ========  ========  ==========  ======  ==========  ======================
2026-12-22    Synthesis    -58.9     -1,402    n/a       n/a         n/a     n/a         synth_first.rst
2026-12-22    Placement    +33.1     0.0       -11.9     0.0985 (1)  n/a     36,798      place_first.rst
2026-12-22    Routed (2)   +66.6     0.0       +7.6      0           0       35,333      route_first.rst
2026-12-22    Sign-off     +79.7     0.0       -30.1     0           1       35,333      route_first.rst
2026-12-22    Routed (3)   +71.7     0.0       +5.4      0           0       35,333      cts_hold.rst
2026-12-22    Sign-off     +62.7     0.0       +9.7      0           0       35,333      signoff_whole.rst
2026-12-22    Sign-off     +89.4     0.0       +6.2      0           0       35,333      signoff_whole.rst
2026-12-23    Routed (4)   +114.0    0.0       +5.6      32 (6)      0       36,476      scan_stitch.rst
2026-12-23    Sign-off     +113.0    0.0       +9.5      n/a         n/a     36,476      scan_stitch.rst
2026-12-23    Routed (5)   +121.5    0.0       +2.2      0           0       36,476      hold_classes.rst
2026-12-23    Sign-off     +128.8    0.0       +1.4      n/a         n/a     36,476      hold_classes.rst
2026-12-23    Routed (7)   +100.3    0.0       +4.1      142 (6)     0       36,476      signoff_closing.rst
2026-12-23    Sign-off     +101.2    0.0       +2.2      0           0       36,476      signoff_closing.rst
2026-12-23    ECO (8)      +100.3    0.0       +4.1      0           0       36,476      eco1.rst
2026-12-23    Sign-off     +99.4     0.0       +2.2      0           0       36,476      release_1_1.rst
2026-12-23    ECO (9)      +100.3    0.0       +4.0      0           0       36,476      eco2.rst
2026-12-23    Sign-off     +100.8    0.0       +2.3      0           0       36,476      release_1_2.rst
2026-12-23    Metal (10)   +100.3    0.0       +4.0      0           0       36,476      eco2_metal.rst
2026-12-23    Sign-off     +100.8    0.0       +2.3      0           0       36,476      release_1_2.rst
2026-12-23    ECO (11)     +100.3    0.0       +4.0      0           0       36,476      eco3.rst
2026-12-23    Sign-off     +98.3     0.0       +2.3      n/a         n/a     36,476      eco3.rst
2026-12-24    Sign-off     +100.9    0.0       +2.3      0           0       36,476      release_1_3.rst
2026-12-24    Trial (12)   +12.6     0.0       -8.4      n/a         n/a     36,476      rel2_trial.rst
2026-12-24    Routed (13)  +6.2      0.0       +4.1      0           0       36,476      rel2_grid.rst
2026-12-24    Routed (14)  +47.7     0.0       +4.1      0           0       36,476      rel2_power.rst
2026-12-24    Sign-off     +46.9     0.0       +3.0      0           0       36,476      rel2_power.rst
2026-12-24    Routed (15)  +16.0     0.0       +4.1      0           0       36,476      rel2_grid.rst
2026-12-24    Routed (16)  +36.7     0.0       +4.0      0           0       36,476      release_2_0.rst
2026-12-24    Sign-off     +36.7     0.0       +2.6      0           0       36,476      release_2_0.rst
2026-12-25    Sign-off     +36.7     0.0       +2.6      0           0       36,476      release_2_0.rst
2026-12-25    Routed (17)  +20.3     0.0       +4.1      0           0       36,476      rel2_repair.rst
2026-12-25    Sign-off     +28.5     0.0       +2.3      0           0       36,476      rel2_repair.rst
2026-12-25    Routed (18)  +31.3     0.0       +4.1      0           0       36,476      rel2_repair.rst
2026-12-25    Sign-off     +35.3     0.0       +3.3      0           0       36,476      rel2_repair.rst
============  ===========  ========  ========  ========  ==========  ======  ==========  ======================

(2) First routed layout, the layout tool's figures with the flow
constraints; the hold after it is the fast corner. (3) Second routed layout,
with macro clock buffers, the shortest-path scan order and the routed shift
hold repair; the first of the two sign-off rows below it judged this
layout, and the second the same flow with the macro M5 straps and the
bridge change of ``signoff_whole.rst``. Sign-off's hold figure is its worst mode
and corner, and its DRC count the deck's judged markers.
(4) Fixed outline and scan ports under their chains' strips, on
``7a9fede``; the sign-off row below it is the ``slack``, ``sdc`` and
``clocks`` checks alone, and the DRC deck was not run.
(5) Macro clock buffers one level above the leaf and the hold repair of
``hold_classes.rst``, on ``7a9fede``; the sign-off row below it ran the
slack check alone.
(6) Global-route cells one track over capacity in the route stage's
congestion report; the detailed route ended with no marker.
(7) Closing layout of commit ``850b6d4``: both changes above with the
quiet-time RTL and a 4 ps routed hold aim, rebuilt from a clean checkout
on 4 threads. The sign-off row below it is the whole run that ended
SIGNOFF PASS.
(8) Release 1.1 ECO stage on the closing layout of release 1.0, on
``7a543ad``; the sign-off row below it is the whole run of
``signoff/sre_eco1.toml`` in the clean-checkout closing run, which ended
SIGNOFF PASS.
(9) Release 1.2 ECO stage on the routed release 1.1 (spare clusters,
revision ties, copied read cones and 8 shift hold buffers); the sign-off
row below it is the whole run of ``signoff/sre_eco2.toml`` in the
clean-checkout closing run.
(10) Metal-only rehearsal (revision 3) on a copy of the routed release 1.2;
the sign-off row below it is the whole run of
``signoff/sre_eco2_metal.toml`` in the same closing run.
(11) Release 1.3 ECO stage on the routed release 1.2 (copied bridge cones,
the two new reset synchronizers on an ungated leaf of ``hclk`` and of
``clk``, 59 replaced gates removed). The first sign-off row below it ran
the slack and electrical checks alone on the stage's first form, with one
synchronizer, and the DRC deck was not run; the second is the whole run of
``signoff/sre_eco3.toml`` in the clean-checkout closing run of the final
stage.

(12) Release 1.3's RTL placed at 1.000 ns on release 1.3's floorplan, ideal
clocks; the clock tree stage after it read +24.6 ps and +1.9 ps.
(13) Release 2.0's first layout: revision 8 only, the grid of
``rel2_grid.rst`` before its last step, 44 spare clusters; its sign-off
run stopped on a net named like the cluster's tie-high cell.
(14) Release 2.0's RTL on the same grid with release 1.3's pins, the scan
stitch that keeps synchronizer first stages off domain changes and 52
protected spare clusters; the sign-off row below it is the whole run,
whose crossings, bench, mutants and record items are recorded in
``release_2_0.rst``.
(15) Core M5 straps on 2.7 um; its whole run failed crossings on a
synchronizer first stage before a lockup latch, which the stitch then
moved.
(16) Closing layout of release 2.0; the two sign-off rows below it are
whole runs of ``signoff/sre_1ghz.toml`` (``release_2_0.rst``), the first on
release 1.3's ``tck`` start, which left four items open, and the second,
the closing run, on the 2.0 bench from a clean clone of ``4377a93``.
(17) Release 2.0 with the RTL repair of ``rel2_repair.rst``, laid out
again by the same flow; the sign-off row below it is the closing run from
a clean clone of ``b51720d``, in which ``make clock-ports`` failed.
(18) As (17), with the drivers of the nets that take macro clock buffers
sized at the tree stage; the sign-off row below it is the closing run from
a clean clone of ``e228d89``.
Release 2.0's figures in this table are its flow's last stage and sign-off
at 1.000 ns; the earlier rows are at 1.111 ns.

(1) Placement density overflow; nothing is routed yet, so there is no
routing overflow and no DRC count. The synthesis slack is the tool's own
report with ideal clocks and wires by fan-out; its estimate of the layout
met the clock.

The other runs of this stage are recorded below.

========================  ============================================================
Record                    Decision
========================  ============================================================
``ir_grid.rst``           M8 and M9 mesh at 5.4 and 5.2 um pitch; VDD 1.33% and
                          VSS 1.49% against 2.4% (DR-13)
``early_first.rst``       Early sign-off passes but for the scan port exceptions,
                          which match paths once the chains are stitched
``scan_stitch.rst``       Chains ordered by a shortest path; scan chain wire
                          6.50% to 4.34%, still over 4%; scan ports under each
                          chain's strip, 4.04% to 3.75%
``cts_hold.rst``          Macro clock buffers at the leaf level; hold buffers
                          19,467 to 9,840
``hold_classes.rst``      Macros clocked one level above the leaf, HB delay
                          cells, 2 ps hold margins, only missed ends padded;
                          hold cells 9,636 to 2,861
``route_first.rst``       First whole sign-off run and the fixes it led to
``signoff_whole.rst``     Whole runs on the second layout: crossings listed,
                          macro M5 straps, scan-port budget; only mutants open
``gate_sim.rst``          BIST on the routed netlist from TAP and AHB, and no
                          unknown control output after reset
``scan_shift.rst``        Shift of every chain of the routed netlist
``bist_results.rst``      BIST per macro on the routed netlist: march complete
                          at all 12, last operation by cycle 2,572, each stuck
                          bit reported as its own macro alone
``restart_twice.rst``     Quiet time after reset for two restarts within one round
                          trip (DR-22); synthesized cells 49,900 to 49,815
``handoff_first.rst``     Hand-off views and their read-back, with the models
                          within 10 ps of flat timing on 312 arcs
``ir_bist.rst``           Concurrent BIST draws 92.7 mW against the workload's
                          81.5 mW and decides; VDD 2.191% against 2.4% (DR-13)
``mutants.rst``           The mutant survivors: 17 and 25 proved equal to the
                          design by the equivalence checker, 28, 92 and 111 by
                          model checking, and 21 by model checking under the
                          specified clocks; a write answered ERROR that takes
                          effect at the specified clocks (DR-5)
``signoff_closing.rst``   Closing whole run from a clean checkout: SIGNOFF PASS
                          and every own script passing; worst paths and the
                          congestion map
``release_1_0.rst``       Release 1.0: the closing run and the hand-off views
``eco1.rst``              Release 1.1 ECO stage: seven gates and six buffers in
                          windows cleared of fill, no cell of release 1.0 moved
``release_1_1.rst``       Release 1.1: the closing run of both releases and the
                          hand-off views of the ECO
``eco2.rst``              Release 1.2 ECO stage: 57 spare clusters placed from
                          register positions (first planner stopped in channel
                          A), 140 copied gates, shift hold repaired in the stage
``eco2_metal.rst``        Metal-only rehearsal: bit 0 and a TAP gate rewired on
                          M4 and below, every other net held, V4 and above and
                          the base layers unchanged
``release_1_2.rst``       Release 1.2: the closing run of release 1.2 and the
                          rehearsal, and the hand-off views
``eco3.rst``              Release 1.3 ECO stage: 106 copied gates and four
                          synchronizer flops on the nearest ungated leaf of
                          each clock, 59 gates of release 1.2 removed, no
                          spare used
``bridge_proof.rst``      Bridge proof of B1 to B4 at three clock ratios, and
                          its failing case on release 1.2
``release_1_3.rst``       Release 1.3: the closing run from a clean checkout,
                          the hand-off views and the earlier releases again
``rel2_trial.rst``        Release 1.3's RTL at 1.000 ns closes every path class
                          placed (+12.3 ps) and after the tree; no RTL change
                          for timing
``rel2_power.rst``        Clock gates of the datapath reset open for its edges
                          alone: BIST 103.23 to 85.47 mW, workload unchanged
``rel2_grid.rst``         Macro and core M5 straps and wider M6 where the drop
                          map puts the worst points: VSS 2.18% to 1.78%
``release_2_0.rst``       Release 2.0: the closing run from a clean
                          checkout with the 2.0 bench, the targets beside
                          release 1.3's, own checks, tck phase runs,
                          hand-off views, and releases 1.0 to 1.3 signed
                          off again
``rel2_repair.rst``       Release 2.0's repair of five link, reset and bridge
                          faults: runs that fail before it, rule B5, the
                          layout again and its closing run
========================  ============================================================
