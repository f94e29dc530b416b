..
   ===========================================================================
   release_2_0.rst : release 2.0 sign-off and release runs
   ===========================================================================

=====================
Release 2.0 sign-off
=====================

1. Design
=========

Release 2.0 is the 1.0 GHz grade of release 1.3: the same function, outline,
pins and memories with ``clk`` at 1.000 ns at SS, built again from the RTL
on new base layers. Its RTL is release 1.3's with ``rel2/rel2_rtl.patch``
applied: revision 8 (IDCODE 32'h8C5E_0001, ``ID`` 32'h5352_4508) and the
clock gates of the datapath reset (``rel2_power.rst``). The trial at the new
period called for no other change (``rel2_trial.rst``). The grid is
recorded in ``rel2_grid.rst``, the pins are release 1.3's
(``rel2/pins_1_3.tcl``), and 52 spare clusters are placed with the layout.
Its bench is release 1.3's with ``rel2/rel2_tb.patch``: the revision values
and ``tck`` started at 3.463 ns, 250 ps after a ``clk`` edge (DR-49,
specification section 14.4). ``tb/`` and the bench patches of releases 1.1
to 1.3 are the locked copies.

This record is of the first layout, built from the RTL of commit
``3d9e6cb`` and signed off at commit ``4377a93``. Five faults were then
repaired in the RTL, and the repaired release was laid out again and
signed off as recorded in ``rel2_repair.rst``, which gives its figures.

2. Closing run
==============

The closing run is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone
of commit ``4377a93``, beside the locked files, with an empty build folder.
The layouts that the run reads were built first by ``make -j3 rel2-final
rel2-bumps eco3-final`` (7 minutes: release 2.0 on eight layout threads,
fixed, and release 1.3's routed layout for the frozen table), with the
figures of the layout of commit ``3d9e6cb`` (setup +36.7 ps and hold
+4.0 ps at the ECO stage, 57,747 cells, the routed DEF equal byte for byte
to the working checkout's). ``make signoff`` then found them up to date,
ran the two commands below on 8 jobs and the own checks after them, and
ended with exit status 0 after 113 minutes. ``make handoff`` then passed in
the same clone (exit status 0, 4 minutes).

.. code-block:: text

   signoff run signoff/sre_1ghz.toml -j 8 --record
   signoff run signoff/sre_1ghz_bist.toml -j 8 --only power,ir --out build/signoff/rel2_bist_ir

The whole run of ``sre_1ghz`` ended as below:

.. code-block:: text

   PASS  lock, placement, size, structure, grid, design, frozen, equiv, lvs,
         crossings, macros, power, rtl, parasitics, electrical, slack,
         corners, ir, routing, drc, exceptions, constrained, clocks, sdc, goals
   PASS  bench        17 of 17 items passed, 708 s
   PASS  coverage     3 of 3 items passed, 714 s      (lines 98.49%, branches 96.42%)
   PASS  gatesim      24 of 24 items passed, 1204 s
   PASS  mutants      2 of 2 items passed, 1728 s     (all 86.667%, 26 of 30; control 80%, 16 of 20)
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sre_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run gave setup +36.7 ps, hold +2.6 ps (bist, capture and shift at the
fast corner), 48,755 synthesized cells, 90.33 mW and 1.78% (12.46 mV) of
static drop, the figures of the earlier whole runs on the same layout.

The whole run passed every check that applies, with no pending row
(``signoff/pending`` is empty). With ``--record`` the run writes its 21
figures to ``runs/signoff.csv`` (row ``sre_1ghz``) instead of comparing
them, so the record item is not applicable. The row now holds the BIST
window of the bench, which the earlier runs could not measure. The bench,
coverage, mutants and gate simulation are taken from the 2.0 bench, whose
``bist`` run measures its TAP starts at 1.000 ns. The BIST power and IR
run takes the window of the same bench's ``bist`` run (14,977 to
17,517 ns):

.. code-block:: text

   PASS  power        5 of 5 items passed, 454 s    (85.82 mW)
   PASS  ir           2 of 2 items passed, 634 s    (1.764%, 12.35 mV)
   SIGNOFF PARTIAL sre-1ghz-bist (not signed off): 2 passed

The BIST figures equal those taken before on the bench copy with the same
``tck`` start (85.82 mW, 1.764%), so the workload stays the heavier case
for drop.

Before the 2.0 bench, release 2.0 was judged on the locked bench with
``tck`` at release 1.3's start of 3.337 ns (commits ``3d9e6cb`` to
``9537420``). Those whole runs ended ``SIGNOFF OPEN``, with the bench,
coverage, mutants and gate simulation open in ``signoff/pending`` on one
cause: every ``tck`` edge at 1.000 ns falls 124 ps after a ``clk`` edge,
inside the bench's TAP edge guard of 150 ps, so the ``bist`` run measured
no TAP start (DR-49). The same four checks passed then on a copy of the
bench with ``tck`` at 3.463 ns, the start that the 2.0 bench now takes,
with the same figures as the closing run. That copy, its configuration and
the four pending rows were removed.

