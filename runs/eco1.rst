..
   ===========================================================================
   eco1.rst : release 1.1 ECO stage on the routed release 1.0
   ===========================================================================

================================
Release 1.1 ECO stage, first run
================================

1. Change
=========

Release 1.1 lets the TAP start BIST whatever ``CTRL.ENABLE`` holds
(specification, section 8.2). The RTL change is ``eco/eco1_rtl.patch``. On
the routed database of release 1.0 it comes down to seven gates, which
``flow/eco1.tcl`` adds by netlist edit (``make eco1``):

=========================  ==============  ===========================================
Cell                       Type            Function
=========================  ==============  ===========================================
``eco1_tap_start_gate``    NOR2x1          TAP start, from ``armed_q`` and the
                                           synchronized request
``eco1_start_gate``        OAI21x1         Start from either side
``eco1_enable_gate``       OR2x2           ENABLE as the controller sees it: 0 for a
                                           TAP start
``eco1_idle_gate``         AND3x4          Controller idle, from ``state_q``
``eco1_accept_gate``       NAND3x2         Accept, inverted
``eco1_enable_clear``      OA21x2          ``CTRL.ENABLE`` cleared by the accept,
                                           outside core reset
``eco1_ready_clear``       AND2x2          Ingress ready cleared by the accept (DR-26)
=========================  ==============  ===========================================

The stage finds the registers by their RTL names and the core reset as the
one gate on the reset synchronizer's output. The controller's readers of
ENABLE are the gate inputs on the ENABLE net, through its buffers, whose
fan-out reaches controller registers alone. Two were found
(``_072050_/A3`` for ``bist_active``, ``remap6827/A1`` for the state,
DONE and REFUSED), and a reader that also reached other registers would
have stopped the stage. Both are moved to the new enable.

2. Placement, repair and routing
================================

The routed database has fill or decap in every free site, so the stage
takes those out of a 1.5 um window around each new cell (78 cells for the
seven windows), legalizes the new cells with every other cell locked, and
reroutes the 18 nets that gained or lost a pin incrementally.

Repair then runs on global routes with every cell and net of release 1.0
set untouchable. It sized the new cells and added six buffers on their
long nets (the idle decode crosses about 160 um of the core to the start
registers, and the accept as far again to ingress). The first run showed
the hazard of DR-25: the repair made room for its cells by moving 23
cells of release 1.0, untouchable or not. The stage now puts every cell of
release 1.0 back in its place after the repair, and legalizes the repair's
cells in windows of their own::

   eco1: 23 cells moved after repair
   eco1: 0 cells moved after putting back
   eco1: repair added 6 cells
   eco1: 0 cells moved after second legalize
   eco1: 118 fill and decap cells out of the windows, 22 not put back as they were, 28 cells added, 24 nets rerouted

The windows are filled again before detailed routing, which ended with no
marker. Of the 118 fill and decap cells taken out, 96 came back with the
same name, cell and place. The 22 others are listed by the stage in
``eco1_removed.txt``. The whole stage takes 23 s on 4 threads.

3. Results
==========

The figures below are the flow's own, with extracted wires, and those of a
partial sign-off run (``--only`` on every layout, logic and timing check,
without the bench) on commit ``98ccbb1``.

======================================  ===============  ================
Figure                                  Release 1.0      ECO
======================================  ===============  ================
Setup at SS, flow                       +100.3 ps        +100.3 ps
Hold at FF, flow                        +4.1 ps          +4.1 ps
New endpoints, setup at SS (worst)      n/a              +226.6 ps
New endpoints, hold at FF (worst)       n/a              +14.7 ps
Setup at SS, sign-off                   +101.2 ps (1)    +99.4 ps
Hold at FF, sign-off                    +2.2 ps (1)      +2.2 ps
Cells added, sign-off                   n/a              13
Cells moved or removed, sign-off        n/a              0
Nets rerouted, sign-off                 n/a              25
Wire length                             484,146 um (1)   484,775 um
======================================  ===============  ================

(1) Closing run of release 1.0 (``runs/signoff_closing.rst``).

In the partial run, frozen (ports, pins, pin order, outline, clock tree and
placement), equiv against the patched RTL's synthesis, rtl, structure,
crossings, placement, macros, grid, routing, DRC, LVS, corners,
parasitics, slack, clocks, electrical, sdc, constrained and exceptions
passed. The goals check failed only on the bench figures, since the bench
was not run. The worst slew at TT is at ``eco1_accept_gate/B``, the end
of the idle decode's long net (0.200 ns against 0.32 ns).

The first frozen table listed the 22 fill and decap cells under
``except``. Sign-off refused them as names that match no change: its
placement item does not count fill and decap. The table has no
``except``.

The equivalence of the ECO's routed netlist with the patched RTL is also
proved by the project's own check (``make eco1-equiv``), and release 1.0's
routed netlist is seen to differ from it (``make eco1-equiv-fails``, first
difference at ``ha_rx_ready``).
