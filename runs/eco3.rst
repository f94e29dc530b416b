..
   ===========================================================================
   eco3.rst : release 1.3 ECO stage on the routed release 1.2
   ===========================================================================

=========================
Release 1.3 ECO stage
=========================

1. Change
=========

Release 1.3 fixes the bridge's core-reset fault (DR-5) and reads revision
3. The RTL change is ``eco/eco3_rtl.patch``: the fabric half gets its own
``hclk`` reset synchronizer of the raw ``rst_n`` (``u_bridge.u_core_hreset``),
which refuses and ends transfers while the core is in reset and clears the
fabric's copies of the core's ready and acknowledgement levels, and those
two levels are ANDed with the core's synchronized reset before they cross.
The core half gets its own ``clk`` reset synchronizer of the fabric's
synchronized reset (``u_bridge.u_fabric_creset``), which clears its request
copy and acknowledgement.
``make eco3`` applies it on the routed database of release 1.2 in five
steps, on 4 threads, in about 4 minutes:

- ``flow/eco3_cones.py`` takes the input cones of 28 register pins from
  the patched RTL's synthesis, and the four new flops whole. The cones
  hold 106 cells.
- ``flow/eco3.tcl`` clocks the new flops from an ungated leaf of each clock,
  places the copied cells, moves the registers' inputs to them, removes
  the gates of release 1.2 that no longer drive anything, moves revision
  bit 0 to its tie-high, routes the changed nets and repairs the new cells.
- ``flow/eco3_shift.tcl`` repairs hold in shift mode on the copied cells.
- ``flow/eco3_report.tcl`` gives the functional figures and the timing of
  the new flops' clear pins.
- ``flow/eco_nets.py`` counts the rerouted nets and
  ``flow/spares_kept.py`` compares every spare cell with release 1.2.

The registers whose cones are copied are listed below.

==================================================  ==========  ====================================
Register                                            Pin         Change in the patch
==================================================  ==========  ====================================
``u_bridge.state_q[2:0]``                           D           ERROR on a core reset in ``Wait``,
                                                                ``Request`` and ``Confirm``
``u_bridge.request_q``                              D           Dropped on a core reset in ``Request``
``u_bridge.u_ack_sync.meta``, ``.q``                D           Cleared by the core reset, level
                                                                gated by the core's reset
``u_bridge.u_ready_sync.meta``, ``.q``              D           As above
``u_bridge.reg_wdata[15:0]``                        D           Loaded on the changed launch
``u_bridge.u_capture_gate.u_icg``                   ENA         Enabled on the changed launch
``u_bridge.u_request_sync.meta``, ``.q``            D           Cleared by the core's view of the
                                                                fabric reset
``u_bridge.ack_q``                                  D           As above
``u_bridge.u_core_hreset.stage_1``, ``stage_2``     all         New (DFFASRHQNx1, not scanned)
``u_bridge.u_fabric_creset.stage_1``, ``stage_2``   all         New (DFFASRHQNx1, not scanned)
==================================================  ==========  ====================================

2. Stage
========

The ``hclk`` flops join ``clknet_leaf_4_hclk``, the ungated ``hclk`` leaf
whose nearest flop lies 0.8 um from the bridge's fabric synchronizers, and
the ``clk`` flops ``clknet_leaf_86_clk``, the ungated ``clk`` leaf whose
nearest flop lies 0.2 um from the core's request synchronizer. Each leaf's path
to the clock port is traced, and the leaves behind the capture gate are
passed over (DR-36), although one of them lies 1.4 um away::

   eco3: leaf clknet_leaf_0__013994_ of hclk, gated through clkbuf_0_hclk clkbuf_leaf_0_hclk u_bridge.u_capture_gate.u_icg clkbuf_0__013994_ clkbuf_leaf_0__013994_, nearest flop 1.4 um from the synchronizers
   eco3: leaf clknet_leaf_4_hclk of hclk, ungated through clkbuf_0_hclk clkbuf_1_0_0_hclk clkbuf_2_1__f_hclk clkbuf_leaf_4_hclk, nearest flop 0.8 um from the synchronizers
   eco3: new flops of hclk on the ungated leaf clknet_leaf_4_hclk
   eco3: new flops of clk on the ungated leaf clknet_leaf_86_clk

Their data and set pins take one new tie-high, and their clear pin a copy
of the OR of ``rst_n`` and ``test_mode``, as in the design's other reset
synchronizers. After the registers take the copied cones, a gate of
release 1.2 whose output reaches no pin or port is removed, and in turn
the gates that fed it alone. 59 went, the bridge's old next-state,
launch, capture-enable and synchronizer logic, with 59 nets. No register and no spare is ever removed. The
stage lists them in ``eco3_replaced.txt``. Revision bit 0's net moves from
``u_revision.u_bit_0/L`` to ``eco2_rev_pair_0/H``, and the TIELO stays in
place with its output open.

