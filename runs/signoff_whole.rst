..
   ===========================================================================
   signoff_whole.rst : whole sign-off runs on the second routed layout
   ===========================================================================

=========================================
Run record: whole sign-off, second layout
=========================================

1. Runs
=======

Two whole runs of ``signoff run signoff/sre.toml`` were made, all four modes
at the slow, typical and fast corners, on 10 threads. The first judged the
layout of commit ``b84ecec`` (38 minutes). The second judged the layout of
commit ``cf2af8c``, rebuilt from synthesis, with ``--record`` (31 minutes);
its figures are in ``runs/signoff.csv``.

The first run's lines that were not stale pending rows are these.

.. code-block:: text

   OPEN  ir           1 of 2 items passed
         fail drop/VDD: 2.534 % (at most 2.4), 17.7 mV at u_ingress.u_fifo_hi.u_ram (33.26, 173.76)
   OPEN  crossings    3 of 7 items passed
         fail unlisted/func: 1027 crossings with no [[crossing]] entry: u_bridge.ack_q (clk) to
              u_bridge.u_ack_sync.meta (hclk), ...
         fail reset/rst_n: hresetn reaches u_bridge.u_capture_gate.u_icg.ENA, which is no flip-flop, ...
   OPEN  sdc          34 of 40 items passed
         fail input_delay/func: scan_in[0], ...: [0, 0] ns against the mean clock arrival at SS (max above 0)
   OPEN  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught

Slack, clocks, DRC, exceptions and structure passed in that run, so the
fixes of ``runs/route_first.rst`` and ``runs/cts_hold.rst`` held.

2. Diagnosis and fixes
======================

The misses and their fixes are listed below.

==================================  =============================================
Miss                                Cause and fix
==================================  =============================================
VDD drop 2.534% at an SRAM corner   Only three core M5 straps of each net cross
                                    a 16.7 um macro, and its far corner read
                                    6 to 7 mV below the cells beside it. The
                                    macro grid now adds M5 straps at 2.7 um
                                    pitch over every macro, tied to M6.
Unlisted crossings                  The handshake synchronizers, the request
                                    bundle, the read data and the BIST fail
                                    map had no entries. They are now listed as
                                    synchronizer and qualified schemes.
hresetn at the capture gate         ``sample`` took the raw port reset through
                                    ``hreadyout``. It now takes the
                                    synchronized fabric reset; the behaviour
                                    at the ports is unchanged, because the
                                    registers it enables are held in reset
                                    then.
trst_n at the TAP flops             Found once the bridge item was gone. The
                                    direct TRST* clear is what IEEE 1149.1
                                    asks for, and is listed as scheme
                                    ``other`` with the TMS rule of
                                    ``doc/integration.rst``.
Scan ports with a 0 ns budget       Outside shift the scan ports now carry the
                                    core ports' 0.445 ns.
==================================  =============================================

3. Results
==========

The second run ended ``SIGNOFF FAIL`` only because the crossings row of
``signoff/pending`` no longer failed (the row has since been removed), and
mutants stayed open. Its figures against the first run are listed below.

==============================  ===============  ===============
Figure                          ``b84ecec``      ``cf2af8c``
==============================  ===============  ===============
Setup, worst, SS                +62.7 ps         +89.4 ps
Hold, worst, FF                 +9.7 ps          +6.2 ps
Shift hold, worst, FF           n/a              +10.0 ps
VDD drop                        2.534%           2.165%
VSS drop                        n/a              2.106%
Unlisted crossings              1,027            0
Power, workload                 81.9 mW          81.8 mW
Routed wire                     510,781 um       493,290 um
Synthesized cells               50,080           49,900
Lines, branches covered         n/a              98.7%, 96.5%
Mutants caught                  25 of 30         25 of 30
Control mutants caught          n/a              18 of 20
Verdict                         FAIL             FAIL (stale row)
==============================  ===============  ===============

4. Not met, and not checked
===========================

Mutants stay at 25 of 30 against 26. The scan chain wire, an own check, is
4.55% of the routed signal wire against 4% (``make check-layout`` on the
same layout). The ``sre_fifo_hi`` corner is still the worst VDD point, with
0.235 points of margin. The figures rest on the SRAMs' typical-only views
and the specification's estimated macro power, and are estimates for
those paths. No whole run has been made with the crossings row removed.
