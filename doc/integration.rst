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
hard block (top module ``sre_top``) in ASAP7 with a core clock of 900 MHz, 12
SRAM macros, full scan, memory BIST and an IEEE 1149.1 TAP. It routes its
signals on M2 to M7 and carries a power grid up to M9. Chip buses can cross it
on one third of the M7 tracks, in vertical stripes that it leaves free.

The figures of these notes come from the layout built from commit ``7a9fede``
(``make final`` on 4 threads, called the 7a9fede build below), and from the
sign-off run on the layout of commit ``cf2af8c`` that
``runs/signoff_whole.rst`` records, where a table says so. The block is not
signed off (section 9). Figures that rest on the SRAMs' typical-only views or
on estimated macro power are estimates.

2. Outline and pins
===================

2.1 Outline
-----------

The die is a rectangle of 163.566 x 228.150 um (37,317.6 um2), with the core
inset by 1.08 um on all sides. The core's size follows from the netlist at 52%
utilization and a height of 1.4 times the width (Crewkerne-SRE design
specification, section 11.1). The macros fill the north of the core, and the
block has no pins on its north edge. Coordinates below are in um from the
die's lower left corner.

2.2 Pin placement
-----------------

The pins of each interface lie on one edge, 2 um or more from the corners. The
layout places them along that edge next to the logic behind them, so their
positions move when the layout is rebuilt. The LEF abstract of the hand-off
gives the final ones. The groups of the 7a9fede build are listed below.

======  =====  =====  ==================  ================================================
Edge    Layer  Pins   Span along edge     Ports
======  =====  =====  ==================  ================================================
west    M4     164    y 20.6 to 56.2      ``ord_*``, ``upd_*``
west    M4     130    y 148.5 to 209.4    ``ev_valid``, ``ev_ready``, ``ev_data``
east    M4     131    y 46.7 to 67.8      ``ha_rx_*``
east    M4     131    y 101.7 to 132.1    ``ha_tx_*``
south   M5     76     x 45.3 to 55.5      AHB-Lite (the inputs it reads and the outputs),
                                          TAP, ``test_mode``, ``rst_n``, ``hresetn``,
                                          ``trst_n``, ``hclk``, ``tck``
south   M5     16     x 66.1 to 67.6      ``scan_out``
south   M5     2      x 90.3 to 90.8      ``scan_en``, ``clk``
south   M5     16     x 160.0 to 161.5    ``scan_in``
south   M5     2      x 2.0 to 2.1        ``haddr[1:0]``
south   M5     17     x 155.8 to 159.9    ``htrans[0]``, ``hwdata[31:16]``
======  =====  =====  ==================  ================================================

The last two rows are AHB-Lite inputs that the block does not read (word
addressing, SEQ served like NONSEQ, no register field above bit 15). They have
no load and stand apart from the bus.

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The three clocks are asynchronous to each other, and all crossings inside the
block are synchronized. Each clock has a separate tree from its pin. The port
budgets of section 4 count from the mean arrival of the clock at the block's
port registers. The chip's registers that talk to the block should see the
clock at that time too. The clocks and their latency from the pin to the port
registers are listed below. Latencies are those of the 7a9fede build (``make
clock-ports``), in ps as mean and spread.

========  ==========  ===========  ============  ===================  ===================
Clock     Period      Setup        Hold          Latency, slow        Latency, fast
                      uncertainty  uncertainty
========  ==========  ===========  ============  ===================  ===================
``clk``   1.111 ns    35 ps        10 ps         268.2 (249 to 282)   160.0 (149 to 173)
``hclk``  2.0 ns      60 ps        10 ps         104.6 (100 to 111)   60.3 (57 to 64)
``tck``   20.0 ns     60 ps        10 ps         82.6 (81 to 83)      47.0 (46 to 48)
========  ==========  ===========  ============  ===================  ===================

3.2 Resets
----------

Each reset may be asserted and released at any time, because each domain has a
reset synchronizer, and a reset of one domain alone has the effects listed in
the design specification, section 3.2. No port accepts a transfer while the
logic behind it is in reset. The chip's power-up sequence must pulse
``trst_n``, as IEEE 1149.1 requires, so that the TAP cannot hold a BIST
request. ``trst_n`` clears the TAP controller, its instruction register and
the BIST request directly, without a synchronizer, so ``tms`` must be high
while ``trst_n`` is released. The controller then stays in Test-Logic-Reset
whichever ``tck`` edge first sees the release.

3.3 Modes
---------

The modes of the timing views and what the chip drives in each are listed
below. ``test_mode`` holds all resets inactive.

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
that edge. ``upd_valid`` is gated after its register by a compare with the
registered ``ord_sid``. The resets are bounded by one period of their own
clock and have no hold check. ``test_mode`` and ``scan_en`` are static outside
shift.

4.2 Flow pipeline rules
-----------------------

