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
implemented in ASAP7 in two speed grades, with the core clock at 900 MHz or
at 1.0 GHz. The ports, record and flit formats, and registers are specified
in the interface document (Crewkerne-SRE interface).

This specification describes release 1.3, which is revision 3 of the block,
and its 1.0 GHz grade, release 2.0. Release 1.3 gives the fabric half of
the bridge its own synchronizer of the core reset, so that a core reset
during an AHB-Lite transfer can no longer make a transfer answered ERROR
take effect (section 9.2). Nothing else in the function changes. The ports, the other registers, the modes, the clocks,
the scan chains and the macros are those of release 1.2. Release 1.3 is a
functional ECO on the routed database of release 1.2, which adds a revision
field that a metal-only revision can change (section 9.4) and spare cells
for metal-only fixes (section 11.11). Release 1.2 is in turn an ECO on the
routed database of release 1.1, in which the TAP starts BIST whatever
``CTRL.ENABLE`` holds, and release 1.1 a functional ECO on that of release
1.0, which differs from it only in the BIST start rules of section 8.2.
Releases 1.0 and 1.1 both read revision 1, and release 1.2 reads revision 2.
Releases 1.0 to 1.3 form the 900 MHz grade.

Release 2.0 is the 1.0 GHz grade of release 1.3 and reads revision 8. It
has the outline, pins and macros of release 1.3, and its function but for
five points of behaviour at resets and on the link (section 14.2). It is
built again from the RTL on new base layers, with ``clk`` at 1.000 ns at SS
(section 14). Both grades stay in service.

The targets of the two grades are listed below.

======================================  ==========================  ==========================
Target                                  Release 1.3, 900 MHz        Release 2.0, 1.0 GHz
======================================  ==========================  ==========================
Core clock at SS, 0.63 V, 100 C         900 MHz (1.111 ns)          1.0 GHz (1.000 ns)
Ingress rate, events to many sessions   0.5 events per cycle        0.5 events per cycle
Ingress rate, events to one session     0.5 events per cycle        0.5 events per cycle
Sync rate, aged backlog, ingress idle   0.8 records per cycle       0.8 records per cycle
Apply rate                              1.0 records per cycle       1.0 records per cycle
CRC flit to first record on the port    at most 6 cycles            at most 6 cycles
Standard cells (synthesized netlist)    about 50,000                as synthesized with
                                                                    ``ORD_DEPTH`` 96
SRAM macros                             12                          12
BIST, all macros from TAP or AHB        under 5,000 core cycles     under 5,000 core cycles
Revision, IDCODE [31:28] and ID [3:0]   3 (4'b0011)                 8 (4'b1000)
Register to nearest complete cluster    at most 20 um, Manhattan    at most 20 um, Manhattan
======================================  ==========================  ==========================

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
Revision            ``sre_revision``      Four kit tie cells that hold the revision field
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

===========  ===========  ================  =========================================================
Clock        Reset        Period            Contents
===========  ===========  ================  =========================================================
``clk``      ``rst_n``    1.111 ns,         Datapath units, registers and counters, MBIST controller
                          1.000 ns in 2.0   and collars, core half of the bridge
``hclk``     ``hresetn``  2.0 ns            AHB-Lite slave and the fabric half of the bridge
``tck``      ``trst_n``   20 ns             TAP controller, instruction and data registers
===========  ===========  ================  =========================================================

The 1.0 GHz grade of release 2.0 changes the period of ``clk`` alone.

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
flop has an asynchronous reset. In release 2.0 the bridge's request bundle and
the BIST fail map have no reset, so that a reset leaves them as the core or
the TAP may still read them (sections 8.2 and 9.2). The TAP is the exception: its state,
instruction register and BIST request are cleared asynchronously by
``trst_n``, because IEEE 1149.1 requires Test-Logic-Reset without TCK edges.
Those flops take their scan data through a multiplexer in the RTL. The core
reset has a second synchronizer, clocked by ``hclk``, in the fabric half of
the bridge (section 9.2). In test mode every reset, synchronized or
asynchronous, is held inactive.

The behaviour when one domain alone is reset is this.

- ``rst_n``: the whole engine restarts. Unsent entries and unacknowledged
  messages are lost. A transfer can still complete at the first ``clk``
  edge after ``rst_n`` falls. From the second edge on, ``ev_ready``,
  ``upd_valid``, ``ha_tx_valid`` and ``ha_rx_ready`` are low for the rest
  of the reset. After it, the init sweep writes every tag word invalid in
  256 cycles, with ``ev_ready`` low. The link keeps its quiet time and then
  runs the restart exchange of section 7.5. The ordering window leaves
  reset in its resync state (section 6.2). The bridge ends every AHB-Lite
  transfer with ERROR while the core reset lasts (section 9.2).
- ``hresetn``: only the AHB slave and the fabric half of the bridge reset.
  Configuration and counters keep their values. The core half returns to idle
  when it sees the request low (section 9.2).
- ``trst_n``: the TAP returns to Test-Logic-Reset with IDCODE selected and its
  BIST request cleared. A BIST run in progress continues, and its result
  stays readable.

3.3 Modes
---------

The sign-off modes are listed below. Release 2.0 has the same four modes,
with ``clk`` at 1.000 ns in ``func``, ``bist`` and ``capture``.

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

3.4 Clock points and hold budget
--------------------------------

The trees of ``clk``, ``hclk`` and ``tck`` are built for the registers
alone, with a skew bound of 30 ps. The twelve macros are taken off the tree
before it is built. Each then gets a ``BUFx8`` of its own beside its clock
pin, driven from the net one level above the leaf buffer nearest to it, so
that the macro is clocked ahead of the registers that launch into it. This
moves slack at the macro inputs from setup to hold, and at the read data
registers from hold to setup. A second level for the FIFO macros was tried
and not kept, because it clocked two other macros later relative to their
launching registers (``runs/hold_classes.rst``).

The slack at each macro before hold repair, with the buffer at the leaf
level and one level above it, is listed below by wrapper instance. Input
figures are the worst over the macro's address, data, mask and enable pins,
and read figures the worst over the registers that capture its read data.
Each is the worst over the flow's slow and fast corners, with the flow
constraints and placement wires, on the tree built from the placement of
commit ``7a9fede`` (``runs/hold_classes.rst``). These figures rest on the
typical-only macro views and are estimates.

=======================  ================  ================  ================  ================
Macro                    Input hold (ps)   Input setup (ps)  Read hold (ps)    Read setup (ps)
                         leaf / above      leaf / above      leaf / above      leaf / above
=======================  ================  ================  ================  ================
``u_rec0``               -7.6 / 16.5       158.6 / 131.5     189.5 / 154.3     742.0 / 788.0
``u_rec1``               -28.0 / -0.9      177.5 / 131.9     173.3 / 133.6     749.4 / 795.0
``u_rec2``               -9.0 / 11.5       119.8 / 92.3      182.8 / 152.7     714.0 / 751.4
``u_rec3``               -13.9 / 14.2      199.8 / 159.8     182.4 / 146.7     729.1 / 778.7
``u_tag0``               1.2 / 22.6        410.7 / 384.5     196.0 / 159.5     720.3 / 771.6
``u_tag1``               -0.7 / 18.0       315.8 / 290.6     174.0 / 145.5     730.8 / 767.5
``u_tag2``               -19.8 / 24.3      331.4 / 260.1     182.1 / 124.4     739.3 / 808.2
``u_tag3``               5.7 / 33.8        277.4 / 221.4     162.2 / 106.9     788.5 / 838.9
``u_fifo_hi``            -26.7 / -10.6     581.7 / 532.0     194.4 / 167.2     738.9 / 781.2
``u_fifo_lo``            -19.3 / -1.2      556.0 / 505.1     192.7 / 161.4     718.1 / 763.3
``u_win0``               -16.5 / 0.4       208.2 / 170.0     184.6 / 153.7     727.2 / 764.7
``u_win1``               -24.1 / 6.7       310.4 / 260.4     184.5 / 142.3     739.9 / 794.7
=======================  ================  ================  ================  ================

One level gains 16 to 44 ps of input hold and costs 25 to 71 ps of input
setup. The smallest setup slack left at a macro input is 92 ps (``u_rec2``),
and the smallest read hold slack 107 ps (``u_tag3``), so neither limits a
further advance by these figures.

Hold is budgeted as follows. The constraints' 10 ps hold uncertainty
covers the clock. The hold repairs after the tree, in shift and after global
routing aim at 2 ps beyond it. The two repairs on the extracted routed
layout, with the flow constraints and in shift, aim at 4 ps, because
sign-off's extraction reads the fast corner up to about 2 ps below the
flow's, and a 2 ps aim left 1.4 ps at sign-off (``runs/hold_classes.rst``).
Every repair pads only the ends that miss its aim. The fast corner
binds hold in every mode, so no wider margin is kept for the typical
corner. Padding uses the kit's delay cells ``HB1xp67`` to ``HB4xp67``,
which are barred from every other repair. The hold cells of the routed
layout are held to a tenth of the synthesized cell count, 4,981 for 49,815
cells (``make hold-classes``). Section 11.9 gives the figures of the
layout.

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

