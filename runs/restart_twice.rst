..
   ===========================================================================
   restart_twice.rst : quiet time after reset for a stale restart answer
   ===========================================================================

==============================================
Run record: two restarts within one round trip
==============================================

1. Cause
========

Every restart starts at sequence 0. When one side restarts twice within one
round trip of the link, an answer to the first restart (``sync`` set,
``echo`` 0) can still be in the link after the second reset, and the
receiver took it as the answer to the new restart. It adopted the sequence
of that answer, committed a record that the peer had freed since and then
expected a sequence that the peer no longer held. The peer ignored every
NAK for it, because the NAK lay outside its window, and the link from the
peer stopped. This was the open case of the specification, section 7.5,
and is review finding DR-22.

The bench run ``restart_twice`` shows it. The peer keeps a copy of its
answer to the first restart and delivers it first after the second reset,
after it has freed that record and sent and freed a newer one for the same
session. On the RTL of commit ``7a9fede`` the run fails with these lines.

.. code-block:: text

   BENCH ERROR cycle 739 flow: update port record create sid 240001 mask 3f fields 49025c1b6bfd54097f04eb6c: no record is owed
   BENCH ERROR cycle 1286: restart twice: 240001 applied 4 times, last create sid 240001 mask 3f fields 49025c1b6bfd54097f04eb6c, expected 3 ending with update sid 240001 mask 3f fields 31a370a54c6392ed01675748
   BENCH ERROR cycle 8800: restart_twice: not drained after 6000 cycles: 0 sessions owed (first 000000), 300 peer records owed, 64 peer messages outstanding, 0 live events
   bench: link: 132 engine messages, 0 engine replays, 23 NAKs from the engine, 11 peer replays (11 on timeout), 0 records lost at engine restarts

2. Fix
======

The receiver (``sre_rx``) keeps a quiet time of ``RETX_TIMEOUT`` cycles
after it leaves reset, which covers a BIST run as well. In that time it
requests no header, so nothing is sent, and a message whose header arrives
in it is dropped whole: nothing is committed, and its ``restart``,
``sync``, acknowledgement and NAK fields are not taken. ``RETX_TIMEOUT``
already has to exceed the round trip for the replay timer, so every answer
to an earlier restart has arrived and been dropped when the new restart is
sent. No register is kept across ``rst_n``. The logic is a 16-bit timer, a
quiet flag and its copy held with each header.

The Murphi link model has the rule as the switch ``QUIET_START``. Its quiet
time ends only while no message is in flight and the peer owes no answer.
A first version that ended it with the link empty alone failed on an
answer that the peer still owed to a restart sent before the second reset,
which is why the peer's time to answer is counted in the round trip of the
specification.

3. Results
==========

The runs below are on commit ``7a9fede`` and on the same commit with the
change, in one build folder seeded from the baseline build of ``7a9fede``.
The two failing bench runs of the first column are the new bench on the RTL
of ``7a9fede`` (``make bench-restart-twice-fails`` builds it).

=========================================  ========================  ===========================
Run                                        ``7a9fede``               With the quiet time
=========================================  ========================  ===========================
Bench ``restart_twice``                    FAIL, 3 errors            PASS, 5,945 cycles
Bench ``restart`` (with the new case)      FAIL, 2 errors            PASS, 18,731 cycles
``make bench``, 12 runs                    12 pass (its own bench)   12 pass
``make bench-4state``, 12 runs             not run                   12 pass
Sign-off ``design``, ``bench``             not run                   PASS, 7.7 s of simulation
Sign-off ``coverage``, lines               not run                   98.7% (1,231 of 1,247)
Sign-off ``coverage``, branches            not run                   96.4% (588 of 610)
Sign-off ``mutants``, all                  not run                   27 of 30 caught
Sign-off ``mutants``, control              not run                   18 of 20 caught
Link model ``link_design``                 record repeated           no error, 5,130,430 states
Synthesized cells (``cells.rpt``)          49,900                    49,815
Registers                                  12,939                    12,957
=========================================  ========================  ===========================

The register count rises by the 18 flops of the fix. The cell total falls by
85 because the rest of the netlist was mapped differently: synthesis moved
its estimated worst path from the coalesce unit to the drain, and its
estimate of the layout still meets the clock, with 4 ps to spare against 5 ps
before.

A restart now takes ``RETX_TIMEOUT`` cycles longer, 1,024 at the reset
value. The twelve sign-off runs grow from 252,067 to 280,206 core cycles in
all, with the new case in ``restart``, and the workload run's cycle figure
from 16,041 to 16,815. The throughput and latency figures are unchanged.

4. Not checked
==============

The layout, timing, equivalence, gate simulation and the other layout
checks of sign-off were not rerun on the changed RTL, and need the next
closing layout. A netlist built from the earlier RTL has no quiet time and
will fail the ``restart`` run in gate simulation, which was not run. No
whole sign-off run was made.
