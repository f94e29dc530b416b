..
   ===========================================================================
   integration.rst : notes for chip integration
   ===========================================================================

=================================
Crewkerne-SRE integration notes
=================================

1. Block
========

``sre`` is the session state replication engine of the firewall ASIC, a flat
hard block (top module ``sre_top``) in ASAP7 with a core clock of 900 MHz, or
1.0 GHz in release 2.0, 12 SRAM macros, full scan, memory BIST and an IEEE
1149.1 TAP. It routes its signals on M2 to M7 and carries a power grid up
to M9. Chip buses can cross it on one third of the M7 tracks, in vertical
stripes that it leaves free.

The figures of these notes come from the layout of commit ``850b6d4``
(``make final`` on 4 threads), and from sign-off's checks on that layout
where a table says so. That commit is release 1.0, signed off by the
closing run of ``runs/signoff_closing.rst``, on which the hand-off views of
section 8 were also built.
Figures that rest on the SRAMs' typical-only views or on estimated macro
power are estimates.

Release 1.1 is a functional ECO on that layout. It changes only the BIST
start rules, so that production test can run BIST from the TAP alone
(section 7.2). Its runs are recorded in ``runs/release_1_1.rst``.

Release 1.2 is an ECO on the routed layout of release 1.1. It adds a
revision field, which reads revision 2, and spare cells for metal-only
fixes (section 9). Nothing else in the function changes.

Release 1.3 is a functional ECO on the routed layout of release 1.2. It
fixes the bridge's behaviour at a core reset during an AHB-Lite transfer,
which in releases 1.0 to 1.2 can make a write answered ERROR take effect
(section 10.1), and reads revision 3. Nothing else in the function changes.

Release 2.0 is the 1.0 GHz grade of release 1.3. It is built again from
the RTL on new base layers with ``clk`` at 1.000 ns, reads revision 8, and
takes the place of release 1.3 in the chip's floorplan unchanged (section
2.3). Its function differs from that of release 1.3 in five points of
behaviour at resets and on the HA link, listed in the design specification,
section 14.2. Both grades stay in service. The figures of these notes are
those of the 900 MHz grade unless a section names release 2.0.

2. Outline and pins
===================

2.1 Outline
-----------

The die is a rectangle of 163.566 x 228.150 um (37,317.6 um2), with the core
inset by 1.08 um on all sides. The core's size was derived from the netlist of
the frozen RTL at 52% utilization and a height of 1.4 times the width, and is
fixed from then on (Crewkerne-SRE design specification, section 11.1). The
macros fill the north of the core, and the block has no pins on its north
edge. Coordinates below are in um from the die's lower left corner.

2.2 Pin placement
-----------------

The pins of each interface lie on one edge, 2 um or more from the corners. The
layout places them along that edge next to the logic behind them, so their
positions move when the layout is rebuilt. The scan ports are the exception.
``scan_in[i]`` and ``scan_out[i]`` lie under the strip of the core that chain
i runs through (design specification, section 11.3), and move only with the
outline. The LEF abstract of the hand-off gives the final positions. The
groups of the 850b6d4 layout are listed below.

======  =====  =====  ==================  ================================================
Edge    Layer  Pins   Span along edge     Ports
======  =====  =====  ==================  ================================================
west    M4     164    y 19.5 to 54.3      ``ord_*``, ``upd_*``
west    M4     130    y 157.1 to 208.5    ``ev_valid``, ``ev_ready``, ``ev_data``
east    M4     131    y 33.7 to 54.1      ``ha_rx_*``
east    M4     131    y 104.0 to 129.5    ``ha_tx_*``
south   M5     77     x 86.6 to 99.7      AHB-Lite (the inputs it reads and the outputs),
                                          TAP, ``test_mode``, ``clk``, ``rst_n``,
                                          ``hclk``, ``hresetn``, ``tck``, ``trst_n``
south   M5     32     x 3.6 to 160.0      ``scan_in``, ``scan_out`` (section 7.1)
south   M5     1      x 75.2              ``scan_en``
south   M5     2      x 2.0 to 2.1        ``haddr[1:0]``
south   M5     17     x 155.8 to 159.9    ``htrans[0]``, ``hwdata[31:16]``
======  =====  =====  ==================  ================================================

The last two rows are AHB-Lite inputs that the block does not read (word
addressing, SEQ served like NONSEQ, no register field above bit 15). They have
no load and stand apart from the bus.

2.3 Drop-in of release 2.0
--------------------------

Release 2.0 replaces release 1.3 in the chip's floorplan without change.
Its die is 163.566 x 228.150 um, and every pin keeps the layer, place and
order that it has in release 1.3. The seven M7 stripes of section 6 stay
reserved for chip buses, and the grid is fed from the 50 um bump grid of
section 5.2. The sign-off of release 2.0 holds its ports, pins, pin order
and outline to the routed layout of release 1.3. Its cells, clock trees,
scan chains and power straps are its own, and its hand-off views give
them.

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The three clocks are asynchronous to each other, and all crossings inside the
block are synchronized. Each clock has a separate tree from its pin. The port
budgets of section 4 count from the mean arrival of the clock at the block's
port registers. The chip's registers that talk to the block should see the
clock at that time too. The clocks and their latency from the pin to the port
registers are listed below. Latencies are those of the 850b6d4 layout (``make
clock-ports``), in ps as mean and spread.

========  ==========  ===========  ============  ===================  ===================
Clock     Period      Setup        Hold          Latency, slow        Latency, fast
                      uncertainty  uncertainty
========  ==========  ===========  ============  ===================  ===================
``clk``   1.111 ns    35 ps        10 ps         313.4 (299 to 336)   186.9 (177 to 208)
``hclk``  2.0 ns      60 ps        10 ps         123.1 (121 to 126)   71.1 (69 to 74)
``tck``   20.0 ns     60 ps        10 ps         63.7 (61 to 64)      37.3 (36 to 38)
========  ==========  ===========  ============  ===================  ===================

Release 2.0 runs ``clk`` at 1.000 ns with the same uncertainties, and
``hclk`` and ``tck`` as above. Its latencies are those of its own layout,
commit ``e228d89`` (``make clock-ports``), listed below in the same form.

