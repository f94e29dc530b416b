..
   ===========================================================================
   bridge_proof.rst : bridge proof of release 1.3 against both resets
   ===========================================================================

==================================
Run record: the bridge reset proof
==================================

1. Model
========

The scope ``sre_bridge_reset_unit`` holds ``sre_ahb_bridge`` with the core
and fabric reset synchronizers wired as in ``sre_top``, the raw ``rst_n``
also on the bridge's ``core_arst_n``, a master register that changes
``hwdata`` only after an edge with ``hreadyout`` high, and the read-data
register of ``sre_regs`` (loaded at a read, cleared by the core reset,
otherwise held), fed by a free value that stands for the addressed
register. With ``RELEASE_1_2`` defined the port is left out, so the same
scope reads release 1.2's bridge. Both clocks are modelled in time as in
the mutant 21 proof (mutant record, section 2.2), so that a solver step is
an instant at which ``clk`` or ``hclk`` rises, or both. The assumptions are
listed below, and nothing else is assumed.

=================================================  ===========================
Assumption                                         Reason
=================================================  ===========================
Time is counted in units of 1/9 ns                 900 MHz and 500 MHz are
                                                   exactly 10 and 18 units
``clk`` rises on a grid of 10 units and ``hclk``   The clocks are asynchronous
on a grid of 18, 9 or 36 units (the parameter
``HclkPeriod``), each from a free phase
Each edge lies up to 1 unit off its grid point,    Above the clock
chosen anew for every edge                         uncertainty, and edges
                                                   closer than 2 units come in
                                                   either order or together
The ``hclk`` grid may slip by 1 unit once in 16    Drift of two free-running
of its periods                                     sources
Every input, both resets included, is free at      Any point between two edges
every step and changes just before its edges       acts as the step after it
``scan_en`` and ``test_mode`` are held at 0        Functional mode
Every flop starts at zero, and ``rst_n`` and       Power-on reset
``hresetn`` are held low until each clock has
risen four times
The clock gate loads its flops at each rising      The latch-based gate
edge while enabled
=================================================  ===========================

A transfer opens at the ``hclk`` edge that takes its address phase
(``hsel``, ``htrans[1]``, ``hready`` and ``hreadyout`` high, ``hresetn``
high) and ends at the first later ``hclk`` edge with ``hreadyout`` high,
with ``hresp`` as its response. A fabric reset cuts an open transfer off
with no response, because the master is reset with the fabric. A perform is
``reg_valid`` high at a ``clk`` edge outside the synchronized core reset.
The proof top (``tests/cases/bridge/bridge_proof.sv``) matches each perform
to the open transfer. The one exception is a transfer cut off by a fabric
reset before it was performed, which the core may still perform once, as a
read or at the transfer's address, until the next transfer opens or the
core resets.

2. Properties
=============

The assertions are listed below. A core reset here is ``rst_n`` low at a
step. B4 is checked only with ``AccessTimes`` set, at 18 units, where cycles
are counted from the address phase as the bench counts them.

=====================  =========================================================
Assertion              Holds
=====================  =========================================================
``b1_no_effect``       A transfer ended with ERROR has no perform that a core
                       reset did not follow before its last edge
``b2_performed``       A transfer ended with OKAY was performed after its
                       address phase and the last core reset before
                       ``hreadyout`` rose
``b2_read_data``       A read ended with OKAY returns the value that the core
                       read at its perform
``b3_open``            No perform while no transfer is open
``b3_unanswered``      No perform after ``hreadyout`` rose for the transfer
``b3_once``            No second perform of a transfer
``b3_bundle``          A perform carries the transfer's address and direction
``b3_data``            A write perform carries the transfer's write data
``b3_late_once``,      A transfer cut off by a fabric reset is performed at most
``b3_late_bundle``     once, as a read or at its own address
``b4_okay_length``     OKAY in 6 to 12 cycles
``b4_refused``         Wrong size, or ``rst_n`` low, at the address phase:
                       ERROR in 3 cycles
``b4_interrupted``     A core reset before the response: ERROR
``b4_longest``         Every transfer ends within 12 cycles unless a fabric
                       reset cuts it off
``b4_no_wait``         A transfer interrupted by a core reset ends within 4
                       ``hclk`` edges of it, however long the reset lasts
``b4_served``          A word access whose address phase comes 6 or more
                       ``hclk`` edges after both resets were last low, with no
                       core reset before its response, ends with OKAY
=====================  =========================================================

3. Results
==========

Each run is a make target of ``eco/eco3_proof.mk``, on the RTL of
``make eco2-src`` or ``make eco3-src``, one thread each, four side by side
at most. The times are the solver's wall time.

============================  ======  ==========  ====================  ==========  ========
Target                        RTL     ``hclk``    Engine                Result      Time
============================  ======  ==========  ====================  ==========  ========
``bridge-proof-1-2-fails``    1.2     18 units    bounded, 40 steps     FAIL (1)    3 s
(writes alone)                1.2     18 units    bounded, 40 steps     FAIL (1)    2 s
``bridge-proof-hclk-18``      1.3     18 units    PDR                   PASS        11 s
``bridge-proof-hclk-9``       1.3     9 units     PDR                   PASS        31 s
``bridge-proof-hclk-36``      1.3     36 units    PDR                   PASS        21 s
``bridge-access-times``       1.3     18 units    bounded, 100 steps    PASS        1,517 s
============================  ======  ==========  ====================  ==========  ========

