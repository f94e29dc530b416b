..
   ===========================================================================
   design_review.rst : findings against the plan and their cover
   ===========================================================================

=====================================
Crewkerne-SRE design review record
=====================================

1. Findings
===========

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Each finding below was shown by a failing
case, the plan was corrected, and the corrected rule is the one in the design
specification. The table gives the case, its severity, the fix and the test
or run that covers it. Bench runs are named by their ``+test`` argument.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Either side restarts while the other has messages outstanding; the
       restarted receiver no longer expects the replayed sequences and the
       link stops. A lost restart was never repeated.
     - serious
     - Restart exchange of specification section 7.5
     - Link model (both sides restarting); bench ``restart``
   * - DR-2
     - A full window whose only acknowledgement is corrupted: replays are
       dropped as duplicates and never acknowledged again.
     - serious
     - Duplicates answered with the current acknowledgement; acknowledgement
       repeated on a timer
     - Link model (acknowledgement loss); bench ``link_errors``
   * - DR-3
     - ``rst_n`` with live events: the window leaves reset empty and applies
       a record for a live session.
     - serious
     - Resync state after reset, left through the live count (see DR-17)
     - Bench ``ordering``
   * - DR-4
     - BIST from AHB after traffic zeroes the macros and the timeout replays
       zero records with a fresh CRC.
     - serious
     - A BIST run is an engine restart; start accepted only while disabled
     - Bench ``bist``
   * - DR-5
     - A short ``rst_n`` during an AHB write performs the write while the bus
       sees ERROR; a stale acknowledgement completes the next access.
     - serious
     - Bridge rules of specification section 9.2. The case was still
       reached at the specified clocks in releases 1.0 to 1.2, and release
       1.3 gives the fabric half its own synchronizer of the core reset
       (DR-35)
     - Bench ``resets``; bridge proof of rules B1 to B4 (``make
       bridge-proof``, ``runs/bridge_proof.rst``), seen to fail on the
       RTL of release 1.2 (``make bridge-proof-1-2-fails``); directed case
       ``test=bridge_reset`` of the release 1.3 bench
   * - DR-6
     - 64 outstanding full messages need 640 flits in a 512-flit window.
     - serious
     - Only records are stored (512 records for 64 messages of 8), headers
       and CRC rebuilt at each send
     - Link model (window bound); bench ``link_errors`` (window full)
   * - DR-7
     - A record offered with ``upd_ready`` low is applied after a matching
       push arrives; pushes next to an offer are missed.
     - serious
     - Head and offered record compared every cycle with the window and the
       registered push; ``upd_valid`` gated by that compare
     - Bench ``ordering``
   * - DR-8
     - A session updated every two cycles never ages and its set is always
       held, so it is never sent.
     - serious
     - Age set only when an entry turns dirty; hand-off at write
     - Pipeline model; bench ``coalesce``
   * - DR-9
     - Sweeping all tags caps the drain below 0.75 records per cycle.
     - serious
     - Dirty and age copy in flops; one record read and one tag write per
       drained entry
     - Bench ``workload`` figures ``sync_records_per_cycle`` and
       ``ingress_events_per_cycle``
   * - DR-10
     - A held apply fills the queue, ``ha_rx_ready`` falls and
       acknowledgements stop in both directions.
     - serious
     - ``ha_rx`` always ready outside reset; a message that does not fit is
       discarded and replayed
     - Link model; bench ``backpressure``
   * - DR-11
     - A one-record message after a full one reaches the port 10 cycles after
       its CRC flit.
     - serious
     - CRC pacing by the previous message's record count
     - Bench ``workload`` figure ``last_flit_to_update_cycles``
   * - DR-12
     - Four dirty ways stall ingress while the drain may not touch the held
       set.
     - moderate
     - Eviction of the oldest dirty way into the staging FIFO
     - Pipeline model; bench ``coalesce``
   * - DR-13
     - Static IR drop of 3% to 4% with a light mesh against the 2.4% limit.
     - serious
     - M8 and M9 mesh sized from an IR run on the placed design
     - IR run at placement (runs/ record); sign-off ``ir`` on the workload
       and on concurrent BIST (``signoff/sre_bist.toml``)
   * - DR-14
     - ``ORD_DEPTH`` at 96 cannot reach 50,000 cells, and the count had no
       stated netlist.
     - moderate
     - Count defined on the synthesized netlist; planned size corrected if
       off
     - First synthesis record in runs/
   * - DR-15
     - Macro clock to output budgeted at 240 ps, 65 to 87 ps optimistic at SS.
     - moderate
     - 330 ps at SS and 165 ps hold at FF; macro outputs registered
     - Placed timing of the first trial (typical-only macro model, estimate)