========  ===================  ===================
Clock     Latency, slow        Latency, fast
========  ===================  ===================
``clk``   266.8 (254 to 275)   159.6 (150 to 169)
``hclk``  100.4 (95 to 108)    58.0 (54 to 63)
``tck``   64.8 (62 to 66)      37.4 (36 to 38)
========  ===================  ===================

3.2 Resets
----------

Each reset may be asserted and released at any time, because each domain has a
reset synchronizer, and a reset of one domain alone has the effects listed in
the design specification, section 3.2. No port accepts a transfer while the
logic behind it is in reset. Releases 1.0 to 1.2 break this rule on
AHB-Lite at a short core reset (section 10.1), and releases 1.0 to 1.3 on
the HA link at the second ``clk`` edge after ``rst_n`` falls or a BIST
start is accepted (design specification, section 14.2). The chip's
power-up sequence must pulse ``trst_n``, as IEEE 1149.1 requires, so that
the TAP cannot hold a BIST request. ``trst_n`` clears the TAP controller, its
instruction register and the BIST request directly, without a synchronizer,
so ``tms`` must be high while ``trst_n`` is released. The controller then
stays in Test-Logic-Reset whichever ``tck`` edge first sees the release. A
BIST request raised before the core's reset has ended starts nothing
(section 7.2).

``clk`` need not run while ``rst_n`` is low. A pulse of ``rst_n`` of any
length, even one that falls between two ``clk`` edges, clears the core's
reset synchronizer at once, and the synchronizer then holds the core in
reset for the first two ``clk`` edges after ``rst_n`` rises. The core's
registers take their synchronous reset at those edges and the datapath's
one edge later. In release 2.0 the datapath's clock gates open at every
edge of a core reset (design specification, section 14.2), so its gated
registers are cleared at the same edges as in release 1.3. ``clk`` must
therefore run after ``rst_n`` rises, and every core register has taken its
reset by the second ``clk`` edge after the rise. The bench's ``resets`` run
draws core resets shorter than one ``clk`` period among its trials.

3.3 Modes
---------

The modes of the timing views and what the chip drives in each are listed
below. ``test_mode`` holds all resets inactive. Release 2.0 has the same
modes, with ``clk`` at 1.000 ns in place of 1.111 ns.

===========  =============  ===========  =========================================
Mode         ``test_mode``  ``scan_en``  Clocks
===========  =============  ===========  =========================================
``func``     0              0            1.111, 2.0 and 20 ns
``bist``     0              0            1.111, 2.0 and 20 ns, a BIST run active
``capture``  1              0            1.111, 2.0 and 20 ns
``shift``    1              1            10 ns on all three pins, same phase
===========  =============  ===========  =========================================

4. Ports
========

4.1 Budgets
-----------

Each port's budget is the part of the period that the chip side may use,
counted from the mean clock arrival at the block's port registers. An input
must settle no later than the budget after that edge and must not change
before it (a minimum of 0 ps). An output is valid no later than the period
less the budget after that edge, and may change right after it. Inputs are
timed as driven by a ``BUFx2_ASAP7_75t_L`` and outputs as loaded with 5 fF.
Each switching port has a separate buffer inside the block. The budgets of the
specification's limits are listed below.

================================================  ==========  ===================
Ports                                             Clock       Budget, in and out
================================================  ==========  ===================
``ev_*``, ``ord_*``, ``upd_*``                    ``clk``     445 ps
``ha_*``                                          ``clk``     610 ps
AHB-Lite                                          ``hclk``    900 ps
``tms``, ``tdi``, ``tdo``                         ``tck``     10 ns
``scan_in``, ``scan_out[14:0]``, outside shift    ``clk``     445 ps
``scan_out[15]``, outside shift                   ``tck``     10 ns
Every port in shift                               10 ns       5 ns
================================================  ==========  ===================

``tdo`` is launched on the falling edge of ``tck``, and its budget counts from
that edge. ``ev_ready`` and ``upd_valid`` are gated after their register
by the datapath reset, and so are ``ha_tx_valid`` and ``ha_rx_ready`` in
release 2.0. ``upd_valid`` is also gated by a push of the previous cycle
that matches its record or overflows the ordering window (Crewkerne-SRE
interface, section 4.3). The resets are bounded by one period of their own
clock and have no hold check. ``test_mode`` and ``scan_en`` are static
outside shift.

Release 2.0 keeps these budgets in picoseconds at 1.000 ns. The chip side
keeps its time, and the block's own share of each ``clk`` port path is 111
ps shorter (Crewkerne-SRE design specification, section 12.3).

4.2 Flow pipeline rules
-----------------------

The flow pipeline must keep the rules of the interface document (Crewkerne-SRE
interface, section 4.2): pops in push order, never more pops than pushes,
``ord_count`` exact, and a pop never waiting for ``ev_ready``. Breaking the
last rule can deadlock two busy peers.

4.3 HA link round trip
----------------------

The sync rate of 0.8 records per cycle holds only while the link's round
trip, counted with the peer's time to answer, stays under 500 core cycles
(Crewkerne-SRE design specification, section 7.4). The limit in time
depends on the grade, as listed below.

=====================  ==========  ==================  ==================================
Grade                  ``clk``     Round trip under    ``RETX_TIMEOUT`` at reset
=====================  ==========  ==================  ==================================
900 MHz, 1.0 to 1.3    1.111 ns    555 ns              1,024 cycles, about 1.14 us
1.0 GHz, 2.0           1.000 ns    500 ns              1,024 cycles, 1.024 us
=====================  ==========  ==================  ==================================

A link whose round trip lies between 500 and 555 ns holds the rate with
release 1.3 but not with release 2.0. ``RETX_TIMEOUT`` must exceed the
round trip, both for the replay timer and for the quiet time after a
restart (Crewkerne-SRE design specification, section 7.5). Its reset value
of 1,024 cycles covers the limit at both grades (DR-43).

5. Power
========

5.1 Supply pins
---------------

The supply pins are the block's M9 straps, which run vertically over the core
height. They are listed below.

