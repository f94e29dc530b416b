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

``ORD_DEPTH`` is set near 48 to bring the count nearest 50,000; the final value
is chosen on the RTL that passes the testbench, and recorded in the runs
table. The estimated worst path runs through the drain's scan pointer; it is
left to placement to judge.