==============  ================================  ==============================  ===============================
Entry state     Create                            Update                          Delete
==============  ================================  ==============================  ===============================
Miss            Allocate, pending create,         Allocate, pending update with   Allocate, pending delete
                ``reissue`` = 0                   the event's mask and fields
Clean           Pending create, ``reissue`` = 1   Pending update with the         Pending delete
                                                  event's mask and fields
Pending create  Pending create, all fields        Pending create, masked fields   ``reissue`` = 0: entry
                replaced, ``reissue`` kept        replaced                        invalid (create cancelled);
                                                                                  ``reissue`` = 1: pending delete
Pending update  Pending create, ``reissue`` = 1   Masked fields replaced, mask    Pending delete
                                                  ORed
Pending delete  Pending create, ``reissue`` = 1   Pending update with the         Pending delete
                                                  event's mask and fields
==============  ================================  ==============================  ===============================

A create that overwrites a session the peer may hold sets ``reissue``, and a
later delete then leaves a pending delete instead of cancelling, so the peer
never keeps a session that was deleted here. A create on a miss is taken as a
new session. The flow pipeline issues a delete before it reuses a session ID,
so a session whose entry has left the table clean is never created again
without a delete in between. The flow pipeline never sends an update for a
session between its delete and its next create.

An update that allocates a new entry sends only its own fields. Fields that
a record's mask does not name are zero in the stored and sent record.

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
into the staging FIFO. It is abandoned, with no tag write and no push, when an
event reads the same set first or the tag port is taken; the entry stays aged
and is drained later. An event therefore never waits for the drain. The
staging FIFO holds 8 records; the drain starts an entry only when a slot is
free for it.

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
then moves past them. A data message with the expected sequence whose
records do not fit in the free part of the queue, counted at its header, is
discarded without an acknowledgement and with a NAK (section 7.3). The queue
is applied in order, one record per cycle, while ``upd_ready`` is high and
no ordering match holds the head.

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
each send, so a replay carries the current acknowledgement. A header takes
its fields when it is built, and at most one header is built and not yet
sent. In release 2.0 a header that has not been offered on ``ha_tx`` is
dropped with the flits behind it, and its message is built again, when a
peer restart is taken or when the header's fields change while the MAC
refuses a flit. A header already offered leaves as built.

The sender frees every message up to a good header's ``ack``. An ``ack`` or
``nak_seq`` that does not lie within the outstanding messages is ignored; a
stale acknowledgement from before a restart is then harmless. A good header
with ``nak`` set frees the messages before ``nak_seq`` and replays from
``nak_seq``, if it is outstanding. When the oldest outstanding message has
waited ``RETX_TIMEOUT`` cycles without acknowledgement progress, the sender
replays from it. Progress means that the oldest message moves; cycles in which
the MAC refuses an offered flit are not counted. A replay sends every
outstanding message again in order and then goes on with new ones. A
message carries only its own records, and a freed message that has not
started is not sent.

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
- ``seq`` equal to the expected sequence, without room in the apply queue:
  dropped, counted in ``DISCARDS``, and a NAK with the expected sequence is
  sent.
- ``seq`` older than expected (a duplicate): dropped, counted in
  ``DUPLICATES``, and answered with the current acknowledgement, whether or
  not the apply queue has room.
- ``seq`` newer than expected: dropped, counted in ``SEQ_ERRORS``, and a NAK
  with the expected sequence is sent, whether or not the apply queue has
  room.

A corrupt message is dropped and counted in ``CRC_ERRORS``. Once the
receiver is synchronized, it is also answered with a NAK. One NAK is sent
for each expected sequence. A NAK for the same sequence is sent again only
for a message that arrives after ``ACK_PERIOD`` cycles have passed since the
last NAK header was transferred on ``ha_tx``. The receiver asks for an
acknowledgement message when it has committed messages and no data header
will carry the new value, when a duplicate arrived, and when a NAK is due. A
header is also sent after ``ACK_PERIOD`` cycles without one (interface
document, section 5.2), which repeats the acknowledgement on a timer whether
or not the peer has messages outstanding.

7.4 Rates
---------

Full messages give the data rate of 0.8 records per cycle on a link that is
always ready. A round trip shorter than 500 cycles keeps the window from
filling at that rate.

7.5 Restart exchange
--------------------

A side that leaves ``rst_n``, or finishes a BIST run, starts its sequences at
0. It is first quiet for ``RETX_TIMEOUT`` cycles, in which it sends nothing
and drops every message that it receives. It then sends ``restart`` in an
acknowledgement message carrying its start sequence in ``seq``, with ``ackv``
clear. It repeats that message every ``ACK_PERIOD`` cycles until the restart
is answered, and sends no data message before that. Its receiver drops every
data message until it is synchronized, and counts it in no counter. A
corrupt message is still counted in ``CRC_ERRORS``.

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

The quiet time covers two restarts of one side within one round trip of the
link. Every restart starts at sequence 0, and an answer to the earlier restart
that is still in the link would match the later one. The side would then take
records that the peer had already freed, and a session could return to an
older state. Every such answer reaches the side within one round trip of its
reset, counted with the peer's time to answer, and is dropped in the quiet
time. ``RETX_TIMEOUT`` must therefore exceed that round trip, as the replay
timer needs as well. The reset value of 1,024 cycles covers the round trip
under 500 cycles that section 7.4 assumes. A message whose header arrives in the quiet time is dropped
whole. It is neither acknowledged nor answered with a NAK, and only a corrupt
one is counted (``CRC_ERRORS``). A ``restart`` of the peer that is dropped
there is repeated by the peer and taken after the quiet time.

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
A start from either side while a run is active is ignored. With no run
active, the outcome of a start is listed below.

==============================  ===============  ===========================================
Start                           ``CTRL.ENABLE``  Outcome
==============================  ===============  ===========================================
TAP                             0 or 1           Accepted
AHB-Lite                        0                Accepted
AHB-Lite                        1                Refused, ``REFUSED`` set
TAP and AHB-Lite in one cycle   0 or 1           One run, accepted from both sides,
                                                 ``REFUSED`` not set
==============================  ===============  ===========================================

``REFUSED`` is set only when a start arrives with no run active and no run
begins, and an accepted run clears it. Every accepted run clears
``CTRL.ENABLE`` in the cycle in which it is accepted, so ingress stays
closed after the run until software writes ENABLE = 1. A ``CTRL`` write in
that same core cycle loses its ENABLE bit and ENABLE ends 0, while its CLEAR
bit acts as usual. The accept also clears the ingress ready in its own
cycle, so ``ev_ready`` is low from the next cycle on, whatever ENABLE held
(DR-26). An event accepted in the cycle of the accept is discarded with the
other unsent entries, and ``EVENTS_IN`` counts it, as every accepted event.

An accepted run is an engine restart: unsent entries and unacknowledged
messages are discarded, the FIFO and the window are emptied, the init sweep
runs after the march, and the restart exchange follows. The datapath units
are held in reset for the length of the run, exactly as by ``rst_n``, while
the registers, counters and collars are not. A transfer on the update port
or the HA link can still complete at the first ``clk`` edge after the
accept, and ``upd_valid``, ``ha_tx_valid`` and ``ha_rx_ready`` are low from
the next edge on. They and ``ev_ready`` stay low for the rest of the run.

Release 1.0 accepted a start from either side only while ENABLE was 0. It
refused a TAP start while ENABLE was 1 and set ``REFUSED``, and a ``CTRL``
write in the cycle of an accepted start took effect.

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
drops the acknowledgement. The fabric half reads the acknowledgement and the
core's ready level through ``hclk`` synchronizers, and starts a request only
when it has seen the acknowledgement low and the core ready. The core half
acts on a request only after it has seen it low since its own reset ended,
and shows itself ready from then on. For a read, the fabric half samples the
acknowledgement once more one ``hclk`` period after it last loaded the read
data, and answers ERROR if it has gone, because a core reset in between
clears the read data.

The fabric half learns of a core reset itself, through its own reset
synchronizer of the core reset input, ``u_bridge.u_core_hreset`` (flops
``stage_1`` and ``stage_2``). Like the other reset synchronizers it is
asserted asynchronously, released on ``hclk``, and held inactive in test
mode. It is asserted from the instant ``rst_n`` falls, so a core reset of
any length is seen at two ``hclk`` edges at least. While it is asserted,
the fabric half acts as follows.

- It refuses an address phase, which then ends with ERROR.
- It ends a transfer that waits to launch with ERROR.
- It drops a launched request and ends the transfer with ERROR.
- It holds its copies of the core's ready and acknowledgement levels
  cleared.

The core's ready and acknowledgement levels fall with the core reset
itself, not at the next ``clk`` edge. Once a core reset has ended, no copy
in the fabric half holds a level from before it, however fast ``hclk`` runs
against ``clk``. The fabric half must learn of the reset directly, because
every level that the core sends returns to the same value at each of its
resets, and no level echoed back to the fabric half can show that a reset
came in between (DR-35).