(1) As required: ``b1_no_effect`` fails at step 26 in both searches, so
``bridge-proof-1-2-fails`` passes.

The release 1.3 rows are the runs on the final RTL patch (commit
``b1d9de8``). Two earlier forms of the patch failed the same targets, as
section 5 records.

.. code-block:: text

   [bridge_proof_hclk_18] summary: engine_0 (abc pdr) returned PASS
   [bridge_proof_hclk_9] summary:   failed assertion bridge_proof.b2_performed at bridge_proof.sv:291.7-291.39 step 29
   [bridge_proof_access_times] summary: engine_0 (abc bmc3) returned PASS

In 100 steps the clocks cover at least 610 units (34 ``hclk`` periods),
because in T units there are at most T/10 + 2 ``clk`` edges and T/18 + 2
``hclk`` edges. Power-on takes at most 78 units, so the bounded run covers
a core or fabric reset after power-on, the 6 edges of ``b4_served`` and an
access of the longest 12 cycles, with about 10 periods to spare. It proves
B4 only to that depth.

4. Release 1.2
==============

The search on release 1.2 reaches the failing case of DR-5 at the
specified clocks in 26 steps. Every transition quoted below is in the
trace that ``bridge-proof-1-2-fails`` writes as
``bridge_proof/release_1_2/trace.txt``.

A core reset from 12.667 to 13.833 ns covers an edge at 13.222 ns where
both clocks rise. The core's armed flag is cleared there, while the
fabric's ready synchronizer takes its old value, 1, and the fabric, one
edge out of its own reset, takes a write. With the stale ready level it
launches at 17.111 ns. The core leaves reset, re-arms at 19.000 ns with the
request still low in its synchronizer, and performs the write at
20.000 ns. The fabric has meanwhile seen the core's not-ready level at
19.000 ns and ends the write with ERROR at 23.222 ns. Its listing in
nanoseconds, replayed on the release 1.2 RTL in an event-driven
simulator, gives the same perform and ERROR, and on release 1.3's RTL an
ERROR in 3 cycles with no perform.

5. Earlier forms of release 1.3
===============================

The first form of the patch gave the fabric half its synchronizer of the
core reset alone. With ``hclk`` faster than ``clk`` it failed on a fabric reset
alone. The core reset is high throughout. A read of ``0x000`` is launched
at 11.889 ns. ``hresetn`` is low from 12.167 to 12.611 ns, over the
``clk`` edge of 12.444 ns where the core's request synchronizer takes the
request, 1. At 12.778 ns the fabric returns to Idle, drops the request and
clears its bundle, and it leaves its reset after 14.000 ns. The core's
synchronizer still reads 1, so at 14.778 ns, where both clocks rise, the
core performs the cleared bundle (a read of ``0x000``) for the transfer cut
off, and at the same edge the fabric takes a new write to ``0x000``. The
write launches at 16.778 ns, at the same edge at which the core's
acknowledgement of the old request reaches ``ack_sync``. At 18.000 ns the
fabric takes that acknowledgement for the write's and ends the write with
OKAY at 19.000 ns, although the core never performed it.

A bounded search of 40 steps with writes alone (a scratch copy of the run
with ``WritesOnly`` set, not a make target) fails ``b3_data`` at step 23: the
late perform writes the bundle cleared by the fabric reset (data 0) to the
address of a new write that the fabric takes at the same edge. A stale
request from before a fabric reset therefore both performs and ends a
transfer started after it, against B3 (review finding DR-38). At 18 and
36 units PDR proved B1 to B3 on that form.

The second form added the core half's ``clk`` synchronizer of the raw
``hresetn``, clearing the core's request copy and acknowledgement. It
proved at 9 and 18 units and failed ``b3_once`` and ``b3_open`` at step 49
with ``hclk`` at 36 units. A fabric reset of 0.9 ns released the core's
copy two ``clk`` edges later, while ``request_q`` was still high until the
next ``hclk`` edge, so the core performed the cut read a second time. The
final form takes the fabric's synchronized reset as the input of the
core's synchronizer. That reset releases only after an ``hclk`` edge has
cleared ``request_q``, and the three PDR runs of section 3 prove B1 to B3
on it.

6. What the model leaves out
============================

The proof covers the RTL only, in functional mode. Scan and test mode are
not modelled. The register file is represented by the bridge's outputs and
its read-data register, with a free read value, so the function of the
registers behind it is not checked. The master is the HWDATA register
alone, and ``haddr``, ``htrans``, ``hsize`` and ``hready`` are free, not
held to AHB-Lite. The write data of a transfer cut off by a fabric reset is
not checked. B4 is checked at 18 units only, and only to 100 steps. The
directed bench case from the release 1.2 trace is not part of this record.