3. Targets
==========

Each target of the specification is given below against release 1.3's
closing figure (``release_1_3.rst``). Release 2.0's figures are those of the
runs of section 2, of ``make signoff-own-rel2`` and ``make rel2-spare-reach``
on the same layout, and of ``make rel2-bench``. Figures that rest on the
typical-only SRAM views or estimated macro power are marked (est.).

=======================================  ===============  ======================  ======================
Target                                   Specification    Release 2.0             Release 1.3
=======================================  ===============  ======================  ======================
``clk`` period at SS                     1.000 / 1.111    1.000 ns                1.111 ns
Standard cells, synthesized              about 50,000     48,755 (ORD_DEPTH 96)   49,925 (ORD_DEPTH 96)
Die area                                 at most 37,400   37,318 um2              37,318 um2
Ingress, events per cycle                at least 0.5     0.5000                  0.5000
Sync, records per cycle                  at least 0.8     0.8000                  0.8000
Apply, records per cycle                 at least 1.0     1.0000                  1.0000
Same session, events per cycle           at least 0.5     0.5000                  0.5000
CRC flit to update, cycles               at most 6        5                       5
Setup at SS, every mode                  0 ps or more     +36.7 ps (est.)         +100.9 ps (est.)
Hold at FF, every mode, shift included   0 ps or more     +2.6 ps (est.)          +2.3 ps (est.)
Macro input setup at SS (DR-48)          0 ps or more     +56.7 ps (est.)         not budgeted
SLVT share of instances                  at most 28%      1.7%                    3.1%
Scan chains, length balance              16, within 2%    16, 809 to 810          16, 809 to 810
Scan nets, share of signal wire          under 4%         3.09%                   3.17%
Hold cells in the routed layout          about 5,000      3,050                   2,842
Power, workload and BIST                 (est.)           90.33, 85.82 mW         80.90, 93.01 mW
Static IR drop, worse rail and case      at most 2.4%     1.780% (est.), VSS      2.202% (est.), VSS
BIST from AHB-Lite, routed netlist       under 5,000      2,612 cycles            2,603 cycles
BIST from the TAP alone, routed netlist  under 5,000      3,140 cycles            3,205 cycles
Spare cluster reach, every register      at most 20 um    17.63 um, 52 clusters   19.49 um, 57 clusters
Lines and branches covered               90% each         98.5%, 96.4%            98.5%, 96.4%
Mutants caught, all and control          85%, 70%         26 of 30, 16 of 20      27 of 30, 19 of 20
=======================================  ===============  ======================  ======================

Every survivor of the closing run's draw is proved equal to the design at
the outputs of the logic that its proof covers, or caught by an own run
(``mutants.rst``, section 6): 21, 25, 28, 30, 92, 94 and 110 by ``make
mutants-rel2``, and 107 by the own ordering run with seed 22 (``make
rel2-bench-window-fails``). Survivor 30's
proof now covers the ordering window and the apply unit together.

Setup is worst on the port path from ``ha_tx_ready`` (610 ps in) to the
enable of retransmit queue entry 2's clock gate, the path that the trial
measured at +40.1 ps after the tree (``rel2_trial.rst``). Hold is worst from
``u_coalesce.u_rec1.addr_q[1]`` into its macro in capture and shift. The
macro input figure is ``make rel2-macro-inputs`` (the flow's extraction,
the setup derated 1.65 times to the SS budget; worst ``ce_in`` of
``u_coalesce.u_rec1`` in ``func``, +190.3 ps in ``bist``). The workload is
now the heavier case for drop (``rel2_power.rst``); the drop picture is
``runs/rel2_drop_map.png``. The BIST cycle counts run to the first status
read that sees DONE. Clock latency of ``clk`` is 341 ps at SS, with 33 ps
of skew and 14 ps at the port registers.

4. Own checks and bench
=======================

