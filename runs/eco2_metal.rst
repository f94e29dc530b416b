..
   ===========================================================================
   eco2_metal.rst : metal-only rehearsal on the routed release 1.2
   ===========================================================================

================================
Metal-only rehearsal, revision 3
================================

1. Change
=========

The rehearsal shows that the revision field and the spares of release 1.2
can be used in metal alone (integration notes, section 9.2). It is not a
release and is not handed off. Its revision 3 was a rehearsal value, and is
now the revision of release 1.3. Its RTL and bench patches
(``eco/eco2_metal_rtl.patch``, ``eco/eco2_metal_tb.patch``) are applied
after release 1.2's and make it revision 3; it has its own design file
(``design_eco2_metal.json``) and synthesis (``make eco2m-synth``, 49,846
cells), the reference of its equivalence (DR-31).

``make eco2m`` applies the pin moves of ``eco/eco2_metal_edits.txt`` to a
copy of release 1.2's routed DEF:

- Revision bit 0 moves from its TIELO ``u_revision.u_bit_0`` to the TIEHI
  beside it, ``eco2_rev_pair_0``, which was open.
- The TAP's AOI21 ``_071154_`` is rebuilt from the nearest free spare
  AOI21, ``spare_6_aoi21`` (10.9 um away). Its input A1 is the BUSY
  synchronizer's output and its output feeds ``u_tap.dr_q[0]``. It was
  chosen as control logic that the bench reaches through the TAP, of the
  same cell as the spare, with all its nets on M4 and below and slack to
  spare (hold +43.75 ps at FF, setup 19.6 ns). The spare's inputs leave
  its cluster's tie and join the gate's input nets, its output takes the
  gate's output net, and the old gate keeps its inputs and loses only its
  output.

2. Routing with every other net held
====================================

The highest layer of the change is fixed at M4 first
(``flow/eco2_metal_settings.tcl``). Revision bit 0's net has wiring on M5
in release 1.2, so rerouting it whole would change M5. The stage therefore
trims, from each pin that leaves a net, only the open run of wire as far
as it stays on M4 and below, and keeps the rest. A scratch router session
read from the DEF holds every other net as special wiring, so that the
router cannot move it, and draws only the new wire from each new pin to
the kept wiring (59 um: 2 um on M2, 32 on M3, 24 on M4).
``flow/eco2_metal_def.py`` splices it into the trimmed DEF, and a clean
session reads the result back (``flow/eco2_metal_check.tcl``). The spare
cluster's tie net was routed again whole, since the kept wire covered the
spare's A2 pin when only its stubs were trimmed and the router stopped
(DRT-0073). The scratch session needed global routing without capacity
limits (held wiring closed M2 to M4 in places and sent routes 35 um
around) and the clock rule's spacing for the new wires. No dont_touch flag
stood in the way, since release 1.2 writes none (DR-32)::

   eco2m: 0 router markers on the layout
   eco2m: antennas not checked, the technology LEF has no antenna rules
   eco2m: 0 opens and dead ends of wiring
   compare: 60317 nets held, 6 changed: _012547_ _034124_ _034199_ _034200_ eco2_revision_u_bit_0 spare_6_tie_lo
   compare: changed nets' wiring taken out on M1 V1 M2 V2 M3 V3 M4
   compare: changed nets' wiring added on M1 V1 M2 V2 M3 V3 M4
   compare: 4 cells with changed connections: _071154_ eco2_rev_pair_0 spare_6_aoi21 u_revision.u_bit_0
   compare: layers above M4 unchanged: V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad
   compare: PASS, 0 misses
   eco2m: 0 cells and nets under dont_touch

``make eco2m-wiring-fails`` shifts one M3 wire of a held net by a track in
a copy of the DEF and sees the compare name that net. The stage was first
proved on release 1.1 with a stand-in edit (the inputs of a TAP NAND2
swapped): two nets changed, on M1 to M4 only, with slack unchanged. The
stage takes 26 s.

The masks that the revision changes are M1 to M4 and V1 to V3. V4 and
every layer above it, M8 and M9 included, and every base layer are
unchanged.

3. Sign-off
===========

The whole run of ``signoff/sre_eco2_metal.toml`` on the layout of commit
``12eda5a`` passed every check but its record, which had no row yet; the
closing run (``runs/release_1_2.rst``) recorded it. Frozen kept
``base_layers``, ``placement``, ``ports``, ``pins``, ``pin_order``,
``outline`` and ``clock_tree`` with 0 changes, and every layer from V4 to
Pad with 0 changes. The goals hold the figures of DR-30: the TIEHI that
gains bit 0's net is listed as added and the TIELO that loses it as
removed, although no cell changed.

======================================  ===============  ================
Figure                                  Release 1.2      Rehearsal
======================================  ===============  ================
Setup at SS, sign-off                   +100.8 ps        +100.8 ps
Hold at FF, sign-off (func, shift)      +2.3 ps          +2.3 ps
AOI21 path to ``dr_q[0]/D``, hold       +43.75 ps        +57.30 ps
AOI21 path to ``dr_q[0]/D``, setup      19,655.8 ps      19,628.5 ps
Cells added, removed, resized           n/a              1, 1, 0
Cells moved                             n/a              0
Nets rerouted                           n/a              6
Wire length                             486,497 um       486,542 um
======================================  ===============  ================

Every other slack figure of sign-off is the same before and after. In its
gate simulation the rehearsal's netlist reads IDCODE 32'h3C5E_0001 and
``ID`` 32'h5352_4503. ``make eco2m-gate`` runs the rehearsal's bench
(``resets``, ``registers``) on its routed netlist, which passes, and
``make eco2m-gate-fails`` runs release 1.2's bench there, which fails::

   eco2m-gate-fails: test=resets: BENCH ERROR cycle 2017: ID reads 53524503
   eco2m-gate-fails: test=resets: BENCH ERROR cycle 3334: IDCODE reads 3c5e0001
   eco2m-gate-fails: test=registers: BENCH ERROR ahb: ID reads 53524503, expected 53524502 (mask ffffffff)

4. Not checked
==============

- Antennas: the kit's technology LEF has no antenna rules, so neither the
  stage nor sign-off checks them.
- The scratch session reports one false marker at ``dr_q[0]/SI`` (the
  pin's way in is left out while its net is held); the layout read back
  whole has none.
- The stage stops, rather than handles, a changed net that reaches a port
  or has more than one open wire end. A spare flop was not used.