=======  =====  =======  ==========  ===============================  ================
Net      Layer  Straps   Width       Centres                          Extent
=======  =====  =======  ==========  ===============================  ================
VDD      M9     31       1.6 um      x 4.68 to 160.68, every 5.2 um   y 1.07 to 227.08
VSS      M9     31       1.6 um      x 2.08 to 158.08, every 5.2 um   y 1.07 to 227.08
=======  =====  =======  ==========  ===============================  ================

The block has no other supply. M8 and M9 carry the block's mesh over the whole
die and are not open to chip wires.

5.2 Bumps
---------

The grid is fed from supply bumps on a 50 um pitch over the block, VDD and VSS
in a checkerboard, with the first VDD bump 25 um from the die's lower left
corner. The block's IR analysis assumes these bumps, each feeding its rail at
all M9 straps of that rail under its 16 um pad. A chip bump grid that lands
elsewhere changes the feed points, and the block's IR analysis must then be
run again. The bump centres on the die are listed below.

=======  ==========================================================  ==============
Net      Bump centres (x, y)                                         Feed points
=======  ==========================================================  ==============
VDD      (25, 25), (125, 25), (75, 75), (25, 125), (125, 125),       26
         (75, 175), (25, 225), (125, 225)
VSS      (75, 25), (25, 75), (125, 75), (75, 125), (25, 175),        21
         (125, 175), (75, 225)
=======  ==========================================================  ==============

The top row of bumps stands 3.15 um inside the north die edge, and its pads
reach past the die.

5.3 IR drop budget
------------------

The specification allows 3% of static drop on each rail at 1.25 times the
heavier of the sustained workload and concurrent BIST, and the block's
analysis counts it from the bumps. Static drop is linear in current, so the
block's limit is 2.4% at the heavier case's power. Sign-off's ``power`` and
``ir`` checks on the 850b6d4 layout, with ``signoff/sre.toml`` for the
workload and ``signoff/sre_bist.toml`` for concurrent BIST, read the figures
below at 0.7 V at the typical corner.

===============  =====  ==========  =================  ===================  ==========================
Case             Rail   Power       Drop               At 1.25 x power      Left of 3% above the bumps
===============  =====  ==========  =================  ===================  ==========================
Workload         VDD    80.9 mW     2.137% (15.0 mV)   2.67%                0.33 points
Workload         VSS    80.9 mW     2.159% (15.1 mV)   2.70%                0.30 points
Concurrent BIST  VDD    93.0 mW     2.199% (15.4 mV)   2.75%                0.25 points
Concurrent BIST  VSS    93.0 mW     2.201% (15.4 mV)   2.75%                0.25 points
===============  =====  ==========  =================  ===================  ==========================

BIST is the heavier case and decides. The block thus takes all but a quarter
of a point of the 3%. Where the chip's drop budget covers the package and
bumps as well, the drops of the two levels add, and the chip's part must fit
in the last column of the BIST rows.

6. M7 reservation
=================

The block leaves one third of the M7 tracks to chip buses, in seven vertical
stripes over the whole die height. Its M7 tracks lie at x = 0.016 + 0.064 n
um, and each stripe holds 122 whole tracks, 854 of the 2,556 in all. The block
draws no signal or power metal on M7 inside the stripes. Because the stripes
run north to south, chip buses can cross the block only in that direction. The
stripes are listed below.

=======  =======================  =============  ==========================
Stripe   Blockage (x)             Tracks (n)     Track centres (x)
=======  =======================  =============  ==========================
1        0.064 to 7.872           1 to 122       0.080 to 7.824
2        23.424 to 31.232         366 to 487     23.440 to 31.184
3        46.784 to 54.592         731 to 852     46.800 to 54.544
4        70.144 to 77.952         1096 to 1217   70.160 to 77.904
5        93.504 to 101.312        1461 to 1582   93.520 to 101.264
6        116.928 to 124.736       1827 to 1948   116.944 to 124.688
7        140.288 to 148.096       2192 to 2313   140.304 to 148.048
=======  =======================  =============  ==========================

The block must be placed on the chip's M7 track grid for each stripe to hold
whole tracks. The stripes follow from the die width and move with the outline.

7. Test
=======

7.1 Scan
--------

Scan uses 16 chains from ``scan_in[i]`` to ``scan_out[i]``, with ``scan_en``
as the shift enable. In shift, ``test_mode`` and ``scan_en`` are 1, the resets
are held inactive, and ``clk``, ``hclk`` and ``tck`` must be driven by one 10
ns clock with the same phase, because chain 15 crosses all three domains. The
tester drives ``scan_in`` and strobes ``scan_out`` within the 5 ns budget of
section 4.1. The block's shift test changes ``scan_in`` 2.5 ns after the
rising edge and strobes ``scan_out`` at 7.5 ns (``runs/scan_shift.rst``). The
chains of the 850b6d4 layout, as ``make check-layout`` traces them in the
routed DEF, are listed below with the position of their ports on the south
edge.

=====  ===============  ================  ======  =============
Chain  ``scan_in`` (x)  ``scan_out`` (x)  Length  Polarity
=====  ===============  ================  ======  =============
0      3.61             8.65              810     non-inverting
1      13.69            18.73             809     inverting
2      23.77            28.81             810     non-inverting
3      33.85            38.89             809     inverting
4      43.93            49.02             810     non-inverting
5      54.06            59.10             809     inverting
6      64.14            69.18             810     non-inverting
7      74.22            79.26             809     inverting
8      94.57            99.76             809     inverting
9      104.46           109.55            810     non-inverting
10     114.59           119.63            809     inverting
11     124.67           129.71            810     non-inverting
12     134.75           139.79            809     inverting
13     144.83           149.87            810     non-inverting
14     154.91           160.04            809     inverting
15     84.30            89.34             809     inverting
=====  ===============  ================  ======  =============

Chains 0 to 14 hold ``clk`` flops only. Chain 15 holds 688 ``clk`` flops, a
lockup latch, 69 ``hclk`` flops, a lockup latch, 43 ``tck`` flops and the
nine TAP flops, in that order.

