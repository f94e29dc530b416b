..
   ===========================================================================
   scan_shift.rst : scan shift flush of the routed netlist
   ===========================================================================

============================
Run record: scan shift flush
============================

1. Method
=========

The routed netlist ``build/flow/eco.v`` is simulated in four states with the
kit's cell models, the clock gate model and the macro models of
``tb/models``, from X and without the models' timing blocks. The kit models
carry RVT names, so ``scripts/sim_cells.py`` writes a run-time copy renamed
for the ``_L`` and ``_SL`` cells that the netlist uses. Flop and latch
outputs get 20 ps in that copy, so that a flop on a shallow leaf of a clock
tree cannot change before a deeper neighbour samples it.

The testbench ``tb/scan/sre_scan_tb.sv`` holds the shift mode of the
specification. ``test_mode`` and ``scan_en`` are 1, the three resets are
inactive and ``clk``, ``hclk`` and ``tck`` are one 10 ns clock with the same
phase. ``scan_in`` changes 2.5 ns after the rising edge and ``scan_out`` is
strobed at 7.5 ns. All 16 chains shift together.

``scripts/scan_patterns.py`` reads the chain definitions
(``build/flow/scan_chains.def.txt``) and gives every chain its own
pseudo-random stream. The expected ``scan_out`` is the stream delayed by
the chain's latency and inverted where the chain is inverting. The latency
counts the rising-edge captures along the chain, the TAP element as nine. A
falling-edge flop or a lockup latch adds no cycle, because it holds the bit
of the rising-edge cell before it. Every flop and latch of the definitions
is also probed at its output net in 16 cycles once the chains are full,
so that a cell listed out of order fails even when the chain end is right.
The probes assume that no link carries an inverter, and the generator
refuses a chain whose stated polarity says otherwise.

The run is ``make scan-shift``. ``make scan-shift-fails`` applies the
faults of ``tests/cases/scan_bad/defects.txt`` to copies of the chain file
and the netlist with ``scripts/scan_defects.py`` and passes only when the
flush fails on exactly the chains that hold a fault.

2. Chains and cycles
====================

The chains of the routed layout are listed below.

==============  ========  =======  ==================  =============
Chains          Length    Latency  Polarity            Cells probed
==============  ========  =======  ==================  =============
0, 3, 6, 9, 12  809       809      inverting           809 each
1, 2, 4, 5, 7,  808       808      non-inverting       808 each
8, 10, 11, 13,
14
15              808       807      non-inverting       801
==============  ========  =======  ==================  =============

Chain 15 runs through ``clk``, ``hclk`` and ``tck`` with its two lockup
latches, and through ``u_tap.tdo`` (``SDFLx1``, falling edge) into the TAP
element. Its latency is one cycle short of its length because of the
falling-edge flop. The TAP element's nine flops are not probed one by one.

The run shifts 1,650 cycles: twice the longest latency and 32 more, so
that every cell is filled with the stream and then unloaded. Between 841
and 843 bits are compared at each ``scan_out``.

3. Results
==========

The results of ``make scan-shift`` and ``make scan-shift-fails`` on the
routed layout are listed below.

=========================  ========================  ============================
Run                        Chains failing            Figures
=========================  ========================  ============================
Routed netlist             none                      13,468 bits and 206,816
                                                     probes compared, no error
Swap, chain 4, cells       4                         Shift correct, 16 probes
120 and 121                                          wrong
Bypass, chain 9, cell 299  9                         428 of 841 bits and 4,076
                                                     probes wrong
Routed netlist, flop       none                      As the routed netlist
outputs without delay
=========================  ========================  ============================

The swap and the bypass ran together in one simulation, and the other 14
chains passed in it. The zero-delay run shows that the output delay in the
model copy does not change the result of this netlist. One flush took 6 s
on 4 threads, of which about 3 s are the model copy and the vectors, and
``scan-shift-fails`` takes the same.

The generator reports one disagreement with the chain definitions. The
definitions give ``u_tap.tdo$_DFF_N_`` in chain 15 as ``tck rise``, but the
cell is ``SDFLx1_ASAP7_75t_L``, which captures on the falling edge. The
trace in ``scripts/check_layout.py`` follows inverters on the clock net
only, not the cell's own edge. The flush takes the edge from the netlist,
so the note does not fail it.

.. code-block:: text

   NOTE chain 15: u_tap.tdo$_DFF_N_ is SDFLx1_ASAP7_75t_L, which takes the
   falling edge, but the definitions give rise

4. Not checked
==============

The flush is functional and zero-delay. Setup and hold in shift are left
to static timing in the ``shift`` mode, with the clock trees and the
lockup latches. Capture is not simulated, so no scan pattern of logic is
checked, and the nine TAP flops (``state_q``, ``ir_q``, ``request_q``) are
seen only through the end of chain 15. The probes do not see an
inverter on a link, which the stated polarity would catch instead. The
routed netlist is simulated without parasitics, and the macros are
behavioural models.