Fill and decap are taken out only in 3 um windows around the new cells
(111 windows, 385 cells out). The new cells are legalized with every other
cell locked, and no cell of release 1.2 moved. Repair may size only the
copied cells and buffer their outputs, and it added 3 buffers. The shift pass found
the shift hold at +4.0 ps before and after, and added no hold buffer.
Detailed routing ended with no marker in both passes, and the antenna
check found no violation. The stage's summary::

   eco3: 4 flops, 1 ties, 106 copied gates, 3 repair cells added; 59 cells removed; 155 fill and decap cells not put back as they were
   eco3: 210 nets rerouted, 114 new and 96 with changed wiring; 59 nets gone
   eco3: 684 spare cells as in the start layout, none used or moved

``runs/sre_eco3_change.png`` is generated by ``make eco3-image``
(``flow/eco_image.py``, commit ``a00d644``) from the routed DEFs of
releases 1.2 and 1.3 built in the working checkout from commit
``0fba1ef``, whose design and flow are those of ``aa93470``. It
shows the whole die on the left and the change's region (23.7 by 12.4 um
at the die's south edge) on the right: cells added in red, cells removed
in dark blue at their places in release 1.2, the two clock leaf buffers in
green, other registers in blue and other logic in grey. It counts 114
cells added and 59 removed; sign-off also counts revision bit 0's TIEHI,
which was in place, as added and its TIELO, left open, as removed.

.. image:: sre_eco3_change.png
   :alt: Cells added and removed by release 1.3's ECO stage

Every spare cell keeps its cell, place and pin nets, so the spare-reach
rule of release 1.2 still holds (DR-37). ``make spares-kept-fails`` sees
the spare check fail on a copy of release 1.2's layout with one spare flop
moved by a site and one spare input cut from its tie.

3. Results
==========

The figures of release 1.3 below come from the whole sign-off run of
``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
``0fba1ef`` with an empty build folder (``runs/release_1_3.rst``), whose
design and flow are those of ``aa93470``. Release 1.2's sign-off figures
come from its closing run (``runs/release_1_2.rst``). The flow figures are
the stage's own, with the flow constraints, in the same build
(``build/eco3/flow/eco3.figures``, ``eco3.shift_hold.rpt``) and in release
1.2's (``build/eco2/flow/eco2.figures``).

======================================  ===============  ================
Figure                                  Release 1.2      Release 1.3
======================================  ===============  ================
Setup at SS, flow                       +100.3 ps        +100.3 ps
Hold at FF, flow                        +4.0 ps          +4.0 ps
Hold in shift at FF, flow               +3.97 ps         +3.99 ps
Setup at SS, sign-off, every mode       +100.8 ps        +100.9 ps
Hold at FF, sign-off, func              +2.3 ps          +2.3 ps
Recovery at SS, sign-off                +1,087.1 ps      +935.9 ps
Cells added, sign-off                   836              115
Cells removed, sign-off                 0                60
Nets rerouted, sign-off                 376              269
Wire length, sign-off                   486,497 um       486,790 um
======================================  ===============  ================

The worst setup path is the same in both, ``ha_tx_ready`` to the ICG of
``u_retx.u_queue.g_entry[2]``, an untouched path of release 1.0. The worst
recovery check is now the core half's new synchronizer, cleared by the
fabric's synchronized reset::

   recovery/func/SS  0.93592 ns (at least 0), u_fabric_reset.stage_2$_DFF_PP0_/QN to u_bridge.u_fabric_creset.stage_1$_DFF_PP0_/RESETN

The constraints bound every path from ``rst_n`` and from the fabric's
synchronized reset by 1,111 ps with no hold check, as for the design's
other reset synchronizers. The stage's own report gives the new clear pins
+1,082.0 ps (``rst_n``) and +932.7 ps (fabric reset) at the slow corner,
and +1,095.1 ps and +1,020.4 ps at the fast corner (``eco3.clear.rpt``).

An earlier ``--only`` run of ``slack`` and ``electrical`` on the stage's
first form, with the fabric half's synchronizer alone (two flops, 106
cells added, 56 removed, 252 nets), gave setup +98.3 ps and hold +2.3 ps
(``build/signoff/eco3_slack``, the first sign-off row of release 1.3 in
``runs/runs.rst``). Its setup path was the same; the input delay counts
from a reference register's clock pin that sign-off chooses for the mean
arrival of ``clk``, and that choice had moved to a register whose clock
arrives 2.6 ps later.

In the same whole run, equivalence with the patched RTL's synthesis passed, and
frozen passed with the four new flops as clock-tree changes and the 59
removed gates as placement changes under ``except``. The goals were met
exactly: 115 cells added (106 copied gates, 3 repair buffers, 4 flops,
their tie-high, and revision bit 0's TIEHI, open in release 1.2, which now
drives the bit), 60
removed (the 59 gates and the open TIELO) and 269 nets rerouted (the
stage's 210 and the 59 nets gone). Crossings passed with the fabric's
synchronized reset into the core half's synchronizer listed as a reset
crossing. The project's layout check passed on the final DEF (16 chains of
809 to 810, the ten reset-synchronizer flops outside the chains listed by
name, 0 misses).

4. Not checked
==============

- Removal checks of the new clear pins are not timed, as for every reset
  synchronizer: the constraints give paths from ``rst_n`` and from the
  fabric's synchronized reset no hold check.
- Antennas: the kit has no antenna rules.