2. Second review
================

A second reading of the plan and the requirements gave the cases below. Each
held for the plan as written.

.. list-table:: Second review findings
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-16
     - Delete, create, delete on a session that was already sent: the second
       delete cancels the create and the peer keeps the session.
     - serious
     - ``reissue`` tag bit set by a create over a clean, updated or
       pending-delete entry; a delete then leaves a pending delete
     - Pipeline model; bench ``coalesce``
   * - DR-17
     - After ``rst_n`` under steady traffic ``ord_empty`` never rises, so
       applies never resume and the peer's window fills.
     - serious
     - ``ord_empty`` replaced by the live count ``ord_count``, loaded into the
       overflow count on leaving resync
     - Bench ``ordering``
   * - DR-18
     - A bit error turns a header's acknowledgement 12 into 14 and the sender
       frees a message that the peer never received.
     - serious
     - A header's acknowledgement and NAK fields are used only after its CRC
       passes
     - Link model (corrupt header); bench ``link_errors``
   * - DR-19
     - Two busy peers deadlock when ``ord_pop`` waits for ``ev_ready`` and
       each apply waits for a pop.
     - serious
     - Interface rule: ``ord_pop`` never waits for ``ev_ready``
     - Bench ``backpressure`` (pops independent of ``ev_ready``)
   * - DR-20
     - With TCK stopped, ``trst_n`` clears only the synchronizers; the TAP can
       hold a start request and run BIST unasked.
     - serious
     - TAP state, instruction register and request cleared asynchronously by
       ``trst_n``, with a scan multiplexer before each
     - Bench ``resets`` (``trst_n`` with TCK stopped)
   * - DR-21
     - A hot session keeps its set held, so an aged delete of another session
       in the set is never drained.
     - serious
     - At an event's write, another aged way of the set is handed to the
       staging FIFO and written clean
     - Pipeline model; bench ``coalesce``
   * - DR-22
     - One side restarts twice within one round trip. An answer to the first
       restart, still in the link, matches the second. The side takes a
       record that the peer had freed, the session returns to an older state
       and the link stops on a sequence that the peer no longer holds.
     - serious
     - Quiet time of ``RETX_TIMEOUT`` cycles after reset, in which the side
       sends nothing and drops every message (specification section 7.5)
     - Link model (``link_design``); bench ``restart_twice``, also a case of
       ``restart``

3. Release 1.1 review
=====================

The findings below concern the release 1.1 change, which lets the TAP start
BIST whatever ``CTRL.ENABLE`` holds. Each names the case that shows it, the
fix, and the test or run that covers the fix. The resulting rules are those
of the specification, section 8.2, and the interface document, section 7.
The results of the runs named here are recorded in ``runs/release_1_1.rst``.

