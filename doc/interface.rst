..
   ===========================================================================
   interface.rst : ports, formats and registers of Crewkerne-SRE
   ===========================================================================

=============================
Crewkerne-SRE interface
=============================

1. Overview
===========

Crewkerne-SRE (module ``sre_top``) connects to the flow pipeline on its west
edge, to the HA MAC on its east edge, and to the fabric, the chip TAP and the
scan tester on its south edge. Every port belongs to one clock domain and is
sampled or launched by a register at the block edge. ``ev_ready`` and
``upd_valid`` are gated after their register by the datapath reset
(section 2.1), and so are ``ha_tx_valid`` and ``ha_rx_ready`` in release
2.0. ``upd_valid`` is also gated by a push of the previous cycle that
matches its record or overflows the ordering window (section 4.3).

A cycle is one period of the port's clock. A transfer on a valid/ready stream
happens at the rising edge that ends a cycle in which both valid and ready are
high. Cycle numbers in this document count those edges.

This document describes release 1.3, which reads revision 3 in ``ID`` and
IDCODE (sections 5.4 and 6.2), and release 2.0, the 1.0 GHz grade of
release 1.3, which reads revision 8. Release 2.0 runs ``clk`` at 1.000 ns
and has the ports, formats and registers of release 1.3. Its behaviour is
that of release 1.3 except in five points, in which releases 1.0 to 1.3
do not meet this document (design specification, section 14.2). In
release 2.0 ``ha_tx_valid`` and ``ha_rx_ready`` are low from the second
``clk`` edge after ``rst_n`` falls or a BIST start is accepted (section
7.1), a header that waits on a stalled ``ha_tx`` is built again when its
fields change or a peer restart is taken, a message freed by an
acknowledgement before it starts is never sent, a transfer cut by a fabric
reset is performed as issued or not at all (section 4.5), and a capture of
MBIST_STATUS that sees DONE after a core reset sees the last run's fail map
(section 6.1).

Release 1.2 reads revision 2, and its bridge can break the outcomes of
section 4.5 at a short core reset during an AHB-Lite transfer (integration
notes, section 10.1). Release 1.1 differs from release 1.2 only in reading
revision 1. Release 1.0 also reads revision 1 and differs from release 1.1
in the BIST start rules of section 7.1. The ports, the modes and the scan
chains are the same in releases 1.0 to 1.3. Release 2.0 keeps the ports and
the modes, and its 16 chains are ordered again on its own layout.

2. Ports
========

2.1 Clocks, resets and test controls
------------------------------------

The clock and reset ports are listed below. Each reset is asserted
asynchronously and released through a synchronizer in its own domain, so the
logic behind a reset leaves it two cycles of its clock after the port rises.

======================  ====  ==========================================================
Port                    Dir   Description
======================  ====  ==========================================================
``clk``                 in    Core clock, 900 MHz (1.111 ns), or 1.0 GHz (1.000 ns) in
                              release 2.0
``rst_n``               in    Core reset, active low
``hclk``                in    Fabric clock for AHB-Lite, 500 MHz
``hresetn``             in    Fabric reset, active low
``tck``                 in    Test clock from the chip TAP, 50 MHz
``trst_n``              in    TAP reset, active low; clears the TAP asynchronously
``test_mode``           in    1 during scan test; holds every reset inactive
``scan_en``             in    Scan shift enable; also the test enable of every clock gate
``scan_in[15:0]``       in    Scan chain inputs
``scan_out[15:0]``      out   Scan chain outputs (tied low until the chains are stitched)
======================  ====  ==========================================================

The datapath (ordering window, apply queue, coalesce, drain, packer, TX
queue and receive registers) is reset synchronously by ``datapath_rst_n``,
a ``clk`` register that is low while the core reset is asserted and for the
whole of a BIST run, which is an engine restart (section 7.1). It falls at
the first ``clk`` edge after ``rst_n`` falls or a BIST start is accepted.
The registers, counters and RAM collars take the core reset alone.

