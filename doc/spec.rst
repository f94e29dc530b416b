..
   ===========================================================================
   spec.rst : Crewkerne-SRE design specification
   ===========================================================================

=====================================
Crewkerne-SRE design specification
=====================================

1. Design
=========

Crewkerne-SRE is the session state replication engine of a high-availability
firewall ASIC. It keeps a standby peer's session table current. Session events
from the local flow pipeline are queued, merged per session in a four-way
table, drained once they have aged, packed into sequenced messages with a
CRC-32 and sent on the HA link under a go-back-N window. Messages from the
peer are checked, acknowledged and applied to the local flow pipeline on the
update port, held back while the ordering window shows a live local event for
the same session.

The block is one flat sign-off level, ``sre``, with top module ``sre_top``,
implemented in ASAP7 at 900 MHz. The ports, record and flit formats, and
registers are specified in the interface document (Crewkerne-SRE interface).

The targets are listed below.

======================================  ================================
Target                                  Value
======================================  ================================
Core clock at SS, 0.63 V, 100 C         900 MHz (1.111 ns)
Ingress rate, events to many sessions   0.5 events per cycle
Ingress rate, events to one session     0.5 events per cycle
Sync rate, aged backlog, ingress idle   0.8 records per cycle
Apply rate                              1.0 records per cycle
CRC flit to first record on the port    at most 6 cycles
Standard cells (synthesized netlist)    about 50,000
SRAM macros                             12
BIST, all macros from TAP or AHB        under 5,000 core cycles
======================================  ================================

2. Units
========

The units are listed below in the order of the data flow, west to east.

==================  ====================  ==========================================================
Unit                Module                Function
==================  ====================  ==========================================================
Ingress             ``sre_ingress``       Edge register, 128-entry FIFO in two 128x64 two-port macros
Coalesce            ``sre_coalesce``      Four-way, 256-set table; read, merge, write back
Drain               ``sre_drain``         Finds aged dirty entries, reads them, writes them clean,
                                          and feeds the staging FIFO
Packer              ``sre_packer``        Builds messages of up to 8 records and assigns sequences
Retransmit          ``sre_retx``          Go-back-N window in two 256x128 macros, replay, TX mux,
                                          CRC, ``ha_tx`` register
Receive             ``sre_rx``            ``ha_rx`` register, CRC and sequence check, acknowledgement
                                          and NAK state, restart exchange
Apply               ``sre_apply``         16-record apply queue with commit pointer, ordering check,
                                          ``upd`` register
Ordering window     ``sre_ord_window``    ``ORD_DEPTH`` session IDs of live local events
CRC                 ``sre_crc32``         CRC-32 over one 128-bit flit per cycle
Registers           ``sre_regs``          Configuration, status and counters in the core domain
Bridge              ``sre_ahb_bridge``    AHB-Lite slave in ``hclk`` and its handshake to the core
MBIST               ``sre_mbist_ctrl``    March C- controller for all twelve collars
TAP                 ``sre_tap``           IEEE 1149.1 TAP
Wrappers            ``sre_ram_*``,        Macros with their MBIST collars, ICG cell, two-flop
                    ``sre_clock_gate``,   synchronizer, reset synchronizer
                    ``sre_sync``,
                    ``sre_reset_sync``
==================  ====================  ==========================================================

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The three clocks are mutually asynchronous. Their domains are listed below.

===========  ===========  ===========  =========================================================
Clock        Reset        Period       Contents
===========  ===========  ===========  =========================================================
``clk``      ``rst_n``    1.111 ns     Datapath units, registers and counters, MBIST controller
                                       and collars, core half of the bridge
``hclk``     ``hresetn``  2.0 ns       AHB-Lite slave and the fabric half of the bridge
``tck``      ``trst_n``   20 ns        TAP controller, instruction and data registers
===========  ===========  ===========  =========================================================

Clock uncertainty is 35 ps for setup on ``clk`` and 60 ps on ``hclk`` and
``tck``, with 10 ps for hold on all three. The TCK figure follows the fabric's
because TCK arrives from the chip TAP over the longest route.