.. list-table:: Release 1.1 review findings
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-23
     - After power-on the tester raises the MBIST_CTRL request while
       ``rst_n`` is low or before ``clk`` runs. The core leaves reset with
       the request already high, so no run starts, and MBIST_STATUS reads
       BUSY, DONE and REFUSED all 0, as if the run had not yet begun. In
       release 1.0 the AHB write that cleared ENABLE forced the order.
     - serious
     - One status read after Update-DR; with neither BUSY nor DONE set, the
       request is shifted to 0 and to 1 again (interface section 7.3)
     - Bench ``bist_tap_only`` (``hsel`` low throughout, request raised
       while ``rst_n`` is low, then the retry); gate-level ``bist_tap_only``
       on the ECO's routed netlist
   * - DR-24
     - With the ENABLE clear deleted, the TAP-only run and a mid-traffic run
       that checks only that traffic resumes still pass, so the clear is
       untested. The release 1.0 bench expects a TAP start while enabled to
       be refused, so its ``bist`` and ``resets`` runs fail on release 1.1.
     - moderate
     - After a run started with ENABLE at 1 the bench reads ``CTRL`` = 0 and
       checks ``ev_ready`` low until ENABLE is written 1; the refusal checks
       are replaced by checks of the accepted run
     - Bench ``bist``, ``resets``, ``bist_tap_traffic`` and
       ``bist_same_cycle`` of release 1.1; ``make eco-bench-fails`` (a copy
       without the ENABLE clear fails ``bist``, ``resets`` and
       ``bist_tap_traffic``)
   * - DR-25
     - The routed database has fill and decap cells in every free site, so
       the ECO's new cells cannot be legalized, and an upsizing repair moves
       neighbours, which the frozen placement check fails.
     - moderate
     - Fill and decap removed only in a window around the changed logic, new
       cells placed there with every other cell fixed, the window filled
       again. Cells that the local repair pushes aside are put back before
       the new cells are legalized.
     - ECO stage log (23 cells moved by the repair, none after they are put
       back); frozen check of the ECO sign-off run (``signoff/sre_eco1.toml``)
   * - DR-26
     - A TAP start is accepted in cycle t with ENABLE at 1. BUSY is set in
       t+1, but the ingress ready was loaded from ENABLE in t and the
       datapath reset comes only in t+2, so an event is accepted in t+1,
       during the run, and then discarded.
     - moderate
     - The accept clears the ingress ready in its own cycle, so ``ev_ready``
       is low from t+1 (specification section 8.2)
     - Bench ``bist_tap_traffic`` (``ev_ready`` checked in every cycle from
       the accept)

4. Release 1.2 review
=====================

The findings below concern release 1.2, which adds the revision field and
the spare cells. Each names the case that shows it, the fix, and the test or
run that covers the fix. The resulting rules are those of the specification,
sections 9.4 and 11.11, and of the integration notes, section 9. The
metal-only rehearsal is revision 3, made on a copy of the routed database of
release 1.2.