Chain 15 ends in the TAP and takes one capture fewer than its length, because
its ``tdo`` flop works on the falling edge. ASAP7 scan flops have only an
inverted output, and the polarity of each chain is given with it. The chain
definitions file lists the cells of each chain in order, and its format is
described in ``runs/scan_stitch.rst``, section 2.

In capture, ``test_mode`` is 1 and ``scan_en`` is 0, with the functional clock
periods. Paths between the three clocks have no hold check outside shift. A
capture cycle should therefore pulse one clock at a time or mask the flops
that receive a crossing. No test patterns for capture are part of the block.

7.2 BIST
--------

BIST tests all twelve macros at once in about 2,600 core cycles, started and
read either from the TAP or from AHB-Lite. The start rules and the sequences
from each side are given in the interface document (Crewkerne-SRE interface,
section 7). A run discards the engine's unsent entries and restarts the link,
so the peer misses the events that were not yet sent. The TAP is one link of
the chip's daisy chain, with a 4-bit instruction register. Its IDCODE
depends on the release (section 9.1).

Production test runs BIST from the TAP alone, with no AHB-Lite transfer and
``hsel`` low throughout. In release 1.1 the TAP starts a run whatever
``CTRL.ENABLE`` holds, so no register write comes first. The test begins
after power-on, with ``trst_n`` pulsed while ``tms`` is high, ``clk``
running and ``rst_n`` released. The test program is listed below, with the
``tck`` cycles of each step for this block's link alone. Every other link of
the daisy chain adds its own instruction bits, or one bypass bit, to each
scan.

======  ============================================  ==========  =========================================
Step    TAP operation                                 ``tck``     Effect
                                                      cycles
======  ============================================  ==========  =========================================
1       ``tms`` low for one cycle                     1           Test-Logic-Reset to Run-Test/Idle
2       Shift IR 4'b1000 (MBIST_CTRL)                 10          Selects the request register
3       Shift DR 1'b1, through Update-DR              6           The request rises and a run starts
4       Shift IR 4'b1001 (MBIST_STATUS)               10          Selects the status register
5       Shift DR 16 bits                              21          BUSY (bit 0) shows that the run has
                                                                  started
6       Only if BUSY and DONE (bit 1) are both 0:     32, then    The core missed the first rise, which
        shift IR 4'b1000, DR 1'b0, DR 1'b1 and IR     step 5      came before its reset ended, and the
        4'b1001                                                   second rise starts the run
7       Shift DR 16 bits until DONE is 1              21 each     BUSY stays 1 during the run
8       Read the last status shifted out              0           FAIL (bit 2) and the fail map (bits 15
                                                                  to 4) give the result
9       Shift IR 4'b1000, then DR 1'b0                16          The request falls, so that a later
                                                                  rise can start another run
======  ============================================  ==========  =========================================

The order of the macros in the fail map is given in the interface document,
section 6.1. If step 5 still shows neither BUSY nor DONE after step 6,
``clk`` is stopped or the core is held in reset.

A run takes about 2,600 core cycles from Update-DR to DONE. In the gate-level
run on the routed netlist of release 1.0 the march ended 2,569 core cycles
after Update-DR, and the first status read that showed DONE came 2,597 core
cycles after it (``runs/bist_results.rst``). That is about 145 ``tck``
cycles at 50 MHz. The first status scan captures 13 ``tck`` cycles after the
request rises, and each later one 21 cycles after the one before. With the
scans back to back, DONE first shows in the eighth status scan, whose
capture comes 160 ``tck`` cycles after the rise. The whole program then
takes 1 + 10 + 6 + 10 + 8 x 21 + 16 = 211 ``tck`` cycles (4.2 us), and the
retry of step 6 adds 53. With ``clk`` at 1.000 ns (release 2.0) the same
run lasts about 130 ``tck`` cycles, DONE first shows in the seventh status
scan, 139 ``tck`` cycles after the rise, and the program takes 190 ``tck``
cycles (3.8 us). These counts are derived from the TAP state diagram
and the run length of release 1.0. In the gate-level run on the routed
netlist of release 1.1, the run from power-on after its retry showed DONE
at the status read 3,205 core cycles after the retry's Update-DR, the
bench's reads being slower than the back-to-back scans above
(``runs/release_1_1.rst``).

The run leaves ingress closed. ``CTRL.ENABLE`` reads 0 and ``ev_ready``
stays low until software writes ``CTRL`` = 0x0000_0001 over AHB-Lite, or
until a core reset sets ENABLE to 1 again.

Release 1.0 refuses a TAP start while ``CTRL.ENABLE`` is 1, its reset value,
so with that release the test must write ``CTRL`` = 0x0000_0000 over
AHB-Lite before step 3.

8. Hand-off views
=================

``make handoff`` builds the views of release 1.2 in ``build/eco2/handoff/``
from the routed database of its ECO stage, its netlist, the merged GDS and
the bump feed points, and reads each of them back. ``make handoff-1.1`` and
``make handoff-1.0`` build those of the earlier releases in
``build/eco/handoff/`` and ``build/handoff/``. Every view is generated and
none is committed. The closing run of release 1.2 read its views back with
685 pins, 16 chains with 12,951 flops unchanged from release 1.0, 312 arcs
within 10 ps of flat timing (worst 1.30 ps) and IDCODE 32'h2C5E_0001
(``runs/release_1_2.rst``).

8.1 Views
---------

The views and the files that hold them are listed below.

==================  ===============================  ===================================================
View                File                             Contents
==================  ===============================  ===================================================
Layout              ``sre_top.gds``                  The flow's merged GDS, copied unchanged
Abstract            ``sre_top.lef``                  Outline, signal pins, obstructions, supply pins
Timing models       ``lib/sre_top_MODE_CORNER.lib``  One cell ``sre_top`` for each of 4 modes and 3
                                                     corners
Netlist             ``sre_top.v``                    Routed netlist with scan, clock trees, hold
                                                     buffers, tap, fill and decap cells
Parasitics          ``spef/sre_top_CORNER.spef``     Extracted from the routed wires, one for each
                                                     corner
Constraints         ``sdc/sre_top_MODE.sdc``         Each mode's constraints as read on the routed
                                                     block
