..
   ===========================================================================
   ir_bist.rst : static IR drop under concurrent BIST, DR-13
   ===========================================================================

===================================================
Run record: IR drop of the workload and of BIST
===================================================

1. Runs
=======

The specification bounds the static drop at the heavier of the sustained
workload and concurrent BIST, and DR-13 asks for the sign-off ``ir`` check
on both. The workload case is the ``power`` and ``ir`` checks of
``signoff/sre.toml``, which take the whole ``test=workload`` run in mode
``func``. The BIST case is ``signoff/sre_bist.toml`` (name ``sre-bist``),
which includes the same locked limits, layout files, modes and feed points
and changes only the power activity. It takes the run ``test=bist`` in mode
``bist``, within the window that the bench prints as the figures
``bist_from_ns`` and ``bist_to_ns``.

That window covers the first BIST run, started from AHB. It runs from the
end of the first ``BIST_STATUS`` read that shows BUSY to the start of the
last one, so the controller is running March C- on all twelve macros for
the whole window, with the datapath units held in reset. In the run on the
final netlist the window is 3,674.77 to 6,494.77 ns, 2,820 ns or 2,538
core cycles, against 2,592 from the start to the read that shows DONE.

Both configurations were run on the routed layout of commit ``7a9fede``
(``make final bumps``), at the typical corner, on 4 threads:

.. code-block:: text

   signoff run signoff/sre.toml --only power,ir -j 4 --out build/signoff/workload_ir
   signoff run signoff/sre_bist.toml --only power,ir -j 4 --out build/signoff/bist_ir

``make signoff-bist`` runs the second command, and ``make signoff`` runs it
after the whole run of ``signoff/sre.toml``. The new window figures of the
bench are recorded in ``runs/signoff.csv`` (``--only bench,record``
passes).

2. Results
==========

The BIST figures are those of ``make signoff-bist``, which printed these
lines, and its ``report.json`` holds the items below them. The first run of
the same command by hand gave the same figures.

.. code-block:: text

   PASS  power        5 of 5 items passed, 795 s
           note: activity is counted from 3674.77 to 6494.77 ns of the run's 18738.3
   PASS  ir           2 of 2 items passed, 1048 s
   figures: power_mw=92.697

   power/total  92.7 mW on the run test=bist, mode bist, corner TT
   ir/drop/VDD  2.1909 % (at most 2.4), 15.3 mV at u_ingress.u_fifo_hi.u_ram (33.26, 173.76)
   ir/drop/VSS  2.1346 % (at most 2.4), 14.9 mV at _072483_ (26.703, 223.56)

The workload run gave these.

.. code-block:: text

   PASS  power        5 of 5 items passed, 336 s
   PASS  ir           2 of 2 items passed, 504 s
   figures: power_mw=81.548

   power/total  81.55 mW on the run test=workload, mode func, corner TT
   ir/drop/VDD  2.159 % (at most 2.4), 15.1 mV at u_ingress.u_fifo_hi.u_ram (33.26, 173.76)
   ir/drop/VSS  2.098 % (at most 2.4), 14.7 mV at _072483_ (26.703, 223.56)

The two cases are compared below, from each run's ``report.json``. Every
pin was annotated in both runs.

==============================  ===============  ===============
Figure                          Workload         BIST
==============================  ===============  ===============
Window                          17,822 ns        2,820 ns
Power, total                    81.55 mW         92.70 mW
Macros                          68.67 mW         68.58 mW
Clock network                   2.39 mW          8.04 mW
Sequential                      5.21 mW          13.66 mW
Combinational                   5.27 mW          2.42 mW
Leakage                         1.65 mW          1.66 mW
VDD drop                        2.159%, 15.1 mV  2.191%, 15.3 mV
VSS drop                        2.098%, 14.7 mV  2.135%, 14.9 mV
==============================  ===============  ===============

BIST is the heavier case on both rails and decides. The worse rail is VDD
at 2.191%, 0.209 points under the limit of 2.4%, which is 2.74% at 1.25
times the power against the specification's 3%. The worst VDD point is the
same in both cases, the far corner of the ingress FIFO's regfile
``u_ingress.u_fifo_hi.u_ram``, and the worst VSS point is the same cell
near the top edge.

3. Cause
========

BIST draws 11.1 mW more than the workload, all of it in the logic. During a
run the datapath units are held in reset (specification, section 8.2), and
the clock gates of their register arrays are enabled by the reset as well
as by a write (``write | ~rst_n`` in ``sre_ord_window`` and ``sre_apply``),
so those arrays are clocked in every cycle of the march. In
``power/instances.tsv`` the ordering window rises from 0.29 to 3.00 mW, the
apply unit from 0.74 to 2.75 mW, and the buffers at the top level, which
include the clock trees, from 3.94 to 8.04 mW. The combinational logic
falls to less than half because the datapath holds still.

The macro power is the same in both cases. Each macro counts its
``power.macro_mw`` (33 mW in all) and the internal power of its Liberty
view, which follows the clock pin and not the accesses (2.43 mW for each
256-word macro and 4.86 mW for each regfile in both runs). March C-
accessing every macro in every cycle therefore adds no macro power in this
model.

4. Not checked
==============

The macro power rests on the specification's estimate and the macros'
Liberty views, which sign-off adds together, so the drop is an estimate on
both counts. No run checks whether the real macros draw more under
back-to-back accesses than these views state. The BIST window is the first
run from AHB only, and its length is not checked by the bench. The
placement-time estimate in ``ir_grid.rst`` assumed that BIST draws less
logic power than the workload, which these runs show to be wrong. No whole
sign-off run has been made with the bench's new window figures.
