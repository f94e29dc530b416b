..
   ===========================================================================
   rel2_trial.rst : release 1.3's RTL at 1.000 ns, before any change
   ===========================================================================

==============================================
Run record: trial of release 1.3 at 1.0 GHz
==============================================

1. Run
======

Release 1.3's RTL (revision 3, unchanged) was synthesized and placed at
1.000 ns on release 1.3's floorplan with the 1.0 GHz flow constraints
(``constraints/sre_1ghz_flow.sdc``: 5% OCV, the clock uncertainties, the
port budgets and the macro input setup derated to its SS budget), and the
clock tree stage was run after it. Scan flops are swapped in at the
floorplan, the chains are stitched after global placement, and the clock
gates are those of the RTL. ``make rel2-trial`` repeats the run and writes
the tables below (``flow/trial_paths.tcl`` reports every setup endpoint
within 200 ps of zero in the ``func``, ``bist`` and ``capture`` modes at the
slow corner, ``scripts/trial_classes.py`` classes them).

The stage figures of the flow are listed below.

==========================  ==========  ==========  ==========  ==========
Stage                       WNS (ps)    TNS (ps)    Hold (ps)   Cells
==========================  ==========  ==========  ==========  ==========
Synthesis (estimate)        -17         n/a         n/a         49,377
Placement (ideal clocks)    +12.6       0.0         -8.4        54,045
Clock tree and repair       +24.6       0.0         +1.9        56,963
==========================  ==========  ==========  ==========  ==========

Synthesis estimated the clock missed by 17 ps (FLOW-040, an estimate of
wires, tree and port buffers); placement, which repairs slew, capacitance
and fanout but not timing, already closed it. Utilization was 0.531 after
placement and 0.539 after the tree, and the SLVT share of the cells 5.8%
and 3.1%.

2. Failing paths by class
=========================

No endpoint fails in any timed mode, placed or after the tree. The classes
that the plan names are listed below with their worst slack and the count
of endpoints under 0 ps and under 50 ps, in ``func`` mode, where every
class is at its worst (``bist`` and ``capture`` differ only in the macro
inputs, which have over 125 ps there).

==============================  =======  =======  =========  =======  =======  =========
Class                           Placed                       After the tree
------------------------------  ---------------------------  ---------------------------
\                               < 0      < 50     Worst      < 0      < 50     Worst
==============================  =======  =======  =========  =======  =======  =========
HA link port                    0        0        +69.2      0        3        +40.1
Update port                     0        0        +74.9      0        1        +35.0
Flow pipeline port              0        0        +150.8     0        0        +116.3
AHB-Lite, TAP, scan ports       0        0        > 200      0        0        > 200
Forwarding merge                0        1        +47.3      0        0        +88.8
Ordering-window compare         0        0        +155.4     0        0        +127.2
CRC                             0        9        +31.6      0        2        +39.4
Macro inputs                    0        1        +38.1      0        1        +24.6
Clock-gate enables              0        0        > 200      0        0        > 200
Retransmit NAK compare          0        18       +12.3      0        0        +99.5
Event counters                  0        2        +34.6      0        1        +36.8
==============================  =======  =======  =========  =======  =======  =========

The HA link class after the tree is the path that the plan names, from
``ha_tx_ready`` (610 ps in) to the enable of a retransmit queue entry's
clock gate (``u_retx.u_queue.g_entry[2].u_entry_gate.u_icg/ENA``, +40.1 ps).
The clock-gate class counts only enables fed from registers. The worst
placed path runs from ``u_rx.peer_nak_seq[0]`` to
``u_retx.apply_oldest_value[0]`` (+12.3 ps), which repair after the tree
takes to +99.5 ps. The macro input at +24.6 ps is a chip enable
(``u_coalesce.u_rec0.u_ram/ce_in``) from the drain's set scan.

3. Outcome
==========

Synthesis and placement close every class at 1.000 ns, so no path calls
for an RTL change. The TX queue change of the plan (an entry written on
every push, the write index advanced only on a queued push) is not made,
and ``ha_tx_ready`` stays on its path unregistered. Release 2.0's only RTL
changes are the revision field and the clock gates of the datapath reset
(``rel2_power.rst``).

4. Not checked
==============

The trial was not routed. Its slacks use placement parasitics and the
macros' typical-only views, so the macro input figures are estimates. Hold
was not judged beyond the flow's own figure, and the ``shift`` mode was
not reported.