On the same layout, ``make signoff-own-rel2`` passed every own check of
release 1.3 at 1.0 ns: the layout check (57,747 cells, 16 chains, 2 lockup
latches, 0 misses), scan shift through every chain and its failing case,
clock ports on the 1.000 ns functional constraints (``clk`` latency 328.0
to 353.2 ps), hold classes, the four-state reset run on RTL and netlist
with its failing case, gate-level BIST from AHB-Lite, from the TAP and from
the TAP alone with every macro passing and each stuck-bit run naming its
own macro alone (53 runs), the unscanned-flop check and the spare reach.

``make rel2-bench`` runs sign-off's twelve runs and release 1.3's own runs
on 2.0's RTL at 1.000 ns with one listed miss, ``backpressure``, which
applies a held record one cycle past the bench's budget of 600 cycles in
this build of the bench only and passes in sign-off's build. ``make
rel2-bench-offsets`` runs six tests at eight ``hclk`` offsets (DR-45):
47 of 48 pass, and ``resets`` at 999 ps is a listed miss (a random core
reset in the same picosecond as an address-phase ``hclk`` edge, which the
bench counts one way and the flops the other). ``make rel2-bench-gate``
passed every run on the routed netlist and refuses release 1.3's.

The bridge proof on 2.0's RTL held with ``hclk`` at 20 units against
``clk`` at 10, and at 18, 9 and 36 (``make rel2-bridge-proof``), and fails
on release 1.2's bridge at 2:1.

5. ``tck`` phase runs
=====================

At 1.000 ns every ``tck`` edge keeps one phase against ``clk``, so the TAP
runs are made again at other phases (``rel2/rel2_tck_phase.mk``). A
generated copy of the 2.0 bench starts ``tck`` ``+tck_phase_ps`` after the
``clk`` rise at 3.213 ns, and a monitor measures the phase of every ``tck``
rise of the run, those after ``tck`` is stopped and started again
included. A run passes only with ``BENCH PASS`` at 1.000 ns and every
measured phase equal to the one it states. The runs are ``bist`` (with
its same-cycle starts), ``bist_same_cycle``, ``bist_tap_only`` (the TAP
alone from power-on) and ``bist_tap_traffic``, at seven phases outside the
guard and seven inside it, on the RTL (``make rel2-bench-tck-phases``) and
on the routed netlist in the four-state simulator without timing (``make
rel2-bench-gate-tck-phases``).

The bench cannot measure a TAP start at phases of 0 to 149 ps and 851 to
999 ps. There every TAP request lies within 150 ps of a ``clk`` edge, and
the bench leaves such a request out (``TAP_EDGE_GUARD_PS``), because the
routed synchronizer may take it one edge later than the RTL. The results
were the same on the RTL and the routed netlist:

=================================  ================  ================  ================  ================
Phase of tck after clk (ps)        bist              bist_same_cycle   bist_tap_only     bist_tap_traffic
=================================  ================  ================  ================  ================
150, 250, 375, 500, 625, 750, 850  pass              pass              pass              pass
1, 124, 149, 851, 925, 999         listed miss       listed miss       pass              pass
0                                  listed miss       listed miss (2)   pass              pass
=================================  ================  ================  ================  ================

Each table ended ``42 of 56 runs passed at 14 tck phases, 14 listed
misses, 0 failed``. Outside the guard every measured TAP start came 5
cycles after its request, and ``bist`` measured 2,331 ``tck`` rises with 4
restarts on the RTL (2,330 on the netlist). A listed miss must fail with
exactly its listed errors: inside the guard ``bist`` and
``bist_same_cycle`` fail on the unmeasured TAP start alone, and at 0 ps the
same-cycle run also reports that its first request cannot be placed
strictly between two ``clk`` edges (2). The TAP-alone and in-traffic runs
make one TAP start each and pass inside the guard with it left out, so
their start is not timed there, and inside the guard ``bist`` stops at
its same-cycle check, so its later parts are not run at those phases. The
gate-level runs have no cell delays and check function at each phase, not
the synchronizer's window.

``make rel2-bench-tck-phases-fails`` shows each check failing on a bad
input: a bench whose ``tck`` start moved by 1 ps or whose guard was
narrowed to 100 ps gets no copy, a run made without its phase fails as
``phase 250 to 250 ps, expected 500``, a passing run listed as a miss
fails, and a miss with an unlisted error fails.

Release 1.3's start stays an own run at 1.000 ns (``make
rel2-bench-tck-fails``): a copy of the 2.0 bench with ``tck`` at 3.337 ns,
whose ``bist`` and ``bist_same_cycle`` runs are listed misses
(``rel2/rel2_tck_misses.txt``) that must fail on the unmeasured TAP start
alone:

.. code-block:: text

   test=bist                        BENCH FAIL, listed miss     0.9 s
   test=bist_same_cycle             BENCH FAIL, listed miss     0.3 s
   rel2-bench-tck-fails: tck at 3.337ns: BENCH ERROR cycle 27794: same-cycle starts:
     landing of AHB starts (10) or TAP starts (-1) not measured

6. Hand-off views
=================

``make handoff`` built release 2.0's views in ``build/rel2/handoff`` and read
each back: the GDS (687 of 687 pins), the LEF abstract (0 misses), the
timing models of the four modes at 1.0 GHz at each corner, written one
corner a session (312 arcs within 10 ps of flat timing, 0 misses), the
scan-inserted netlist with its chain definitions followed through 2.0's own
routed netlist (16 chains, 12,954 cells; DR-47), the TAP instruction list
with IDCODE 32'h8C5E_0001 and revision 8, and the gate-level BIST results
(0 misses on read-back). Flat timing of the views in ``func`` at the slow
corner gave +30.66 ps of setup and +17.52 ps of hold. The failing cases
refuse release 1.3's chains (16 misses), a changed chain order, release
1.3's IDCODE and a damaged BIST file. Release 1.3's views stay buildable
with ``make handoff-1.3``.

7. From a clean checkout, earlier releases, CI and lock
=======================================================

``make handoff`` was run in a second clean clone of the same commit
``4377a93`` with an empty build folder. It built the layout and the views
and read each back in 9 minutes with exit status 0: 685 model pins against
685 abstract pins in each of the twelve timing models, 312 arcs within
10 ps of flat timing (0 misses, the fast views within 0.6 ps of flat
timing at the fast corner), the GDS with 687 of 687 pins labelled, the
chains followed through the routed netlist (16 chains, 12,954 cells, 0
misses), IDCODE 32'h8C5E0001, and the BIST results (12 macros, 11 runs
under 5,000 core cycles at 1.000 ns, 0 misses). The timing models are
written in one session for each mode and corner (``flow/handoff.mk``).

``make signoff-releases`` was run once whole in a clean clone of commit
``85124fb``, beside the locked files, with an empty build folder. It built
every layout that its whole runs read before its two lanes started, then
made the five whole runs one after the other in one lane and the BIST
power and IR runs (on four jobs) with the own scripts in the other. It
ended with exit status 0 after 162 minutes. Each whole run ended
**SIGNOFF PASS**, and each of its 21 recorded figures equals its row in
``runs/signoff.csv`` to six significant digits:

.. code-block:: text

   SIGNOFF PASS sre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sre_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sre_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sre_eco2_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sre_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

The BIST power and IR runs passed at 92.99, 93.00, 93.00 and 93.01 mW with
2.201%, 2.202%, 2.202% and 2.202% of drop for releases 1.0 to 1.3, and
every own script of the four releases and the rehearsal passed. The later
commits change release 2.0's files, the documents, the CI lanes and the
default of one variable of ``clock-ports`` (the constraints that it reads,
still ``constraints/sre_func.sdc`` for releases 1.0 to 1.3), so nothing
that these runs read has changed since.

The CI command covers release 2.0: sign-off's lock, design, bench, mutants
and coverage on the 2.0 bench (``signoff-ci-rel2``), the ``tck`` phase
runs on the RTL with their failing cases (``rel2-bench-tck-phases`` and
``-fails``, 8 minutes from an empty build folder in a clean clone of
``4377a93``), and the flow through global placement with its checks,
early sign-off and equivalence (``flow-ci-rel2``). ``bash .ci/run`` in a
clean clone of commit ``e4a593d``, with an empty build folder and an empty
``HOME``, ended with exit status 0 in 17 minutes.

``signoff lock`` was run in the clean clone of the closing run:

.. code-block:: text

   pass files: 0 of 26 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

8. Not checked
==============

The macro views are typical only, so every slack that touches a macro,
every power and every drop figure is an estimate. The ``tck`` phase runs
on the routed netlist have no cell delays, so the synchronizer's window
near a ``clk`` edge is not simulated at any phase, and inside the guard
band the TAP-alone start is not timed. Survivor 30's proof compares no
outputs in its four forced reset cycles and models the reset edge in its
scope rather than taking ``sre_top``'s register. The ``resets`` miss at an
``hclk`` offset of 999 ps is a race of the locked bench that can meet any
``resets`` run.