In release 2.0 the clock gates of the datapath open for the reset only on
the edges that clear it. Their enables take ``datapath_reset_edge`` in place
of the reset, a register that is 1 at every edge of a core reset and at the
first edge alone of a BIST run. Every gated register resets to a constant,
so that edge clears it, and the gates stay shut for the rest of the march.
In scan shift ``scan_en`` opens every gate, and in capture a gate follows
its enable, with ``datapath_reset_edge`` at its shifted-in value. Releases
1.0 to 1.3 hold these gates open for the whole datapath reset. The ports
behave the same in every release.

2.2 Flow pipeline (west, ``clk``)
---------------------------------

The flow pipeline ports are listed below.

======================  ====  ==========================================================
Port                    Dir   Description
======================  ====  ==========================================================
``ev_valid``            in    Session event offered
``ev_ready``            out   Event accepted at this edge when ``ev_valid`` is high
``ev_data[127:0]``      in    Event record (section 3.1)
``ord_push``            in    A live event for session ``ord_sid`` entered the pipeline
``ord_sid[23:0]``       in    Session ID of the pushed event
``ord_pop``             in    The oldest live event left the pipeline
``ord_count[7:0]``      in    Number of live events pushed and not popped, before this
                              cycle's push and pop
``upd_valid``           out   Peer record offered
``upd_ready``           in    Record accepted at this edge when ``upd_valid`` is high
``upd_data[127:0]``     out   Peer record (section 3.1)
======================  ====  ==========================================================

2.3 HA link (east, ``clk``)
---------------------------

The HA MAC ports are listed below. A message is a run of flits whose last
flit carries ``ha_*_last``.

======================  ====  ==========================================================
Port                    Dir   Description
======================  ====  ==========================================================
``ha_tx_valid``         out   Flit offered to the MAC
``ha_tx_ready``         in    Flit accepted at this edge
``ha_tx_flit[127:0]``   out   Flit (section 3.2)
``ha_tx_last``          out   Last flit of a message (its CRC flit)
``ha_rx_valid``         in    Flit from the MAC
``ha_rx_ready``         out   High in every cycle outside core reset and BIST runs
``ha_rx_flit[127:0]``   in    Flit (section 3.2)
``ha_rx_last``          in    Last flit of a message
======================  ====  ==========================================================

2.4 AHB-Lite (south, ``hclk``)
------------------------------

The block is an AHB-Lite slave with a 12-bit word address space. Only 32-bit
transfers are supported.

======================  ====  ==========================================================
Port                    Dir   Description
======================  ====  ==========================================================
``hsel``                in    Slave select
``haddr[11:0]``         in    Byte address; bits [1:0] are ignored
``htrans[1:0]``         in    IDLE, BUSY, NONSEQ, SEQ
``hwrite``              in    Write when high
``hsize[2:0]``          in    Must be 3'b010 (word)
``hwdata[31:0]``        in    Write data, in the data phase
``hready``              in    Previous transfer complete
``hreadyout``           out   Low while this slave inserts wait states
``hresp``               out   0 OKAY, 1 ERROR (two-cycle response)
``hrdata[31:0]``        out   Read data
======================  ====  ==========================================================

2.5 TAP (south, ``tck``)
------------------------

The TAP ports are listed below. The block is one link of the chip's daisy
chain and has no tri-state output. ``tdo`` is low outside Shift-IR and
Shift-DR from the first falling edge of ``tck`` after power-up or
``trst_n``. Before that edge its value is undefined.

======================  ====  ==========================================================
Port                    Dir   Description
======================  ====  ==========================================================
``tms``                 in    Test mode select, sampled on the rising edge of ``tck``
``tdi``                 in    Test data in, sampled on the rising edge of ``tck``
``tdo``                 out   Test data out, launched on the falling edge of ``tck``
======================  ====  ==========================================================

3. Formats
==========

3.1 Session record
------------------