The core half likewise learns of a fabric reset through its own ``clk``
reset synchronizer, ``u_bridge.u_fabric_creset``, asserted asynchronously
by the fabric's synchronized reset and released on ``clk``. While it is
asserted, the core half holds its copy of the request and its
acknowledgement cleared. A request cut by a fabric reset therefore cannot
be performed after the core has seen the reset, and its acknowledgement
cannot end the fabric's next transfer. It takes the fabric's synchronized
reset rather than ``hresetn``, because that releases only after an ``hclk``
edge has cleared the fabric's request, so the core never samples a request
from before the reset. A request that the core performs at the first
``clk`` edge after ``hresetn`` falls belongs to the transfer that the reset
cut, and the bus gives it no response. In release 2.0 the request bundle
(write flag, address and write data) has no reset and is loaded only at an
accepted address phase and at the launch of write data, so such a request is
performed with its own address and data. In releases 1.0 to 1.3 the first
``hclk`` edge of a fabric reset clears the bundle, and the core can perform
an access that no transfer issued.

The bridge keeps the rules below at a reset of either side, for every phase
and ratio of the two clocks.

=====  ======================================================================
Rule   Statement
=====  ======================================================================
B1     A transfer that the bridge ends with ERROR has no effect in the core.
       A write changes no register, and a read changes no state.
B2     A transfer ended with OKAY took effect exactly once, before
       ``hreadyout`` rose. A read returns the value that the core read for
       that transfer.
B3     Nothing from before a core or fabric reset (a request, an
       acknowledgement, a ready level, a captured address or data) ends or
       performs a transfer started after it.
B4     The access times of the interface document, section 5.1, stand, and
       the bus is never held waiting for a core reset to end. Once both
       resets are released and both clocks run, a transfer is served again
       within a bounded number of cycles.
B5     An access that the core performs has the write flag, address and
       write data of the transfer whose request it is, and none of them
       changes while the core can see the request (release 2.0).
=====  ======================================================================

No rule rests on a count of cycles of either clock, so none holds only at
the specified ratio. The bridge proof checks B1 to B3 and a bounded form of
B4 with ``hclk`` at the specified 2.0 ns, at 1.0 ns and at 4.0 ns
(``runs/bridge_proof.rst``). On release 2.0 it checks B5 as well, with
``clk`` at 1.000 ns and ``hclk`` at 2.0, 1.8, 0.9 and 3.6 ns, and B5 fails
on the bridge of releases 1.0 to 1.3 (``runs/rel2_repair.rst``).

In releases 1.0 to 1.2 the fabric half learned of a core reset only from
the core's ready level. A core reset that falls while a transfer waits to
launch leaves the old level in the fabric's synchronizer for two or three
``hclk`` edges, and the fabric half can launch on it. The core, back from
reset, sees the request still low, arms, and then performs the transfer,
while the fabric half has seen the core not ready and answered ERROR, which
breaks B1. The core's late acknowledgement can then end the next transfer
with OKAY before the core has performed it, which breaks B2 and B3. The case
and a software workaround are given in the integration notes (Crewkerne-SRE
integration notes, section 10.1).

9.3 TAP
-------

The TAP is a standard IEEE 1149.1 controller with the instructions of the
interface document, section 6. The MBIST_CTRL request is a level that the core
samples at every ``clk`` edge through a two-flop synchronizer. The core starts
a run on a 0 to 1 change of the request, and only when the request was
sampled low at an edge after the core's reset ended. A request that is
already high when the core leaves reset, because it was raised while
``rst_n`` was low or before ``clk`` ran, therefore starts nothing (DR-23).
The TAP procedure reads MBIST_STATUS once after Update-DR and, when neither
BUSY nor DONE is set, shifts the request to 0 and to 1 again (interface
document, section 7.3).

MBIST_STATUS captures the synchronized status. DONE is set after the fail
bits are final, so a capture that sees DONE also sees the final fail bits.

9.4 Revision field
------------------