Scan chains         ``sre_top.chains``               16 chains in shift order, with the shift procedure
TAP instructions    ``sre_top.tap``                  Codes, lengths and the IDCODE that the routed
                                                     netlist's revision ties give (release 1.2)
==================  ===============================  ===================================================

The netlist is the one that the routed equivalence check (``make
equiv-final``) proves against the RTL. The three corners are slow (SS,
0.63 V, 100 C), typical (TT) and fast (FF). The kit has one set of
extraction rules, so the three SPEF files hold the same resistance and
capacitance and differ only in the session that wrote them.

The TAP instruction list (``sre_top.tap``, written by
``flow/handoff_tap.py``) takes the codes and IDCODE's low 28 bits from the
RTL and the version field from the ties that drive the revision nets of the
hand-off netlist. The read-back requires IDCODE 32'h2C5E_0001 for release
1.2, and ``make handoff-tap-fails-eco2`` sees the rehearsal's netlist, which
reads 32'h3C5E_0001, refused. The instructions are those of the interface
document (Crewkerne-SRE interface, section 6.1).

8.2 Abstract
------------

The macro ``sre_top`` is 163.566 um wide and 228.15 um high, of class
``BLOCK``. Its signal pins lie on the outline as follows.

=========  =======  ======  ==========================================
Edge       Layer    Pins    Ports
=========  =======  ======  ==========================================
West       M4       294     ``ev_*``, ``ord_*``, ``upd_*``
East       M4       262     ``ha_*``
South      M5       129     AHB-Lite, TAP, scan, clocks and resets
=========  =======  ======  ==========================================

M1 to M6 and M8 are blocked over the whole outline. M7 is blocked except
over the seven reserved stripes of 7.808 um, which stay open to the chip's
router for buses that cross the block (54.66 um of the 163.566 um width).
Block wiring never enters a stripe, which ``make check-layout`` checks on
the routed DEF. M9 is blocked where the block's own straps lie, outside the
supply pins.

``VDD`` and ``VSS`` are pins on M9, one shape for each strap of the rail
that passes under one of the rail's own bumps. A shape is the strap's
width (1.6 um) by the bump pad's 16 um. Bumps stand on a 50 um grid, VDD
and VSS in a checkerboard with the first VDD bump 25 um from the lower left
corner, which gives 26 VDD and 21 VSS shapes. The chip must feed each rail
at these shapes and nowhere else, because the block's IR-drop figure was
found with the supply entering there.

8.3 Timing models
-----------------

Each model was written in a session that held only its own corner, from
the routed database with its extracted parasitics and the mode's SDC.
Sessions with several corners give the fast model the slow corner's
clock-to-output, so that hold at the top would look better than it is. The
SDC that the models are written from has no ``set_driving_cell`` lines,
because a driver on the clock port would be counted into every arc. The
chip's constraints give the drivers instead.

The clock-to-output arcs hold the block's delays without on-chip variation,
while the setup and hold values at the inputs include the block's 5%
derates. The chip must therefore apply the 5% early and late cell derates
to the ``sre_top`` instance, as the block's SDC does to every cell. The
insertion delay of each clock tree is carried in the clock pin's clock tree
arcs. Exceptions that name a ``-through`` or ``-to`` point are left out of
the models, so a model can only be more pessimistic than the block. The
macros have typical timing views only, so every model's macro paths are
estimates that carry the 10% derate.

In the ``shift`` models every port is timed against the 10 ns shift clocks
with ``test_mode`` and ``scan_en`` held at 1. In the other modes
``scan_en`` is 0.

8.4 Constraints
---------------

Each SDC was written after the mode's constraints had been read on the
routed block with the three corners loaded. Port delays count from the
clock pin of the register nearest the mean clock arrival at every corner
(``-reference_pin``), so the files read without the sign-off helper that
the source constraints use. Every input is driven by ``BUFx2_ASAP7_75t_L``
of whichever library is loaded, and every output carries 5 fF.

8.5 Scan chains
---------------

``sre_top.chains`` gives each chain's scan input and output, its length,
its polarity, the clock domains that it passes in order, its lockup
latches, and its cells from the scan input on. The shift procedure is
given below.

=============================  ===============================================================
Signal                         During scan test
=============================  ===============================================================
``test_mode``                  1 for the whole test, which holds ``rst_n``, ``hresetn`` and
                               ``trst_n`` inactive
``scan_en``                    1 while shifting, 0 in each capture cycle
``clk``, ``hclk``, ``tck``     10 ns period, the same phase, each pulsed in every shift cycle
``scan_in[15:0]``              Changed 2.5 ns after the rising clock edge
``scan_out[15:0]``             Strobed 7.5 ns after the rising clock edge
=============================  ===============================================================

Chains 0 to 14 lie in ``clk`` alone. Chain 15 passes from ``clk`` to
``hclk`` and on to ``tck`` through the lockup latches ``scan_lockup_15_0``
and ``scan_lockup_15_1``, each transparent while its launching clock is
low, and ends in the TAP's nine asynchronously cleared flops, which shift
through their own multiplexers. Scan flops give out their inverted state,
so an inverting chain delivers the complement of what was shifted in. The
file lists the chains of the layout that the views are made from, and
section 7.1 gives those of the 850b6d4 layout.

8.6 Read-back checks
--------------------

``make handoff`` ends with the read-back checks (``make handoff-check``),
and ``make handoff-fails`` shows that each of them refuses a bad view
(``tests/cases/handoff_bad/``). The checks and what the run printed are
listed below.

================================  ==================  =================================================
Check                             Tool                Result
================================  ==================  =================================================
Abstract against the routed DEF   Python              685 signal pins against 685, 7 M7 stripes open,
(``scripts/check_abstract.py``)                       47 supply shapes on M9, 0 misses
GDS against the abstract          KLayout             Top cell ``sre_top``, 163.566 by 228.150 um,
(``scripts/check_gds.py``)                            687 of 687 pins labelled, 0 misses
Chains against the netlist        Python              16 chains, 12,935 cells followed, 0 misses
(``scripts/check_chains.py``)
Abstract and models together      OpenROAD            685 model pins against 685 abstract pins in each
(``scripts/handoff_load.tcl``)                        of the 12 models
Model arcs against flat timing    OpenROAD, OpenSTA   312 arcs within 10 ps, worst 6.99 ps
(``scripts/compare_arcs.py``)
================================  ==================  =================================================