Events, link records and peer updates share one 128-bit record format, shown
below. The set index is ``sid[7:0]`` and the stored tag is ``sid[23:8]``.

===========  ===========  ====================================================
Bits         Field        Meaning
===========  ===========  ====================================================
[127:126]    ``op``       2'b01 create, 2'b10 update, 2'b11 delete; 2'b00 is
                          never sent and is dropped at ingress
[125:120]    ``mask``     Field mask: bit i set means field i is carried
[119:24]     ``field``    Six 16-bit fields, field i in [24+16i +: 16]
[23:0]       ``sid``      Session ID
===========  ===========  ====================================================

A create carries all six fields whatever its mask says, and is stored and sent
with the mask 6'b111111. A delete carries no fields, and is sent with mask and
fields zero.

3.2 Link flits
--------------

A message is a header flit, 0 to 8 record flits and a CRC flit. The header
flit is shown below.

===========  ============  ====================================================
Bits         Field         Meaning
===========  ============  ====================================================
[127:120]    ``marker``    8'hA5
[119]        ``restart``   The sender has restarted (section 7 of the specification)
[118]        ``sync``      First message of a replay that answers a restart
[117]        ``nak``       ``nak_seq`` is valid
[116]        ``ackv``      ``ack`` is valid (the sender's receiver is synchronized)
[115:112]    ``count``     Number of records, 0 to 8
[111:96]     ``seq``       Sequence of this message; for a count of 0, the next
                           sequence that the sender will use
[95:80]      ``ack``       Last peer message accepted in order
[79:64]      ``nak_seq``   Sequence from which the receiver asks for a replay
[63:48]      ``echo``      With ``sync`` or in answer to a restart: the start
                           sequence carried by the restart being answered
[47:0]       reserved      Zero
===========  ============  ====================================================

The CRC flit carries the CRC-32 in bits [31:0] and zero above. The CRC is the
IEEE 802.3 CRC-32 (reflected, initial value 32'hFFFFFFFF, result inverted)
over the header and record flits, each flit taken as 16 bytes from bits [7:0]
upwards. A message whose CRC does not match, whose first flit has no marker,
or whose length is not ``count`` + 2 flits, is corrupt.

A message with a count of 0 is an acknowledgement. It does not consume a
sequence number, is not stored for replay and is never acknowledged.

4. Port behaviour
=================

4.1 Events
----------

Once ``ev_valid`` is high, it and ``ev_data`` must hold until the event is
accepted. ``ev_ready`` is low while ``rst_n`` or the init sweep holds the
core, from the cycle after a BIST start is accepted until the run ends, while
``CTRL.ENABLE`` is 0, and while the ingress FIFO has fewer than four free
entries. Every accepted run clears ``CTRL.ENABLE`` (section 7.1), so
``ev_ready`` stays low after a run until ENABLE is written 1. An event
accepted in the cycle in which a BIST start is accepted is discarded with the
engine's unsent entries. An event with ``op`` = 2'b00 is accepted and
dropped. Events are merged in the order they are accepted; events to one
session are never reordered.

4.2 Ordering window
-------------------

``ord_push`` and ``ord_pop`` may be high in the same cycle; the push is then
ordered after the pop. The flow pipeline must pop events in the order it
pushed them, must never pop more than it pushed, and must never make a pop
wait for ``ev_ready``: the pipeline reserves output space for an event before
it pushes that event's ID. ``ord_count`` must count exactly as described in
section 2.2; it is read only when the core leaves reset or a BIST run.

4.3 Updates
-----------

A peer record is offered on ``upd_data`` with ``upd_valid`` high, in the order
of the peer's messages, and stays on the port until it is accepted. A record
whose session matches a live event is held as follows.

- A record is never accepted in a cycle after a cycle in which a matching
  ``ord_push`` was high, until that event has been popped. It can be
  accepted from the cycle after that pop at the earliest.
- A record accepted in the same cycle as a matching push is ordered before
  that event.
- While the window has overflowed (section 6 of the specification), or in the
  resync state after a core reset or a BIST run, no record is offered.
- ``upd_valid`` can fall without a transfer when a push arrives that matches
  the record or overflows the window, and rises again with the same record
  when the match or the overflow has gone.

To meet the first rule, ``upd_valid`` is its output register gated by a
compare between the offered record's session ID and the registered
``ord_sid``, and by a registered push that overflows the window.

4.4 HA link
-----------

``ha_tx_ready`` is also read while no flit is offered: a short message is
closed only after a cycle with ``ha_tx_ready`` high. ``ha_tx_valid`` stays
high until its flit is accepted; the flits of one
message are sent in order, and messages are never interleaved. The CRC flit of
a message leaves no earlier than N cycles after the previous message's CRC
flit, where N is the previous message's record count. ``ha_rx_ready`` is high
in every cycle outside core reset and BIST runs, including the init sweep, the
quiet time and the restart exchange; a flit that the receiver cannot use is
dropped and the peer replays it.

4.5 Requests that meet
----------------------

The outcome of requests that meet on one resource is listed below.

==============================================  =======================================================
Requests                                        Outcome
==============================================  =======================================================
Events to one session in successive cycles      Merged in order; the second sees the first's result
                                                through the forwarding path
Drain and an event on one table entry           The event wins; the drain never starts on a set that
                                                an event holds, and abandons a transaction on a set
                                                that an event reads first
Eviction of the last clean way                  The oldest dirty way is sent and the event takes it
``ord_push`` against an offered record          See section 4.3
``ord_push`` and ``ord_pop`` together           Pop first, then push
BIST start from TAP and AHB together            One run, whatever ``CTRL.ENABLE`` holds; both
                                                requests see it accepted and REFUSED is not set
BIST start while a run is active                Ignored, status unchanged
TAP BIST start while ``CTRL.ENABLE`` is 1       Accepted, and ``CTRL.ENABLE`` is cleared
AHB BIST start while ``CTRL.ENABLE`` is 1       Refused; ``BIST_STATUS.REFUSED`` is set
``CTRL`` write with an accepted BIST start      The start wins and ENABLE ends 0; the write's
                                                CLEAR bit acts as usual
AHB access while the core is in reset           ERROR response, no effect
AHB access right after ``rst_n`` rises          Within five ``clk`` cycles plus three ``hclk``
                                                cycles of the rise (6 ``hclk`` cycles at the
                                                specified clocks), either ERROR with no effect
                                                or a normal transfer
AHB access during ``hresetn``                   Not allowed by AHB-Lite; ``hreadyout`` is high and
                                                ``hresp`` OKAY
AHB transfer that ``hresetn`` cuts              No response. In release 2.0 the core performs the
                                                transfer as it was issued, or not at all
AHB access right after ``hresetn`` rises        In the first cycle, waits two cycles and then
                                                completes normally
AHB transfer with ``hsize`` other than word     ERROR, no effect
AHB write to a read-only register               OKAY, ignored
AHB access to an unused address                 OKAY, reads zero, writes ignored
AHB counter read while the counter moves        The value before or after the increment
==============================================  =======================================================

The AHB-Lite outcomes above hold for every phase and ratio of ``hclk`` and
``clk`` (design specification, section 9.2).

5. Registers
============

5.1 Access
----------

The registers sit in the core domain and are reached through the bridge from
AHB-Lite. Access times are counted in ``hclk`` cycles, with the address-phase
cycle as the first. Every access that completes with OKAY takes between 6
and 12 cycles. An access refused in its address phase (wrong size, core in
reset) gets an ERROR response in 3 cycles. A read that a core reset
interrupts after the core has answered gets ERROR at the end of its normal
length. After ``hresetn`` rises, ``hreadyout`` stays low for two ``hclk``
cycles while the fabric reset synchronizer releases, so an access in the
first cycle after the reset waits and then completes normally. The access
times are unchanged in release 2.0, because ``hclk`` stays at 2.0 ns.

Registers are word-addressed by ``haddr[11:2]``, and the writable fields lie
in bits [15:0]. ``hwdata[31:16]`` is not read. Offsets are byte addresses.

5.2 Register map
----------------

The registers are listed below. Reset values apply after ``rst_n``.

=======  ====================  ====  ===========  ==============================================
Offset   Name                  Type  Reset        Description
=======  ====================  ====  ===========  ==============================================
0x000    ``ID``                RO    0x5352_4503  Block identifier and revision
                                                  (section 5.4), 0x5352_4508 in
                                                  release 2.0
0x004    ``CTRL``              RW    0x0000_0001  [0] ENABLE, cleared by every accepted BIST
                                                  run. ENABLE 0 closes ingress alone. The
                                                  table keeps draining, and the link runs.
                                                  [8] CLEAR, writes 1 to clear every counter
                                                  and reads 0
0x008    ``STATUS``            RO    n/a          Engine state (section 5.3)
0x00C    ``AGE_PERIOD``        RW    0x0000_0100  [15:0] cycles per age tick; values below 16
                                                  read back as written and act as 16. A new
                                                  value takes effect at once.
0x010    ``RETX_TIMEOUT``      RW    0x0000_0400  [15:0] cycles without acknowledgement
                                                  progress before a replay from the oldest,
                                                  and the quiet time after a restart. A new
                                                  value takes effect at once, for the quiet
                                                  time and for the wait of the oldest message.
0x014    ``ACK_PERIOD``        RW    0x0000_0100  [15:0] cycles without a sent header before an
                                                  acknowledgement (or restart) is sent,
                                                  counted from the transfer of the last
                                                  header flit on ``ha_tx``
0x018    ``BIST_CTRL``         WO    n/a          [0] START (write 1), reads zero
0x01C    ``BIST_STATUS``       RO    0x0000_0000  BIST state and result (section 5.3)
0x020    ``EVENTS_IN``         RO    0            Events accepted
0x024    ``RECORDS_SENT``      RO    0            Records sent in new messages. A record of a
                                                  new message counts when its flit is
                                                  transferred.
0x028    ``MESSAGES_SENT``     RO    0            New data messages sent. A new data message
                                                  counts when its CRC flit is transferred.
0x02C    ``REPLAYS``           RO    0            Replays started (NAK or timeout)
0x030    ``CRC_ERRORS``        RO    0            Corrupt messages received
0x034    ``SEQ_ERRORS``        RO    0            Messages dropped for a sequence gap, whether
                                                  or not the apply queue has room
0x038    ``DUPLICATES``        RO    0            Duplicate messages dropped, whether or not
                                                  the apply queue has room
0x03C    ``RECORDS_APPLIED``   RO    0            Records accepted on the update port
0x040    ``NAKS_SENT``         RO    0            Headers sent with ``nak`` set
0x044    ``TIMEOUTS``          RO    0            Replays started by the timeout
0x048    ``EVICTIONS``         RO    0            Dirty entries evicted to the staging FIFO
0x04C    ``DISCARDS``          RO    0            Messages with the expected sequence
                                                  discarded for lack of apply space
0x050    ``PARAMS``            RO    0x0000_0060  [7:0] ``ORD_DEPTH`` of this build (96)
=======  ====================  ====  ===========  ==============================================

Bits that no field names read 0, and writes to them are ignored. Counters
wrap at 2^32. Addresses from 0x054 to 0xFFC are unused.

5.3 Status fields
-----------------

The fields of ``STATUS`` and ``BIST_STATUS`` are listed below. Both registers
show the state of the previous core cycle. After a core reset ``STATUS`` shows
INIT and RESTARTING, and RESYNC while live events from before the reset
remain. While the window is in its resync state, RESYNC stays set and
OVERFLOW clear until the overflow count first reaches zero.

===============  ========  ============  ==================================================
Register         Bits      Field         Meaning
===============  ========  ============  ==================================================
``STATUS``       [0]       INIT          The init sweep writes all tag words invalid
                                         (256 cycles after a core reset or a BIST run)
``STATUS``       [1]       RESTARTING    The link's restart has not yet been answered
``STATUS``       [2]       LINK_UP       The receiver is synchronized and no restart is
                                         pending
``STATUS``       [3]       RESYNC        The ordering window is in its resync state and
                                         holds all applies
``STATUS``       [4]       OVERFLOW      Live events have overflowed the ordering window,
                                         and applies are held
``BIST_STATUS``  [0]       BUSY          A run is active
``BIST_STATUS``  [1]       DONE          The last accepted run has ended
``BIST_STATUS``  [2]       FAIL          DONE and at least one macro failed
``BIST_STATUS``  [3]       REFUSED       An AHB-Lite start was refused because
                                         ``CTRL.ENABLE`` was 1
``BIST_STATUS``  [27:16]   fail map      One fail bit for each macro, valid with DONE
===============  ========  ============  ==================================================

The fail map gives one bit for each macro in this order: ingress FIFO low and
high (16, 17), tags of ways 0 to 3 (18 to 21), records of ways 0 to 3 (22 to
25), retransmit window 0 and 1 (26, 27). DONE, FAIL and the fail map keep
their values until the next accepted start or core reset, and read zero
while a run is active. REFUSED is set only when a start arrives with no run
active and no run begins. That is an AHB-Lite start while ``CTRL.ENABLE`` is
1 with no TAP start in the same core cycle, so a TAP start is never refused.
A start that an active run ignores leaves REFUSED as it was, and an accepted
start clears it.

5.4 Revision
------------

The block carries a 4-bit revision field, which ``ID`` and IDCODE both read
from the same four cells, so ``ID`` [3:0] always equals IDCODE [31:28].
Release 1.3 is revision 3 and release 2.0 revision 8. Revisions 1 to 7
belong to the 900 MHz grade and 8 to 15 to the 1.0 GHz grade, so bit 3
gives the grade (integration notes, section 9.1). Each later revision takes
the next value of its grade, and a metal-only revision changes it in metal
alone. The fields of ``ID`` are listed below.

===========  ==========================  ==================================================
Bits         Value                       Field
===========  ==========================  ==================================================
[31:8]       24'h5352_45                 Block identifier
[7:4]        4'h0                        Zero
[3:0]        4'h3 (1.3), 4'h8 (2.0)      Revision
===========  ==========================  ==================================================

The field is constant. No reset or register write changes it. Its cells
are described in the design specification, section 9.4.

6. TAP
======

6.1 Instructions
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
4'b0001 in Capture-IR. Instruction and data registers shift least significant
bit first, from ``tdi`` towards ``tdo``. The block is one link of the chip's
daisy chain and has no boundary-scan register. The boundary-scan instructions
belong to the chip's TAP. Codes that are not listed select the bypass
register. The instructions are listed below.

=======  ==============  ======  ==================================  ==================================
Code     Instruction     Length  Capture-DR                          Update-DR
=======  ==============  ======  ==================================  ==================================
4'b0001  IDCODE          32      32'h3C5E_0001 in release 1.3,       No effect
                                 32'h8C5E_0001 in release 2.0
                                 (section 6.2)
4'b1000  MBIST_CTRL      1       0                                   Loads the BIST request level,
                                                                     a 0 to 1 change starts a run
                                                                     (section 7.3)
4'b1001  MBIST_STATUS    16      [0] BUSY, [1] DONE, [2] FAIL,       No effect
                                 [3] REFUSED, [15:4] fail map
4'b1111  BYPASS          1       0                                   No effect
other    BYPASS          1       0                                   No effect
=======  ==============  ======  ==================================  ==================================

IDCODE is selected in Test-Logic-Reset. MBIST_STATUS captures the status of
section 5.3 through a two-flop synchronizer in the ``tck`` domain for each of
BUSY, DONE and REFUSED. The fail map and FAIL are captured only while the
synchronized DONE is high and read zero otherwise. DONE is set after the fail
bits are final, so a capture that sees DONE also sees the final fail map. A
core reset clears DONE, and the captured DONE can stay high for up to two
``tck`` edges after it. In release 2.0 the fail map is kept through a core
reset, so such a capture still shows the last run's FAIL bit and fail map.
The fail map holds the macros in the order of section 5.3, from the ingress
FIFO low half in bit 4 to retransmit window 1 in bit 15. MBIST_CTRL captures 0
whatever the request level is, and the level cannot be read back.

6.2 IDCODE
----------

The fields of the IDCODE value are listed below.

===========  ==========================  ==================================================
Bits         Value                       Field
===========  ==========================  ==================================================
[31:28]      4'h3 (1.3), 4'h8 (2.0)      Version, the revision field (section 5.4)
[27:12]      16'hC5E0                    Part number
[11:1]       11'h000                     Manufacturer identity (none assigned)
[0]          1'b1                        Fixed by IEEE 1149.1
===========  ==========================  ==================================================

6.3 Clocking and reset
----------------------

The instruction register and the BIST request take their new values on the
rising edge of ``tck`` that leaves Update-IR or Update-DR, half a cycle after
the falling edge that IEEE 1149.1 names. The new instruction is therefore in
place before the next Capture-DR, and a controller that drives ``tms`` and
``tdi`` sees no difference.

``trst_n`` forces Test-Logic-Reset, IDCODE and a cleared MBIST_CTRL request at
once, without ``tck`` edges. The shift registers and ``tdo`` are cleared
through the ``tck`` reset synchronizer, so they stay cleared for two ``tck``
cycles after ``trst_n`` rises, fewer than the controller needs to reach
Capture-DR. ``tms`` must be high while ``trst_n`` rises (integration notes,
section 3.2).

7. BIST start and status
========================

7.1 Run
-------

A run tests all twelve macros at once with March C- and takes about 2,600 core
cycles from its start to DONE. An accepted run is an engine restart: the
datapath is held in reset for the length of the run, unsent entries and
unacknowledged messages are discarded, and the init sweep and the link's
restart exchange follow the run, as after ``rst_n``. The registers, the
counters and the collars are not reset. ``ev_ready`` is low from the cycle
after the accept. A transfer on the update port or the HA link can still
complete at the first ``clk`` edge after the accept, and ``upd_valid``,
``ha_tx_valid`` and ``ha_rx_ready`` are low from the next edge on. All four
stay low for the rest of the run.

The start rules are listed below.

- A start from the TAP is accepted whenever no run is active, whatever
  ``CTRL.ENABLE`` holds.
- A start from AHB-Lite is accepted only while ``CTRL.ENABLE`` is 0 and no run
  is active. While ENABLE is 1 it is refused and sets REFUSED.
- A start from either side while a run is active is ignored and leaves the
  status unchanged.
- Starts from the TAP and from AHB-Lite in the same core cycle give one run,
  which both sides see accepted, and REFUSED is not set, whatever ENABLE
  holds.

Every accepted run clears ``CTRL.ENABLE`` in the core cycle in which it is
accepted. A ``CTRL`` write in that cycle loses its ENABLE bit, so ENABLE ends
0, and its CLEAR bit acts as usual. Ingress therefore stays closed after the
run until ``CTRL.ENABLE`` is written 1 over AHB-Lite. ``CTRL.ENABLE`` resets
to 1, so after a core reset the TAP can start a run at once, while AHB-Lite
must first write ENABLE to 0.

Release 1.0 accepted a start from either side only while ENABLE was 0. It
refused a TAP start while ENABLE was 1 and set REFUSED, so a test from the
TAP needed a ``CTRL`` write over AHB-Lite first. A ``CTRL`` write in the
cycle of an accepted start took effect in release 1.0.

7.2 From AHB-Lite
-----------------

The control CPU runs BIST with the steps below.

======  ==================================  ==================================================
Step    Access                              Effect
======  ==================================  ==================================================
1       Write ``CTRL`` = 0x0000_0000        Closes ingress, and ``ev_ready`` falls. The
                                            table keeps draining, and the link runs
2       Write ``BIST_CTRL`` = 0x0000_0001   Starts a run, or sets REFUSED if ENABLE is still 1
3       Read ``BIST_STATUS`` until DONE     BUSY is 1 during the run, and DONE, FAIL and
                                            the fail map read 0 until it ends
4       Use the same read                   FAIL and the fail map give the result
5       Read ``STATUS`` until INIT is 0     The init sweep has ended, and the peer has
        and LINK_UP is 1                    answered the restart
6       Write ``CTRL`` = 0x0000_0001        Opens ingress
======  ==================================  ==================================================

A run started from AHB-Lite took at most 2,610 core cycles from the address
phase of the ``BIST_CTRL`` write to the first read that showed DONE, on the
routed netlist of release 1.0 (``runs/gate_sim.rst``).

7.3 From the TAP
----------------

The chip's test program runs BIST through the daisy chain with the steps
below. It needs no AHB-Lite transfer, whatever ``CTRL.ENABLE`` holds. ``clk``
must be running and ``rst_n`` released before step 2. Each scan starts and
ends in Run-Test/Idle.

======  =================================================  ==========================================
Step    TAP operation                                      Effect
======  =================================================  ==========================================
1       Shift IR 4'b1000 (MBIST_CTRL)                      Selects the request register
2       Shift DR 1'b1, through Update-DR                   The request rises, and the core starts a
                                                           run within four core cycles and two
                                                           ``tck`` cycles of Update-DR
3       Shift IR 4'b1001 (MBIST_STATUS)                    Selects the status register
4       Shift DR 16 bits                                   BUSY (bit 0) is 1 once the run has started
5       Only if BUSY and DONE (bit 1) are both 0: shift    The request falls and rises again, which
        IR 4'b1000, DR 1'b0, DR 1'b1 and IR 4'b1001, then  starts the run that step 2 did not
        repeat step 4
6       Shift DR 16 bits until DONE is 1                   BUSY is 1 during the run
7       Use the last status shifted out                    FAIL (bit 2) and the fail map ([15:4])
                                                           give the result
8       Shift IR 4'b1000, then DR 1'b0                     The request falls, so that the next 0 to
                                                           1 change can start another run
======  =================================================  ==========================================

The request is a level. The core samples it at every ``clk`` edge through a
two-flop synchronizer and starts a run on a 0 to 1 change, but only when the
request was sampled low at an edge after the core's reset ended, two core
cycles after ``rst_n`` rises (section 2.1). A request that is already high
when the core leaves reset starts nothing. That is the case for a request
raised while ``rst_n`` is low, within those two cycles, or before ``clk``
runs, and step 4 then reads neither BUSY nor DONE.

Step 4 captures the status 13 ``tck`` cycles after the request rises. A run
that has started shows BUSY by then, because it starts within four core
cycles and two ``tck`` cycles and BUSY crosses to ``tck`` in two more. A run
lasts about 145 ``tck`` cycles at 900 MHz and about 130 at 1.0 GHz, so it
cannot show DONE there instead. If
step 4 still shows neither bit after step 5, ``clk`` is stopped or the core
is held in reset. Step 8 must not be left out. With the request still
high, a later step 2 makes no 0 to 1 change, and its status shows the DONE
of the earlier run.

A TAP start is never refused, so REFUSED (bit 3) shows only an AHB-Lite start
refused while ENABLE was 1. After the run ``CTRL.ENABLE`` reads 0, and
ingress stays closed until ENABLE is written 1 over AHB-Lite. A run
started from the TAP took at most 2,597 core cycles from Update-DR to the
first status read that showed DONE, on the routed netlist of release 1.0
(``runs/gate_sim.rst``). The runs of release 1.1 are recorded in
``runs/release_1_1.rst``.