Crossings use two-flop synchronizers (``sre_sync``) on single control bits and
four-phase handshakes for words, whose data are held stable while the request
is seen. Each crossing path is bounded by one destination period.

3.2 Resets
----------

Each reset is asserted asynchronously and released through ``sre_reset_sync``,
two flops clocked by its own domain. Every other flop of the core and fabric
domains has a synchronous reset from that synchronizer, because no ASAP7 scan
flop has an asynchronous reset. The TAP is the exception: its state,
instruction register and BIST request are cleared asynchronously by
``trst_n``, because IEEE 1149.1 requires Test-Logic-Reset without TCK edges.
Those flops take their scan data through a multiplexer in the RTL. In test
mode every reset, synchronized or asynchronous, is held inactive.

The behaviour when one domain alone is reset is this.

- ``rst_n``: the whole engine restarts. Unsent entries and unacknowledged
  messages are lost. ``ev_ready``, ``upd_valid``, ``ha_tx_valid`` and
  ``ha_rx_ready`` are low during reset. After it, the init sweep writes every
  tag word invalid in 256 cycles, with ``ev_ready`` low. The link then runs the
  restart exchange of section 7.5. The ordering window leaves reset in its
  resync state (section 6.2).
- ``hresetn``: only the AHB slave and the fabric half of the bridge reset.
  Configuration and counters keep their values. The core half returns to idle
  when it sees the request low (section 9.2).
- ``trst_n``: the TAP returns to Test-Logic-Reset with IDCODE selected and its
  BIST request cleared. A BIST run in progress continues, and its result
  stays readable.

3.3 Modes
---------

The sign-off modes are listed below.

===========  =======================  ===================================================
Mode         Clocks                   Held by case analysis
===========  =======================  ===================================================
``func``     1.111, 2.0, 20 ns        ``test_mode`` = 0, ``scan_en`` = 0, collars in
                                      functional select
``bist``     1.111, 2.0, 20 ns        ``test_mode`` = 0, ``scan_en`` = 0, collars in BIST
                                      select
``capture``  1.111, 2.0, 20 ns        ``test_mode`` = 1, ``scan_en`` = 0, resets inactive
``shift``    10 ns on all three,      ``test_mode`` = 1, ``scan_en`` = 1, resets inactive
             same phase
===========  =======================  ===================================================

4. Ingress and coalesce
=======================

4.1 Ingress
-----------

The ingress unit registers ``ev_valid`` and ``ev_data`` at the edge and writes
each accepted event into a 128-entry FIFO, 64 bits in each of the two
128x64 two-port macros. It writes one event per cycle and reads one per cycle
when the coalesce unit asks. ``ev_ready`` is a register, so the FIFO lowers it
while fewer than four entries are free, to cover the cycles in which it is
already committed.

4.2 Table
---------

The table has 256 sets of four ways. Way w of set s is held in tag macro w
and record macro w at address s. The tag word is shown below.

===========  ===========  ======================================================
Bits         Field        Meaning
===========  ===========  ======================================================
[15:0]       ``tag``      ``sid[23:8]``
[16]         ``valid``    The entry holds a session
[17]         ``dirty``    The entry has a change that is not yet sent
[18]         ``pc``       Pending create
[19]         ``pd``       Pending delete
[27:20]      ``stamp``    Age epoch when the entry last turned dirty or clean
[28]         ``reissue``  A create overwrote a session that the peer may hold
[31:29]      reserved     Zero
===========  ===========  ======================================================

A dirty entry with neither ``pc`` nor ``pd`` is a pending update. A clean
valid entry has been sent. The stored record is the merged record that will be
sent, with ``op`` giving its pending state.

A copy of each entry's dirty bit and a 2-bit saturating age is kept in flops
(1,024 entries) for the drain. Every ``AGE_PERIOD`` cycles the age of each
dirty entry rises by one, up to 3, and the 8-bit epoch used for stamps rises
by one. An entry is aged when its age is 2 or more, so it is sent between one
and two periods after it turned dirty, plus the drain's scan time. Age is set
to 0 only when an entry turns from clean or invalid to dirty, so a session
updated in every event slot still ages.

4.3 Merge rules
---------------

