..
   ===========================================================================
   gate_sim.rst : BIST and reset runs on the routed netlist
   ===========================================================================

==================================================
Run record: BIST and unknowns after reset, netlist
==================================================

1. Method
=========

The routed netlist ``build/flow/eco.v`` (ECO stamp ``5c1b9f01``, 67,092
logic cells and 12 macros, 12,941 of them flops and latches) is simulated
in four states with the simulator of ``tools/``. The kit's cell models are
renamed for the ``_L`` and ``_SL`` cells by ``scripts/sim_cells.py`` in the
build folder, and the clock gate and macros take the models of
``tb/models``. The models run without their timing blocks and no register
is given a starting value, so every run starts from X. ``scan_en`` and
``test_mode`` are held at 0.

``make gate-bist`` runs the testbench's three BIST runs on the netlist:
``+test=bist`` and ``+test=bist_fault`` with ``+mem_fault=1`` and
``+mem_fault=0``. The bench itself checks the BIST status, the fail map,
the TAP status and the engine restarts of each run. A port monitor
(``tb/gate/sre_bist_monitor.sv``), bound to ``sre_top``, times every run
from the ports alone. A run starts at the address phase of the AHB write of
``BIST_CTRL.START`` or at the Update-DR that loads 1 into MBIST_CTRL over a
0, and ends at the first status read that shows DONE. A run passes only
when it ends in under 5,000 core cycles, and each simulation must time at
least one run started from AHB and one from the TAP.

``make reset-x`` runs ``tb/gate/sre_reset_x_tb.sv`` on the RTL and on the
netlist. All three resets are low from time 0, with every input driven and
the clocks running. They are released in the order ``trst_n``,
``hresetn``, ``rst_n``, each at a time unrelated to its clock. The bench
then waits 600 core cycles, reads ``ID`` over AHB and ``IDCODE`` through
the TAP, and applies and releases each reset alone in turn, with an access
after each. Once a domain's reset has been applied for four of its clock
cycles, its control outputs are sampled in every cycle to the end of the
run, and a single X or Z fails it.

2. Control outputs
==================

The outputs treated as control are listed below. The data outputs
(``upd_data``, ``ha_tx_flit``, ``hrdata``) are qualified by a valid or by
the AHB data phase and may be unknown. ``scan_out`` carries chain data that
only shift mode defines.

==================  ========  ====================================================
Output              Sampled   Reason
==================  ========  ====================================================
``ev_ready``        ``clk``   Handshake of the event stream
``upd_valid``       ``clk``   Handshake of the update port
``ha_tx_valid``     ``clk``   Handshake of the link transmit stream
``ha_tx_last``      ``clk``   Frames messages for the MAC, which may act on it
                              outside a transfer
``ha_rx_ready``     ``clk``   Handshake of the link receive stream
``hreadyout``       ``hclk``  AHB-Lite wait state, seen by the fabric in every cycle
``hresp``           ``hclk``  AHB-Lite error response
``tdo``             ``tck``   Driven low outside the shift states, because the
                              chip's daisy chain reads it in every cycle
==================  ========  ====================================================

3. Results
==========

The runs below are on the netlist of section 1 and on the RTL of the
checkout at commit ``b84ecec``, with the port monitor in both. The cycle counts include
the polling of ``BIST_STATUS``, one AHB read of 7 to 9 ``hclk`` cycles.

==============================  ==========  =========  ============  ===========
Run                             Start       Netlist    RTL           Fail map
==============================  ==========  =========  ============  ===========
``bist``, run 1                 AHB         2,603      2,603         ``000``
``bist``, run 2                 TAP         2,597      2,597         ``000``
``bist``, run 3 (both starts)   AHB first   2,606      2,606         ``000``
``bist_fault``, stuck at 1      AHB         2,610      2,610         ``fff``
``bist_fault``, stuck at 1      TAP         2,591      2,591         ``fff``
``bist_fault``, stuck at 0      AHB         2,610      2,610         ``fff``
``bist_fault``, stuck at 0      TAP         2,591      2,591         ``fff``
==============================  ==========  =========  ============  ===========

Every run passed, and the longest took 2,610 core cycles against the limit
of 5,000. The bench's own count for the first run is 2,592 cycles, because
it starts after the write has completed.

The reset bench checked 5,087 output samples on each design and found no
unknown control output after any of the four resets.

.. code-block:: text

   reset-x rtl                    PASS in 0 s
       reset-x: 5087 output samples checked, 0 with an unknown control output, 0 other errors
   reset-x netlist                PASS in 2 s
       reset-x: 5087 output samples checked, 0 with an unknown control output, 0 other errors

The run times on four threads, with other runs sharing the machine, are
listed below.

=====================  ===========================================  =========
Target                 Simulations                                  Time
=====================  ===========================================  =========
``gate-bist``          3 on the netlist                             5 to 10 s
``gate-bist-fails``    2 on the netlist                             10 s
``reset-x``            1 on the RTL, 1 on the netlist               3 to 4 s
``reset-x-fails``      1 on the RTL                                 1 s
=====================  ===========================================  =========

4. Bad inputs
=============

``make gate-bist-fails`` ties the D pin of the fail flop of the way 1 tag
collar to 1 in a copy of the netlist (``tests/cases/gate_bist_bad/ties.txt``,
applied by ``tb/gate/netlist_tie.py``), and runs ``+test=bist`` on the good
netlist with a limit of 2,000 cycles
(``tests/cases/gate_bist_bad/limit.args``). Both must fail.

.. code-block:: text

   BENCH ERROR cycle 5882: AHB start: BIST_STATUS 00080006, expected fail map 000
   BIST MONITOR ERROR cycle 5882: run 1 took 2603 core cycles, limit 2000

``make reset-x-fails`` applies ``tests/cases/reset_x_bad/bridge_state.patch``
to a copy of the RTL, which takes the reset off the bridge state register.
The unknown state takes the default branch of the state machine's case
statement at the next edge, so a single sample fails:

.. code-block:: text

   RESET X ERROR 90000 ps, power-up, fabric domain: hreadyout x hresp x

5. Not checked
==============

- Timing. The netlist runs with zero delay and 20 ps on flop outputs, with
  no SDF. Setup and hold are left to the timing sign-off.
- The macros are behavioural models. A real memory's power-up contents,
  read timing and faults other than one stuck bit at one address per macro
  are not simulated.
- The reset bench drives no traffic, so a reset that meets a transfer in
  flight is covered only by the bench's ``resets`` run, in two states.
- ``test_mode`` and ``scan_en`` are never 1, so the resets held off in test
  mode and the clock gates' test enable are untried here.
- No netlist copy with a reset-less register was run. The only bad input of
  the reset check is in the RTL, where the unknown state takes the case
  statement's default branch and is gone after one ``hclk`` cycle.
