..
   ===========================================================================
   rel2_repair.rst : release 2.0's link, reset and bridge repair
   ===========================================================================

=========================================
Release 2.0 link, reset and bridge repair
=========================================

1. Faults and repairs
=====================

Five faults were found in release 2.0's RTL (release 1.3's RTL with the
patches of releases 1.1 to 1.3 and ``rel2/rel2_rtl.patch``). All five are
also in releases 1.0 to 1.3. They are repaired in
``rel2/rel2_repair_rtl.patch``, applied after ``rel2/rel2_rtl.patch``, and
each has a run in ``rel2/rel2_repair_tb.patch`` or a proof that fails on
the RTL before the repair (review rows DR-50 to DR-54). The repaired RTL is
laid out again by the release 2.0 flow, so no ECO script was written and
none of the earlier ones falls out of use.

=====  ======================================  ==========================================
Item   Fault                                   Repair
=====  ======================================  ==========================================
1      ``ha_tx_valid`` and ``ha_rx_ready``     Both gated with the datapath reset after
       high at the second ``clk`` edge of a    their registers, and the queue's transfer
       core reset or a BIST start, so a flit   term takes the gated valid
       left and one was taken as their
       registers took reset
2      Header fields and the receiver's        At most one header built and not sent.
       header timers taken at build time,      Timers, NAK and sync state act on the
       up to five flits ahead of a stalled     header's transfer. A header not yet
       port                                    offered is dropped with its message when
                                               a peer restart is taken, when its fields
                                               change while the port stalls, or when its
                                               message is freed
3      A freed message sent with a newer       Packer writes wait while the sender reads
       message's records and a good CRC        that window slot, and no message starts
                                               while the send pointer is behind the
                                               oldest outstanding one
4      The request bundle cleared at the       The bundle has no reset and changes only
       first ``hclk`` edge of ``hresetn``      at an address phase or a launch
       while the core could still perform
       the request
5      DONE high in the ``tck`` domain for     The fail map has no reset. ``BIST_STATUS``
       two ``tck`` edges after a core reset    reads it through DONE
       had cleared the fail map
=====  ======================================  ==========================================

No cycle figure changed. The workload run gives 0.5000, 0.8000, 1.0000 and
0.5000 and a CRC flit to update latency of 5 cycles before and after the
repair. An acknowledgement message followed by another header can take a
few more cycles, which no figure of the specification measures.

2. Runs that fail before the repair
===================================

``make rel2-repair-fails`` builds the 2.0 bench with the new runs against
release 2.0's RTL before the repair (``build/rel2/unrepaired``). Each run
must fail with only the errors listed in ``rel2/rel2_repair_misses.txt``,
and ``make rel2-bench`` runs them on the repaired RTL, where they pass. The
first errors on the RTL before the repair are these:

.. code-block:: text

   reset_edge_ports    BENCH ERROR cycle 2223: ports open at edge 2 after rst_n fell, expected ev_ready,
                       upd_valid, ha_tx_valid and ha_rx_ready low: ev_ready 0 upd_valid 0 ha_tx_valid 1
                       ha_rx_ready 1, a flit sent on ha_tx                                 (12 errors)
   restart_stalled     BENCH ERROR cycle 2561: restart not answered on the first message sent: the peer's
                       restart 0000 was taken by cycle 2379, then the engine offers seq 0032 count 8 ack 0070
                       ackv echo 0000, expected sync, echo 0000, ack ffff and the replay from 0031  (2 errors)
   nak_stalled         BENCH ERROR cycle 3154: NAK 0091 sent again 2 cycles after the previous NAK header,
                       less than ACK_PERIOD (120), with the expected sequence unchanged
                       BENCH ERROR cycle 5780: restart header sent 2 cycles after the previous header, less
                       than ACK_PERIOD (120)                                                (3 errors)
   freed_stalled       BENCH ERROR cycle 4178: message 0021 sent again with other records than its first
                       sending: record 3 is create sid 00378b ..., first sent create sid 00211d ...
                       BENCH ERROR cycle 7091: freed message sent: header of 0070 first offered in cycle
                       7091, after an acknowledgement freed it in cycle 5336               (5 errors)
   bist_reset_capture  BENCH ERROR cycle 4884: MBIST_STATUS capture 1.124 ns after rst_n fell reads DONE 1
                       with FAIL 0 and fail map 000, expected DONE 0 or the fail map 004  (39 errors)