An event hits way w when that way is valid and its tag equals ``sid[23:8]``.
The outcome of each event for each entry state is listed below. "Allocate"
takes a victim way (section 4.4).

==============  ==============================  ==============================  ==============================
Entry state     Create                          Update                          Delete
==============  ==============================  ==============================  ==============================
Miss            Allocate, pending create,       Allocate, pending update with   Allocate, pending delete
                ``reissue`` = 0                 the event's mask and fields
Clean           Pending create, ``reissue`` = 1 Pending update with the         Pending delete
                                                event's mask and fields
Pending create  Pending create, all fields      Pending create, masked fields   ``reissue`` = 0: entry
                replaced, ``reissue`` kept      replaced                        invalid (create cancelled);
                                                                                ``reissue`` = 1: pending delete
Pending update  Pending create, ``reissue`` = 1 Masked fields replaced, mask    Pending delete
                                                ORed
Pending delete  Pending create, ``reissue`` = 1 Pending update with the         Pending delete
                                                event's mask and fields
==============  ==============================  ==============================  ==============================

A create that overwrites a session the peer may hold sets ``reissue``, and a
later delete then leaves a pending delete instead of cancelling, so the peer
never keeps a session that was deleted here. A create on a miss is taken as a
new session. The flow pipeline issues a delete before it reuses a session ID,
so a session whose entry has left the table clean is never created again
without a delete in between.

An update that allocates a new entry sends only its own fields. Fields that
a record's mask does not name are zero in the stored and sent record. A pending
delete that is overwritten by an update becomes a pending update; the peer,
which has not yet seen the delete, merges the fields into the session it
holds.

4.4 Victim and eviction
-----------------------

The victim is the lowest invalid way, else the clean way with the oldest
stamp, else, when all four ways are dirty, the dirty way with the oldest stamp.
An evicted dirty entry's record goes straight to the drain's staging FIFO and
the event takes the way, so ingress stalls only while that FIFO is full. Ties
go to the lowest way. Stamp age is the 8-bit epoch minus the stamp, modulo 256.

4.5 Pipeline
------------

The coalesce pipeline takes one event every two cycles. Event n reads all four
tag and record macros of its set in cycle 2n. The macros' data are registered
at the collars in 2n+1, compare and merge happen in 2n+2, and the chosen way
is written in 2n+3.

Event n+1 reads in 2n+2, before event n's write. In its merge stage it is
compared with event n, and when the sets match, event n's merged tag and
record replace the read data of the way that event n wrote. This forwarding
stage (24-bit compare, field merge and 128-bit bypass select) closes in one
cycle.

When an event writes an entry that is aged, the write hands the merged record
to the staging FIFO and writes the entry clean. When the event's own entry is
not aged but another way of the set is dirty and aged, that way's record,
read with the set, is handed to the staging FIFO and its tag written clean in
the same cycle. At most one record is handed off per event: an eviction first,
then the event's own entry, then the lowest other aged way. This keeps a hot
set draining while events hold it in every slot. A handed-off delete writes
the entry invalid, like a drained one. A hand-off of the event's own or
another aged entry is skipped while the staging FIFO is full, and an other-way
hand-off is skipped while the drain has a transaction on that way; the entry
stays aged and is drained later. An eviction waits for a free slot.

Event n+1 is forwarded every tag word and record that event n wrote,
including a way that event n handed off and wrote clean or invalid.

5. Drain and packer
===================

5.1 Drain
---------

The drain scans the flop copy one set per cycle for dirty, aged entries. For
each it reads the record, pushes it into the staging FIFO and writes the tag
clean. The tag word is rebuilt from the record's session ID, because the tag
macro has no write mask. A drained delete writes the tag invalid.

The drain uses the odd cycles on ways that an event does not write, and both
cycles when ingress is idle. It never starts on a set that an event holds
between its read and its write. A drain transaction writes its tag in the
cycle its record arrives, two cycles after the read, together with its push
into the staging FIFO. It is abandoned, with no tag write and no push, when
an event reads the same set first or the tag port is taken; the entry stays
aged and is drained later. An event therefore never waits for the drain. The staging FIFO
holds 8 records; the drain starts an entry only when a slot is free for it.