.. list-table:: Release 1.2 review findings
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-27
     - About 50 spare flops with their clock on a tie. Sign-off's frozen
       clock-tree item counts every cell with a clock pin, so each spare
       flop reads as added. The layout checks take a plain flop for one
       that scan insertion missed.
     - serious
     - Spare flops under ``[frozen] except`` with their reason; the layout
       checks count ``spare_*`` flops apart and still fail on a design flop
       left unswapped
     - Sign-off of release 1.2 (``signoff/sre_eco2.toml``, frozen
       ``clock_tree`` with the spare flops under ``except``); the layout
       checks on 1.2 and their failing case with one design flop unswapped
   * - DR-28
     - The revision is a constant in the IDCODE capture. Bits 31 to 29
       capture 0 for every instruction, so synthesis leaves no gate to
       rewire, and a netlist with dangling ties passes equivalence.
     - serious
     - Revision bits from the kept tie cells of ``sre_revision``; the ECO
       copies the new capture and read cones from the patched synthesis
     - Equivalence of 1.2's netlist with the patched RTL's synthesis in
       sign-off; the rehearsal's metal-only change of bit 0
       (``signoff/sre_eco2_metal.toml``)
   * - DR-29
     - A square grid of 28 um pitch leaves points 28 um from a cluster, and
       grid points on macros leave channel registers out of reach. A
       cluster in one 10 um row does not fit the 8 um channel rows.
     - serious
     - Clusters placed from register positions, each packed into the fill
       nearest its site (two rows where fill runs are long); twelve cells,
       not thirteen
     - Spare-reach script (``scripts/check_spare_reach.py``, ``make
       spare-reach``) on 1.2, and ``make spare-reach-fails`` on 1.1's
       layout
   * - DR-30
     - A correct move of one revision bit reads one cell added and one
       removed, because the netlist lists only cells with a connected pin,
       so a goal of none fails. An old gate with its inputs cut floats.
     - serious
     - No cell change shown by ``base_layers`` and ``placement``; goals of
       one added and one removed with the reason; a replaced gate keeps
       its inputs and loses only its output
     - Rehearsal sign-off: frozen ``base_layers`` and ``placement``, goals
       of one cell added, one removed, none resized
   * - DR-31
     - The rehearsal checked against 1.2's synthesis, design file and
       bench. Equivalence and the RTL check see another next state of the
       version bit, and gate simulation fails the IDCODE test.
     - serious
     - The rehearsal has its own RTL and bench patches (revision 3), design
       file and synthesis
     - Rehearsal sign-off with its own design JSON and synthesis (revision
       3); 1.2's bench run on the rehearsal netlist, seen to fail (``make
       eco2m-gate-fails``)
   * - DR-32
     - ``dont_touch`` is stored in the database, so the rehearsal's first
       rewiring of a spare or a tie stops on it. Clearing every flag before
       the database is written leaves no protection.
     - moderate
     - Spares and ties kept out of repair by name while the stage runs; no
       flag written
     - The rehearsal stage ``flow/eco2_metal.tcl`` rewiring a tie and a
       spare with no flag in the database
   * - DR-33
     - The router also reroutes neighbours and clock trunks. Freezing only
       M8 and M9, which carry no signal, checks nothing, and a moved clock
       arrival can take the +2.2 ps of hold at the fast corner with no
       hold buffer allowed.
     - moderate
     - Only the changed nets rerouted, every other net held; the highest
       layer fixed first and every layer above it listed under ``layers``
     - Rehearsal sign-off's frozen layers (V4 and above) and hold at the
       fast corner
   * - DR-34
     - ``ID`` reads 0x5352_4501 while IDCODE reads revision 2, and no metal
       revision can change ``ID``, so field software cannot see a metal
       fix.
     - moderate
     - The low byte of ``ID`` reads the same four revision bits,
       zero-extended (0x5352_4502 in release 1.2)
     - Bench reads of ``ID`` over AHB-Lite on RTL and the routed netlist of
       1.2 (revision 2), and the rehearsal's gate simulation (revision 3)

The results of the runs named here are recorded in ``runs/release_1_2.rst``,
``runs/eco2.rst`` and ``runs/eco2_metal.rst``.

5. Release 1.3 review
=====================

The findings below concern release 1.3, which fixes the bridge's behaviour
at a core reset (DR-5). The change was first planned as a metal-only
revision in which the core half re-armed on a level echoed back by the
fabric half, and DR-35 showed that no such design can work. Each finding
names the case that shows it, the fix, and the test or run that covers the
fix. The resulting rules are those of the specification, sections 9.2 and
11.11, and of the integration notes, section 9.

