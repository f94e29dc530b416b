..
   ===========================================================================
   scan_stitch.rst : scan chains stitched by placement
   ===========================================================================

====================================
Run record: scan chains by placement
====================================

1. Method
=========

The flops are swapped for their scan twins after the floorplan, each
reading its own output until the chains exist. After the first global
placement ``flow/scan_stitch.tcl`` traces each scan flop's clock pin back
through clock gates, buffers and inverters to its clock port, and sorts the
cells into groups in the order ``clk``, ``hclk``, ``tck``, rising edge
before falling. The nine asynchronously cleared TAP flops go in as one
element of nine cells at the end of the ``tck`` group, behind the
falling-edge TDO flop, because a chain that ended on TDO would leave the
tester half a period. Within a group ``flow/scan_order.py`` finds a short
path through the cells' places (nearest neighbour, then 2-opt and moves of
runs of up to three cells, Manhattan distances). The list is cut into 16
chains whose lengths differ by one cell at most.

A ``DLLx1_ASAP7_75t_L`` lockup latch is inserted wherever a chain passes from
one domain to the next. It is clocked from the launching flop's clock net
and is transparent while that clock is low. A chain that would end on a
synchronizer's first stage trades that cell with the one before it.
Synthesis folds the tie of the TAP chain input (``tap_scan_in``) into the
next-state logic of ``u_tap.state_q[0]``, which is low while ``scan_en`` is
high, so the stitcher adds the chain input back with an AO21 cell
(``scan_tap_entry``: ``scan_en`` and chain input, or next state). The chain
leaves the TAP at ``u_tap.request_q``. ``scan_en`` gets its buffer tree from
the placement stage's electrical repair.

2. Chain definitions
====================

``scripts/check_layout.py`` traces the chains again in the routed DEF, from
each ``scan_in`` port through buffers to the scan inputs, lockup latches and
the TAP chain, up to ``scan_out``, and writes what it found to
``build/flow/scan_chains.def.txt``. The stitcher's own list, from the
placement, is ``build/flow/scan_chains.txt``. The traced file is the chain
definition that goes with the netlist. Its format is shown below.

.. code-block:: text

   # chain INDEX SCAN_IN SCAN_OUT LENGTH POLARITY, then KIND INSTANCE CLOCK EDGE from scan_in on
   chain 0 scan_in[0] scan_out[0] 747 inverting
     flop  u_ingress.buffer[0][43]$_DFFE_PP_ clk rise
     ...
   chain 15 scan_in[15] scan_out[15] 746 non-inverting
     ...
     latch scan_lockup_15_0 clk low
     flop  u_bridge.reg_addr[3]$_DFFE_PP_ hclk rise
     ...
     latch scan_lockup_15_1 hclk low
     ...
     flop  u_tap.tdo$_DFF_N_ tck fall
     tap   scan_tap_entry tck rise

``LENGTH`` counts scan cells, the TAP element as nine. ``POLARITY`` says
whether the value at ``scan_out`` is the complement of the value shifted in,
counting the inverted output of every scan flop and of the TAP chain and
every inverter on the way. ``EDGE`` is the active clock edge of a flop and
the transparent phase of a latch. A ``tap`` line stands for the TAP chain
``state_q[0]`` to ``state_q[3]``, ``ir_q[0]`` to ``ir_q[3]`` and
``request_q``.

3. Results
==========

The chains of the two routed layouts are listed below. Both have the same
16 chains (746 and 747 cells, then 808 and 809 on the grown RTL), and two
lockup latches, both in chain 15.

===============================  ===================  ===================
Figure                           First layout         Second layout
===============================  ===================  ===================
Order within a group             Swaths of 3.24 um    Shortest path
Cell to cell, placement          23,620 um            13,796 um
Scan chain wire, routed          32,860 um (6.50%)    22,165 um (4.34%)
Scan enable tree, routed         16,480 um (3.26%)    18,440 um (3.61%)
Routed signal wire               505,596 um           510,781 um
Scan links behind hold buffers   7,117                see the hold record
===============================  ===================  ===================

The scan chain wire counts every net that serves the chains alone, and for
a flop output that also feeds logic, the way from each scan load to the
nearest other cell on the net. The scan enable tree reaches every scan flop
whatever the order, so it is reported apart and not held to the 4% limit.

4. Not met, and not checked
===========================

The chain wire is 4.34% of the routed signal wire, against the limit of 4%.
About a third of it is routing beyond the cell-to-cell distance: hold
buffers on the links and the way into the pins. The hold buffers on scan
links come from clock skew between neighbours on different leaves of the
tree, which the stitcher, working before the tree, cannot see. A shift
simulation through every chain is not part of this work and has not been
run.