5.2 Packer
----------

The packer takes records from the staging FIFO into messages of up to eight
records. A message closes when it holds eight records, or when it holds at
least one, the staging FIFO has been empty for four cycles, no earlier
message is still waiting to be sent, and ``ha_tx_ready`` was high in the
previous cycle. A short message thus stays open while the link is busy and
can still fill, which keeps the link at 8 records in 10 flits through a
backlog. It is admitted
to the window only when fewer than 64 messages are outstanding. Each data
message takes the next 16-bit sequence number. The packer also sends
acknowledgement messages (count 0) when the receive side asks for one and no
data message is ready to carry it (section 7.3).

6. Receive, apply and ordering window
=====================================

6.1 Apply queue
---------------

Records are written into the 16-record apply queue as they arrive and become
visible only when their message's CRC and sequence pass; the commit pointer
then moves past them. A data message whose records do not fit in the free
part of the queue, counted at its header, is discarded without an
acknowledgement and with a NAK. The queue is applied in order, one record per
cycle, while ``upd_ready`` is high and no ordering match holds the head.

From the cycle a message's CRC flit is accepted, its first record is offered
on the update port within six cycles, when the queue was empty and
``upd_ready`` is high and no ordering match holds it. The sender's CRC pacing
(section 7.2) keeps the queue empty at each commit while the update port runs
at full rate.

6.2 Ordering window
-------------------

The window holds the session IDs of the last ``ORD_DEPTH`` pushed events in
order, and a count of older live events that did not fit (the overflow count).
A push into a full window moves the oldest entry into the overflow count. A
pop decrements the overflow count when it is not zero, and otherwise removes
the oldest entry.

A record is held while its session ID matches any valid entry, or the
registered ``ord_sid`` of a push, or while the overflow count is not zero.
The record at the head of the queue and the record on the port are both
compared in every cycle.

After a core reset or a BIST run the window is in its resync state: it holds
every apply, and in its first cycle it loads ``ord_count`` into the overflow
count, because the events that were live at reset are unknown to it. It then
tracks pushes and pops as usual, so applies resume once those older events
have popped, even under steady traffic.

7. Link protocol
================

7.1 Messages
------------

Each side sends data messages of 1 to 8 records with consecutive 16-bit
sequence numbers, and acknowledgement messages with a count of 0. Sequence
numbers are compared modulo 2^16; at most 64 are outstanding, so the compare
is unambiguous. Every header carries the sender's cumulative acknowledgement
of the peer's messages (``ack``, valid when ``ackv`` is set) and, when needed,
a NAK.

7.2 Sender
----------

The window keeps the records of up to 64 outstanding messages in two 256x128
macros (512 records), with each message's sequence, count and start address in
flops. A message needs at most eight records, so a message is admitted when
fewer than 64 are outstanding, and the records always fit; the plan's flit
bound is therefore met by construction. Headers and CRC flits are rebuilt at
each send, so a replay carries the current acknowledgement.

The sender frees every message up to a good header's ``ack``. An ``ack`` or
``nak_seq`` that does not lie within the outstanding messages is ignored; a
stale acknowledgement from before a restart is then harmless. A good header
with ``nak`` set frees the messages before ``nak_seq`` and replays from
``nak_seq``, if it is outstanding. When the oldest outstanding message has
waited ``RETX_TIMEOUT`` cycles without acknowledgement progress, the sender
replays from it. Progress means that the oldest message moves; cycles in
which the MAC refuses an offered flit are not counted. A replay sends every outstanding message again in order and
then goes on with new ones.

The CRC flit of a message leaves no earlier than N cycles after the previous
message's CRC flit, where N is the previous message's record count. Full
messages are ten flits apart anyway, so this pacing does not lower the data
rate of 8 records in 10 flits.

7.3 Receiver
------------

The receiver accepts flits in every cycle outside reset. It takes a header's
``ack`` and ``nak`` fields only when that message's CRC passes, so a corrupt
header never frees or replays anything. The fields need not wait for the
sequence check or for apply space. For a good data message:

- ``seq`` equal to the expected sequence, with room in the apply queue: the
  records are committed and the expected sequence advances.