The block's revision is a 4-bit field held in ``sre_revision``, a module of
four kit tie cells, one for each bit. The TAP captures the field as the
version, bits [31:28] of IDCODE, and the ``ID`` register returns it in bits
[3:0] with bits [7:4] zero (interface document, sections 5.2 and 6.2). Both
reads take the same four cells, so they always agree. Release 1.3 is
revision 3 (4'b0011). Its RTL makes bit 0 a tie-high, and its layout moves
bit 0's net from the tie-low of release 1.2 to the tie-high beside it.
Release 2.0 is revision 8 (4'b1000). Its RTL ties bit 3 high and bits 0 to
2 low, and its layout is built from that RTL. Revisions 1 to 7 belong to the
900 MHz grade and 8 to 15 to the 1.0 GHz grade, so bit 3 gives the grade.
The releases and their values are listed in the integration notes
(Crewkerne-SRE integration notes, section 9.1). The ties of release 1.3 are
listed below.

=====  ========================  ===============  ======================  ===============
Bit    Tie                       Cell             Tie of the other value  Cell
=====  ========================  ===============  ======================  ===============
0      ``eco2_rev_pair_0``       ``TIEHIx1``      ``u_revision.u_bit_0``  ``TIELOx1``
1      ``u_revision.u_bit_1``    ``TIEHIx1``      ``eco2_rev_pair_1``     ``TIELOx1``
2      ``u_revision.u_bit_2``    ``TIELOx1``      ``eco2_rev_pair_2``     ``TIEHIx1``
3      ``u_revision.u_bit_3``    ``TIELOx1``      ``eco2_rev_pair_3``     ``TIEHIx1``
=====  ========================  ===============  ======================  ===============

The four ties carry a keep attribute. Synthesis would otherwise fold a
constant field into the capture and read logic, and a bit that captures 0
for every instruction would leave no gate for a metal change to reach.
With the ties kept, every netlist has a capture path and a read path for
each bit, whatever its value, and a change of value is a change of
connection (DR-28).

The ties ``eco2_rev_pair_0`` to ``eco2_rev_pair_3`` were added by the ECO
stage of release 1.2 beside the four kept ties, with their outputs open. All
eight stand beside the TAP data register bits that capture the version
(``u_tap.dr_q[31:28]``). A revision sets a bit by moving the bit's net from
one tie to the other, and leaves both cells in place, so a bit can be moved
again later. Each later revision takes the next value of its grade, a
metal-only one in metal alone. The procedure is given in the integration
notes (Crewkerne-SRE integration notes, section 9).

10. Test
========

Full scan uses 16 chains, ordered by placement and balanced to within 2% in
length, sorted by clock domain, with a lockup latch (``DLLx1``) wherever a
chain passes from one domain to another. Clock gates are ICG cells with the
test enable tied to ``scan_en`` (section 11.8).

The ten reset-synchronizer flops, ``stage_1`` and ``stage_2`` of each
synchronizer listed below, are the only unscanned flops of the logic. They
need an asynchronous clear, which no ASAP7 scan flop has.

============================  ========  ===========  ======================
Synchronizer                  Clock     Reset input  From release
============================  ========  ===========  ======================
``u_core_reset``              ``clk``   ``rst_n``    1.0
``u_fabric_reset``            ``hclk``  ``hresetn``  1.0
``u_tap_reset``               ``tck``   ``trst_n``   1.0
``u_bridge.u_core_hreset``    ``hclk``  ``rst_n``    1.3
``u_bridge.u_fabric_creset``  ``clk``   ``hrst_n``   1.3
============================  ========  ===========  ======================

The reset input ``hrst_n`` is the fabric's synchronized reset, the output
of ``u_fabric_reset``.

The layout check names every flop outside the chains and fails on any flop
that is not one of these. The spare flops of section 11.11 serve no
function until a fix uses them, and stay outside the chains, counted apart.
The four flops of release 1.3 are new clock sinks of ``hclk`` and ``clk``
and leave the chain definitions of release 1.0 unchanged.

11. Floorplan and clocking
==========================

11.1 Outline
------------

The core holds the scan-swapped standard cells of the synthesized netlist and
the twelve macros at the starting utilization of 52%, in a rectangle whose
height is 1.4 times its width. The west and east edges, which carry 556 of the
685 signal pins, are therefore the long ones. The outline was derived from the
netlist of the frozen RTL and is fixed in ``flow/settings.tcl`` from then on,
so that a later netlist keeps the outline, the macro positions and the M7
stripes. The derivation is listed below.

=====================================  ======================  ======================================
Figure                                 Value                   Derivation
=====================================  ======================  ======================================
Standard cells, scan flops swapped in  8,563.8 um2             Netlist of the frozen RTL, each flop
                                                               counted as its scan twin
Macros                                 10,393.2 um2            6 x 16.72 x 84.0, 4 x 8.36 x 42.0
                                                               and 2 x 8.36 x 33.6 um
Core area aimed at                     36,455.8 um2            (8,563.8 + 10,393.2) / 0.52
Core width                             161.406 um              sqrt(36,455.8 / 1.4) = 161.37 um,
                                                               rounded up to 2,989 sites of 0.054 um
Core height                            225.990 um              1.4 x 161.37 = 225.92 um, rounded up
                                                               to 837 rows of 0.270 um
Core area                              36,476.1 um2            Height to width 1.400
Core margin                            1.08 um                 Four rows on each side
Die                                    163.566 x 228.150 um    37,317.6 um2, against the outline
                                                               goal of at most 37,400 um2
=====================================  ======================  ======================================

The figures of this section come from the layout of commit ``850b6d4``
(``make final`` on 4 threads), unless a figure names another source. Its
netlist, with the quiet time after reset, has 49,815 cells. The fixed core
holds it as listed below.

=====================================  ==========  =============================================
Figure                                 Value       Derivation
=====================================  ==========  =============================================
Utilization at the floorplan           52.0%       (8,567.3 + 10,393.2) / 36,476.1, with the
                                                   netlist's scan-swapped cells
Utilization after routing              54.1%       (9,325.8 + 10,393.2) / 36,476.1, for 58,073
                                                   cells with the clock trees and hold cells
=====================================  ==========  =============================================

The core's lower left corner is at (1.08, 1.08) um in the die. All coordinates
in this section are in um from the die's lower left corner.

11.2 Macros
-----------

The macros stand in five columns across the north of the core, in the order of
the data flow, each stacked down from 2.0 um below the north edge of the core
with about 1.1 um between macros. No macro is rotated by 90 degrees.
Orientation R0 puts a macro's pins on its west edge and MY on its east edge,
so that each pin edge faces the logic it serves. The macros and their lower
left corners are listed below, north to south within each column.

===========  ========================  ======================  ======  ==================  ===========
Column       Instance                  Master                  Orient  Lower left          Pins face
===========  ========================  ======================  ======  ==================  ===========
FIFO         ``u_ingress.u_fifo_lo``   ``fakeregfile_128x64``  R0      (29.08, 191.47)     west band
FIFO         ``u_ingress.u_fifo_hi``   ``fakeregfile_128x64``  R0      (29.08, 156.82)     west band
Ways 0, 1    ``u_coalesce.u_rec0``     ``fakeram_256x128``     MY      (41.44, 141.07)     channel A
Ways 0, 1    ``u_coalesce.u_rec1``     ``fakeram_256x128``     MY      (41.44, 56.02)      channel A
Tags         ``u_coalesce.u_tag0``     ``fakeram7_256x32``     R0      (70.16, 183.07)     channel A
Tags         ``u_coalesce.u_tag1``     ``fakeram7_256x32``     R0      (70.16, 140.02)     channel A
Tags         ``u_coalesce.u_tag2``     ``fakeram7_256x32``     MY      (70.16, 96.91)      channel B
Tags         ``u_coalesce.u_tag3``     ``fakeram7_256x32``     MY      (70.16, 53.86)      channel B
Ways 2, 3    ``u_coalesce.u_rec2``     ``fakeram_256x128``     R0      (90.52, 141.07)     channel B
Ways 2, 3    ``u_coalesce.u_rec3``     ``fakeram_256x128``     R0      (90.52, 56.02)      channel B
Retransmit   ``u_retx.u_win0``         ``fakeram_256x128``     MY      (111.24, 141.07)    east band
Retransmit   ``u_retx.u_win1``         ``fakeram_256x128``     MY      (111.24, 56.02)     east band
===========  ========================  ======================  ======  ==================  ===========

The instance names are those of the wrappers, each of which holds its macro as
``u_ram``. The column positions follow from the west band and the gaps set in
``flow/settings.tcl`` and from the macro widths. The column heights follow
from the core's north edge, which the fixed outline holds in place.

Each macro keeps a halo of 2.0 um free of standard cells, so a gap of 4.0 um
between two columns holds no cells. The bands and channels are listed below,
with the cell area placed in each (cells counted by their centres in the
routed DEF, without fill, tap and decap cells).

=====================  ====================  ==========  =====================  =========  ==============================
Space                  Extent                Width       Rows free of halos     Cells      Meant for
=====================  ====================  ==========  =====================  =========  ==============================
West band              x 1.08 to 29.08       28.0 um     26.0 um wide           2,220 um2  Ingress, apply queue,
                                                                                           ordering window
Channel A              x 58.16 to 70.16      12.0 um     8.0 um wide, 49% used  681 um2    Collars, read registers and
                                                                                           compare of ways 0 and 1
Channel B              x 78.52 to 90.52      12.0 um     8.0 um wide, 42% used  588 um2    Collars, read registers and
                                                                                           compare of ways 2 and 3
East band              x 127.96 to 162.49    34.5 um     32.5 um wide           2,749 um2  Packer, retransmit control,
                                                                                           TX mux and CRC, receive check
South band             y 1.08 to 53.86       52.8 um     50.8 um high           2,541 um2  AHB slave, TAP, MBIST
                       under the columns                                                   controller, receive pipeline
Under the FIFO column  x 29.08 to 39.44,     10.4 um     10.4 um wide           542 um2    Nothing planned
                       y 53.86 to 154.82
=====================  ====================  ==========  =====================  =========  ==============================

The floorplan stage stops when the east band is narrower than 20 um or a
column leaves a south band under 30 um. The channel width of 12 um leaves 8 um
of rows between the halos, where the four 128-bit ways meet across the 8.36 um
tag column in the merge stage. The two 4 um gaps (FIFO to ways 0 and 1, ways 2
and 3 to the retransmit column) hold only halos.

11.3 Pins
---------

The pins are placed by interface on three edges, at least two tracks apart and
2 um from the corners, and the north edge has no pins. The pin placer orders
each edge from the placement of the logic behind it. The scan ports are then
moved, because each chain runs north from the south edge and back (section
11.10). The core width is divided into 16 strips of 10.09 um, and
``scan_in[i]`` and ``scan_out[i]`` are placed under the west and east quarters
of their chain's strip, each on the nearest M5 track that lies two tracks clear
of every other pin. Chain 15 ends in the TAP, so it takes the strip over the
TAP pins (strip 8), and chains 8 to 14 take strips 9 to 15. The pins on each
edge are listed below. The positions of each group are given in the
integration notes (Crewkerne-SRE integration notes, section 2.2).

=======  =======  ======  ====================  ===============================================
Edge     Layer    Pins    Extent                Ports
=======  =======  ======  ====================  ===============================================
West     M4       294     y 19.50 to 208.52     ``ev_*`` (130), ``ord_*`` (34), ``upd_*`` (130)
East     M4       262     y 33.71 to 129.52     ``ha_tx_*`` (131), ``ha_rx_*`` (131)
South    M5       129     x 2.03 to 160.04      AHB-Lite (86), TAP (3), scan and test
                                                controls (34), clocks and resets (6)
=======  =======  ======  ====================  ===============================================

11.4 Routing layers
-------------------

Signal wires run on M2 to M7, and M1 serves only to reach the cells' pins,
because a router wire on M1 across a cell's V0 broke a rule of the deck
(``runs/route_first.rst``). Clock wires run on M4 to M7. M8 and M9 carry power
only.

One third of the M7 tracks is reserved for chip buses that cross the block.
The reservation is a set of M7 routing blockages in vertical stripes over the
whole die height. The die width is divided into the whole number of periods
nearest 25 um, and each period gets one stripe of a third of its tracks. The
stripes are then shifted by whole tracks to keep off channels A and B, where
the merge logic routes upwards. The stripes are listed below.

==============================  =====================================
Figure                          Value
==============================  =====================================
M7 pitch                        0.064 um (2,556 tracks across the die)
Stripes                         7, every 23.367 um
Stripe width                    122 tracks, 7.808 um
Tracks reserved                 854 of 2,556 (33.4%)
Stripes over channels A and B   0.016 um (rounding to the track grid)
M7 power via stacks             1,638, all outside the stripes
==============================  =====================================

All signal and power shapes on M7 lie outside the stripes, and ``make
check-layout`` reports no miss of this rule.

11.5 Power grid
---------------

The grid has M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh. M7
holds only the via stacks between M6 and M8, outside the reserved stripes. Its
layers are listed below (``flow/settings.tcl``, ``flow/pdn.tcl``).

=======  ===========  ==========  ===================  ================================================
Layer    Direction    Width       Pitch of each net    Notes
=======  ===========  ==========  ===================  ================================================
M1, M2   horizontal   0.018 um    0.54 um              Rails on the cell rows
M5       vertical     0.120 um    5.4 um               2.7 um over the macros, tied to M6
M6       horizontal   0.288 um    5.4 um               VDD and VSS straps half a pitch apart
M7       vertical     0.544 um    5.4 um               Cut back to the via stacks between M6
                                                       and M8
M8       horizontal   1.6 um      5.4 um               One over each M6 strap of the same net
M9       vertical     1.6 um      5.2 um               1.0 um between VDD and VSS, the least
                                                       spacing of wide M9
=======  ===========  ==========  ===================  ================================================

The limit on static drop is 2.4% of the supply on each rail at the heavier
workload's power. The specification's 3% applies at 1.25 times the heavier of
the sustained workload and concurrent BIST, and static drop is linear in
current, so 3% / 1.25 = 2.4%. The design review (DR-13) found that a light
mesh would drop 3% to 4%. The M8 and M9 pitches were therefore chosen by
static analysis of the first placed design (``ORD_DEPTH`` 64, 50 mW of logic
spread by area, the specification's 33 mW of macro power,
``runs/ir_grid.rst``). The grids tried are listed below.

================================  ===========  ===========
Grid (straps 1.6 um wide)         VDD drop     VSS drop
================================  ===========  ===========
M8 10.8 um, M9 10.0 um pitch      2.43%        2.51%
M8 5.4 um, M9 10.0 um pitch       1.77%        1.82%
M8 10.8 um, M9 5.2 um pitch       1.82%        2.05%
M8 5.4 um, M9 5.2 um pitch        1.28%        1.49%
================================  ===========  ===========

The densest mesh was taken. The first whole sign-off run with the workload's
activity then read 2.534% on VDD at a corner of ``u_fifo_hi``. The core M5
straps at 5.4 um left the far corners of the macros 6 to 7 mV below the cells
beside them, so the macro grid adds M5 straps at 2.7 um over each macro
(``runs/signoff_whole.rst``).

Sign-off's ``power`` and ``ir`` checks were run on the layout for both cases,
the workload with ``signoff/sre.toml`` and concurrent BIST with
``signoff/sre_bist.toml``, at 0.7 V at the typical corner. Their figures are
listed below.

===============  ==========  ===================  ===================
Case             Power       VDD drop             VSS drop
===============  ==========  ===================  ===================
Workload         80.9 mW     2.137% (15.0 mV)     2.159% (15.1 mV)
Concurrent BIST  93.0 mW     2.199% (15.4 mV)     2.201% (15.4 mV)
===============  ==========  ===================  ===================

BIST is the heavier case and decides. Its worse rail is VSS at 2.201%, 0.199
points under the limit of 2.4%, which is 2.75% at 1.25 times its power
against the specification's 3%. BIST draws 12.1 mW more than the workload,
all of it in the logic, because the register arrays of the datapath are
clocked in every cycle of the march while the datapath is held in reset
(``runs/ir_bist.rst``). In both cases the worst VDD point is a far corner of
``u_fifo_hi`` at (33.26, 173.76), and the worst VSS point lies near the north
edge at (26.62, 223.56). These figures rest on the specification's estimated
macro power and are estimates.

The grid is fed from supply bumps on a 50 um pitch, VDD and VSS in a
checkerboard, with the first VDD bump 25 um from the die's lower left corner.
Each rail is fed only at its bumps, at each M9 strap of the rail whose centre
line lies under the bump's 16 um pad. On this die that gives 15 bumps (8 VDD,
7 VSS) and 26 VDD and 21 VSS feed points, which ``flow/bumps.py`` writes to
``flow/sre.sources.toml``.

11.6 Clock trees
----------------

Each clock has a separate tree from its port, built after placement. The tree
uses a ``BUFx16f`` root and ``BUFx4``, ``BUFx8`` and ``BUFx12`` buffers, leaf
clusters of at most 30 sinks within 30 um, a skew bound of 30 ps and a target
slew of 45 ps at the slow corner. Sign-off holds clock pin slew to 60 ps at
the typical corner, and long leaf nets reached 141 ps there in the first
layout (``runs/route_first.rst``), hence the tighter target. Wires are
estimated on M5, whose resistance is a third of the lower layers'. The port
budgets count from the mean arrival at the port registers, so the constraints
are read again once the tree exists, before timing repair.

The trees are listed below. Sinks, buffers and levels are the tree stage's
figures. The latency at the port registers is measured on the routed database
by ``make clock-ports``, in ps as mean, least and most.

========  =======  ========  ======  ==============  ======================  ======================
Clock     Sinks    Buffers   Levels  Port registers  Latency, slow           Latency, fast
========  =======  ========  ======  ==============  ======================  ======================
``clk``   12,833   926       7       821             313.4 (299.1 to 336.1)  186.9 (176.5 to 208.1)
``hclk``  72       18        5       64              123.1 (120.6 to 126.0)  71.1 (69.1 to 73.5)
``tck``   54       8         2       16              63.7 (61.2 to 64.2)     37.3 (36.0 to 37.7)
========  =======  ========  ======  ==============  ======================  ======================

All port registers lie within 30 ps of their clock's mean arrival at both
corners, which is the limit of ``make clock-ports``. The widest spread is
``clk`` at the slow corner, 22.7 ps above the mean.

11.7 Macro clock points
-----------------------

The fourteen macro clock pins (one on each 256-word macro, and a read and a
write clock on each regfile) are taken off ``clk`` before the tree is built,
because the tree builder would give them a tree of their own, clocked well
ahead of the registers around them. Once the register tree exists, each macro
gets a separate ``BUFx8`` beside its clock pin. The buffer is driven from the
net one level above the nearest ungated rising-edge leaf buffer of ``clk``,
which is the input net of the buffer that drives that leaf buffer. The macro is
thus clocked one buffer ahead of the registers that launch into it, which
moves slack at its inputs from setup to hold (section 3.4). The twelve buffers
hang on three such nets. Release 2.0 then sizes the driver of each such net
again (section 14.3).

A macro pin hung straight on a leaf net came 90 to 130 ps after the registers
that launch into it, over the wire up the macro's pin edge, and took about
eight hold buffers on each of the 1,284 macro inputs (``runs/cts_hold.rst``).
A macro buffer at the leaf level still left 459 macro inputs under 2 ps of
hold slack before repair (``runs/hold_classes.rst``).

11.8 Clock gates
----------------

The clock gates are ``ICGx1`` cells in ``sre_clock_gate``, instantiated in the
RTL, with the test enable on ``scan_en`` so that gated registers shift.
Synthesis infers no further gates. The 186 gates are listed below.

==================================================  ===========================  ======  ========
Registers                                           Module                       Gates   Clock
==================================================  ===========================  ======  ========
Ordering window entries                             ``sre_ord_window``           96      ``clk``
Age state, one gate for 16 sets                     ``sre_drain_age``            16      ``clk``
Apply queue slots                                   ``sre_apply``                16      ``clk``
Update port register                                ``sre_apply``                1       ``clk``
Counters                                            ``sre_regs``                 12      ``clk``
Staging FIFO slots                                  ``sre_drain_stage``          8       ``clk``
Drained entry register                              ``sre_drain``                1       ``clk``
Coalesce event and write stages                     ``sre_coalesce``             2       ``clk``
Collar broadcast and read data registers            ``sre_ram_*``                24      ``clk``
Link transmit queue and packer entries              ``sre_link_tx_queue``,       5       ``clk``
                                                    ``sre_packer``
Receive flit, header and record registers           ``sre_rx``                   3       ``clk``
MBIST sequencer                                     ``sre_mbist_ctrl``           1       ``clk``
Bridge request bundle                               ``sre_ahb_bridge``           1       ``hclk``
==================================================  ===========================  ======  ========

11.9 Hold budget
----------------

The flow repairs hold at the fast corner, with 10 ps of uncertainty and the 5%
early derate on cells and nets (10% on the macros), and sign-off checks it at
all three corners. The macros' typical-only views ask for 50 ps of hold on
each input at all corners. Hold is repaired in five steps, each of which pads
only the ends whose slack is under its margin. The shift steps time the three
trees together, because the flow constraints leave the crossings between them
without a hold check. The margins are those of section 3.4. The steps and the
hold cells that each inserted, from the stage logs, are listed below.

==========================  ==============  ========  ==============
Step                        Constraints     Margin    Cells inserted
==========================  ==============  ========  ==============
After the clock trees       flow            2 ps      1,615
Shift, placed               shift           2 ps      173
Global routes               flow            2 ps      404
Routed                      flow            4 ps      678
Routed, shift               shift           4 ps      20
==========================  ==============  ========  ==============

``make hold-classes`` classes each hold cell of the routed layout by the
timing ends that it reaches (a macro input, then a scan input, then a port,
and otherwise other) and counts it at the stage whose DEF first holds it, so
the routed column holds both routed steps. The other 56 cells of the placed
shift step were removed again in the routing stage. The report is listed
below.

=======  ===========  ==============  =============  ======  =======  ============
Class    Tree stage   Shift, placed   Global routes  Routed  Total    Ends padded
=======  ===========  ==============  =============  ======  =======  ============
Macro    207          1               145            19      372      538
Scan     942          3               234            660     1,839    1,816
Port     464          47              8              6       525      594
Other    2            66              17             13      98       119
All      1,615        117             404            698     2,834    3,067
=======  ===========  ==============  =============  ======  =======  ============

The routed layout holds 2,834 hold cells among its 58,073 standard cells
(without fill, tap and decap cells), 5.7% of the 49,815 synthesized cells
against the limit of a tenth (4,981). Of these, 2,590 are the kit's delay
cells (``HB1xp67`` 1,564, ``HB2xp67`` 348, ``HB3xp67`` 321, ``HB4xp67`` 357)
and 244 are buffers. The flow reads +4.1 ps of hold with the flow constraints
and +4.1 ps in shift at the fast corner. Sign-off's ``slack`` check on the same
layout gives the worst slacks below, in ps.

=========  ===========  =========  =========  =========
Mode       Setup, SS    Hold, FF   Hold, TT   Hold, SS
=========  ===========  =========  =========  =========
func       +101.2       +2.2       +6.9       +14.7
bist       +101.2       +2.9       +6.9       +14.7
capture    +101.2       +2.2       +6.9       +14.7
shift      +4,542.7     +2.2       +6.9       +14.7
=========  ===========  =========  =========  =========

The worst hold end at the fast corner is a write data input of ``u_fifo_lo``
(from ``u_ingress.event_data_q[56]``), 1.9 ps below the flow's worst figure. Macro
hold figures rest on typical-only views and are estimates.

11.10 Scan chains
-----------------

The flops are swapped for their scan twins after the floorplan. The scan cells
are sorted into groups by clock domain (``clk``, ``hclk``, ``tck``, rising edge
before falling), and the groups are cut into 16 chains whose lengths differ by
one cell at most. A group that several chains share is split into strips by x,
which the chains take in the order of their ports (section 11.3), so that each
chain runs north from its ``scan_in`` and back to its ``scan_out``. The chains
are stitched after the first global placement and again after the clock trees.
The second order also adds a cost to each link by the level of the tree at
which the clock paths of its two cells part, from nothing for two cells on one
leaf net to 1.0 um where the paths part four or more levels up, because links
between branches carry most of the hold cells. A ``DLLx1`` lockup latch sits
wherever a chain passes from one domain to the next. The chains themselves are listed in the integration notes
(Crewkerne-SRE integration notes, section 7.1).

The chains that ``make check-layout`` traces in the routed DEF are summarized
below.

==================================  ================================================
Figure                              Value
==================================  ================================================
Chains                              16, of 809 and 810 cells
Lockup latches                      2, both in chain 15
Scan chain wire                     3.19% of 484,146 um of routed signal wire
Scan enable tree                    3.34%, reported apart
Hold cells at scan inputs           1,839 (section 11.9)
==================================  ================================================

The scan chain wire counts every net that serves the chains alone, and for a
flop output that also feeds logic, the way from each scan load to the nearest
other cell on the net. It is held to the specification's 4%. The scan enable
tree reaches every scan flop whatever the order, so it is not held to that
limit.

11.11 Spare cells
-----------------

Spare cells allow a logic fix found after the base masks are made to be
done in metal alone. They stand in clusters of the twelve cells listed
below, all LVT (``_ASAP7_75t_L``). Every input of a cluster, the flop's clock and data included, is on
the cluster's ``TIELOx1``, and every output is open. Widths are those of the
kit's cells.

=============  =====  ===========  ===========
Cell           Count  Width (um)   Row (um)
=============  =====  ===========  ===========
``NAND2x1``    2      0.324        0.648
``NOR2x1``     2      0.324        0.648
``INVx1``      2      0.162        0.324
``BUFx2``      1      0.270        0.270
``AOI21x1``    1      0.432        0.432
``OAI21x1``    1      0.432        0.432
``XOR2x1``     1      0.648        0.648
``DFFHQNx1``   1      1.080        1.080
``TIELOx1``    1      0.162        0.162
Cluster        12                  4.644
=============  =====  ===========  ===========

Its cells are named ``spare_<k>_<role>``, where ``<k>`` is the number of the
cluster and ``<role>`` is one of ``nand2_0``, ``nand2_1``, ``nor2_0``,
``nor2_1``, ``inv_0``, ``inv_1``, ``buf``, ``aoi21``, ``oai21``, ``xor2``,
``dff`` and ``tie``. The tie drives the net ``spare_<k>_tie_lo``.

In every release that changes base layers, every register of the design
must have a complete cluster within 20 um, measured as the Manhattan
distance from the register's origin to the centre of the cluster's bounding
box. ``scripts/check_spare_reach.py`` checks this rule on the routed layout
(``make spare-reach``). A square grid of 28 um pitch does not meet the rule,
since a point midway between four clusters is 28 um from each, and grid
points on macros leave the channel registers out of reach (DR-29). The clusters are therefore placed from the registers'
positions by ``flow/eco2_spares.py``, in the steps below, with 0.5 um kept
under the rule.

1. Seeds stand on a staggered lattice of 17 um pitch, in which every second
   point is taken, wherever a register lies within reach. No point is more
   than 17 um from a point of such a lattice.
2. The register farthest from any cluster gets one more cluster, at the
   site within its reach that also reaches the most other registers out of
   reach. This step is repeated until the rule holds.
3. Clusters that no register needs are dropped, the last placed first.

The routed layout of release 1.1 is filled to every site, so a cluster goes
where fill and decap stand. Its cells are placed largest first, each in the
run of fill nearest the cluster's site and within 2 um of it, a row away
counting as 2.16 um along one. Where fill runs are long a cluster takes two
rows of about 2.3 um. In most of the layout the runs are short, and a
cluster takes three to nine rows, within 3.4 um by 3.0 um.

The layout of release 1.2 holds 57 clusters (684 cells, 1.2% of the
instances), against the 50 to 60 that were expected before layout. The
register farthest from a cluster lies 19.49 um from it (runs/eco2.rst).
Release 1.3 uses no spare, and its layout is held to the rule.

A metal-only revision takes the spares that it uses out of their clusters,
and a cluster that has lost a cell no longer counts as complete. The
clusters round the bridge lie about 17 um apart, so a fix that takes spare
flops from them leaves some registers more than 20 um from a complete
cluster. A metal-only revision is therefore not held to the rule. Its
record lists the spares that it used and the reach that remains (DR-37).

The clusters take free sites only. The ECO stage takes fill and decap out
where a cluster goes, with every cell of release 1.1 fixed, and fills the
rest of the window again.

The spare flops have no scan input and no reset. They lie outside the scan
chains and the clock trees, so the chain definitions and the trees of
release 1.1 stand. A spare flop that a fix uses, like any new flop of an
ECO, joins the nearest ungated leaf net of its clock domain, never a leaf
behind a clock gate, unless its RTL gates it. A gated leaf pulses only while
its gate is enabled. Near the bridge the nearest leaf can be the request
bundle's gated clock, which pulses only at address phases and launches, and
near the registers the counter gates stop ``clk`` while the counters are
idle, so a flop on such a leaf would not update (DR-36). The record of the
fix names the leaf net. Such a flop stays outside the chains. The floorplan
and layout checks count ``spare_*`` flops apart from the design's flops,
and still fail on a design flop that scan insertion left unswapped (DR-27).

A spare flop of these clusters has no asynchronous clear, so a fix must
build any reset that it needs from spare gates, as a synchronous one. A fix
that needs an asynchronous clear, such as a reset synchronizer, cannot be
made in metal alone (Crewkerne-SRE integration notes, section 9.3). The
clusters of release 2.0 add flops for such fixes (section 14.3).

While the ECO stage runs, it keeps the spares and the revision ties of
section 9.4 out of repair and sizing by their names. It writes no
``dont_touch`` flag into the database, because a stored flag would stop the
first rewiring of a metal-only revision (DR-32).

12. Sizes and margins
=====================

12.1 Sizing parameter
---------------------

``ORD_DEPTH``, the ordering window depth, is 96. It started at 64, within the
accepted range of 32 to 96, and was to be set after the first synthesis so
that the synthesized netlist comes nearest 50,000 standard cells. The count is
taken before scan, hold buffers and the clock tree, without fill, tap and
decap cells.

The first synthesis of the complete RTL gave 52,018 cells at a depth of 64, 4%
over (``runs/synth_first.rst``). Its largest unit was the drain, near twice
its budget of 8,000 cells, because each of the 1,024 table entries carries
separate age state. The drain's age state was then cut to two flops per entry
and its blocked tag writes removed. On that RTL (commit ``cb9803c``) the count
was 46,986 at 56 and 50,080 at 96, at about 65 cells per entry on average, so
96 is the depth that comes nearest 50,000. It is the deepest accepted window,
which also stalls applies least often on hot sessions. No logic was added to
reach the size, and the planned depth was corrected instead, as case DR-14 of
the design review asks. The frozen RTL gave 49,900 cells at this depth, and
with the quiet time of section 7.5 it gives 49,815 in the closing run of
``runs/signoff_closing.rst``. The
``PARAMS`` register reads the depth of the build.

Release 2.0 keeps ``ORD_DEPTH`` at 96 and reports its cell count as
synthesized. The rule above is not applied again at 1.000 ns. Synthesis at
the shorter period adds cells, and the rule would then move the depth to
92, a shallower window that stalls applies more often on hot sessions,
while the bench, which reads the depth from ``PARAMS``, would still pass
(DR-41). Release 2.0's synthesized netlist has 50,326 cells, 12,991 of them
registers (``runs/rel2_repair.rst``).

12.2 Derived figures
--------------------

The main derived figures are listed below.

==========================================  ==========================================
Figure                                      Derivation
==========================================  ==========================================
Ingress FIFO, 128 entries                   Covers a burst of 128 events at one per
                                            cycle against a drain of one per two
Window, 64 messages, 512 records            64 messages of 8 records, for a round trip
                                            under 500 cycles at 0.8 records per cycle
Apply queue, 16 records                     Two full messages
Sequence numbers, 16 bits                   Unambiguous for 64 outstanding
Ordering window, 96 entries                 Nearest 50,000 cells (section 12.1)
Macro clock to output at SS, 330 ps         Typical 218 ps times 1.5, with the 10%
                                            derate for a typical-only view
Macro clock to output at FF, 165 ps         Typical 218 ps times 0.76, for hold on
                                            the paths out of the macros
Macro input setup at SS, 82.5 ps            Typical 50 ps times 1.5, with the 10%
                                            derate, for the 1.0 GHz grade
                                            (section 12.3)
Static IR drop limit, 2.4% at the workload  3% at 1.25 times the heavier workload
M8 and M9 pitch, 5.4 and 5.2 um             Static drop of the placed grid
                                            (section 11.5)
Core, 161.406 x 225.990 um                  52% utilization of the frozen netlist's
                                            scan-swapped cells (8,563.8 um2) and the
                                            macros (10,393.2 um2) at 1.4 to 1, rounded
                                            up to 2,989 sites and 837 rows; fixed from
                                            RTL freeze on
Die, 163.566 x 228.150 um (37,317.6 um2)    Core with a 1.08 um margin on every side
==========================================  ==========================================

12.3 Cycle budgets
------------------

Each timed path gets its clock period less what its constraints take
outside the logic. The clock uncertainty is 35 ps on ``clk`` and 60 ps on
``hclk``. A port's budget is the chip side's part of the period, counted
from the mean clock arrival at the port registers, and it applies to the
inputs and the outputs alike (Crewkerne-SRE integration notes, section
4.1). The macro figures are those of section 12.2. A macro read runs from
the macro's clock pin to the read register of its collar, and a macro
input from a register to a macro pin. What each path keeps at SS, in ps,
is listed below for both grades.

========================  ==============================================  ==========  ==========
Path                      Taken outside the logic                         Left at     Left at
                                                                          1.111 ns    1.000 ns
========================  ==============================================  ==========  ==========
Register to register      Uncertainty 35                                  1,076       965
Macro read                Uncertainty 35, macro clock to output 330       746         635
Macro input               Uncertainty 35, macro setup 50 at 1.111 ns      1,026       882.5
                          (typical view) and 82.5 at 1.000 ns (SS)
Flow pipeline ports       Uncertainty 35, port budget 445                 631         520
HA link ports             Uncertainty 35, port budget 610                 466         355
AHB-Lite ports            Uncertainty 60, port budget 900 of ``hclk``'s   1,040       1,040
                          2.0 ns
========================  ==============================================  ==========  ==========

Each figure left still holds the clock to output of the launching register
and the setup of the capturing one, where the path has them. For the kit's
LVT scan flop ``SDFHx1`` at SS, with 40 ps slews and a 2.88 fF load, these
are about 77 ps and 25 ps. Cell and net delays on every path carry the 5%
late derate, and the macro arcs 10%. The macros are clocked one buffer
ahead of the registers (section 3.4), which takes that buffer's delay from
every macro input path and adds it to every read path. The table leaves it
out.

The forwarding stage of section 4.5 is the register-to-register path with
the most logic. Its 24-bit compare, field merge and 128-bit bypass select
must fit in 965 ps less the two registers at 1.000 ns, against 1,076 ps at
1.111 ns.

The port budgets stay in picoseconds at both grades. The HA link's 610 ps
is wire across the die and does not shrink with the period, and the flow
pipeline's 445 ps and the AHB-Lite's 900 ps are kept, so the block takes
no time from its neighbours. The whole 111 ps of the shorter period comes
out of the block's share of each ``clk`` port path, and the HA link is left
with the least. In release 1.3 the worst setup path ran from
``ha_tx_ready`` to the clock-gate enable of a retransmit queue entry, with
100.9 ps of slack at 1.111 ns, which would be about 10 ps short of 1.000 ns
on that layout. Synthesized and placed again at 1.000 ns, the same path
has +40.1 ps after the clock tree (section 14.2).

The macros have typical-only views, and the kit's cells are 1.4 to 1.5
times slower at SS than at TT. The 900 MHz grade times each macro input
against the typical setup of 50 ps. Its macro inputs had 120 to 580 ps of
setup slack at 1.111 ns, which would leave about 9 ps at the tightest input
at 1.000 ns, on a typical margin. The 1.0 GHz grade therefore budgets macro
input setup at SS like the clock to output, 50 ps times 1.5 and times 1.1
for the typical-only view, which is 82.5 ps (DR-48). Its constraints apply
this as a late derate of 1.65 on the timing checks of the three macro
cells, so every macro input endpoint is held to the budget.

13. RTL freeze
==============

The RTL under ``rtl/`` is frozen at commit ``485c9dc``, the last change that a
sign-off report called for (the bridge's capture enable, from the reset
crossing item). From then on an RTL change needs a reason from a report, a
review or a failing test, and its commit names that reason. The frozen RTL
passes every bench run, equivalence with the routed netlist and the
crossing check of the whole sign-off run recorded in ``runs/signoff_whole.rst``.

The quiet time after reset (section 7.5) was added after the freeze, for
review finding DR-22 and the bench run ``restart_twice`` that fails without
it.

The RTL change of release 1.1 is a patch, ``eco/eco1_rtl.patch``, which make
applies to a copy of the frozen RTL. ``rtl/`` stays as released in 1.0, so
make still rebuilds the database of release 1.0.

The RTL change of release 1.2 is ``eco/eco2_rtl.patch``, which make applies
to the same copy after release 1.1's patch. It adds ``sre_revision`` and
reads the field in the TAP's IDCODE capture and in the ``ID`` register. The
ECO stage works on the routed database of release 1.1, which make still
rebuilds. It copies the new cones of the capture and read paths (IDCODE
bits 31 to 28 and the ``ID`` read of bits 3 to 0) from the synthesis of the
patched RTL into windows beside their registers, adds the ties of the other
value and the spare clusters, and routes the new nets incrementally with
every cell of release 1.1 fixed. Equivalence compares the ECO's netlist with
that synthesis.

The RTL change of release 1.3 is ``eco/eco3_rtl.patch``, which make applies
after release 1.2's patch. It adds the fabric half's synchronizer of the
core reset to ``sre_ahb_bridge``, fed from the ``rst_n`` port by the new
bridge input ``core_arst_n``, and makes revision bit 0 a tie-high. The ECO
stage works on the routed database of release 1.2, which make still
rebuilds. It places the new cells in fill cleared around the bridge with
every cell of release 1.2 fixed, hangs the two synchronizer flops on an
ungated leaf of ``hclk`` (section 11.11), moves bit 0's net to its tie-high
and leaves the spares unused. Equivalence compares the ECO's netlist with
the synthesis of the patched RTL.

14. Release 2.0
===============

14.1 Speed grade
----------------

Release 2.0 is the 1.0 GHz grade of release 1.3. It runs ``clk`` at 1.000
ns at SS, 0.63 V, 100 C, and keeps every other clock, mode and figure of
release 1.3. Its figures are listed below.

================================  ============================================================
Figure                            Release 2.0
================================  ============================================================
``clk``                           1.000 ns (1.0 GHz) in ``func``, ``bist`` and ``capture``
``hclk``, ``tck``                 2.0 ns and 20 ns
Shift                             10 ns on all three clock pins, same phase
Clock uncertainty                 Setup 35 ps on ``clk`` and 60 ps on ``hclk`` and ``tck``,
                                  hold 10 ps on all three
Modes                             ``func``, ``bist``, ``capture`` and ``shift`` (section 3.3)
Vt mix                            SLVT at most 28% of instances, LVT unrestricted
Scan                              16 placement-ordered chains within 2% in length, a lockup
                                  latch at every change of domain, scan nets under 4% of the
                                  routed signal wire
BIST                              Under 5,000 core cycles, now of 1.0 ns, from the TAP and
                                  from AHB-Lite
Rates                             0.5 events per cycle in, to many sessions and to one, 0.8
                                  records per cycle out, 1.0 applied record per cycle
Latency                           CRC flit to first record at most 6 cycles, forwarding in
                                  one cycle
Static IR drop                    2.4% at the heavier of the workload and concurrent BIST,
                                  which is 3% at 1.25 times that power
Macro power for IR analysis       4.444 mW per 256x128 macro and 1.667 mW per 256x32 or
                                  128x64 macro, the 900 MHz figures scaled to 1.0 GHz
Port budgets                      445, 610 and 900 ps, 10 ns on the TAP, 5 ns on every port
                                  in shift (section 12.3)
``ORD_DEPTH``                     96, cell count as synthesized (section 12.1)
Outline, pins, M7 stripes, bumps  Those of release 1.3 (Crewkerne-SRE integration notes,
                                  section 2.3)
Revision                          8 (section 9.4)
================================  ============================================================

The cycle figures are counted in cycles of ``clk`` and so shorten with the
period. The link round trip that holds 0.8 records per cycle is 500
cycles, which is 500 ns at this grade (Crewkerne-SRE integration notes,
section 4.3).

14.2 RTL
--------

The RTL of release 2.0 is that of release 1.3 with the patches of release
2.0 in ``rel2/`` applied after release 1.3's patches. Besides the revision
and the clock gates that the datapath reset holds open, they change the
function in the five points listed below. In each, releases 1.0 to 1.3 do
not meet this specification or the interface document, and release 2.0
does.

======================  ==========================================  ==========================================
Point                   Releases 1.0 to 1.3                         Release 2.0
======================  ==========================================  ==========================================
HA link ports at a      ``ha_tx_valid`` and ``ha_rx_ready`` fall    ``ha_tx_valid`` and ``ha_rx_ready`` fall
reset                   one ``clk`` edge after ``upd_valid``, so    with ``upd_valid``, and are low from the
                        a flit can be sent or taken at the edge     second ``clk`` edge after ``rst_n`` falls
                        at which the logic behind the port takes    or a BIST start is accepted (sections 3.2
                        its reset                                   and 8.2)
Header fields           Taken when the header is built, up to       Taken when the header is built, with at
                        three flits ahead of the port. After a      most one header built and not yet sent.
                        stall of ``ha_tx`` a header can carry an    A header not yet offered is built again
                        old acknowledgement, miss the answer to     when a peer restart is taken, or when its
                        a restart, or repeat a NAK or ``restart``   fields change while ``ha_tx`` stalls.
                        header within ``ACK_PERIOD``                ``ACK_PERIOD`` counts from the header's
                                                                    transfer (sections 7.2, 7.3 and 7.5)
Freed message           A message that an acknowledgement frees     A message carries only its own records,
                        while it waits on a stalled ``ha_tx`` can   and a freed message that has not started
                        still be sent, with records of a newer      is not sent (section 7.2)
                        message and a good CRC
Transfer cut by a       The request to the core can change at       The core performs the cut transfer as it
fabric reset            the ``clk`` edge that performs it, so the   was issued, or not at all (section 9.2)
                        core can perform an access that no
                        transfer issued
DONE after a core       A TAP capture can see DONE with FAIL and    A core reset leaves the fail map, so a
reset                   the fail map cleared, for up to two         capture that sees DONE sees the last
                        ``tck`` edges                               run's fail map (interface document,
                                                                    section 6.1)
