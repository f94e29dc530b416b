..
   ===========================================================================
   cts_hold.rst : macro clocks and hold buffers after the clock tree
   ===========================================================================

==============================================
Run record: macro clock pins and hold padding
==============================================

1. Run
======

The first complete layout (synthesis to GDS, ``make final``) built the
trees for ``clk``, ``hclk`` and ``tck`` with the macros' clock pins taken off
the tree builder and then hung on the nearest ungated leaf net of the
register tree. Hold was repaired with a margin of 15 ps after the tree and
10 ps after global routing, at both corners. Its clock tree stage stopped
at the hold repair's buffer limit:

.. code-block:: text

   [INFO RSZ-0046] Found 8496 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -145.917 | -99803.519 | u_coalesce.u_rec2.u_ram/wd_in[4]
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 11686 buffers

The routed layout then held 19,467 hold buffers, 71,074 cells in all
against 46,756 synthesized.

2. Diagnosis
============

The worst hold ends were macro data and address pins. The clock path of a
macro read as follows (fast corner):

.. code-block:: text

   27.52  166.07 ^ clkbuf_leaf_61_clk/Y (BUFx8_ASAP7_75t_L)
  131.96  298.02 ^ u_coalesce.u_rec2.u_ram/clk (fakeram_256x128)

A leaf buffer was chosen by its distance to the macro's origin, and the
leaf net then ran up the macro's pin edge to the clock pin, 90 to 130 ps
behind the registers that launch into the macro. With the macros' 50 ps
hold requirement this cost about eight buffers on each of the 1,284 macro
inputs. The rest were scan links: a direct ``QN`` to ``SI`` link has about
11 ps of hold slack, under the 15 ps margin, so 7,117 of the 11,941 links
were padded.

3. Fix
======

Each macro now gets a ``BUFx8`` of its own beside its clock pin, driven from
the net that drives the nearest ungated leaf buffer of its clock, so that
the macro sits at the leaf level of the register tree. The hold margin is
5 ps after the tree and after global routing. The routed ECO repairs hold on
extracted wires with 2 ps in the flow constraints and 10 ps in shift.

4. Results
==========

The figures before and after the fix are listed below. Timing is the layout
tool's at the stage named, with the flow constraints.

==================================  ==============  ==============
Figure                              Before          After
==================================  ==============  ==============
Hold WNS at the macros, tree        -145.9 ps       not seen
Hold WNS after tree repair          -20.8 ps        +6.2 ps
Hold buffers, tree stage            11,742          7,892
Hold buffers, shift stage           6,432           564
Hold buffers, routing stage         1,293           1,384
Cells after routing                 71,074          61,358
Setup WNS after tree repair         +0.6 ps         +58.9 ps
==================================  ==============  ==============

5. Not checked
==============

The macro arcs rest on typical-only views with the 10% derate, so the macro
hold figures are estimates. Hold at the typical corner, which sign-off
times and the flow does not load, is left to the routed ECO's margin.
