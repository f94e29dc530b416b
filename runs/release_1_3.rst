..
   ===========================================================================
   release_1_3.rst : release 1.3 sign-off and release runs
   ===========================================================================

=====================
Release 1.3 sign-off
=====================

1. Design
=========

Release 1.3 is a functional ECO on the routed database of release 1.2. It
fixes the bridge's reset fault of review findings DR-5 and DR-38 with two
new reset synchronizers in the bridge (``u_bridge.u_core_hreset`` on
``hclk``, ``u_bridge.u_fabric_creset`` on ``clk``) and reads revision 3
(IDCODE 32'h3C5E_0001, ``ID`` 32'h5352_4503). The stage is recorded in
``runs/eco3.rst`` and the bridge proof in ``runs/bridge_proof.rst``.

2. Closing run
==============

A clean clone of commit ``0fba1ef`` (the design and flow of ``aa93470``;
the commits between change documents and records only) with an empty build folder and
an empty home folder ran ``make signoff SIGNOFF_ARGS=--record`` once, on
the default 4 layout threads and 8 sign-off jobs, in 85 min 58 s, and
ended with exit code 0. That target built releases 1.0, 1.1 and 1.2 from
the RTL and the patches, applied release 1.3's patches, ran its ECO stage
on release 1.2's routed database, and judged release 1.3. ``make handoff``
followed in the same clone in 4 min 0 s, and then ``make
handoff-fails-eco3``, both with exit code 0. Every part ended as below.

==================================================  ====================================
Part                                                Result
==================================================  ====================================
``signoff run signoff/sre_eco3.toml``               SIGNOFF PASS, 28 checks passed
``make signoff-eco3-bist``                          power and ir pass
``make signoff-own-eco3`` (release 1.2's own        every target passes
scripts on the 1.3 layout), ``eco3-unscanned-fails``,
``eco3-spare-reach``, ``spares-kept-fails``
``make eco3-bench``, ``eco3-bench-fails``,          every target passes
``eco3-bridge-gate``, ``eco3-bridge-gate-fails``
``make bridge-proof``, ``bridge-proof-1-2-fails``   every target passes
``make handoff-tap-fails-eco3``                     passes
``make handoff``, ``handoff-fails-eco3``            every view built and read back
==================================================  ====================================

The sign-off command's verdict line::

   SIGNOFF PASS sre_eco3: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check has nothing to compare in a clone that stands outside the
folder of the locked limits, antennas have no rules in the kit, no view is
rebuilt, no macro is a hardened block, no fault is listed for this run,
and the record check wrote 21 figures to ``runs/signoff.csv`` without
comparing them. The figures written equal the rows for ``sre_eco3``
already there, from the working-checkout run on ``aa93470``, so the file
did not change. Releases 1.0 to 1.3 built in the clone and in a second
empty build folder of the working checkout at the same commit gave the
same routed DEF of release 1.0, the same final DEF and routed netlist of
release 1.3, and the same hand-off netlist and LEF, byte for byte.

The figures of the closing run against release 1.2's closing run
(``runs/release_1_2.rst``) are listed below.

========================================  ================  ================
Figure                                    Release 1.2       Release 1.3
========================================  ================  ================
Cells added                               836               115
Cells removed, resized                    0, 0              60, 0
Nets rerouted                             376               269
Synthesized cells (1)                     50,198            49,925
Setup at SS, every mode                   +100.8 ps (est.)  +100.9 ps (est.)
Hold at FF, func and capture              +2.3 ps (est.)    +2.3 ps (est.)
Recovery at SS                            +1,087.1 ps       +935.9 ps
IR drop, workload, VDD and VSS            2.137%, 2.159%    2.137%, 2.159%
IR drop, concurrent BIST, VDD and VSS     2.199%, 2.202%    2.199%, 2.202%
Power, workload                           80.90 mW (est.)   80.90 mW (est.)
Power, concurrent BIST                    93.00 mW (est.)   93.01 mW (est.)
Scan nets, share of signal wire           3.17%             3.17%
Hold cells                                2,842             2,842
Wire length                               486,497 um        486,790 um
BIST from AHB-Lite, routed netlist        2,603 cycles      2,603 cycles
BIST from the TAP alone, routed netlist   3,205 cycles      3,205 cycles
Spare reach, every register               19.49 um          19.49 um
Lines and branches covered                98.7%, 96.4%      98.5%, 96.4%
Mutants caught, all and control           27/30, 18/20      27/30, 19/20
========================================  ================  ================