======================  ==========================================  ==========================================

Release 1.3's RTL, synthesized and placed at 1.000 ns on its floorplan,
closed every path class at placement and after the clock tree, so no path
calls for an RTL change (``runs/rel2_trial.rst``). Any later change for
timing names the report that calls for it. No change may alter a cycle
figure or a latency of this specification. The forwarding stage closes in
one cycle, a message's CRC flit reaches the update port within six cycles,
the rates stay at 0.5, 0.8, 1.0 and 0.5, and every port keeps its protocol
and its edge register. Release 1.3 meets 0.5 and 0.8 exactly, so one added
bubble per message would fail them.

A ready input (``ha_tx_ready``, ``upd_ready``) must act in the cycle in
which it is sampled, as valid/ready requires. Should its path need to be
shortened, logic is moved off it, and it is never registered (DR-42). A
queue entry can be written on every push, for example, with the write
index advanced only on a push that is taken, so that the entry's clock
gate no longer waits for the ready. Compares and selects may be
restructured.

In release 1.3 the 148 clock gates of the datapath (section 11.8, every
gate but those of the counters, the collars, the MBIST sequencer and the
bridge) hold the datapath reset in their enables, so they stay open for
the whole of that reset. The registers behind them are clocked in every
cycle of a BIST run while they hold still, and BIST draws 12.1 mW more
than the workload (section 11.5). In release 2.0 these gates open on a
registered reset edge (``datapath_reset_edge``) instead. It is set at
every ``clk`` edge of a core reset, and for the first edge alone of the
datapath reset of a BIST run. Every gated register resets to a constant,
so that one edge clears it, and the gates stay shut for the rest of the
march (DR-40).