- ``seq`` older than expected (a duplicate): dropped, and answered with the
  current acknowledgement.
- ``seq`` newer than expected, or no room in the apply queue: dropped, and a
  NAK with the expected sequence is sent.

A corrupt message is dropped and answered with a NAK. One NAK is sent for each
expected sequence; it is sent again when the expected sequence advances or
``ACK_PERIOD`` passes. The receiver asks for an acknowledgement message when
it has committed messages and no data header will carry the new value, when a
duplicate arrived, and when a NAK is due. A header is also sent after
``ACK_PERIOD`` cycles without one, which repeats the acknowledgement on a
timer whether or not the peer has messages outstanding.

7.4 Rates
---------

Full messages give the data rate of 0.8 records per cycle on a link that is
always ready. A round trip shorter than 500 cycles keeps the window from
filling at that rate.

7.5 Restart exchange
--------------------

A side that leaves ``rst_n``, or finishes a BIST run, starts its sequences at
0 and sends ``restart`` in an acknowledgement message carrying its start
sequence in ``seq``, with ``ackv`` clear. It repeats that message every
``ACK_PERIOD`` cycles until the restart is answered, and sends no data
message before that. Its receiver drops every data message until it is
synchronized.

A side that receives a good ``restart`` header sets its expected sequence to
the carried ``seq``; its receiver is then synchronized. It answers with
``sync`` set and ``echo`` equal to the carried sequence on the first message
it sends: a replay of its window from the oldest unacknowledged message, or an
acknowledgement message whose ``seq`` is its next sequence when nothing is
outstanding.

While the restarted side waits for an answer, it takes a good header with
``sync`` set and ``echo`` equal to its start sequence as the answer; the
restart then ends and it may send data. If its receiver is not yet
synchronized, that message's ``seq`` becomes its expected sequence (for a
data message, the message is then checked as usual). If the receiver was
already synchronized by the peer's own restart, the expected sequence is left
unchanged and a data answer is checked as usual. Outside that wait, a
``sync`` header, matching or not, is an ordinary header.

While a side is restarting, every header it sends carries ``restart`` with
``ackv`` clear; when it also owes the peer an answer, the header carries
``sync`` and ``echo`` as well.

When both sides restart at once, each takes the other's ``restart`` as above
and answers it, so each receives a matching ``sync`` and the exchange ends.
A restart that is lost is repeated; an answer that is lost is repeated because
the restart is.

Across a restart of the receiving side, records that it committed but had not
yet acknowledged are delivered again, in order, and the contents of its apply
queue are lost. A record carries the merged state of its session, so applying
it twice leaves the session as applying it once. A message cut by a reset of
the sending side reaches the peer as a corrupt message.

One case is not covered. Every restart starts at sequence 0, so an answer to
an earlier restart of the same side that is still in the link when the side
restarts again matches the new restart. The side then takes records that the
peer had already freed, and a session can return to an older state until its
next update. It needs two restarts of one side within one round trip of the
link. A start sequence that differs from one restart to the next would close
it, which needs a register that ``rst_n`` does not clear.

8. BIST
=======

8.1 Runs
--------

The MBIST controller runs March C- on all twelve macros at once through their
collars: up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0);
up (r0). Each element takes one cycle per operation, on 256 addresses, so a
run takes about 2,600 cycles. The 128-word regfiles take part only on
addresses 0 to 127, with writes through the write port and reads through the
read port. Each collar compares read data with the expected background two
cycles after the read and keeps a sticky fail bit.

8.2 Start and status
--------------------

A start comes from ``BIST_CTRL.START`` or from the TAP's MBIST_CTRL register.
It is accepted only while ``CTRL.ENABLE`` is 0 and no run is active, and a
start refused because the engine is enabled sets ``REFUSED``. An accepted run
is an engine restart: unsent entries and unacknowledged messages are
discarded, the FIFO and the window are emptied, the init sweep runs after the
march, and the restart exchange follows. The datapath units are held in
reset for the length of the run, exactly as by ``rst_n``, while the
registers, counters and collars are not. During a run ``ev_ready``,
``upd_valid``, ``ha_tx_valid`` and ``ha_rx_ready`` are low.

