..
   ===========================================================================
   integration.rst : notes for chip integration
   ===========================================================================

=================================
Crewkerne-SRE integration notes
=================================

1. Block
========

``sre`` is a hard block with its own power grid up to M9. Signal routing
stays on M1 to M7, and one third of the M7 tracks, in evenly spaced vertical
stripes, is left free for chip buses that cross the block. The flow-pipeline
ports sit on the west edge, the HA link on the east edge, and AHB-Lite, the
TAP, scan, clocks and resets on the south edge.

2. Clocks and resets
====================

The three clocks (``clk``, ``hclk``, ``tck``) are asynchronous to each other,
and every crossing inside the block is synchronized. Each reset may be
asserted and released at any time, because each domain has its own reset
synchronizer, and a reset of one domain alone has the effects listed in the
specification, section 3.2. The chip's
power-up sequence must pulse ``trst_n``, as IEEE 1149.1 requires, so that
the TAP cannot hold a BIST request. ``trst_n`` clears the TAP controller,
its instruction register and the BIST request directly, without a
synchronizer, so ``tms`` must be high while ``trst_n`` is released. The
controller then stays in Test-Logic-Reset whichever ``tck`` edge first sees
the release.

During scan test ``test_mode`` is 1, which holds every reset inactive, and
all three clock pins are driven at 10 ns with the same phase.

3. Port timing
==============

Port budgets are counted from the mean clock arrival at the block's port
registers. The budgets are listed below; each applies to inputs and outputs.

==========================================  ==========  ==========
Ports                                       Clock       Budget
==========================================  ==========  ==========
``ev_*``, ``ord_*``, ``upd_*``              ``clk``     445 ps
``ha_*``                                    ``clk``     610 ps
AHB-Lite                                    ``hclk``    900 ps
``tms``, ``tdi``, ``tdo``                   ``tck``     10 ns
Every port in shift                         10 ns       5 ns
==========================================  ==========  ==========

``tdo`` is launched on the falling edge of ``tck``. ``upd_valid`` is gated
after its register by a compare with the registered ``ord_sid``.

4. Flow pipeline rules
======================

The flow pipeline must keep the rules of the interface document, section 4.2:
pops in push order, never more pops than pushes, ``ord_count`` exact, and a
pop never waiting for ``ev_ready``. Breaking the last rule can deadlock two
busy peers.

5. Test
=======

Scan uses 16 chains on ``scan_in`` and ``scan_out`` with ``scan_en``. The TAP
is one link of the chip's daisy chain, with a 4-bit instruction register and
the instructions of the interface document, section 6. BIST runs from the TAP
or from AHB-Lite while ``CTRL.ENABLE`` is 0.