14.3 Layout
-----------

Release 2.0 is placed and routed again on release 1.3's outline, with every
pin on its layer and at its place and order of release 1.3. Its sign-off
holds the ports, pins, pin order and outline to the routed layout of
release 1.3. The layout figures of section 11 are those of the 900 MHz
grade.

Power rises with the clock, so the grid is sized again from the drop map of
release 2.0's first placed design, on both rails and in both cases, for at
most 2.2% against the limit of 2.4% (DR-39). The M8 and M9 mesh is already
at its least spacing, so added metal goes into M5 and M6 straps and their
via stacks where the map puts the worst points, and M7 still carries only
via stacks outside the reserved stripes. Those straps take tracks from the
densest logic, so a global route of the placed design is checked for
overflow before routing.

Release 2.0 changes base layers, so every register must have a complete
spare cluster within 20 um (section 11.11). Each cluster adds two
set-and-clear flops to release 1.2's twelve cells, so that a two-flop reset
synchronizer can be built in metal near any register (DR-44). The clusters
are described in the integration notes (Crewkerne-SRE integration notes,
section 9.4).

The macro clock buffers (section 11.7) load the nets that they hang on
after the tree is balanced. Release 2.0's tree stage therefore gives the
driver of each such net the size, among the tree's buffers, that brings the
mean slow-corner arrival of the registers below the net closest to its
value without the macro buffers, which holds the port registers within
the 30 ps of section 11.6 (``runs/rel2_repair.rst``). The port registers
of ``clk`` lie 254.4 to 274.9 ps after the pin at SS (mean
266.8 ps) and 150.1 to 169.1 ps at FF (mean 159.6 ps), by ``make
clock-ports`` on the layout of commit ``e228d89``.

