..
   ===========================================================================
   bist_results.rst : BIST result of every macro, routed netlist
   ===========================================================================

==================================================
Run record: BIST results per macro, routed netlist
==================================================

1. Method
=========

The routed netlist is ``build/flow/eco.v`` of commit ``7a9fede`` (ECO stamp
``dc333c57``, 64,729 logic cells, 12 macros, 12,941 flops and latches),
simulated in four states with the simulator of ``tools/`` and the cell and
macro models of ``runs/gate_sim.rst``. Every run starts from X.

The port monitor of ``runs/gate_sim.rst`` times each run from its start
request (the address phase of the AHB write, or the Update-DR of
MBIST_CTRL) to the first status read that shows DONE. A second monitor,
``tb/gate/sre_bist_march_monitor.sv``, is bound to each of the three macro
models and follows the run at the macro's own pins. From the start request
on, every operation must be the next one of March C- (element, address,
read or write, and data background), and the march must be complete at all
twelve macros by the DONE read. The monitor reports the core cycle of the
macro's first and last operation, counted from the start request. The
controller exposes no per-macro progress at the ports, so this is the
per-macro completion.

For the stuck-bit runs, ``+mem_fault_macro=PATH`` keeps the stuck bit of
``+mem_fault`` to the one macro model whose instance name ends in PATH. A
stuck-at-1 run makes bit 8 of word 0x5A read 1, and a stuck-at-0 run makes
bit 3 of word 0xA5 (0x25 on the register files) read 0. Each run starts
BIST once from AHB and once from the TAP, and the bench requires that the
fail map of ``BIST_STATUS`` and that of MBIST_STATUS both hold exactly the
bit of that macro (interface document, section 5). All twelve macros were
run at both polarities.

The runs were made in the build folder copied from the baseline build of
``7a9fede`` with these commands:

.. code-block:: text

   make gate-bist gate-bist-fails gate-bist-macros gate-bist-macros-fails \
        gate-bist-table THREADS=4

The logs are in ``build/gate/bist/``, ``build/gate/bist_macros/`` and the
folders of the bad inputs, and the table below is
``build/gate/bist_table.txt``.

2. Results per macro
====================

The table gives each macro's result, with the macro named by its wrapper
instance (the macro itself is ``u_ram`` inside it). Operations are the writes and reads
of its march, all seen in order. Cycles are core cycles from the start
request to the macro's last March C- operation, in the first run from AHB
and the first from the TAP of ``+test=bist``. The collar compares the last
read two cycles later. A stuck-bit entry gives the fail map read from AHB
and from the TAP, which was the same in both runs.

==========================  ===========================  =====  ==========  =======  =======  ========  ========  ==========  ==========
Macro                       Type                         Words  Operations  Cycles,  Cycles,  From AHB  From TAP  Stuck at 1  Stuck at 0
                                                                            AHB      TAP
==========================  ===========================  =====  ==========  =======  =======  ========  ========  ==========  ==========
``u_ingress.u_fifo_lo``     ``fakeregfile_128x64``       128    1,280       2,444    2,441    pass      pass      ``001``     ``001``
``u_ingress.u_fifo_hi``     ``fakeregfile_128x64``       128    1,280       2,444    2,441    pass      pass      ``002``     ``002``
``u_coalesce.u_tag0``       ``fakeram7_256x32``          256    2,560       2,572    2,569    pass      pass      ``004``     ``004``
``u_coalesce.u_tag1``       ``fakeram7_256x32``          256    2,560       2,572    2,569    pass      pass      ``008``     ``008``
``u_coalesce.u_tag2``       ``fakeram7_256x32``          256    2,560       2,572    2,569    pass      pass      ``010``     ``010``
``u_coalesce.u_tag3``       ``fakeram7_256x32``          256    2,560       2,572    2,569    pass      pass      ``020``     ``020``
``u_coalesce.u_rec0``       ``fakeram_256x128``          256    2,560       2,572    2,569    pass      pass      ``040``     ``040``
``u_coalesce.u_rec1``       ``fakeram_256x128``          256    2,560       2,572    2,569    pass      pass      ``080``     ``080``
``u_coalesce.u_rec2``       ``fakeram_256x128``          256    2,560       2,572    2,569    pass      pass      ``100``     ``100``
``u_coalesce.u_rec3``       ``fakeram_256x128``          256    2,560       2,572    2,569    pass      pass      ``200``     ``200``
``u_retx.u_win0``           ``fakeram_256x128``          256    2,560       2,572    2,569    pass      pass      ``400``     ``400``
``u_retx.u_win1``           ``fakeram_256x128``          256    2,560       2,572    2,569    pass      pass      ``800``     ``800``
==========================  ===========================  =====  ==========  =======  =======  ========  ========  ==========  ==========

The first operation reaches every macro 13 cycles after an AHB start and 10
cycles after a TAP start. The 256-word macros then take one operation per
cycle for 2,560 cycles. The register files drop the upper half of every
element, so their last read comes 128 cycles before the others. Every
stuck-bit run named exactly its own macro, from both sides, in all 24 runs.

