..
   ===========================================================================
   early_first.rst : early sign-off of the first placed layout
   ===========================================================================

=====================================
Run record: first early sign-off run
=====================================

1. Run
======

The early run judged the constraints of all four modes and the taps on the
first placed DEF, with ideal clocks and no parasitics:

.. code-block:: text

   signoff run signoff/sre.toml -j 8 --early build/flow/place.def --out build/flow/early

It took 364 s on 8 cores.

2. Results
==========

The checks and their outcome are listed below.

=============  ======  ==============================================================
Check          Result  Items
=============  ======  ==============================================================
lock           PASS    2 of 2
placement      PASS    2 of 2; taps judged on all 56,430 cells
sdc            PASS    40 of 40
constrained    PASS    33 of 33; the three resets are bounded by set_max_delay alone
exceptions     FAIL    2 of 3; ``paths`` failed
=============  ======  ==============================================================

The failing item names the two scan port exceptions:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed, 362 s
         fail paths: 2 of 14 exceptions match no path in any mode:
         set_false_path at constraints/sre_common.sdc:139,
         set_false_path at constraints/sre_common.sdc:142

3. Diagnosis
============

Outside shift, ``scan_out`` carries a false path, and so does ``scan_in``.
Until the chains are stitched after the first global placement,
``scan_out`` is tied low and ``scan_in`` drives nothing, so neither
exception can match a path yet. Both match once the chains exist. The item
stands as an open item of the early run until then; no constraint was
changed for it.

4. Not checked
==============

Slack, clock latencies, reference pins and what the port delays count from
are judged only by the full run.