(1) The synthesis of each patched RTL, the reference of its equivalence
check. The ECOs edit the routed database and keep its cells.

The worst setup path is release 1.0's (``ha_tx_ready`` to the ICG of
``u_retx.u_queue.g_entry[2]``). The worst recovery check is the core
half's new synchronizer, cleared by the fabric's synchronized reset
(``runs/eco3.rst``, section 3). The frozen check passed with the four new
flops as clock-tree changes and the 59 removed gates as placement changes
under ``except``; the goals were met at their bounds (115, 60 and 269).
The ECO stage added no hold cell. The spare reach is unchanged, since no
spare cell was used or moved (``eco3: 684 spare cells as in the start
layout, none used or moved``).

Sign-off's mutant draw on release 1.3's RTL left these survivors
(``build/signoff/sre_eco3/mutants/mutants.csv``)::

   20,all,survived,,"build/eco3/src/rtl/sre_reset_sync.sv:30: u_bridge.u_core_hreset.test_mode stuck at 1 in 'stage_2 | test_mode', in the logic of u_tap.u_busy_sync.rst_n"
   25,all,survived,,"build/eco3/src/rtl/sre_ram_sp_256x128.sv:43: u_coalesce.u_rec1.compare_2 inverted in 'bist_sel | bist_clear | sel_q | clear_q | compare_1 | compare_2', in the logic of u_coalesce.u_rec1.collar_enable"
   28,all,survived,,"build/eco3/src/rtl/sre_retx.sv:105: datapath_rst_n stuck at 1 in 'record_counts[i] <= '0', in the logic of u_retx.record_counts"
   110,control,survived,,"build/eco3/src/rtl/sre_drain.sv:183: u_coalesce.u_drain.u_age.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_coalesce.u_drain.fetch_valid"

Each is the same change, at the same line of a file that no patch of
releases 1.1 to 1.3 touches, as a survivor of release 1.0's draw recorded
in ``runs/mutants.rst``: 20 is that record's 17 (the TAP's reset
synchronizer, named by another alias of the ``test_mode`` net, and still
in the logic of ``u_tap.u_busy_sync.rst_n``), 25 and 28 keep their
numbers, and 110 is its 111. ``make mutants-eco3``, run after the
closing run, proves 20 (with ``scan_en`` and ``test_mode`` held low), 25,
28 and 110 equal to the design on release 1.3's RTL files with that
record's scopes, and sees its failing cases fail (``runs/mutants.rst``,
section 5). The bridge launch
mutant of that record (its 21) was not drawn on release 1.3's RTL, whose
bridge lines differ; the draw's 21 here is another bridge mutant, caught
by ``test=registers``.

3. Release 1.3 at gate level
============================

The own scripts of release 1.2 ran on the routed netlist and layout of
release 1.3 in the closing run. Excerpts of their output::

   check_layout: 10 listed flops outside the chains: u_bridge.u_core_hreset.stage_1$_DFF_PP0_, u_bridge.u_core_hreset.stage_2$_DFF_PP0_, u_bridge.u_fabric_creset.stage_1$_DFF_PP0_, ...
   check_layout: 58981 cells, SLVT 3.1%, 16 chains of 809 to 810, 2 lockup latches, scan wire 3.17% and scan enable 3.33% of 486790 um; 0 misses
   eco3-unscanned-fails: MISS unscanned: 4 flops are outside the chains and not listed, such as u_bridge.u_core_hreset.stage_1$_DFF_PP0_
   shift cycles 1652 at 10 ns
   SCAN PASS
   scan-shift-fails: the faulty chains 4 9 fail, every other chain passes
   run 1 of test=bist_tap_only from TAP: 3205 core cycles to DONE, fail map 000
   bist_table: 12 macros, 0 results failed
   reset-x: 5087 output samples checked, 0 with an unknown control output, 0 other errors
   PASS check_spare_reach: 12963 registers within 20.0 um of 57 complete clusters
   test=bridge_reset              PASS in 1 s on build/eco3/flow/eco.v
   eco3-bridge-gate-fails: the replay finds the DR-5 fault in build/eco2/flow/eco.v
   eco3-bench-fails: revision 2 is refused, and the random resets and the replay find the DR-5 fault

