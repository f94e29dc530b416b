..
   ===========================================================================
   eco2.rst : release 1.2 ECO stage on the routed release 1.1
   ===========================================================================

=========================
Release 1.2 ECO stage
=========================

1. Change
=========

Release 1.2 reads revision 2 from four kept tie cells (specification,
section 9.4) and carries spare cell clusters (section 11.11). The RTL change
is ``eco/eco2_rtl.patch``. ``make eco2`` applies it on the routed database
of release 1.1 in five steps, all on 4 threads, in 41 s:

- ``flow/eco2_cones.py`` takes the data-input cones of ``u_tap.dr_q[31:28]``
  and ``u_regs.reg_rdata[3:0]`` from the patched RTL's synthesis. They hold
  140 cells and read 101 registers, ``tdi`` and ``test_mode``, which the
  stage finds in the database by name (ports through their input and hold
  buffers).
- ``flow/eco2_spares.py`` chooses the cluster sites from the routed DEF of
  release 1.1 (section 2 below).
- ``flow/eco2.tcl`` places the clusters, the four revision ties with a tie
  of the other value beside each (beside the IDCODE register bits) and the
  copied cells; the registers' data inputs take the copied cones ahead of
  any hold buffers there (``dr_q[31]`` keeps ``hold10092``). The old cones
  keep their inputs and drive nothing.
- ``flow/eco2_shift.tcl`` repairs hold in shift mode on the copied cells.
- ``flow/eco2_report.tcl`` gives the functional figures, and
  ``flow/eco_nets.py`` counts the rerouted nets from the two DEFs.

2. Spare clusters
=================

A first planner looked for runs of fill spanning two rows over 2.3 um, as
the plan lays a cluster. It stopped on a register in channel A at
(60.48, 155.79) um: channel A is nearly full, its fill runs are short, and
channel B lies more than 20 um away::

   eco2_spares: no free site within 19.5 um of u_coalesce.u_rec0.rdata\[56\]$_DFF_P_ at (60.48, 155.79)

The planner now packs each cluster's cells, largest first, into the fill
runs nearest its site, within 2 um, with a row away weighed as 2.16 um
along one. Seeds on a staggered 17 um lattice where registers are (42),
then 18 more beside the register farthest from any cluster, less 3 that no
register needed, give 57 clusters of twelve cells. Twelve take two rows;
the others take three to nine rows in crowded places, at most 3.4 um by
3.0 um. ``make spare-reach`` on the routed DEF:

.. code-block:: text

   clusters        57 complete, 0 incomplete
   spare cells     684
   ties            57 in clusters, 4 revision bits, 4 revision pairs
   spare flops     57
   registers       12959 flops and latches of the design
   worst distance  19.49 um, u_coalesce.u_drain.u_age.g_group[7].g_set[7].g_way[0].high$_DFFE_PP_ (FIFO column)

   area                 registers  clusters  worst um
   west band                 2136        10     19.06
   FIFO column                559         3     19.49
   channel A                  852         7     19.09
   channel B                  662         5     18.82
   east band                 3409        12     18.09
   south band                5341        20     17.33

On release 1.1's layout the same script fails (no complete cluster), and
on a DEF with broken clusters it counts them incomplete and fails
(``make spare-reach-fails``). ``runs/sre_eco2_spares.png`` shows the
clusters and their 20 um reach.

.. image:: sre_eco2_spares.png
   :alt: Spare clusters of release 1.2 (red) with their 20 um reach, over the registers (blue)

3. Placement, repair and routing
================================

Fill and decap are taken out only under the cluster cells and in 3 um
windows around the 148 copied cells and ties (2,074 cells out). The copied
cells are legalized with every other cell locked, the 312 touched nets are
rerouted incrementally, and repair may size only the copied cells and
buffer their outputs: spares, ties and every cell and net of release 1.1
are untouchable for that session, by name, and no flag is written into the
database. The repair added nothing, and no cell of release 1.1 moved.

A trial of every layout, logic and timing check on the stage as it then
was (no shift pass) failed hold in shift alone::

   fail hold/shift/SS: -0.093093 ns (at least 0), u_bridge.reg_write$_DFFE_PP_/QN to u_regs.reg_rdata[3]$_DFFE_PP_/D; 4 of 27227 endpoints miss

In shift mode the three clocks share one edge, so the bridge's registers
launch into the copied read cone, a crossing that the functional
constraints take out of hold. The old cone had the delay. The stage's
shift pass reads the shift constraints, clears fill around the copied
cells so that the repair finds sites (its first try found none: "No room
was found in the rows for more hold cells"), and added 8 hold buffers::

   eco2_shift: before, shift hold -72.8 ps
   eco2_shift: repair added 8 cells, 0 cells put back
   eco2: 57 clusters, 684 spares, 8 ties, 140 copied gates, 8 repair cells; 932 fill and decap cells not put back as they were
   eco2_shift: shift hold 4.0 ps, setup 4509.1 ps
   eco2: setup_wns_ps 100.3 setup_tns_ps 0.0 hold_wns_ps 4.0 cells 58718 slvt_pct 3.1 cell_area_um2 9403.5 utilization 0.543
   eco2: 376 nets rerouted, 209 new and 167 with changed wiring; 0 nets gone

Detailed routing ended with no marker in both passes. ``flow/eco_nets.py``
gives release 1.1's ECO 25 rerouted nets, as sign-off did, and this stage
376, of which 312 are the stage's own and the rest neighbours that the
router rewired. The goals of ``signoff/sre_eco2.toml`` are the stage's
counts: 840 cells added (the netlist lists 836, since the four open ties
have no connected pin) and 376 nets.

4. Results
==========

The sign-off figures are those of the whole run of ``signoff/sre_eco2.toml``
on commit ``1621152``'s layout (the same layout as the closing run's,
``runs/release_1_2.rst``), which failed only its record, having no row yet.

======================================  ===============  ================
Figure                                  Release 1.1 (1)  Release 1.2
======================================  ===============  ================
Setup at SS, flow                       +100.3 ps        +100.3 ps
Hold at FF, flow                        +4.1 ps          +4.0 ps
Setup at SS, sign-off                   +99.4 ps         +100.8 ps
Hold at FF, sign-off                    +2.2 ps          +2.3 ps
Copied read cones, setup at SS          n/a              +584.9 ps
Cells added, sign-off                   13               836
Cells moved, removed or resized         0                0
Nets rerouted, sign-off                 25               376
Power, workload                         80.9 mW (est.)   80.9 mW (est.)
Static IR drop, workload                2.159% (est.)    2.159% (est.)
Wire length                             484,775 um       486,497 um
======================================  ===============  ================

(1) Closing run of release 1.1 (``runs/release_1_1.rst``).

Frozen passed with the 57 spare flops under ``except`` ("frozen.except
allows 57 changes"); equivalence with the patched RTL's synthesis, rtl,
structure and crossings passed, so the open spare outputs and the dead old
cones raised nothing. The setup path is release 1.0's. The copied cones
are far from critical in the functional mode.

5. Not checked
==============

- The old cones stay in the layout with their inputs connected; they load
  their input nets and burn a little dynamic power. They were not removed,
  since removing them would change release 1.1's placement.
- No script checks that the spare flops stay off the clock tree beyond
  sign-off's frozen clock-tree item, or the shape of a cluster beyond the
  largest bounding box.
