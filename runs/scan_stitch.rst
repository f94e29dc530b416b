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

5. Ports under the strips
=========================

5.1 Cause
---------

Commit ``7a9fede`` orders each chain within a strip of the die and again by
clock branch after the tree, but keeps the scan ports where pin placement
put them: every ``scan_in`` within 2 um of x = 161 um and every
``scan_out`` near x = 66 um. Each chain therefore ran from the east corner
to its strip and back to the middle of the south edge. Links between cells
on different branches of the clock tree still carried most of the hold
buffers. On the routed layout of that commit, links within one clock leaf
took 15 buffers in 7,429 links, links between two leaves of one buffer
about half a buffer each, and links that part higher one to two. The
level costs of the reorder (0.2 to 1.5 um) were lower than what a buffer
adds, and the cost of a link depended on which end it was read from.

5.2 Fix
-------

The floorplan moves ``scan_in[i]`` and ``scan_out[i]`` to the south edge
under strip i of 16 equal strips, in its west and east quarters, on the
nearest M5 track that lies two tracks clear of every other pin. The last
chain, which ends in the TAP, takes the strip over the TAP pins (strip 4).
The other south pins keep the places that pin placement gives them. The
ordering splits each shared group into strips by x and hands them to the
chains in the order of their ports. The level cost of a link is now the same
both ways, and is set from the measured buffer rates at about 0.6 um per
buffer (0, 0.3, 0.6, 0.8 and 1.0 um by level). A last pass prices each link
from the nearest logic load of the launching net, which is where the scan
input joins that net, and moves cells and reverses runs on that directed
cost.

Two other attempts were run and dropped. Strips made of whole clock leaves,
with level costs of 0.5 to 2.2 um, cut the scan-link buffers to 4,267 but
lengthened the chains, because leaves of different clock gates overlap in
place (scan wire 4.30%). Allowing ``HB1xp67`` for hold repair gave more
buffers on the links, not fewer (scan wire 3.82%).

5.3 Results
-----------

The figures below come from the flow through ``final`` on 4 threads, on
``7a9fede`` without and with this change, in the same build folder.

===================================  ======================  ======================
Figure                               7a9fede                 Ports under strips
===================================  ======================  ======================
Scan chain wire, routed              19,965 um (4.04%)       18,451 um (3.75%)
Routed signal wire                   493,790 um              492,426 um
Buffered scan links (repeater nets)  6,273                   5,840
Scan enable tree                     3.92%                   3.84%
Flow setup / hold (ps)               +69.1 / +3.0            +114.0 / +5.6
Cells (eco stage)                    62,751                  62,951
===================================  ======================  ======================

The check's report line on the new layout reads:

.. code-block:: text

   check_layout: 65013 cells, SLVT 2.0%, 16 chains of 808 to 809, 2 lockup latches,
   scan wire 3.75% and scan enable 3.84% of 492426 um; 0 misses

The shift flush passes on every chain (``SCAN PASS``, 1,650 shift cycles at
10 ns). Sign-off's ``slack``, ``sdc`` and ``clocks`` checks pass on the same
layout. The worst slacks per mode are listed below (setup at SS, hold at FF).

=========  =============  ===========
Mode       Setup (ps)     Hold (ps)
=========  =============  ===========
func       +113.0         +9.5
bist       +113.0         +9.5
capture    +113.0         +9.5
shift      +4,512.7       +9.5
=========  =============  ===========

The scan ports keep the 0.445 ns budget outside shift. The tightest scan
port path is the hold of ``scan_out[3]`` from ``u_regs.reg_rdata[26]``,
+82.2 ps at SS and +53.6 ps at TT.

5.4 Not met, and not checked
----------------------------

The chain wire is 3.75% against the limit of 4%, short of the 3.3% aimed
at for margin, so ``scan_wire`` stays in ``signoff/pending``. About 3,500
um of it is still the output nets of hold buffers on links that part above
one leaf. The rest of sign-off, equivalence of the restitched netlist, the
BIST and reset runs and the DRC deck were not run on this layout.

6. Closing layout
=================

On the closing layout of commit ``850b6d4`` the ports under the strips
combine with the hold repair of ``runs/hold_classes.rst``, whose fewer hold
buffers on scan links shorten the chains' wire further. ``make check-layout``
in the closing run gave 3.19%, under the 3.3% aimed at, and the
``scan_wire`` row left ``signoff/pending``.

.. code-block:: text

   check_layout: 58073 cells, SLVT 3.1%, 16 chains of 809 to 810, 2 lockup latches,
                 scan wire 3.19% and scan enable 3.34% of 484146 um; 0 misses

The scan ports were timed in shift on that layout with OpenSTA, on the
hand-off netlist, SPEF and shift SDC of ``runs/release_1_0.rst``, with
``scan_en`` held at the scan flops' SE pins as the hand-off check does. The
worst ends are listed below, in ps, against the 5 ns port budget.

==========================  ============  ============
Ports and check             Slow corner   Fast corner
==========================  ============  ============
``scan_in`` setup           +4,749.9      +4,848.5
``scan_in`` hold            +37.6         +12.9
``scan_out`` setup          +4,642.0      +4,826.6
``scan_out`` hold           +82.0         +35.6
==========================  ============  ============

Sign-off's slack and sdc checks of the same run passed in every mode, the
scan ports' 0.445 ns budget outside shift included. The port timing above is
an own run of the timing tool, not a sign-off check, and was run by hand.