The flow pipeline must keep the rules of the interface document (Crewkerne-SRE
interface, section 4.2): pops in push order, never more pops than pushes,
``ord_count`` exact, and a pop never waiting for ``ev_ready``. Breaking the
last rule can deadlock two busy peers.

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
run again. The bump centres on the 7a9fede die are listed below.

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
block's limit is 2.4% at the workload's power. Sign-off's ``ir`` and ``power``
checks on the 7a9fede build (``signoff run signoff/sre.toml --only ir,power``)
read the figures below, at 0.7 V and 81.5 mW at the typical corner. The whole
sign-off run on the layout of commit ``cf2af8c`` read 2.165% and 2.106%
(``runs/signoff_whole.rst``).

=======  ================  ====================  ==========================
Rail     Drop at workload  At 1.25 x workload    Left of 3% above the bumps
=======  ================  ====================  ==========================
VDD      2.159% (15.1 mV)  2.70%                 0.30 points
VSS      2.098% (14.7 mV)  2.62%                 0.38 points
=======  ================  ====================  ==========================

The block thus takes nearly all of the 3%. Where the chip's drop budget covers
the package and bumps as well, the drops of the two levels add, and the chip's
part must fit in the last column. Drop under concurrent BIST has not been
analysed (section 9).

6. M7 reservation
=================

The block leaves one third of the M7 tracks to chip buses, in seven vertical
stripes over the whole die height. Its M7 tracks lie at x = 0.016 + 0.064 n
um, and each stripe holds 122 whole tracks, 854 of the 2,556 in all. The block
draws no signal or power metal on M7 inside the stripes. Because the stripes
run north to south, chip buses can cross the block only in that direction. The
stripes of the 7a9fede build are listed below.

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
chains of the 7a9fede build are listed below.

================================  ======  =============  =========================================
Chains                            Length  Polarity       Contents
================================  ======  =============  =========================================
0, 3, 6, 9, 12                    809     inverting      ``clk`` flops
1, 2, 4, 5, 7, 8, 10, 11, 13, 14  808     non-inverting  ``clk`` flops
15                                808     non-inverting  687 ``clk`` flops, a lockup latch, 69
                                                         ``hclk`` flops, a lockup latch, 43
                                                         ``tck`` flops and the nine TAP flops
================================  ======  =============  =========================================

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
read either from the TAP or from AHB-Lite. The sequences from each side are
given in the interface document (Crewkerne-SRE interface, section 7). A run is
accepted only while ``CTRL.ENABLE`` is 0, and ``CTRL.ENABLE`` resets to 1, so
a test program that starts BIST from the TAP must first write ``CTRL`` to 0
over AHB-Lite. A run discards the engine's unsent entries and restarts the
link, so the peer misses the events that were not yet sent. The TAP is one
link of the chip's daisy chain, with a 4-bit instruction register, and its
IDCODE is 32'h1C5E_0001.

8. Hand-off views
=================

The block is handed to chip integration as the views below. The make target
that writes them is not yet part of the repository, and this section names no
files or runs.

==========================================  ==================================================
View                                        Content
==========================================  ==================================================
GDS                                         The routed layout merged with the standard cells'
                                            layouts. The kit's SRAMs have no layout and stay
                                            empty cells
LEF abstract                                Outline, pins, supply straps and obstructions, with
                                            the M7 stripes open
Liberty                                     One timing view for each mode (``func``, ``bist``,
                                            ``capture``, ``shift``) and corner (slow, typical,
                                            fast)
Netlist                                     The routed, scan-inserted netlist
SPEF                                        Parasitics of the routed layout at each corner
SDC                                         The constraints of each mode
Scan chain definitions                      The cells of each chain in order, with polarity
==========================================  ==================================================

9. Open items
=============

The open items that concern integration are listed below. Those of the
sign-off configuration stand in ``signoff/pending``.

==========================================  ==================================================
Item                                        State
==========================================  ==================================================
Sign-off                                    Not signed off. The last whole run (layout of
                                            commit ``cf2af8c``) passed all checks but
                                            mutants, which a later bench run took to 26 of 30
                                            in sign-off's mutants check alone.
Scan chain wire                             Limit of 4% of the routed signal wire. The
                                            pending row gives 4.55% on the layout of commit
                                            ``cf2af8c``. On the 7a9fede build, with chains
                                            ordered by die strip, ``make check-layout``
                                            gives 4.04% (19,965 of 493,790 um), still over
                                            the limit.
IR drop under concurrent BIST               Not analysed. The sign-off figures of section 5.3
                                            are the workload's.
Stale restart answer                        Two restarts of one side within one link round
                                            trip can take records that the peer had freed
                                            (design specification, section 7.5). Open by
                                            design.
BIST from the TAP alone                     Refused after reset until ``CTRL.ENABLE`` is
                                            written 0 over AHB-Lite (section 7.2).
IDCODE manufacturer field                   Zero, no assigned code (interface, section 6.2).
SRAM views                                  Typical only, with a 10% derate. Macro timing and
                                            power figures are estimates.
Bump grid                                   The IR analysis assumes the bumps of section 5.2.
Hand-off views                              Not yet written (section 8).
==========================================  ==================================================