The whole runs, to the status read that shows DONE, are listed below
against the limit of 5,000 core cycles. Each includes the polling of
``BIST_STATUS``.

=====================================  ==========  ==========  ===========
Run                                    Start       Cycles      Fail map
=====================================  ==========  ==========  ===========
``bist``, run 1                        AHB         2,603       ``000``
``bist``, run 2                        TAP         2,597       ``000``
``bist``, run 3 (both starts)          AHB first   2,606       ``000``
``bist_fault``, one macro, 24 runs     AHB         2,610       its own bit
``bist_fault``, one macro, 24 runs     TAP         2,591       its own bit
=====================================  ==========  ==========  ===========

Some lines of the logs:

.. code-block:: text

   bist march: run 1, u_ingress.u_fifo_lo.u_ram: 128 words, 640 writes and 640 reads in order, cycles 13 to 2444 of the run
   bist march: run 1, u_retx.u_win1.u_ram: 256 words, 1280 writes and 1280 reads in order, cycles 13 to 2572 of the run
   bist monitor: run 1 started from AHB, DONE read through AHB after 2603 core cycles, fail map 000
   bist monitor: run 1, March C- complete at 12 of 12 macros
   bench: stuck bits expected in fail map 100
   bist monitor: run 2 started from the TAP, DONE read through AHB after 2591 core cycles, fail map 100
   bist_table: 12 macros, 0 results failed

The same three runs on the RTL (``+test=bist``, and one macro of each
polarity) gave the same cycle counts and fail maps as the netlist. The
bench's own Verilator runs of ``bist`` and ``bist_fault``, with and without
``+mem_fault_macro``, also pass, as do sign-off's ``bench``, ``design`` and
``gatesim`` checks with the changed models and bench (``--out``
``build/signoff/bench`` and ``build/signoff/gatesim``).

3. Before and after
===================

The record of ``runs/gate_sim.rst`` timed whole runs only, with a stuck bit
in every macro at once. The figures of the two records are compared below.

=====================================  ======================  =================
Figure                                 ``gate_sim.rst``        This record
=====================================  ======================  =================
Macros with their march seen in order  not observed            12 of 12
Stuck-bit runs naming one macro        0 (every macro failed)  24 of 24
Longest run to DONE                    2,610 cycles            2,610 cycles
Bad inputs that must fail              2                       4
=====================================  ======================  =================

4. Bad inputs
=============

``make gate-bist-fails`` keeps its two bad inputs and adds a third, a copy
of the netlist with two collar flops tied
(``tests/cases/gate_bist_march_bad/ties.txt``). The command flop ``ce_q`` of
the way 2 record collar is held low, so that macro sees no BIST operation at
all. Its collar then compares nothing and reports no failure, so the bench
alone would pass it. Address bit 3 of the way 0 tag collar is held low, so
that march leaves its order at address 8. The march monitor fails every run:

.. code-block:: text

   BIST MONITOR ERROR cycle 3299: run 1, u_coalesce.u_tag0.u_ram: March C- element 0 expected w0 at 8, saw write at 0 of zeros
   bist monitor: run 1 started from AHB, DONE read through AHB after 2603 core cycles, fail map 004
   BIST MONITOR ERROR cycle 5882: run 1: no complete March C- seen at u_coalesce.u_rec2.u_ram
   BIST MONITOR ERROR cycle 5882: run 1: no complete March C- seen at u_coalesce.u_tag0.u_ram

``make gate-bist-macros-fails`` injects the stuck bit into the way 2 tags of
the netlist whose way 1 tag collar always fails (the ties of
``tests/cases/gate_bist_bad/ties.txt``). The status then names two macros,
and the run must fail:

.. code-block:: text

   BENCH ERROR cycle 3045: AHB start with stuck bits: BIST_STATUS 00180006, expected fail map 010

All four bad inputs failed as required.

5. Not checked
==============

- Timing. The netlist runs with zero delay and no SDF, so the cycle counts
  are functional. Setup and hold in the ``bist`` mode are left to the
  timing sign-off.
- The macros are behavioural models. Only one stuck bit at one address of
  one macro is injected per run. Coupling, address decoder and retention
  faults of a real memory are not simulated.
- The march monitor checks the operations at the macro pins, not the read
  data. The read data compare is covered by the stuck-bit runs.
- The register files are tested on their 128 words only. The dropped upper
  half of each element is idle time at those two macros.

6. Closing layout
=================

The closing run of ``runs/signoff_closing.rst`` ran ``make gate-bist``,
``make gate-bist-macros`` and ``make gate-bist-table`` on the routed netlist
of commit ``850b6d4`` (release 1.0). Its table is the one above, line for
line: every macro passes from AHB and from the TAP with its last operation
at core cycle 2,572 (AHB) and 2,569 (TAP), the register files at 2,444 and
2,441, and each of the 24 stuck-bit runs names its macro alone.

.. code-block:: text

   run 1 of test=bist from AHB: 2603 core cycles to DONE, fail map 000
   run 2 of test=bist from TAP: 2597 core cycles to DONE, fail map 000
   run 3 of test=bist from AHB: 2606 core cycles to DONE, fail map 000
   bist_table: 12 macros, 0 results failed
