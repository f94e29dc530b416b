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
sampled or launched by a register at the block edge, except ``upd_valid``,
which is gated after its register as section 4.3 describes.

A cycle is one period of the port's clock. A transfer on a valid/ready stream
happens at the rising edge that ends a cycle in which both valid and ready are
high. Cycle numbers in this document count those edges.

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
``clk``                 in    Core clock, 900 MHz (1.111 ns)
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

``tms`` and ``tdi`` are sampled on the rising edge of ``tck``. ``tdo`` is
launched on the falling edge and is driven low outside Shift-IR and Shift-DR,
because the block is one link of the chip's daisy chain and has no tri-state
output.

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

``ev_ready`` is low while ``rst_n`` or the init sweep holds the core, while a
BIST run is active, while ``CTRL.ENABLE`` is 0, and while the ingress FIFO has
fewer than four free entries. An event with ``op`` = 2'b00 is accepted and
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
  ``ord_push`` was high, until that event has been popped.
- A record accepted in the same cycle as a matching push is ordered before
  that event.
- While the window has overflowed (section 6 of the specification), or in the
  resync state after a core reset, no record is offered.
- ``upd_valid`` can fall without a transfer when a matching push arrives, and
  rises again with the same record when the match has gone.

To meet the first rule, ``upd_valid`` is the output register gated by a
compare between the offered record's session ID and the registered
``ord_sid``.

4.4 HA link
-----------

``ha_tx_ready`` is also read while no flit is offered: a short message is
closed only after a cycle with ``ha_tx_ready`` high. ``ha_tx_valid`` stays
high until its flit is accepted; the flits of one
message are sent in order, and messages are never interleaved. The CRC flit of
a message leaves no earlier than N cycles after the previous message's CRC
flit, where N is the previous message's record count. ``ha_rx_ready`` is high
in every cycle outside core reset and BIST runs, including the init sweep and
the restart exchange; a flit that the receiver cannot use is dropped and the
peer replays it.

4.5 Requests that meet
----------------------

The outcome of requests that meet on one resource is listed below.

==========================================  =======================================================
Requests                                    Outcome
==========================================  =======================================================
Events to one session in successive cycles  Merged in order; the second sees the first's result
                                            through the forwarding path
Drain and an event on one table entry       The event wins; the drain never starts on a set that
                                            an event holds, and abandons a transaction on a set
                                            that an event reads first
Eviction of the last clean way              The oldest dirty way is sent and the event takes it
``ord_push`` against an offered record      See section 4.3
``ord_push`` and ``ord_pop`` together       Pop first, then push
BIST start from TAP and AHB together        One run; both requests see it accepted
BIST start while a run is active            Ignored, status unchanged
BIST start while ``CTRL.ENABLE`` is 1       Refused; ``BIST_STATUS.REFUSED`` is set
AHB access while the core is in reset       ERROR response, no effect
AHB access within 6 ``hclk`` cycles after   Either ERROR with no effect, or a normal transfer
``rst_n`` rises
AHB access during ``hresetn``               Not allowed by AHB-Lite; ``hreadyout`` is high and
                                            ``hresp`` OKAY
AHB access in the first cycle after         Waits two cycles, then completes normally
``hresetn`` rises
AHB transfer with ``hsize`` other than word ERROR, no effect
AHB write to a read-only register           OKAY, ignored
AHB access to an unused address             OKAY, reads zero, writes ignored
AHB counter read while the counter moves    The value before or after the increment
==========================================  =======================================================

5. Registers
============

The registers sit in the core domain and are reached through the bridge from
AHB-Lite. Every access that completes with OKAY takes between 6 and 12
``hclk`` cycles from its address phase. An access refused in its address
phase (wrong size, core in reset) gets an ERROR response in 3 cycles; a read
that a core reset interrupts after the core has answered gets ERROR at the
end of its normal length. After
``hresetn`` rises, ``hreadyout`` stays low for two ``hclk`` cycles while the
fabric reset synchronizer releases, so an access in the first cycle after the
reset waits and then completes normally. Offsets are byte
addresses. The registers are listed below; reset values apply after ``rst_n``.