The bench of release 1.3 passed all 16 runs in Verilator; its ``resets``
run drew 160 trials of random core resets (1,640 transfers, 609 answered
ERROR, 277 interrupted by a core reset, 0 bridge faults), and the same
run on release 1.2's RTL found 187 bridge faults. The gate-level BIST ran
from AHB-Lite and from the TAP alone with the per-macro table and the
stuck-bit runs for every macro, each stuck bit named as its macro alone.
The bridge proof held B1 to B3 by PDR with ``hclk`` at 18, 9 and 36 units
(14, 21 and 86 s) and B4 to 100 steps at 18 units (1,354 s), and
``bridge-proof-1-2-fails`` saw it fail on release 1.2's RTL at step 26
(``runs/bridge_proof.rst``).

4. Hand-off views
=================

``make handoff`` built the views of release 1.3 into
``build/eco3/handoff/`` and read each back::

   handoff_tap: build/eco3/handoff/sre_top.tap written, IDCODE 32'h3C5E_0001, revision 3
   check_abstract: 685 signal pins against 685 in the DEF, 7 M7 stripes open, 47 supply pin shapes on M9; 0 misses
   check_gds: top cell sre_top, 163.566 by 228.150 um, 687 of 687 pins labelled; 0 misses
   check_chains: 16 chains, 12953 cells followed in the netlist; 0 misses
   compare_arcs: 312 arcs within 10 ps of flat timing, 0 misses
   compare_chains: 16 chains, 12951 flops
   chain definitions unchanged from release 1.0
   handoff_tap: IDCODE 32'h3C5E0001 as expected

Each timing model is written in a session with one corner loaded, and is
compared arc by arc with flat timing of the hand-off netlist and SPEF of
its mode and corner (worst difference 1.30 ps). ``handoff-fails-eco3``
sees the bad abstract, chains, constraints and model refused, and the
chain comparison fail on a changed order in chain 9;
``handoff-tap-fails-eco3`` sees release 1.2's netlist (32'h2C5E_0001)
refused against release 1.3's IDCODE.

5. Earlier releases
===================

``make signoff-releases SIGNOFF_ARGS=--record`` ran again in a clean clone
of commit ``07d616e`` (this record's first commit) with an empty build
folder and home folder, in 213 min 9 s, and ended with exit code 0:
SIGNOFF PASS for ``sre`` (1.0, 27 checks), ``sre_eco1`` (1.1, 28),
``sre_eco2`` (1.2, 28) and ``sre_eco2_metal`` (the rehearsal, 28), with
their BIST power and IR runs and every own script, including the layout
check that names the flops outside the chains. The figures that it wrote
equal the rows of ``runs/signoff.csv``, which did not change. The script
changes after ``07d616e`` (``MUTANT_SRC``) leave release 1.0's mutant
proofs as they were; they were run again in the working checkout and
passed.

The earlier run of the same target in a clean clone of commit ``08445a1``,
with an empty build folder, took 182 min 40 s and ended
with exit code 0: SIGNOFF PASS for ``sre`` (1.0), ``sre_eco1`` (1.1),
``sre_eco2`` (1.2) and ``sre_eco2_metal`` (the rehearsal), with their BIST
power and IR runs and own scripts. The commits after it change no input of
those releases except the layout check, which now also names the flops
outside the chains; on the layouts of 1.0, 1.1 and 1.2 it lists the six
reset-synchronizer flops and finds no miss (release 1.2's own scripts in
the closing run above).

6. Continuous integration and lock
==================================

``signoff lock`` in the working checkout, with the locked limits beside
it, on commit ``88c1782``::

   pass files: 0 of 1 locked files are missing or changed
   LOCK PASS

``.ci/run`` in a clean clone with an empty home folder passed in 28 min
32 s on ``0fba1ef`` with its checks run one after the other, and in 13 min
40 s with the three lanes of ``88c1782``, with the same mutant verdicts in
every release. On ``ef33a4b`` the same commands passed in a clean clone
with the thread counts lowered to 2 and 3 (24 min, beside the run of
section 5), again with the same verdicts.

7. Not checked
==============

- ``make mutants-eco3`` is not part of ``make signoff`` and ran after the
  closing run (section 2).
- The rehearsal of release 1.2 (a copy of its database) was not carried
  to release 1.3.
- Antennas: the kit has no antenna rules.
- The lock check in the clean clone (section 2); it passed in the
  working checkout (section 6).
- The GDS of release 1.3 built in the clone and in the working checkout
  differ as files; their DEFs are the same, and the GDS was not compared
  shape by shape.