.. list-table:: Release 1.3 review findings
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-35
     - With ``hclk`` at 4.0 ns, a second short core reset comes just before
       the fabric half clears its record of having seen the core not
       ready. The core re-arms at once on the old echo, the fabric launches
       on the old ready level and answers ERROR, and the core performs the
       write, which is the fault of releases 1.0 to 1.2 again. At 2.0 ns
       the same window opens once the two crossings take more than 0.22 ns
       together. Waiting for a fresh echo instead deadlocks every access
       after a reset longer than three ``hclk`` cycles. The core's levels
       return to the same value at every reset, so no echoed level can
       tell old evidence from new.
     - serious
     - The fabric half learns of the core reset itself, through an
       ``hclk`` reset synchronizer of the core reset input, asserted
       asynchronously and held inactive in test mode, which forces its view
       of the core to not ready and clears its copies of the core's levels.
       No spare flop has an asynchronous clear, so release 1.3 is a
       functional ECO on release 1.2
     - Bridge proof of B1 to B4 with ``hclk`` at 2.0, 1.0 and 4.0 ns
       (``make bridge-proof``), seen to fail on the RTL of release 1.2
       (``make bridge-proof-1-2-fails``); directed case ``test=bridge_reset``
       from its trace, failing on the RTL of release 1.2 and passing on
       the RTL and routed netlist of release 1.3
   * - DR-36
     - The metal-only procedure joined a spare flop to the nearest leaf net
       of its domain. Near the bridge that can be the request bundle's
       gated clock, which pulses only at address phases and launches, and
       near the registers the counter gates stop ``clk`` while the counters
       are idle, so the flop never updates. Function and equivalence both
       fail.
     - moderate
     - A spare flop, or any new flop of an ECO, joins the nearest ungated
       leaf of its domain unless its RTL gates it, and the record names the
       leaf
     - Equivalence of the ECO netlist of release 1.3 with the patched
       RTL's synthesis in its sign-off (``signoff/sre_eco3.toml``); the leaf of
       the four new flops named in the ECO record (``runs/eco3.rst``)
   * - DR-37
     - The spare-reach script counts a cluster only while every cell is
       still on its tie. A metal-only fix that takes spare flops from the
       clusters round the bridge, about 17 um apart, leaves some registers
       more than 20 um from a complete cluster, so the check fails on every
       metal-only revision by construction.
     - moderate
     - The 20 um rule holds for a release that changes base layers; a
       metal-only revision lists the spares that it used and the reach that
       remains. Release 1.3 uses no spare and is held to the rule
     - ``make spare-reach`` on the layout of release 1.3; the rule's
       wording in specification section 11.11 and integration notes
       section 9.2
   * - DR-38
     - Found by the bridge proof on the first RTL of release 1.3. A request
       cut by a fabric reset stays high in the core's request synchronizer
       for a few ``clk`` edges. With ``hclk`` at 1.0 ns the core performed
       it after the reset and its acknowledgement ended the fabric's next
       write with OKAY before the core saw that write. With ``hclk`` at
       4.0 ns and the core's copy released from ``hresetn`` itself, the
       core performed the cut request a second time.
     - serious
     - The core half gets its own ``clk`` reset synchronizer of the fabric's
       synchronized reset, which clears its request copy and
       acknowledgement while asserted and releases only after an ``hclk``
       edge has cleared the request (specification section 9.2)
     - Bridge proof of B1 to B3 with ``hclk`` at 1.0, 2.0 and 4.0 ns
       (``make bridge-proof``), which failed on both earlier forms of the
       RTL

The results of the runs named here are recorded in
``runs/bridge_proof.rst`` and ``runs/release_1_3.rst``.

6. Release 2.0 review
=====================

The findings below concern release 2.0, the 1.0 GHz grade of release 1.3,
which is built again from the RTL on new base layers and keeps the outline
and pins of release 1.3. Each finding names the case that shows it, the
fix, and the test or run that covers the fix. The resulting rules are
those of the specification, sections 12 and 14, of the interface document,
sections 5.4 and 6.2, and of the integration notes, sections 2.3, 4.3 and
9.