The abstract check compares the outline, each signal pin's name,
direction, layer and shape, and the M7 openings with the routed DEF, and
requires every bump feed point to lie on a supply pin of its rail. The GDS
check reads the layout with the kit's layer map and requires a label for
every pin of the abstract on that pin's metal, inside its shape. The chain
check follows each chain from its ``scan_in`` port through buffers and
inverters to every listed scan input in turn and on to its ``scan_out``
port.

The model check times 13 ports (one of each interface and direction, among
them ``scan_in[0]``, ``scan_out[0]`` and ``tdo``) for setup and hold, with
a zero delay against their clock edge. One side is a wrapper that holds
``sre_top`` as a model cell beside its abstract, with the SDC's clocks,
derates, drivers and loads. The other is flat timing of the hand-off
netlist and SPEF with the hand-off SDC. The tolerance is 10 ps, the hold
uncertainty of the three clocks. The models are written by the router's
timer and match its own flat timing within 0.4 ps where this was compared.
They are read back by OpenSTA, whose delay calculation on the same SPEF
differs by a few picoseconds on long paths. The largest difference is on
``upd_ready``, whose port net carries 13.9 fF. There the model's setup
slack is 6.99 ps below flat timing at the slow corner, and its hold slack
up to 3.25 ps above it, so a chip that times hold on ``upd_ready`` from the
model should keep that much margin. Every other arc agrees within 1.72 ps.

OpenSTA passes no clock edge through a clock gate whose test enable is held
at 1, which leaves the gated registers untimed in ``shift``. For the flat
side of the ``shift`` check only, ``scan_en`` is therefore held at the scan
flops' SE pins instead of at the port.

Flat timing of the hand-off views, with the hand-off SDC, gave the worst
slacks below, which are the same in ``func``, ``bist`` and ``capture``.

=========  ==========================  ==========================  ==================
Corner     Setup, functional modes     Setup, ``shift``            Hold, every mode
=========  ==========================  ==========================  ==================
slow       73.43 ps                    4218.82 ps                  7.64 ps
typical    182.15 ps                   4419.40 ps                  5.23 ps
fast       239.05 ps                   4529.39 ps                  3.02 ps
=========  ==========================  ==========================  ==================

These are OpenSTA's figures on the router's parasitics and do not replace
the sign-off run, which extracts afresh. The whole run took 3 minutes
52 seconds on four threads from an empty ``build/handoff/``, with the
routed layout up to date. The views took about 1.4 minutes and the checks
2.5, most of which went to the twelve flat timing sessions. ``make
handoff-fails`` took one minute.

9. Revisions
============

9.1 Revision of each release
----------------------------

Each release reads its revision in the version field of IDCODE (bits
[31:28]) and in the low byte of the ``ID`` register, zero-extended. Both
reads take the same four tie cells (design specification, section 9.4). The
releases are listed below.

=======  ========  ===============  ===============  ==============================================
Release  Revision  IDCODE           ``ID``           Change
=======  ========  ===============  ===============  ==============================================
1.0      1         32'h1C5E_0001    32'h5352_4501    First release
1.1      1         32'h1C5E_0001    32'h5352_4501    TAP starts BIST whatever ``CTRL.ENABLE`` holds
1.2      2         32'h2C5E_0001    32'h5352_4502    Revision field and spare cells
1.3      3         32'h3C5E_0001    32'h5352_4503    Bridge at a core reset (section 10.1)
2.0      8         32'h8C5E_0001    32'h5352_4508    1.0 GHz grade of release 1.3, built again
                                                     from RTL (section 2.3)
=======  ========  ===============  ===============  ==============================================

Releases 1.0 and 1.1 cannot be told apart by these reads. Only a TAP start
of BIST while ``CTRL.ENABLE`` is 1 shows the difference, because release 1.0
refuses it and sets REFUSED (section 7.2). From release 1.2 on, each
revision reads a new value in both registers.

Both grades stay in service, so the field is allocated once for both, as
listed below. Bit 3 gives software the grade, 0 for 900 MHz and 1 for 1.0
GHz.

===========  ==========  ===========================================================
Revisions    Grade       Use
===========  ==========  ===========================================================
1 to 7       900 MHz     Releases 1.0, 1.1, 1.2 and 1.3 read 1, 1, 2 and 3. The
                         next metal-only revision of release 1.3 takes 4.
8 to 15      1.0 GHz     Release 2.0 reads 8, and its later revisions take 9 and up.
===========  ==========  ===========================================================

9.2 Metal-only revision
-----------------------

A metal-only revision changes wires and vias alone. Every cell of the
previous release, fill and ties included, keeps its master and its place,
so the base layers stay unchanged. The revision is made on a copy of the
previous release's routed database with the steps below.

1. The RTL and bench of the revision are patches applied after those of
   the previous release. The RTL patch increments the revision field, and
   the revision has its own design file and its own synthesis, which is
   the reference of its equivalence check. The previous release's bench is
   run on the revision's netlist and must fail its revision reads (DR-31).
2. The highest metal layer that the change may use is fixed before any
   wire is drawn. Every layer above it, M8 and M9 included, must come out
   unchanged.
3. Each revision bit whose value changes is moved from its present tie to
   the tie of the other value beside it.
4. A logic fix is wired from spare cells, as described below.
5. Only the changed nets are rerouted, and every other net is held.
6. The revision is signed off with its base layers frozen against the
   previous release's routed database.
7. The revision's record lists the spares that it used and the reach that
   remains from every register to a complete cluster.

The 20 um reach rule of the design specification, section 11.11, holds for
a release that changes base layers. A metal-only revision takes its spares
out of their clusters, and near the fix some registers are then more than
20 um from a complete cluster, so the rule is not applied to it. Its record
gives the reach instead (DR-37).

The ties of each bit in release 1.3 are listed below. A bit is moved by
connecting its net to the output of the other tie in place of the present
one. The tie that it leaves stays in place with its output open.

