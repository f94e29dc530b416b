..
   ===========================================================================
   release_1_2.rst : release 1.2 of the level sre
   ===========================================================================

===========================
Run record: release 1.2
===========================

1. Release
==========

Release 1.2 of Crewkerne-SRE is the design of commit ``5bb7f3c``, an ECO on
the routed database of release 1.1 (commit ``7a543ad``) that adds the
revision field (revision 2) and 57 spare clusters. A clean clone of
``5bb7f3c`` with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--record`` once, on the default 4 layout threads, in
86 min 7 s. That target rebuilt releases 1.0 and 1.1, applied release
1.2's patches, ran its ECO stage and the metal-only rehearsal on a copy of
its database, and judged both. ``make handoff`` followed in the same clone,
in 2 min 59 s. Every part ended as below.

==================================================  ====================================
Part                                                Result
==================================================  ====================================
``signoff run signoff/sre_eco2.toml``               SIGNOFF PASS, 28 checks
``make signoff-eco2-bist``                          power and ir pass
``make signoff-own-eco2``, ``spare-reach``,         every target passes
``spare-reach-fails``, ``spare-flops-fails``,
``eco2-bench``, ``eco2-bench-fails``
``signoff run signoff/sre_eco2_metal.toml``         SIGNOFF PASS, 28 checks
``make eco2m-gate``, ``eco2m-gate-fails``,          every target passes
``eco2m-wiring-fails``, ``handoff-tap-fails-eco2``
``make handoff`` (release 1.2)                      every view built and read back
==================================================  ====================================

``make signoff-releases`` then signed off releases 1.0 and 1.1 again in
the same clone, in 83 min 22 s (rc 0): SIGNOFF PASS for
``signoff/sre.toml`` (28 checks) and ``signoff/sre_eco1.toml`` (29
checks), each record check within ``runs/signoff.csv``, their BIST power
and IR runs, ``signoff-own`` (with the new ``clock-ports-unrun-fails`` and
the mutant 21 proof), ``signoff-own-eco``, ``eco-bench-fails`` and
``eco1-equiv-fails`` passing.

The clone stood outside the folder that holds the locked limits, so the
lock check had nothing to compare and was not applicable there. The same
limits file passes ``signoff lock`` in the working checkout, and the whole
runs of both configurations made there on the same layouts (section 2)
passed the lock check. The layouts of the clone and of the working
checkout are byte for byte the same (release 1.1, 1.2 and rehearsal DEFs
compared by checksum). The commits after ``5bb7f3c`` that carry this
record change documents, ``tools/README.rst`` and ``runs/signoff.csv``
only.

2. The ECO and the rehearsal
============================

The ECO stage is recorded in ``runs/eco2.rst`` and the rehearsal in
``runs/eco2_metal.rst``. Their sign-off figures in the closing run, against
release 1.1's closing run, are listed below.

========================================  ================  ================  ================
Figure                                    Release 1.1       Release 1.2       Rehearsal
========================================  ================  ================  ================
Cells added                               13                836               1
Cells removed, resized, moved             0, 0, 0           0, 0, 0           1, 0, 0
Nets rerouted                             25                376               6
Synthesized cells (1)                     49,952            50,198            49,846
Setup at SS, every mode                   +99.4 ps (est.)   +100.8 ps (est.)  +100.8 ps (est.)
Hold at FF, every mode                    +2.2 ps (est.)    +2.3 ps (est.)    +2.3 ps (est.)
IR drop, workload, VDD and VSS            2.137%, 2.159%    2.137%, 2.159%    2.137%, 2.159%
IR drop, concurrent BIST, VDD and VSS     2.199%, 2.202%    2.199%, 2.202%    not run
Power, workload                           80.89 mW (est.)   80.90 mW (est.)   80.90 mW (est.)
Power, concurrent BIST                    93.00 mW (est.)   93.00 mW (est.)   not run
Scan nets, share of signal wire           3.18%             3.17%             not run
Hold cells                                2,834             2,842             not run
Wire length                               484,775 um        486,497 um        486,542 um
Lines and branches covered                98.7%, 96.4%      98.7%, 96.4%      98.7%, 96.4%
Mutants caught, all and control           27/30, 18/20      27/30, 18/20      27/30, 18/20
========================================  ================  ================  ================

(1) The synthesis of each patched RTL, the reference of its equivalence
check. The ECOs edit the routed database and keep its cells.

Release 1.2's frozen check passed with the 57 spare flops under
``except``. The rehearsal's passed ``base_layers``, ``placement``,
``ports``, ``pins``, ``pin_order``, ``outline``, ``clock_tree`` and every
layer from V4 to Pad with no change. The worst setup path of both is
release 1.0's; hold at FF is +2.252 ps in the functional, capture and
shift modes. The 8 hold buffers of the ECO's shift pass are counted with
the hold cells (2,842 against 2,834).

3. Release 1.2 at gate level
============================

``make signoff-own-eco2`` ran release 1.1's own scripts on the routed
netlist of release 1.2: the layout check (16 chains of 809 to 810 flops, 2
lockup latches, SLVT 3.1%, scan wire 3.17%, 57 spare flops counted apart,
0 misses), scan shift through every chain, the clock ports, the hold
classes, the four-state reset run on the patched RTL and on the netlist,
and the BIST runs in four states with the port monitors::

   run 1 of test=bist from TAP: 3205 core cycles to DONE, fail map 000
   run 3 of test=bist from AHB: 2603 core cycles to DONE, fail map 000
   run 1 of test=bist_tap_only from TAP: 3205 core cycles to DONE, fail map 000
   run 1 of test=bist_tap_only,mem_fault=1 from TAP: 3205 core cycles to DONE, fail map fff
   bist_table: 12 macros, 0 results failed

A stuck bit in one macro at a time, of either polarity, from AHB-Lite and
from the TAP alone, is named as that macro alone in all 48 runs. Each
own script's failing case failed as it must, and ``spare-flops-fails``
saw both layout checks name a design flop left unswapped beside a spare
cluster. Sign-off's gate simulation ran the bench, with its IDCODE and
``ID`` reads of revision 2, on the synthesized and the routed netlists.

4. Hand-off views
=================

``make handoff`` built the views of release 1.2 into
``build/eco2/handoff/`` and read each back::

   check_abstract: 685 signal pins against 685 in the DEF, 7 M7 stripes open, 47 supply pin shapes on M9; 0 misses
   check_gds: top cell sre_top, 163.566 by 228.150 um, 687 of 687 pins labelled; 0 misses
   check_chains: 16 chains, 12953 cells followed in the netlist; 0 misses
   compare_arcs: 312 arcs within 10 ps of flat timing, 0 misses
   compare_chains: 16 chains, 12951 flops
   chain definitions unchanged from release 1.0
   handoff_tap: build/eco2/handoff/sre_top.tap written, IDCODE 32'h2C5E_0001, revision 2
   handoff_tap: IDCODE 32'h2C5E0001 as expected

The TAP list's version field is read from the ties that drive the revision
nets of the hand-off netlist; ``handoff-tap-fails-eco2`` sees the
rehearsal's netlist (32'h3C5E_0001) refused against release 1.2's IDCODE.

5. Not checked
==============

- The rehearsal's BIST power and IR, its scan and hold-cell figures and
  its own layout scripts were not run: its layout differs from release
  1.2's by six nets on M4 and below.
- Antennas: the kit has no antenna rules.
- The lock check in the clean clone (section 1).