=======  ====================  ====  ===========  ==============================================
Offset   Name                  Type  Reset        Description
=======  ====================  ====  ===========  ==============================================
0x000    ``ID``                RO    0x5352_4501  Block identifier and version
0x004    ``CTRL``              RW    0x0000_0001  [0] ENABLE, [8] CLEAR (writes 1 to clear every
                                                  counter; reads 0)
0x008    ``STATUS``            RO    --           [0] INIT, [1] RESTARTING, [2] LINK_UP,
                                                  [3] RESYNC, [4] OVERFLOW
0x00C    ``AGE_PERIOD``        RW    0x0000_0100  [15:0] cycles per age tick; values below 16
                                                  count as 16
0x010    ``RETX_TIMEOUT``      RW    0x0000_0400  [15:0] cycles without acknowledgement
                                                  progress before a replay from the oldest
0x014    ``ACK_PERIOD``        RW    0x0000_0100  [15:0] cycles without a sent header before an
                                                  acknowledgement (or restart) is sent
0x018    ``BIST_CTRL``         WO    --           [0] START (write 1)
0x01C    ``BIST_STATUS``       RO    0x0000_0000  [0] BUSY, [1] DONE, [2] FAIL, [3] REFUSED,
                                                  [27:16] per-macro fail
0x020    ``EVENTS_IN``         RO    0            Events accepted
0x024    ``RECORDS_SENT``      RO    0            Records sent in new messages
0x028    ``MESSAGES_SENT``     RO    0            New data messages sent
0x02C    ``REPLAYS``           RO    0            Replays started (NAK or timeout)
0x030    ``CRC_ERRORS``        RO    0            Corrupt messages received
0x034    ``SEQ_ERRORS``        RO    0            Messages dropped for a sequence gap
0x038    ``DUPLICATES``        RO    0            Duplicate messages dropped
0x03C    ``RECORDS_APPLIED``   RO    0            Records accepted on the update port
0x040    ``NAKS_SENT``         RO    0            Headers sent with ``nak`` set
0x044    ``TIMEOUTS``          RO    0            Replays started by the timeout
0x048    ``EVICTIONS``         RO    0            Dirty entries evicted to the staging FIFO
0x04C    ``DISCARDS``          RO    0            Messages discarded for lack of apply space
0x050    ``PARAMS``            RO    --           [7:0] ``ORD_DEPTH`` of this build
=======  ====================  ====  ===========  ==============================================

``BIST_STATUS`` bits [27:16] give one fail bit for each macro in this order:
ingress FIFO low and high (16, 17), tags of ways 0 to 3 (18 to 21), records of
ways 0 to 3 (22 to 25), retransmit window 0 and 1 (26, 27). DONE, FAIL and
the fail map keep their values until the next accepted start; while a run is
active they read zero. REFUSED is set
by a refused start and cleared by an accepted one. Counters wrap at 2^32.

6. TAP instructions
===================

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
4'b0001. Its instructions are listed below.

===========  =============  ========  ==============================================
Code         Instruction    DR bits   Data register
===========  =============  ========  ==============================================
4'b1111      BYPASS         1         Bypass; captures 0
4'b0001      IDCODE         32        32'h1C5E_0001; selected in Test-Logic-Reset
4'b1000      MBIST_CTRL     1         [0] START; captures 0. A start is requested when
                                      Update-DR loads 1 after the register held 0
4'b1001      MBIST_STATUS   16        [0] BUSY, [1] DONE, [2] FAIL, [3] REFUSED,
                                      [15:4] per-macro fail in the order of section 5
other        BYPASS         1         As BYPASS
===========  =============  ========  ==============================================

``trst_n`` forces Test-Logic-Reset, IDCODE and a cleared MBIST_CTRL request at
once, without ``tck`` edges. A start from the TAP is seen by the core within
four core cycles and two ``tck`` cycles of Update-DR.
