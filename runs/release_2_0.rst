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

2. Closing run
==============

The layout was built by ``make rel2-final`` (eight layout threads, fixed)
from the sources of commit ``3d9e6cb`` in the working folder, and signed off
by the three runs below on 8, 4 and 4 jobs. ``make signoff`` runs the same
commands with the own checks after them.

.. code-block:: text

   signoff run signoff/sre_1ghz.toml -j 8 --record --out build/signoff/sre_1ghz
   signoff run signoff/sre_1ghz_bist.toml -j 4 --only power,ir --out build/signoff/rel2_bist_ir
   signoff run signoff/sre_1ghz_tck.toml -j 4 --only lock,design,bench,coverage,mutants,gatesim \
     --out build/signoff/rel2_tck

The whole run of ``sre_1ghz`` passed 25 checks and failed four, each on the
locked bench's ``bist`` run alone:

.. code-block:: text

   FAIL  bench        16 of 17 items passed, 788 s
           fail run/test=bist: BENCH FAIL, after: BENCH ERROR cycle 27787: same-cycle starts:
           landing of AHB starts (10) or TAP starts (-1) not measured
   ERROR coverage     1 of 2 items passed, 1002 s
   ERROR mutants      0 of 1 items passed, 1329 s
   FAIL  gatesim      22 of 24 items passed, 1598 s
           fail synth/test=bist, final/test=bist (the same error)
   SIGNOFF FAIL sre_1ghz (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim

The locked bench starts ``tck`` at 3.337 ns. At 1.111 ns the phase of
``tck`` against ``clk`` walks through every value, but at 1.000 ns every
``tck`` edge falls 124 ps after a ``clk`` edge, inside the bench's own guard
of 150 ps (``TAP_EDGE_GUARD_PS``), so the run measures no TAP start and
fails, and sign-off takes no coverage or mutants from a bench with a
failing run. The bench is locked and is not edited. The four items stand
in ``signoff/pending``, and ``signoff/sre_1ghz_tck.toml`` runs the same
checks on a copy of the bench whose only change is ``tck`` started at
3.463 ns, 250 ps after a ``clk`` edge (``make rel2-tck-copy``):

.. code-block:: text

   PASS  bench        17 of 17 items passed, 224 s
   PASS  coverage     3 of 3 items passed, 298 s
   PASS  gatesim      24 of 24 items passed, 1049 s
   FAIL  mutants      1 of 2 items passed, 1377 s
           fail all: 83.333 % (at least 85), 25 of 30 caught

The design file's ordering run then took seed 14, whose traffic holds a
session in window entry 28 and catches survivor 1 (a gate held open there
lets the live entry take every later push's session). The same checks
were run again with it (``--out build/signoff/rel2_tck_seed``):

.. code-block:: text

   PASS  bench        17 of 17 items passed, 116 s
   PASS  coverage     3 of 3 items passed, 125 s
   PASS  mutants      all: 86.667 % (at least 85), 26 of 30 caught
                      control: 80 % (at least 70), 16 of 20 caught

The whole run of ``sre_1ghz`` was made with the ordering run on the
bench's own seed. Its bench, coverage and mutant checks were run again
with seed 14 and the pending rows (``--only lock,design,bench,coverage,mutants``,
``--out build/signoff/ci_rel2_seed``): lock and design passed, and bench, coverage and mutants stood open on the ``bist`` run alone (SIGNOFF PARTIAL).

A second whole run of ``signoff/sre_1ghz.toml`` on the same layout, with
the pending rows and the ordering run on seed 14 (``--out
build/signoff/sre_1ghz``, not recorded), ended ``SIGNOFF OPEN``: 25 checks
passed, bench, coverage, mutants and gate simulation stood open on the
locked bench's ``bist`` run alone, and setup (+36.7 ps), hold (+2.6 ps),
power (90.33 mW) and drop (1.780%) were the first run's.

Every other check passed in the whole run: lock, placement, size,
structure, grid, design, frozen (ports, pins, pin order and outline equal
to release 1.3's routed DEF), equiv, crossings, lvs, parasitics, electrical,
slack, corners, power, macros, routing, ir, rtl, drc, exceptions,
constrained, clocks, sdc and goals. The record was written to
``runs/signoff.csv`` (19 figures, row ``sre_1ghz``).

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

Release 2.0's coverage and mutant figures are from the bench with ``tck``
moved (``sre_1ghz_tck``), whose ordering run takes seed 14. Every survivor
of its draw is proved equal to the design or caught by an own run:
21, 25, 28, 30, 92, 94 and 110 by ``make mutants-rel2``, and 107 by the
own ordering run with seed 22.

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
clock ports (``clk`` latency 328.0 to 353.2 ps), hold classes, the
four-state reset run on RTL and netlist with its failing case, gate-level
BIST from AHB-Lite, from the TAP and from the TAP alone with every macro
passing and each stuck-bit run naming its own macro alone (53 runs), the
unscanned-flop check and the spare reach. The gate-level BIST runs take the
bench copy with ``tck`` at 3.463 ns.

``make rel2-bench`` runs sign-off's twelve runs and release 1.3's own runs
on 2.0's RTL at 1.000 ns, with three listed misses: the locked bench's
``bist`` run and the own same-cycle run (both on the ``tck`` phase), and
``backpressure``, which applies a held record one cycle past the bench's
budget of 600 cycles in this build of the bench only and passes in
sign-off's build. ``make rel2-bench-tck`` passes every run with ``tck``
moved but ``backpressure`` (the same listed miss). ``make
rel2-bench-offsets`` runs six tests at eight ``hclk`` offsets (DR-45):
47 of 48 pass, and ``resets`` at 999 ps is a listed miss (a random core
reset in the same picosecond as an address-phase ``hclk`` edge, which the
bench counts one way and the flops the other). ``make rel2-bench-gate``
passed every run on the routed netlist and refuses release 1.3's.

The bridge proof on 2.0's RTL held with ``hclk`` at 20 units against
``clk`` at 10, and at 18, 9 and 36 (``make rel2-bridge-proof``), and fails
on release 1.2's bridge at 2:1.

5. Hand-off views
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

6. From a clean checkout
========================

``make signoff`` was run in a clean clone of commit ``9537420``, beside the
locked files, with an empty build folder on a new machine. The layouts were
built first by ``make -j3 rel2-final rel2-bumps eco3-final final bumps
eco1-final eco1-synth`` (7 minutes: release 2.0 on eight layout threads,
releases 1.0 to 1.3 on four), and ``make signoff`` then found them up to
date and ran for 132 minutes with exit status 0. Every stage of release
2.0 reproduced the closing layout's figures (setup +36.7 ps and hold
+4.0 ps at the ECO stage, 57,747 cells).

.. code-block:: text

   signoff run signoff/sre_1ghz.toml -j 8
   PASS  lock, placement, size, structure, grid, frozen, design, crossings, lvs,
         equiv, parasitics, electrical, corners, slack, macros, power, rtl,
         routing, ir, drc, exceptions, constrained, clocks, sdc, goals, record
   OPEN  bench        16 of 17 items passed, 861 s    (run/test=bist, pending)
   OPEN  coverage     1 of 2 items passed, 1314 s     (pending)
   OPEN  mutants      0 of 1 items passed, 1458 s     (pending)
   OPEN  gatesim      22 of 24 items passed, 1529 s   (synth and final test=bist, pending)
   SIGNOFF OPEN sre_1ghz (not signed off): 26 passed; open: bench, coverage, mutants, gatesim

   signoff run signoff/sre_1ghz_bist.toml -j 8 --only power,ir
   PASS  power        85.82 mW
   PASS  ir           1.764% (12.35 mV)

   signoff run signoff/sre_1ghz_tck.toml -j 8 --only lock,design,bench,coverage,mutants,gatesim
   PASS  lock, design
   PASS  bench        17 of 17 items passed
   PASS  coverage     lines 98.49% (1239 of 1258), branches 96.417% (592 of 614)
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      26 of 30 caught (86.667%), control 16 of 20 (80%)

The whole run gave setup +36.7 ps, hold +2.6 ps (bist, capture and shift at
the fast corner), 90.33 mW and 1.78% of drop, the closing run's figures.
The own checks all passed, with the figures of section 4: no overflow at
global route (over 100%: 0 gcells), the layout check (57,747 cells, SLVT
1.7%, 16 chains of 809 to 810, 2 lockup latches, scan wire 3.09%), scan
shift through every chain, ``clk`` latency 328.0 to 353.2 ps at the port
registers, the four-state reset run on RTL and netlist, BIST on the routed
netlist from AHB-Lite in 2,612 cycles and from the TAP alone in 3,140, the
spare reach over 12,964 registers and 52 clusters, ``make rel2-bench``
with its three listed misses, the ``hclk`` offset runs (47 of 48, the
``resets`` run at 999 ps listed), the bridge proof at 20, 18, 9 and 36
units, the mutant proofs, and the macro input report (+56.7 ps in
``func``, +190.3 ps in ``bist``), each with its failing case refused.

``make handoff`` then built and read back release 2.0's views in the same
clone in 4 minutes (exit status 0): 685 model pins against 685 abstract
pins in each of the twelve timing models, 312 arcs within 10 ps of flat
timing (0 misses), the chains followed through the routed netlist (16
chains, 12,954 cells, 0 misses), IDCODE 32'h8C5E0001, and the BIST results
(12 macros, 11 runs under 5,000 core cycles at 1.000 ns, 0 misses).

The timing models are written in one session for each mode and corner
(``flow/handoff.mk``), from constraints without driving cells, and each
corner's view is compared with flat timing with that corner alone loaded;
the fast views' arcs came within 0.6 ps of flat timing at the fast corner,
so they do not carry the slow corner's delays.

7. Earlier releases, CI and lock
================================

``make signoff-releases`` now runs in two lanes side by side: the five
whole sign-off runs one after the other, and the BIST power and IR runs (on
four jobs) with the own scripts, so that only one whole run is made at a
time. It was run in a clean clone of commit ``f9629e8`` beside the locked
files, with an empty build folder, and the whole runs
gave **SIGNOFF PASS** for ``signoff/sre.toml`` (release 1.0, 29 checks),
``signoff/sre_eco1.toml`` (1.1, 30), ``signoff/sre_eco2.toml`` (1.2, 30) and
``signoff/sre_eco3.toml`` (1.3, 30), each with every figure equal to
its row in ``runs/signoff.csv``. The BIST power and IR runs of releases
1.0 to 1.3 passed, and every own script passed in the other lane (releases-own ended with exit status 0). The target took 175 minutes with its builds and ended with exit status 2, from the rehearsal alone.

The rehearsal's whole run in that lane found no layout: ``eco2m-final``
was built only by the own scripts' lane, after the run had started, so
every check but one stopped on a missing file (``SIGNOFF FAIL``). The
target now builds every layout that the whole runs read before its lanes
start (commit ``a0bd3ff``). In the same clone, ``make eco2m-final
eco2m-synth`` was run and then ``signoff run signoff/sre_eco2_metal.toml
-j 8`` alone, after the lane's last whole run: **SIGNOFF PASS** (30
checks), with its figures equal to its row. The corrected target was not
run again whole.

The CI command covers release
2.0: sign-off's lock, design, bench, mutants and coverage with the locked
bench (``signoff-ci-rel2``) and with ``tck`` moved
(``signoff-ci-rel2-tck``), and the flow through global placement with its
checks, early sign-off and equivalence (``flow-ci-rel2``).

``signoff lock`` was run in this checkout with the locked files beside it:

.. code-block:: text

   pass files: 0 of 26 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

8. Not checked
==============

Release 2.0 is not signed off: sign-off's bench, coverage, mutant and
gate-simulation items fail on the locked bench's ``tck`` phase at 1.000 ns
and stand in ``signoff/pending``. The macro views are typical only, so every slack that
touches a macro, every power and every drop figure is an estimate.
``clock-ports`` reads the functional constraints at 1.111 ns (insertion
delay and skew do not depend on the period). The BIST power run and the
gate-level BIST runs use the bench copy with ``tck`` moved. ``tck`` keeps
one phase against ``clk`` at 1.000 ns as ``hclk`` does, and only ``hclk``
was run at other offsets. The proof of survivor 30 stops at the window's
outputs; that the apply unit ignores an invalid entry's session is argued
from the RTL, not proved. The ``resets`` miss at an ``hclk`` offset of
999 ps is a race of the locked bench that can meet any ``resets`` run.