The bridge's rule B5 (specification section 9.2) is proved by property
directed reachability with ``hclk`` at 20, 18, 9 and 36 units (``clk`` at
10) on the repaired RTL, in 5 to 7 s each (``make rel2-bridge-bundle``).
On the RTL before the repair a bounded search finds a read of word 0
performed for a cut read of 0x100 at step 22 (``make
rel2-bridge-bundle-fails``, ``b5_address`` and ``b5_held``). B1 to B4 still
hold on the repaired RTL (``make rel2-bridge-proof``, the access times to
100 steps). The older proof did not see the fault, because B3 allows any
late read.

3. What the runs found on the way
=================================

The first integration of items 2 and 3 moved ``next_new`` back to a
dropped new message, so that it would count as new when sent again. The
survivor proofs of the record counts, run by property directed
reachability on the retransmit scope, found a counterexample at step 13:
an acknowledgement checked against the old ``next_new`` and applied after
the drop put ``oldest`` past ``next_new``. ``next_new`` now never moves
back, and a dropped new message is remembered and counted as new when it
starts again. Both proofs then passed (291 s and 312 s). Their k-induction
no longer closes with the invariants of release 1.0's scope, so they run
as property directed reachability. The scope copies also bring out the new
``header_sent`` output of ``sre_retx``.

``freed_stalled`` first failed on the routed netlist only. Its stall point
read ``ha_tx_flit`` 1 ps after the ``clk`` edge, inside the 20 ps output
delay of the cell models' flops, and missed its header. It now reads a
quarter period after the edge and stalls at the same cycle on the RTL and
the netlist.

Sign-off's draw on the repaired RTL left window entry 28's clock gate held
open as a survivor, with 25 of 30 caught: the repair moved the traffic of
the ordering run on seed 14, which no longer held a session in entry 28.
Seed 2 does (seeds 1 to 80 searched with the mutant built in), so
sign-off's ordering run takes seed 2, and the draw catches 27 of 30 and 17
of 20. The own run for entry 56 moved from seed 22 to seed 1 for the same
reason (seeds 1 to 150 searched).

4. Layout and sign-off
======================

The repaired RTL was laid out and signed off twice. The first closing run,
on commit ``b51720d``, passed sign-off and every own check but the skew of
the port registers (section 4.2). The clock tree stage was then changed
(commit ``e228d89``) and the layout rebuilt by the same flow. The closing
run of that commit is the release's.

4.1 Closing run
---------------

The closing run is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone
of commit ``e228d89``, beside the locked files, with an empty build folder.
It built release 1.3's routed layout for the frozen table and the repaired
release 2.0 from RTL on eight layout threads, ran the two commands below on
8 jobs and then the own checks, and ended after 126 minutes with exit
status 0. Every own check passed: the global route without overflow, the
layout and floorplan checks, the port registers' clock arrival (``make
clock-ports``), scan shift, the four-state reset runs, hold classes, the
spare reach, the bench on RTL (25 runs) and on the routed netlist, the
``tck`` phase and ``hclk`` offset runs, the bridge proof with B5, the
mutant proofs, the macro inputs and the repair's failing cases, each with
its own failing case. The CI command ran beside it for its first 24
minutes.

.. code-block:: text

   signoff run signoff/sre_1ghz.toml -j 8 --record
   signoff run signoff/sre_1ghz_bist.toml -j 8 --only power,ir --out build/signoff/rel2_bist_ir

The whole run of ``sre_1ghz`` ended as below:

.. code-block:: text

   PASS  lock, placement, size, structure, grid, frozen, design, equiv,
         crossings, lvs, electrical, parasitics, corners, slack, power, ir,
         rtl, routing, macros, drc, constrained, exceptions, clocks, sdc, goals
   PASS  bench        17 of 17 items passed, 392 s
   PASS  coverage     3 of 3 items passed, 407 s      (lines 98.70%, branches 96.72%)
   PASS  gatesim      24 of 24 items passed, 968 s
   PASS  mutants      2 of 2 items passed, 1195 s     (all 86.7%, 26 of 30; control 85%, 17 of 20)
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sre_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The draw is that of the first closing run but for mutant 25 (the record
collar's gate with one compare inverted), which sign-off's rule set aside
there and did not set aside here, so that it stayed in the draw and
survived. The proof behind that rule runs under a CPU limit of 23 s. Its
log is empty in this run, and in the CI run of the same commit it ended
"Property proved" after 20.6 s, so the draw depends on the machine's load.
Survivor 25 is answered by ``mutant-equiv-rel2`` (``collar_enable``), which
passed in this run (``mutants.rst``, section 7).

The BIST power and IR run takes the window of the same bench's ``bist``
run (14,977 to 17,517 ns). It passed both checks with 85.42 mW and a drop
of 1.741% (12.19 mV), so the workload (90.16 mW, 1.760%) stays the heavier
case for drop.

.. code-block:: text

   PASS  power        5 of 5 items passed, 346 s    (85.42 mW)
   PASS  ir           2 of 2 items passed, 509 s    (1.741%, 12.19 mV)
   SIGNOFF PARTIAL sre-1ghz-bist (not signed off): 2 passed

The layout is the flow's and the same in the clean clone and the working
checkout (the ECO stage's figures, the cell count and the port registers'
arrivals agree). Its figures against the first layout's and the first
closing run's are given below.

======================================  ==================  ==================  ==================
Figure                                  First layout        Repaired, b51720d   Repaired, e228d89
======================================  ==================  ==================  ==================
Standard cells, synthesized             48,755              50,326              50,326
Cells after the ECO stage               57,747              58,921              59,018
Setup at SS, sign-off                   +36.7 ps (est.)     +28.5 ps (est.)     +35.3 ps (est.)
Hold at FF, sign-off                    +2.6 ps (est.)      +2.3 ps (est.)      +3.3 ps (est.)
Macro input setup at SS                 +56.7 ps (est.)     +71.5 ps (est.)     +31.3 ps (est.)
Port registers of ``clk``, slow corner  not recorded        254.5 to 309.3 ps   254.4 to 274.9 ps
(``make clock-ports``)                                      (mean 275.2)        (mean 266.8)
Port skew, sign-off's figure            not recorded        35.4 ps             17.6 ps
Power, workload and BIST                90.33, 85.82 mW     90.11, 85.43 mW     90.16, 85.42 mW
Static drop, worse rail                 1.780%, VSS (est.)  1.760%, VSS (est.)  1.760%, VSS (est.)
SLVT share of instances                 1.7%                1.2%                1.1%
Scan chains                             16, 809 to 810      16, 811 to 812      16, 811 to 812
Scan wire share                         3.09%               3.00%               3.01%
Hold cells                              3,050               2,657               2,736
Spare cluster reach                     17.63 um, 52        17.77 um, 53        17.71 um, 53
Lines and branches covered              98.49%, 96.42%      98.70%, 96.72%      98.70%, 96.72%
======================================  ==================  ==================  ==================

Setup is worst on the port path from ``ha_tx_ready`` (610 ps in) to the
enable of the clock gate of the transmit queue's entry 1, +35.3 ps in
every functional mode. Hold is worst at the fast corner, +3.3 ps, on a
scan input of the read data register of ``u_coalesce.u_rec2``. The
macros whose buffers hang on the resized nets are clocked earlier than in
the first closing run, so the worst macro input setup (``make
rel2-macro-inputs``) falls from +71.5 to +31.3 ps, at the ``ce_in`` pin of
``u_coalesce.u_rec3``.

``make handoff`` then passed in the same clone (exit status 0, 3
minutes). Every view was built and read back, the 312 timing arcs of the
views lie within 10 ps of flat timing, the 16 chains were followed in the
routed netlist and the TAP list reads IDCODE 32'h8C5E_0001.

The CI command, ``bash .ci/run`` in a clean clone of commit ``e228d89``
with an empty build folder and an empty ``HOME``, ended with exit status 0
in 24 minutes.

4.2 The port registers' skew
----------------------------

The first closing run, ``make signoff SIGNOFF_ARGS=--record`` in a clean
clone of commit ``b51720d``, ended after 114 minutes with exit status 2.
Sign-off passed (the figures of the table above), the BIST power and IR
run passed, ``make handoff`` passed in the same clone and the CI command
in another, but one own check failed: ``make clock-ports``. At the slow
corner 171 port registers of ``clk`` lay more than 30 ps after the mean
arrival of 275.2 ps, up to 34.0 ps, against the specification's 30 ps
(section 11.6): the 64 ingress event registers at the west edge, the 106
flops of the ``ha_tx`` output register at the east edge, and
``send_waiting``. At the fast corner every port register was within 20.2
ps, and sign-off's port budgets, slack and clock checks passed.

Each late register's clock path was traced on the routed database. All
171 lie below two tree buffers, both ``BUFx4``, whose nets also took macro
clock buffers after the tree was balanced: five ``BUFx8`` on one and two
on the other (section 11.7 of the specification hangs each macro's buffer
one level above its nearest leaf). The buffers below those two nets saw
their input 23 to 30 ps after those of their peers, and the leaf buffers
below them up to 50 ps after the earliest leaf. At the tree stage the added load put the registers below the two
nets 43.6 and 37.7 ps later than the tree builder had balanced them
(placement estimate).

The tree stage now sizes the driver of each net that takes macro clock
buffers (``flow/cts.tcl``, with ``cts(macro_driver_restore)`` set in
release 2.0's settings only, so that releases 1.0 to 1.3 lay out as
before). With the macro buffers off, it takes the mean late arrival at the
slow corner of the registers below the net. It then tries each of the
tree's buffers as the driver with them on, and keeps the one that comes
closest. The tree stage's log of the rebuilt layout:

.. code-block:: text

   cts: clkbuf_4_7__f_clk BUFx4_ASAP7_75t_L -> BUFx16f_ASAP7_75t_L: 318 registers at 295.8 ps before the macros, 339.4 with them, 298.6 resized
   cts: clkbuf_leaf_1_clk BUFx12_ASAP7_75t_L -> BUFx16f_ASAP7_75t_L: 799 registers at 299.9 ps before the macros, 307.5 with them, 296.7 resized
   cts: clkbuf_leaf_5_clk BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_L: 552 registers at 298.2 ps before the macros, 302.0 with them, 302.0 resized
   cts: clkbuf_4_11__f_clk BUFx4_ASAP7_75t_L -> BUFx16f_ASAP7_75t_L: 420 registers at 296.1 ps before the macros, 333.8 with them, 299.1 resized

On the routed layout the port registers of ``clk`` then lie within 12.4 ps
of their mean at the slow corner and within 9.5 ps at the fast corner.
Nothing else in the flow changed, and the placement is the same.

5. Not checked
==============

- The header drop on a stall compares the header's fields with the
  receiver's registered a cycle late, and its timing is judged on the
  routed layout only.
- A cut request whose copy in the core half goes metastable at the first
  ``clk`` edge of a fabric reset can be performed twice. The bundle is held,
  so the second access is the same transfer, and no run or proof covers
  the repeat.
- A header already offered on ``ha_tx`` when a peer restart is taken leaves
  without the answer. ``ha_tx_valid`` must hold until the transfer, so the
  answer follows on the replay's first message.