14.4 Testbench
--------------

Release 2.0 passes release 1.3's testbench unchanged at 1.000 ns, with two
changes in ``rel2/rel2_tb.patch``: the revision values that the bench
expects (``ID`` 32'h5352_4508, IDCODE 32'h8C5E_0001) and the start of
``tck``. Runs of its own are added in files of their own under ``rel2/``.

The bench starts ``clk`` at 0.213 ns, ``hclk`` at 0.771 ns and ``tck`` at
3.337 ns. At 1.111 ns the phase of ``tck`` against ``clk`` moves from one
edge to the next, but at 1.000 ns the 20 ns of ``tck`` is an exact multiple
of the period, so every ``tck`` edge keeps one phase. The start of 3.337 ns
puts each edge 124 ps after a ``clk`` edge. The bench measures a TAP start
only from a request whose ``tck`` edge lies at least 150 ps from a ``clk``
edge (``TAP_EDGE_GUARD_PS``), because the routed synchronizer may take a
nearer request one edge later than the RTL. At 124 ps its ``bist`` run
measures no TAP start and fails (DR-49). Release 2.0's bench therefore
starts ``tck`` at 3.463 ns, 250 ps after a ``clk`` edge, and changes
nothing else. A chip's ``tck`` has no fixed phase to ``clk``, so the TAP
runs are made again at several phases outside the guard, on the RTL and
on the routed netlist, and ``hclk``, which is fixed at 2:1, at several
offsets (DR-45).

The five points of section 14.2 each have a run in
``rel2/rel2_repair_tb.patch``, applied after ``rel2/rel2_tb.patch``. They
are listed below, and each fails on release 2.0's RTL before the repair.
The same patch moves the bench's count from an accepted BIST start to the
fall of ``ha_rx_ready`` from 3 to 2 edges, which the gating of the HA link
ports gives.

======================  ==============================================================
Run                     Check
======================  ==============================================================
``reset_edge_ports``    No port of the four is high from the second ``clk`` edge of
                        eight core resets and four BIST starts in traffic
``restart_stalled``     The first message offered after a peer restart is taken on a
                        stalled ``ha_tx`` answers it and is the replay's first
``nak_stalled``         No NAK for one sequence, and no ``restart`` header, within
                        ``ACK_PERIOD`` of the last one sent, after stalls of two to
                        four ``ACK_PERIOD``
``freed_stalled``       Every copy of a message carries the records of its first
                        sending, and a message freed before it was offered is not sent
``bist_reset_capture``  A status capture that sees DONE after ``rst_n`` falls 1 to
                        40 ns before Capture-DR shows the true fail map
======================  ==============================================================