=====  ==========  ====================================  ====================================
Bit    Value       Driven in release 1.3 by              Moves to, for the other value
=====  ==========  ====================================  ====================================
0      1           ``eco2_rev_pair_0`` (TIEHIx1)         ``u_revision.u_bit_0`` (TIELOx1)
1      1           ``u_revision.u_bit_1`` (TIEHIx1)      ``eco2_rev_pair_1`` (TIELOx1)
2      0           ``u_revision.u_bit_2`` (TIELOx1)      ``eco2_rev_pair_2`` (TIEHIx1)
3      0           ``u_revision.u_bit_3`` (TIELOx1)      ``eco2_rev_pair_3`` (TIEHIx1)
=====  ==========  ====================================  ====================================

Release 1.3 moved bit 0 alone from the values of release 1.2. A revision 4
made from it would move bit 0 back to ``u_revision.u_bit_0`` and bits 1 and
2 to their other ties.

Release 2.0 reads revision 8 from the four ties of ``u_revision``, placed
together at the south edge (x 88.6 to 89.8 um, y 8.6 to 8.9 um in the routed
DEF of ``make rel2-final``). It places no tie pairs beside them. The nearest
ties of either value are those of spare cluster 0, about 8.5 um away
(``spare_0_tie_hi`` at 94.9, 2.7 um and ``spare_0_tie`` at 96.0, 3.0 um). The
ties of each bit in release 2.0 are listed below.

=====  ==========  ====================================  ====================================
Bit    Value       Driven in release 2.0 by              Moves to, for the other value
=====  ==========  ====================================  ====================================
0      0           ``u_revision.u_bit_0`` (TIELOx1)      ``spare_0_tie_hi`` (TIEHIx1)
1      0           ``u_revision.u_bit_1`` (TIELOx1)      ``spare_0_tie_hi`` (TIEHIx1)
2      0           ``u_revision.u_bit_2`` (TIELOx1)      ``spare_0_tie_hi`` (TIEHIx1)
3      1           ``u_revision.u_bit_3`` (TIEHIx1)      ``spare_0_tie`` (TIELOx1)
=====  ==========  ====================================  ====================================

A bit moved to a cluster tie joins the net that the tie already drives:
the set pins of the cluster's two set-and-clear flops on ``spare_0_tie_hi``,
and the cluster's unused spare inputs on ``spare_0_tie``. Those pins keep
their value, and a later fix that uses one of them takes it off the net as
usual. Revision 9 would move bit 0 alone. Bit 3 stays 1 for every revision
of the 1.0 GHz grade, so it never moves.

Spare cells are wired by the rules below, so that no input is left
floating.

- A spare input that the fix uses leaves the cluster's tie net and joins
  its new net. Unused inputs stay on the tie.
- A gate that the fix replaces keeps its inputs on their nets and loses
  only its output, whose net is then driven from the spares.
- A spare flop joins the nearest ungated leaf net of its clock domain,
  never a leaf behind a clock gate, unless the revision's RTL gates it. A
  gated leaf, such as the bridge's request bundle clock or a counter gate's
  output, pulses only while its gate is enabled, and a flop on it would not
  update (DR-36). The revision's record names the leaf. The flop adds a
  sink to the tree, so it is listed under ``except`` in the revision's
  ``[frozen]`` table with its reason. It is not scanned, and it has no
  asynchronous clear (section 9.3).

