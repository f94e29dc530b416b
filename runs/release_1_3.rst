..
   ===========================================================================
   release_1_3.rst : release 1.3 sign-off and release runs
   ===========================================================================

=====================
Release 1.3 sign-off
=====================

1. Design
=========

Release 1.3 is a functional ECO on the routed database of release 1.2. It
fixes the bridge's reset fault of review findings DR-5 and DR-38 with two
new reset synchronizers in the bridge (``u_bridge.u_core_hreset`` on
``hclk``, ``u_bridge.u_fabric_creset`` on ``clk``) and reads revision 3
(IDCODE 32'h3C5E_0001, ``ID`` 32'h5352_4503). The stage is recorded in
``runs/eco3.rst`` and the bridge proof in ``runs/bridge_proof.rst``.

2. Sign-off run
===============

``make signoff SIGNOFF_ARGS=--record THREADS=4`` ran in the working
checkout on commit ``aa93470`` (the design of release 1.3; later commits
change documents only), from a build folder that held releases 1.0 to 1.2
already built, in 66 min 42 s, and ended with exit code 0. It was not run
from a clean checkout, and no run from a clean checkout has been made for
release 1.3. The figures of that run are listed below.

======================================  ===============  ================
Figure                                  Release 1.2      Release 1.3
======================================  ===============  ================
Sign-off verdict                        SIGNOFF PASS     SIGNOFF PASS (29 checks)
Setup at SS, every mode                 +100.8 ps        +100.9 ps
Hold at FF, func                        +2.3 ps          +2.3 ps
Cells added, removed, resized           836, 0, 0        115, 60, 0
Nets rerouted                           376              269
Static IR drop, workload                2.159%           2.159%
Power, workload                         80.90 mW         80.90 mW
Scan wire, share of signal wire         3.17%            3.17%
BIST from AHB-Lite, routed netlist      2,603 cycles     2,603 cycles
BIST from the TAP alone, routed         3,205 cycles     3,205 cycles
Spare reach, every register             19.49 um         within 20 um, 57 clusters
Mutants, all and control                27/30, 18/20     90%, 95%
======================================  ===============  ================

Release 1.2's column is from its closing run (``runs/release_1_2.rst``).
The BIST power and IR run of release 1.3 (``make signoff-eco3-bist``)
passed. The own scripts of release 1.2 ran on the 1.3 layout and passed:
the layout check lists the ten reset-synchronizer flops outside the chains
by name and finds no miss, and ``eco3-unscanned-fails`` sees it fail on the
four new flops without their listing; scan shift through every chain
(1,652 cycles); gate-level BIST with the per-macro table and the stuck-bit
runs; the four-state reset run; hold classes. The spare check
(``spares-kept``) finds every spare cell of release 1.2 unused and in
place. The bench of release 1.3 passes all 16 runs, and
``eco3-bench-fails`` sees the revision reads, the ``resets`` run and the
replay ``test=bridge_reset`` fail on release 1.2's RTL. The replay passes
on the routed netlist of release 1.3 and fails on that of release 1.2. The
bridge proof proves B1 to B3 with ``hclk`` at 1.0, 2.0 and 4.0 ns and B4
to 100 steps, and fails on release 1.2's RTL.

The hand-off views of release 1.3 (``make handoff``) were not built in
this session, and the TAP list of revision 3 was checked only by its
failing case on release 1.2's netlist (``handoff-tap-fails-eco3``).

3. Earlier releases
===================

``make signoff-releases SIGNOFF_ARGS=--record`` ran in a clean clone of
commit ``08445a1`` with an empty build folder in 182 min 40 s and ended
with exit code 0: SIGNOFF PASS for ``sre`` (1.0), ``sre_eco1`` (1.1),
``sre_eco2`` (1.2) and ``sre_eco2_metal`` (the rehearsal), with their BIST
power and IR runs and own scripts. The commits after it change no input of
those releases except the layout check, which now also names the flops
outside the chains; on the layouts of 1.0, 1.1 and 1.2 it lists the six
reset-synchronizer flops and finds no miss.

4. Continuous integration and lock
==================================

``.ci/run`` in a clean clone of ``aa93470`` with an empty home folder
passed in 25 min 34 s. ``signoff lock`` was not run for release 1.3 in a
checkout with the locked limits beside it.
