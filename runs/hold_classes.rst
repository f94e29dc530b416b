..
   ===========================================================================
   hold_classes.rst : hold cells by padded endpoint, causes and fixes
   ===========================================================================

===============================================
Run record: hold cells by class, cause and fix
===============================================

1. Runs
=======

Every run below starts from the placed database of commit ``7a9fede`` and
runs the clock tree, shift hold, routing and ECO stages with four threads.
The final run is that commit with the changes of this record.
``make hold-classes`` counts the cells named ``hold`` followed by a number,
which only the hold repairs create, in the routed DEF. It classes each by
the timing endpoints that it reaches forward through buffers and logic: a
macro input, then a scan input (``SI`` or a lockup latch), then a port (an
output port, or a path back to an input port), and otherwise other. The
stage that added a cell is the first stage DEF that holds it. The target
fails when the routed layout holds more hold cells than a tenth of the
synthesized count (4,990), and ``make hold-classes-fails`` sees it refuse
the six cells of ``tests/cases/hold_over`` against a limit of five. On the
baseline it reports ``MISS hold_cells: 9636 hold cells, at most 4990``.

The baseline layout gave this report:

.. code-block:: text

   class       place      cts     hold    route      eco   total  endpoints  per end
   macro           0     1653       48       39        2    1742       1082     1.61
   scan            0     3546      118      850     1701    6215       4787     1.30
   port            0      866       98      276       20    1260        524     2.40
   other           0       32      202       75      110     419        397     1.06
   all             0     6097      466     1240     1833    9636       6790

The macro inputs were not the main class. Scan links were, and most of their
cells came from repairs of ends that already met hold.

2. Causes
=========

Macro inputs. Before hold repair 1,168 macro input pins were timed and 459
of them had under 2 ps of hold slack, down to -28 ps (``u_rec1``). Each
macro's own clock buffer hung at the leaf level, and the macro's 50 ps hold
requirement then left little slack behind a short launch path. The macro
inputs had 120 to 580 ps of setup slack at the slow corner, and the read
paths 160 to 200 ps of hold slack, both unused.

Repair beyond the margin. The hold repair of the layout tool also pads ends
that meet its margin, unless told not to. In the run with 2 ps margins it
reported one end under the margin after global routing, and then inserted
2,050 cells:

.. code-block:: text

   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2050 hold buffers.

Shift margin. The routed shift repair kept 10 ps for the typical corner,
which the flow does not load. Sign-off's typical corner had more hold slack
than its fast corner in every mode (shift: 18.5 ps against 11.3 ps), so the
margin put 1,701 cells on scan links that already met hold.

Buffers as padding. Each hold cell was a ``BUFx2`` or ``BUFx4``, because the
platform's ``*xp*`` pattern also bars the kit's delay cells ``HB1xp67`` to
``HB4xp67``. A port input needed 2.4 buffers on average.

3. Fixes
========

- Each macro clock buffer is driven from the net one level above the leaf
  (``cts(macro_levels_up)``). The slack that this moves is tabled in the
  specification, section 3.4. Ends under 2 ps at the macro inputs fell
  from 459 to 112 before repair.
- Every hold repair frees the HB delay cells for its own run and bars them
  again afterwards (``hold_cells`` in ``flow/setup.tcl``).
- Every hold repair pads only the ends under its margin. The option is the
  layout tool's own and is set in ``tools/hold_hook.tcl``.
- The hold margin is 2 ps at every stage, in shift as well.

A second level above the leaf for the two FIFO macros was tried on the tree
before repair. Their buffers then hung on a first-level net of the tree.
The FIFO inputs met hold, but ``u_win0`` lost 18 ps and ``u_rec2`` 14 ps of
input hold, so 95 ends stayed under 2 ps instead of 112 and the worst fell
from -10.6 ps to -17.6 ps. It was not kept.

4. Results
==========

The hold cells after each step are listed below, with the cell count of the
stage, taps and fill aside. Each routed row adds one fix to the routed row
above it and runs the whole flow from the same placement. The tree-stage
rows show the first two fixes at the clock tree stage alone.

