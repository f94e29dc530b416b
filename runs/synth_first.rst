..
   ===========================================================================
   synth_first.rst : first synthesis of the full-size RTL
   ===========================================================================

=========================================
Run record: first synthesis and ORD_DEPTH
=========================================

1. Run
======

The complete RTL at commit 0cddf4f was synthesized with the project's script
at the slow corner (SS, LVT first with SLVT allowed, registers kept), with the
flow constraints and no scan. The count is the synthesized netlist's, before
scan, hold buffers and the clock tree, without fill, tap and decap cells, as
the specification defines it (section 12.1).

2. Results
==========

The counts for three window depths are listed below. Slack is the synthesis
estimate with ideal clocks and fan-out wires, before any repair.

===========  ========  ========  ======  ==============  ===================
ORD_DEPTH    Cells     Flops     Macros  SLVT share (%)  Estimated WNS (ps)
===========  ========  ========  ======  ==============  ===================
32           48,324    12,330    12      1.0             not read
48           49,605    12,764    12      4.4             not read
64           52,018    13,197    12      3.4             -59
===========  ========  ========  ======  ==============  ===================

Each window entry costs about 150 cells (24 ID flops, two match bits, the
compare against the head record and its clock-gate and reset terms). The
planned depth of 64 lands 4% above 50,000. The plan's budget table put the
drain at 8,000 cells; the per-entry saturating age logic and the two 256-way
lookups of the scan take it far above that, and the apply and window and the
ingress came out close to their budgets.

3. Decision
===========

``ORD_DEPTH`` was set to 56 on the first counts. The drain's age state was
then folded into two flops per entry and its blocked tag writes removed, and
the same script on the RTL at commit cb9803c (all nine bench runs passing)
gave the counts below.

===========  ========  ========  ===================
ORD_DEPTH    Cells     Flops     Estimated WNS (ps)
===========  ========  ========  ===================
56           46,986    not read  -45
72           48,027    not read  -40
76           47,616    not read  -25
80           48,857    not read  -98
84           48,708    not read  -101
88           48,685    12,723    -49
92           49,690    12,831    -137
96           50,080    12,939    -68
===========  ========  ========  ===================

The count does not grow evenly with the depth, because synthesis shares the
compare trees differently at each size; the step is about 65 cells an entry
on average. ``ORD_DEPTH`` is therefore set to 96, the largest accepted depth,
which gives 50,080 cells, 0.2% above 50,000. The plan's unit budgets are
superseded by these counts; the drain remains the largest unit, near twice
its planned 8,000 cells, because every one of the 1,024 entries carries its
own age state.