The nets rerouted are those of the moved revision bits, the nets that a
spare pin joins (the replaced gate's output net among them) and the cluster
tie nets that lose pins. No hold buffer can be added, because a buffer is a
new cell. The other nets are held so that no clock arrival moves and the
fast corner keeps its hold slack (DR-33).

The revision's sign-off configuration includes the locked limits and a
``[frozen]`` table against the previous release's routed database. It keeps
``base_layers``, ``placement``, ``ports``, ``pins``, ``pin_order``,
``outline`` and ``clock_tree``, and lists every layer above the highest one
that the change may use under ``layers``. ``base_layers`` and
``placement`` compare the master and place of every instance, fill and
ties included, and so show that no cell changed. The record of the
revision names the masks that it changed.

Sign-off's netlist figures still read cells added and removed, although no
cell changes, because the netlist lists only cells with a connected pin. A
tie that gains its first load is listed as added, and one that loses its
last load as removed. Spare gates and a replaced gate keep connected
inputs, so they are not counted. One moved revision bit therefore reads one
cell added, one removed and none resized, and the revision's goals state
these counts with that reason (DR-30).

The procedure is rehearsed on a copy of release 1.2's routed database as
revision 3 (``flow/eco2_metal.tcl``, ``signoff/sre_eco2_metal.toml``). The
rehearsal moves bit 0 to ``eco2_rev_pair_0`` and rebuilds one gate of the
control logic from spare gates of the nearest cluster: the TAP's AOI21
``_071154_``, on the BUSY synchronizer's output into ``u_tap.dr_q[0]``, is
rebuilt from ``spare_6_aoi21``, 10.9 um away. The highest layer is M4, and
V4 and every layer above it stay unchanged. A changed net keeps its wiring
but for the open run from each pin that leaves it, so that bit 0's M5
wiring stays, and the new wire joins the kept wiring on M4 and below. It is
not a release, and its database is not handed off (``runs/eco2_metal.rst``).
Its revision 3 was a rehearsal value, which release 1.3 now carries.

9.3 Limit of the spare cells
----------------------------

No spare flop of releases 1.2 and 1.3 has an asynchronous clear, so a fix
that needs one, such as a reset synchronizer, cannot be made in metal alone.
A clear built from spare gates around a plain flop would take the raw reset
into the logic behind the flop without a synchronizer.

The fault of section 10.1 needs such a synchronizer in the fabric half of
the bridge (design specification, section 9.2). The only fix that plain
spare flops could build, in which the core answers every launched request
with an acknowledgement or a refusal, holds the bus waiting while the core
is in reset, against the access times of the interface document
(Crewkerne-SRE interface, section 5.1). Release 1.3 is therefore a
functional ECO on release 1.2, which places its new cells in fill cleared
around the bridge and leaves the spares unused. The clusters of release 2.0
carry flops with an asynchronous clear for such fixes (section 9.4).

9.4 Spare cells of release 2.0
------------------------------

Release 2.0 places its spare clusters with its own layout, after the legal
placement and before the clock trees. Each cluster holds the twelve cells
of release 1.2 (design specification, section 11.11), two set-and-clear
flops ``DFFASRHQNx1`` and a ``TIEHIx1`` for their set pins, 15 LVT cells in
all. The set pins (``SETN``) are on the tie-high, and every other input of
the cluster but the clock pins is on the cluster's tie-low, so the two
flops are held in clear with their outputs open. With them, a two-flop
reset synchronizer like those of release 1.3 can be built in metal near
any register.

The clock pins of the three spare flops of each cluster are on ``clk``, and
the tree builder hangs each on the nearest ungated leaf of ``clk``, never
on a leaf behind a clock gate (DR-36). A fix in ``clk`` therefore needs no
clock wiring, and a fix in another domain moves the flop's clock pin to the
nearest ungated leaf of that domain, as section 9.2 describes. The spare
flops stay outside the scan chains.

Every register of release 2.0 has a complete cluster within 20 um, measured
as in the design specification, section 11.11. The layout holds 53
clusters (795 cells, 159 spare flops), and the farthest register lies
17.77 um from its nearest complete cluster. Cluster 0, at (84.64, 1.89) um,
is within reach of 68 of the 79 registers of the bridge, and clusters 1
and 4 of 34 each, so a fix of the bridge has nine spare flops (six
set-and-clear) and 30 gates at hand.

10. Errata
==========

10.1 Bridge at a short core reset, releases 1.0 to 1.2
-------------------------------------------------------

In releases 1.0, 1.1 and 1.2 a short core reset during an AHB-Lite write
can make the bridge break its rules (design specification, section 9.2) and
the outcome "ERROR response, no effect" for an access while the core is in
reset (Crewkerne-SRE interface, section 4.5). Release 1.3 fixes this.

The case is a core reset (``rst_n``) that falls while a write waits in the
fabric half to launch. For two or three ``hclk`` edges the fabric half
still reads the core's ready level from before the reset, and launches the
write on it. The core leaves reset, sees the request still low, arms, and
then performs the write. Meanwhile the fabric half has seen the core not
ready and ends the transfer with ERROR. The core's late acknowledgement can
then end the next write with OKAY before the core has performed it. The
effects are listed below.

==========================================  ========  ======================================
Transfer                                    Response  Effect
==========================================  ========  ======================================
The write that waits when the reset falls   ERROR     Takes effect
The next write                              OKAY      Takes effect after its response, so a
                                                      read that follows it can return the
                                                      old value
==========================================  ========  ======================================

A driver that retries a write answered ERROR therefore makes it act twice.
That matters for command bits, such as ``BIST_CTRL.START`` and
``CTRL.CLEAR``, and not for a configuration register written again with
the same value. The case was reached at the specified clocks by a proof of
the bridge and replayed on its RTL in simulation, with a core reset shorter
than one ``clk`` period (``runs/mutants.rst``, section 2.2). The bench of
those releases never reached it. A system that never asserts the block's
core reset while an AHB-Lite transfer to the block may be in progress does
not meet it.

A driver can avoid the effects with the steps below, taken after any ERROR
response from the block and after any core reset that it learns of.

1. Make no access to the block for 1 us, many times the bridge's handshake
   at the specified clocks, so that a late acknowledgement has ended. An
   access that still gets ERROR shows that the core is in reset, and the
   step is repeated.
2. Take the write answered ERROR as possibly done. Read back the register,
   or for a command bit the status that shows its effect, and write again
   only if the write has not taken effect. A BIST start, for example, has
   taken effect if ``BIST_STATUS`` shows BUSY or DONE.
3. Where a later read must see a write, read the register back after the
   write and before relying on it.

The steps follow from the case above and were not run on a bench.

11. Open items
==============

The open items that concern integration are listed below. Those of the
sign-off configuration stand in ``signoff/pending``, which is empty.

==========================================  ==================================================
Item                                        State
==========================================  ==================================================
Sign-off                                    Signed off at release 1.0: the whole run on
                                            commit ``850b6d4`` ended SIGNOFF PASS with
                                            every own script passing
                                            (``runs/signoff_closing.rst``). Hold at the
                                            fast corner is +2.2 ps, on typical-only
                                            macro views. Release 2.0 is signed off on
                                            commit ``e228d89`` the same way
                                            (``runs/rel2_repair.rst``), with hold at
                                            +3.3 ps.
Restart within one link round trip          Covered by the quiet time after reset (design
                                            specification, section 7.5) as long as
                                            ``RETX_TIMEOUT`` exceeds the link's round trip.
                                            The reset value of 1,024 cycles covers round
                                            trips under 500 cycles, which are 555 ns at
                                            900 MHz and 500 ns at 1.0 GHz (section 4.3).
BIST from the TAP alone                     Accepted in release 1.1 whatever
                                            ``CTRL.ENABLE`` holds (section 7.2). Release
                                            1.0 refuses it until ``CTRL.ENABLE`` is
                                            written 0 over AHB-Lite. The runs of release
                                            1.1 are recorded in ``runs/release_1_1.rst``.
Revision of releases 1.0 and 1.1            Both read revision 1, so IDCODE and ``ID`` cannot
                                            tell them apart (section 9.1). Release 1.2
                                            reads revision 2 and release 1.3 revision 3.
Bridge at a short core reset                Fixed in release 1.3. Releases 1.0 to 1.2 carry
                                            the erratum of section 10.1.
IDCODE manufacturer field                   Zero, no assigned code (interface, section 6.2).
SRAM views                                  Typical only, with a 10% derate. Macro timing and
                                            power figures are estimates.
Bump grid                                   The IR analysis assumes the bumps of section 5.2.
Hand-off views                              Built and read back on the release layout
                                            (section 8, ``runs/release_1_0.rst``). The
                                            models match flat timing on 312 arcs of 13
                                            ports, not on every port.
==========================================  ==================================================