======================================  ======  =====  =====  =====  =====  ======
Run                                     Macro   Scan   Port   Other  All    Cells
======================================  ======  =====  =====  =====  =====  ======
Baseline, routed                        1,742   6,215  1,260  419    9,636  62,751
Baseline, tree stage only               1,653   3,546  866    32     6,097  61,044
Macros one level up, tree stage only    453     3,647  957    26     5,083  60,047
With HB cells, tree stage only          233     3,293  488    26     4,040  59,004
With HB cells, routed                   270     7,310  721    220    8,521  61,298
Margins 2 ps at every stage, routed     282     5,190  678    205    6,355  61,319
Only missed ends, to global route       196     4,045  565    98     4,904  59,869
Only missed ends, routed ECO too        137     2,111  543    70     2,861  57,826
======================================  ======  =====  =====  =====  =====  ======

The last row is the flow as it now stands (``make final``), 2,861 hold cells
or 5.7% of the 49,900 synthesized cells. Its report reads:

.. code-block:: text

   class       place      cts     hold    route      eco   total  endpoints  per end
   macro           0      129        0        8        0     137        132     1.04
   scan            0     1692        8      399       12    2111       2095     1.01
   port            0      487       56        0        0     543        365     1.49
   other           0        4       54       12        0      70        122     0.57
   all             0     2312      118      419       12    2861       2714

   masters: HB1xp67 1507, HB2xp67 645, HB3xp67 455, HB4xp67 198, BUFx2 47, BUFx4 9

Sign-off's slack check (``--only slack``) on the baseline, on the run with
2 ps margins and on the final flow gave the figures below, in ps, beside
the flow's own figures and the cell area and wire of the routed layouts.
The functional, BIST and capture modes gave the same figures. Every item
of the check passed in each run.

======================  ===============  ===============  ===============
Figure                  Baseline         Margins 2 ps     Final
======================  ===============  ===============  ===============
Setup, func (SS)        74.0             124.8            128.8
Hold, func (FF)         2.6              2.5              1.4
Hold, func (TT)         4.7              4.7              4.8
Hold, shift (FF)        11.3             3.3              1.4
Hold, shift (TT)        18.5             7.0              6.1
Hold, shift (SS)        28.7             12.2             11.2
Flow setup, routed      69.1             117.1            121.5
Flow hold, routed       3.0              2.8              2.2
Cell area (um2)         9,734.7          9,488.7          9,286.1
Routed wire (um)        492,508          484,850          482,792
Scan wire share (%)     4.04             not read         3.62
Router markers          0                0                0
======================  ===============  ===============  ===============

Fewer cells on the scan links also shortened the scan nets to 3.62% of the
routed signal wire (``make check-layout``), under the 4% limit that the
baseline missed at 4.04%, so that item left ``signoff/pending``. Besides the
cells counted above, the hold repair resized 20 port input buffers to HB
cells, which adds no cell.

5. What limits the rest
=======================

Scan links are now three quarters of the hold cells. Of the 2,095 padded
scan inputs in the final layout, 2,083 could be traced to their launching
flop, and every one of these joins two flops under different leaf buffers
and clock gates, while none of the 7,411 links within one leaf needed a
cell. The count therefore follows the chain order, which
the re-stitch after the tree decides, and not the repair. The port inputs
carry a minimum input delay of 0 ps from the mean clock arrival, so a port
register clocked later than the mean needs padding. The sign-off clock
check allows 5% of the period there (56 ps on ``clk``), and the final
layout used 21 ps.

6. Checks run and not run
=========================

The macro figures rest on typical-only views with the 10% derate and are
estimates. The slack table of section 3.4 of the specification was read
on the tree before repair, from a copy of the clock tree stage stopped
before its repair, and is not a make target. Sign-off's slack, clocks and
electrical checks passed on the final layout (clock pin slew 31.6 ps at the
typical corner, port skew 21.4 ps). ``make check-layout``,
``clock-ports``, ``equiv-final``, ``scan-shift`` (16 chains), ``gate-bist``
(longest run 2,610 core cycles) and ``reset-x`` passed on it. The whole
sign-off run was not repeated, so ``runs/signoff.csv`` still holds the
figures of the last whole run, which its record check will find changed.
The worst hold slack at sign-off fell from 2.6 ps to 1.4 ps, the routed
repair's 2 ps margin less the difference between the flow's extraction and
sign-off's.