.. list-table:: Release 2.0 review findings
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-39
     - The grid plan took its drop from an early run (81.55 and 92.70 mW)
       and named VDD, but the closing run of release 1.3 has VSS as the
       worse rail in both cases (workload 2.159%, BIST 2.202%). Scaled to
       1.0 GHz with leakage held, VSS reaches about 2.40% for the workload
       and 2.44% for BIST before any upsizing. The M8 and M9 mesh (1.6 um
       straps on 5.4 and 5.2 um pitches) is already at its least spacing,
       so it has no room left, and a full BIST fix alone still leaves the
       workload at the limit.
     - serious
     - Drop taken per rail from the closing run of release 1.3. The grid
       is sized from the drop map of the first placed design of 2.0, on
       both rails and in both cases, for at most 2.2%, with added metal in
       M5 and M6 straps and their via stacks at the worst points, and a
       global route of the placed design is checked for overflow before
       routing (specification section 14.3)
     - Sign-off ``ir`` of the workload and of concurrent BIST on the
       layout of 2.0 (``make signoff``, ``make signoff-rel2-bist``); the
       drop map and grid in ``runs/rel2_grid.rst``; the global-route
       overflow check before routing (``make rel2-groute``)
   * - DR-40
     - The plan named only the ordering window and apply arrays, but
       eleven more clock gates hold the datapath reset in their enables
       (coalesce event and write, drain, drain stage, drain age groups,
       packer buffers, TX queue entries, receive flit and record). The two
       named arrays account for 4.7 mW of the 11.3 mW by which the logic
       of BIST exceeds the workload's.
     - moderate
     - The 148 clock gates of the datapath open on a registered reset edge
       in place of the datapath reset, at every edge of a core reset and at
       the first edge alone of the datapath reset of a BIST run, which
       clears every gated register (specification section 14.2); BIST
       power is given against the workload's
     - BIST power of 2.0 against the breakdown of release 1.3
       (``runs/rel2_power.rst``); the four-state reset run (``make
       rel2-reset-x``); bench ``resets``, ``restart`` and
       ``restart_twice`` (``make rel2-bench``)
   * - DR-41
     - The sizing rule would move ``ORD_DEPTH`` to 92 once synthesis at
       1.0 GHz adds about 200 cells (92 gave 49,690 cells and 96 gave
       50,080). The locked bench reads the depth from ``PARAMS`` and would
       pass a shallower window, which stalls applies more often on hot
       sessions.
     - moderate
     - ``ORD_DEPTH`` stays 96, and the cell count is reported as
       synthesized (specification section 12.1)
     - ``PARAMS`` read in bench ``registers`` on 2.0 (``make
       rel2-bench``); the synthesis record (``runs/rel2_trial.rst``)
   * - DR-42
     - The plan allowed a ready input to be taken into a register. That
       breaks valid/ready on the ports that the block sends on. The TX
       queue cannot hold or advance its flit on the previous cycle's
       ``ha_tx_ready``, and the peer model flags a valid that falls, or a
       flit that changes, before it is accepted.
     - moderate
     - Ready inputs act in the cycle in which they are sampled. A path
       that must be shortened loses logic (an entry written on every push,
       the write index advanced only on a push that is taken) and is never
       registered (specification section 14.2)
     - The locked bench and its peer model checks on the RTL and routed
       netlist of 2.0 (``make rel2-bench``, ``make rel2-bench-gate``); the
       timing report of the ready-input paths at 1.000 ns, which closed
       without an RTL change (``runs/rel2_trial.rst``)
   * - DR-43
     - The specification holds 0.8 records per cycle for a round trip
       under 500 cycles, which was 555 ns at 900 MHz and is 500 ns at
       1.0 GHz. A link sized in nanoseconds for the 900 MHz grade can miss
       the rate with release 2.0.
     - moderate
     - The integration notes give the round-trip limit of each grade in
       nanoseconds (section 4.3). ``RETX_TIMEOUT`` at 1,024 cycles still
       covers it
     - Integration notes section 4.3; bench ``workload`` at 1.0 GHz
       (``make rel2-bench``)
   * - DR-44
     - One spare flop with an asynchronous clear per cluster cannot build
       a fix like that of release 1.3, which needed four such flops. The
       kit's set-and-clear flop also needs its set pin held high, and the
       clusters carry only tie-low cells.
     - moderate
     - Two set-and-clear flops ``DFFASRHQNx1`` per cluster with a
       ``TIEHIx1`` for their set pins, so that a two-flop reset
       synchronizer can be built in metal near any register. The record
       states the spare flops and gates within reach of the bridge
       (integration notes section 9.4)
     - Spare-reach run on 2.0 (``make rel2-spare-reach``); equivalence in
       the sign-off of 2.0 with the spare flops under ``except``
   * - DR-45
     - At exactly 2:1 the bench's fixed clock start times put every
       ``hclk`` edge 0.558 ns after a ``clk`` edge, so the gate-level
       crossing runs see one phase only. At 1.111 ns the phase walked
       through all values.
     - moderate
     - The crossings of this grade rest on the bridge proof with ``hclk``
       at 20 units against ``clk`` at 10 (besides 18, 9 and 36), the
       ``resets`` run with its random phases, and added bench runs at
       several ``hclk`` offsets in a file of their own
     - Bridge proof at 20 units (``make rel2-bridge-proof``); bench
       ``resets`` (``make rel2-bench``); the offset runs (``make
       rel2-bench-offsets``)
   * - DR-46
     - Both grades stay in service. Revision 4 for release 2.0 would
       collide with the next metal-only revision of the 900 MHz grade, and
       software could not tell the grade from the revision.
     - moderate
     - One allocation of the revision field, 1 to 7 for the 900 MHz grade
       and 8 to 15 for the 1.0 GHz grade. Release 2.0 reads revision 8
       (IDCODE 32'h8C5E_0001, ``ID`` 32'h5352_4508), and the table stands
       in the integration notes, section 9.1
     - IDCODE through the TAP and ``ID`` over AHB-Lite on the RTL and
       routed netlist of 2.0 (``make rel2-bench``, ``make
       rel2-bench-gate``); the hand-off TAP list (``make handoff-rel2``)
   * - DR-47
     - The hand-off check compares the chain definitions with those of
       release 1.0. The chains of 2.0 are ordered again on its own
       layout, so the check fails by construction.
     - moderate
     - The hand-off of 2.0 compares its chain definitions with its own
       scan-inserted netlist
     - ``make handoff`` of 2.0 and its failing case (``make
       handoff-rel2-chains-fails``)
   * - DR-48
     - Macro input setup at SS has no budget. The inputs had 120 to
       580 ps of slack at 1.111 ns, which leaves about 9 ps on the
       tightest input at 1.000 ns, on typical-only views derated 10%,
       while the kit's cells are 1.4 to 1.5 times slower at SS.
     - moderate
     - Macro input setup at SS budgeted like the clock to output, 50 ps
       times 1.5 with the 10% derate (82.5 ps). The constraints of the
       1.0 GHz grade apply it as a late check derate of 1.65 on the three
       macro cells, so every macro input endpoint is held to it
       (specification section 12.3)
     - Timing record of the macro input endpoints at SS on the layout of
       2.0 (``runs/release_2_0.rst``)
   * - DR-49
     - At 1.000 ns ``tck`` (20 ns) is an exact multiple of ``clk``, and
       release 1.3's bench starts ``tck`` at 3.337 ns against ``clk`` at
       0.213 ns, so every TAP request lies 124 ps after a ``clk`` edge,
       inside the bench's TAP edge guard of 150 ps. The ``bist`` run
       measures no TAP start and fails, and sign-off then takes no
       coverage, mutants or gate-level ``bist`` run.
     - serious
     - Release 2.0's bench starts ``tck`` at 3.463 ns, 250 ps after a
       ``clk`` edge, in ``rel2/rel2_tb.patch`` beside the revision values
       (specification section 14.4). Release 1.3's start stays an own run
       at 1.000 ns, listed as a miss with its cause. The TAP runs are made
       at several ``tck`` phases against ``clk`` outside the guard
     - The 2.0 bench's ``bist`` run in the whole sign-off run of
       ``signoff/sre_1ghz.toml``; the ``tck`` phase runs on the RTL and the
       routed netlist (``make rel2-bench-tck-phases``, ``make
       rel2-bench-gate-tck-phases``); release 1.3's start, which must fail
       on the unmeasured TAP start alone (``make rel2-bench-tck-fails``)
   * - DR-50
     - ``ha_tx_valid`` and ``ha_rx_ready`` come from registers with only
       the datapath's synchronous reset, which falls one ``clk`` edge
       after the core reset, while ``ev_ready`` and ``upd_valid`` are gated
       after their registers. At the second edge after ``rst_n`` falls or
       a BIST start is accepted, a flit leaves on ``ha_tx`` and one is
       taken on ``ha_rx`` as the registers behind them take their reset.
     - serious
     - Both outputs are gated with the datapath reset after their
       registers, and the transmit queue decodes its transfer from the
       gated ``ha_tx_valid`` (specification sections 3.2 and 8.2)
     - Bench ``reset_edge_ports``, which fails on release 2.0's RTL before
       the repair (``make rel2-repair-bench``, ``make rel2-repair-fails``)
   * - DR-51
     - A header takes its fields when it is built, up to three flits and
       two read stages ahead of the port, and the receiver's timers and
       NAK and sync state act at that moment. On a stalled ``ha_tx`` the
       header can leave with an old acknowledgement, a new message can go
       ahead of the answer to a peer restart, and a NAK or ``restart``
       header can be repeated within ``ACK_PERIOD``.
     - serious
     - At most one header is built and not yet sent. The timers, NAK and
       sync state act on the header's transfer. A header not yet offered
       is dropped with its message and built again when a peer restart is
       taken, or when its fields change while the port stalls
       (specification section 7.2)
     - Bench ``restart_stalled`` and ``nak_stalled`` (``make
       rel2-repair-bench``, ``make rel2-repair-fails``)
   * - DR-52
     - An acknowledgement can free the message that the sender is
       reading from the window, and the packer can then write the message
       64 sequences on into the same words. A freed message can also start
       in the cycle before the send pointer catches up.
     - serious
     - The packer's writes wait while the sender still reads that slot,
       and no message starts while the send pointer is behind the oldest
       outstanding one (specification section 7.2)
     - Bench ``freed_stalled``, which compares every copy of a message
       with its first sending (``make rel2-repair-bench``, ``make
       rel2-repair-fails``)
   * - DR-53
     - The first ``hclk`` edge of a fabric reset clears the bridge's
       request bundle while the core half can still perform the request at
       its next ``clk`` edge, so the core can perform an access that no
       transfer issued. The crossing waiver of the bundle assumes it is
       held while the request is seen.
     - serious
     - The request bundle has no reset and is loaded only at an address
       phase and at the launch of write data (specification section 9.2,
       rule B5)
     - Bridge proof of B5 at four clock ratios and its counterexample on
       release 2.0 before the repair (``make rel2-bridge-bundle``, ``make
       rel2-bridge-bundle-fails``)
   * - DR-54
     - A core reset clears DONE and the fail map at one ``clk`` edge,
       while the TAP's synchronized DONE stays high for up to two ``tck``
       edges, so a status capture can read DONE with FAIL clear on a
       failing part.
     - serious
     - The fail map has no reset and changes only at the end of a run.
       ``BIST_STATUS`` reads it through DONE, so it still reads 0 after a
       core reset (interface document, section 6.1)
     - Bench ``bist_reset_capture`` with a stuck bit, ``rst_n`` swept
       over 1 to 40 ns before Capture-DR (``make rel2-repair-bench``,
       ``make rel2-repair-fails``)

The results of the runs named here are recorded in
``runs/rel2_trial.rst``, ``runs/rel2_grid.rst``, ``runs/rel2_power.rst``,
``runs/release_2_0.rst`` and ``runs/rel2_repair.rst``.