9. Registers, bridge and TAP
============================

9.1 Registers
-------------

Configuration, status and counters live in the core domain, so they keep
their values through ``hresetn`` and ``trst_n``. The register map is in the
interface document, section 5.

9.2 Bridge
----------

The fabric half captures an AHB address phase and its write data, holds
``hreadyout`` low, and raises a request to the core half. The core half
performs the access, returns read data and raises an acknowledgement; the
fabric half then ends the transfer and drops its request, and the core half
drops the acknowledgement. For a read, the fabric half samples the
acknowledgement once more one ``hclk`` period after it last loaded the read
data, and answers ERROR if it has gone, because a core reset in between
clears the read data. The fabric half learns of a core reset through an
``hclk`` synchronizer and answers ERROR while it lasts. It starts a request
only after it has seen the acknowledgement low. The core half acts on a
request only after it has seen it low since its own reset ended. A reset on
either side therefore returns the bridge to idle without a phantom transfer.

9.3 TAP
-------

The TAP is a standard IEEE 1149.1 controller with the instructions of the
interface document, section 6. The MBIST_CTRL request is a level that the core
synchronizes; the core starts a run on its rising edge, seen after the
request was low since the core's reset ended. MBIST_STATUS captures the
synchronized status. DONE is set after the fail bits are final, so a capture
that sees DONE also sees the final fail bits.

10. Test
========

Full scan uses 16 chains, ordered by placement and balanced to within 2% in
length, sorted by clock domain, with a lockup latch (``DLLx1``) wherever a
chain passes from one domain to another. The six reset-synchronizer flops are
the only unscanned flops. Clock gates are ICG cells with the test enable tied
to ``scan_en``, on the coalesce and apply registers, the ordering window
entries, the message buffers and the MBIST logic.

11. Floorplan and clocking
==========================

The outline is a rectangle with height to width 1.4 to 1, so the west and east
edges, which carry 556 of the 685 pins, are the long ones. The macros stand in
columns across the north half in the order of the data flow: ingress FIFO,
ways 0 and 1, tags, ways 2 and 3, retransmit window. The south band holds the
AHB slave, the TAP, the MBIST controller and the receive pipeline. Channels
between the macro columns hold each pair of ways' collars, read registers and
compare logic. Macros keep a 2 um halo and are never rotated by 90 degrees.

Signal routing uses M1 to M7, with one third of the M7 tracks reserved for
chip buses as evenly spaced vertical blockages. M8 and M9 carry power, fed
from bumps on a 50 um pitch.

12. Sizes and margins
=====================

12.1 Sizing parameter
---------------------

``ORD_DEPTH``, the ordering window depth, is 64 as planned and may be set
between 32 and 96. It is chosen after the first synthesis to bring the
synthesized netlist nearest 50,000 standard cells, counted before scan, hold
buffers and the clock tree, without fill, tap and decap cells.

12.2 Derived figures
--------------------

The main derived figures are listed below.

==========================================  ==========================================
Figure                                      Derivation
==========================================  ==========================================
Ingress FIFO, 128 entries                   Covers a burst of 128 events at one per
                                            cycle against a drain of one per two
Window, 64 messages, 512 records            64 x 8 records; round trip under 500
                                            cycles at 0.8 records per cycle
Apply queue, 16 records                     Two full messages
Sequence numbers, 16 bits                   Unambiguous for 64 outstanding
Macro clock to output at SS, 330 ps         Typical 218 ps times 1.5, with the 10%
                                            derate for a typical-only view
Macro hold at FF, 165 ps                    Typical 218 ps times 0.76
Static IR drop limit, 2.4% at the workload  3% at 1.25 times the heavier workload
==========================================  ==========================================

13. RTL freeze
==============

The RTL under ``rtl/`` is frozen at commit ``485c9dc``, the last change that
a sign-off report called for (the bridge's capture enable, from the reset
crossing item). From then on an RTL change needs a reason from a report, a
review or a failing test, and its commit names that reason. The frozen RTL
passes every bench run, equivalence with the routed netlist and the
crossing check of the whole sign-off run recorded in ``runs/signoff_whole.rst``.
