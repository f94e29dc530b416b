..
   ===========================================================================
   mutants.rst : the four mutants that survived sign-off's draw
   ===========================================================================

==================================
Run record: the surviving mutants
==================================

1. Runs
=======

Sign-off's mutants check (``signoff run signoff/sre.toml --only mutants -j 4``)
was run on commit ``7a9fede``, whose RTL and bench are those of ``d715c3e``.
It caught 26 of 30 mutants over all modules and 18 of 20 in control logic,
and left the survivors below.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 347 s
         note: survivor 17 (all): rtl/sre_reset_sync.sv:30: u_bridge.test_mode stuck at 1 in
               'stage_2 | test_mode', in the logic of u_tap.u_busy_sync.rst_n
         note: survivor 21 (all): rtl/sre_ahb_bridge.sv:104: '(state_q == Wait) & flushed_q[1] &
               ~ack_sync' stuck at 1 in '(state_q == Wait) & flushed_q[1] & ~ack_sync &
               core_ready_sync', in the logic of u_bridge.launch
         note: survivor 25 (all): rtl/sre_ram_sp_256x128.sv:43: u_coalesce.u_rec1.compare_2 inverted
               in 'bist_sel | bist_clear | sel_q | clear_q | compare_1 | compare_2', in the logic
               of u_coalesce.u_rec1.collar_enable
         note: survivor 28 (all): rtl/sre_retx.sv:105: datapath_rst_n stuck at 1 in
               'record_counts[i] <= '0', in the logic of u_retx.record_counts
         note: survivor 92 (control): rtl/sre_ram_sp_256x128.sv:110: u_coalesce.u_rec0.ram_rst_n
               inverted in '~ram_rst_n', in the logic of u_retx.u_win0.rdata_enable
         note: survivor 111 (control): rtl/sre_drain.sv:183: u_coalesce.u_drain.u_age.rst_n stuck at
               1 in 'if (!rst_n) begin', in the logic of u_coalesce.u_drain.fetch_valid

Each mutant was worked through by hand, written as a patch in
``tests/cases/mutants/``, and given to the equivalence checker against the
unchanged RTL over a scope that holds the logic deciding whether it shows
(``tools/mutant_equiv.sh``, ``make mutant-equiv``). A scope is a unit wrapper
in the same folder that wires the modules exactly as ``sre_top`` does. Every
proof starts from the scope's reset and then takes any input sequence, later
resets included. The checker's verdict lines are kept in
``tools/mutant_equiv.txt``.

2. Survivors
============

2.1 Mutant 17, TAP reset synchronizer
-------------------------------------

In ``u_tap_reset`` the output ``rst_n = stage_2 | test_mode`` is held high, so
the TAP's synchronized reset never acts. It survives because every flop on
that reset (the IR and DR shift registers, TDO and the three status
synchronizers) is loaded in Capture-IR or Capture-DR before it is shifted,
and ``trst_n`` forces Test-Logic-Reset and IDCODE at once. The controller
needs more than the synchronizer's two TCK cycles to reach a capture state.

The scope ``sre_tap_unit`` (the TAP and its synchronizer, chain input tied
low) was proved equal to the design in functional mode, with ``scan_en`` and
``test_mode`` held at 0. With both left free the checker finds a difference
at ``tdo``: one shift cycle right after ``trst_n`` rises moves the controller
from Test-Logic-Reset to Capture-IR while the synchronized reset still holds,
and the design then shifts out a cleared IR where the mutant shifts out
``0001``. That case is kept as ``make mutant-equiv-fails``. No bench run may
drive ``scan_en`` during functional operation, so no test was added, and the
mutant remains a survivor of the sign-off draw.

2.2 Mutant 21, bridge launch
----------------------------

``launch`` becomes ``core_ready_sync``, so the fabric half reloads
``reg_wdata`` from ``hwdata`` in every cycle in which the core is ready and
the last transfer was a write, not only at the launch. It survives because
AHB-Lite holds HWDATA while the slave extends the data phase, and the core
reads the write data only with ``reg_valid`` during the request, so a master
that keeps to the protocol sees the same data.

The scope ``sre_bridge_unit`` holds the bridge, both reset synchronizers and
a master register that changes ``hwdata`` only after an edge with
``hreadyout`` high. It was not proved equal. The checker returned a witness
of 732 cycles, which was replayed on both RTL versions in Verilator and
gives the same difference. In it the fabric clock runs about as fast as the
core clock. A short core reset drops the core's ready level while a write
waits to launch, and the fabric launches on the stale level. The fabric
answers ERROR, but the core re-arms before it sees the request and performs
the write, and its acknowledgement then completes the next write early with
OKAY. The core performs that next write after the master has moved on, so
the design writes the held data and the mutant the new bus data.

With the specified periods (``hclk`` 2.0 ns, ``clk`` 1.111 ns) a scratch
testbench of the same scope swept a 0.4 ns core reset over 400 offsets
against back-to-back writes and found no write answered ERROR that took
effect and no difference between design and mutant. With ``hclk`` at 1.0 ns
the same sweep found 43 writes answered ERROR that took effect, in design and
mutant alike. The mutant therefore shows only at clock ratios outside the
specification, and remains a survivor.

2.3 Mutant 25, record collar clock gate
---------------------------------------

In the collar of ``u_coalesce.u_rec1`` the term ``compare_2`` of the gate
enable is inverted. It survives because the controller keeps ``bist_sel``
high through its eight-cycle drain state after the last read, so
``compare_2`` has fallen before ``sel_q`` does. Outside a run the inverted term
only opens the collar's clock gate, and the flops it then loads (address,
background and expected values) are loaded again before any compare reads
them.

The scope ``sre_collar_unit`` (the BIST controller and one record collar,
with its macro compared at its pins) was proved equal to the design from a
core reset, with ``scan_en`` free. This is a power-saving enable whose extra
loads nothing uses.

2.4 Mutant 28, retransmit message counts
----------------------------------------

The 64 record counts of ``u_retx`` lose their reset. It survives because a
count is read only when a message between the oldest outstanding one and
``build_seq`` is sent, and the packer writes that count when it closes the
message, after the last reset. The stale counts are never read.

The checker could not decide it. The scope ``sre_link_tx_unit`` (packer and
retransmit window as wired in ``sre_top``) ran out of its budget at 1,676 s,
and again at 914 s with the counts' start values left to the checker. The
whole ``sre_top`` against the synthesized netlist, with the same job keys,
ran out at 1,424 s. The proof needs the relation between the window pointers
and the counts written since reset, which the checker did not find. The
mutant remains a survivor, and the reasoning above is unproved.

3. Control survivors
====================

The two survivors of the control draw are not among the four, and were
examined but not proved.

- Mutant 92 gives the read register of ``u_retx.u_win0`` a load enable in
  every functional cycle and none in reset. The retransmit pipeline reads
  that register only in the cycle after its own read, so extra loads are
  unseen, but a scope that shows this must hold the BIST controller, the
  datapath reset and the window together, because a BIST read and a
  functional read never meet only in ``sre_top``.
- Mutant 111 takes the reset off ``fetch_valid`` of the drain. The datapath
  reset always lasts at least two core cycles (the reset synchronizer and the
  datapath reset register), and the drain issues nothing while held in
  reset, so the second cycle clears the transaction. Only a one-cycle
  datapath reset, which ``test_mode`` rising during a core reset would give,
  leaves a transaction that is abandoned after the reset and corrupts the
  drain's staging credit.

A bench case with a core reset shorter than one clock was tried against
mutant 111 and dropped, because that reset gives two datapath reset cycles
like any other. It also showed that the peer model counts a flit sent in the
cycle after such a reset into the engine's restart message, which the
model does not yet allow for.

4. Results
==========

The figures before and after this work are listed below. The RTL, the bench
and ``design.json`` are unchanged, so the sign-off draw and its result are
the same.

=====================================  ==============  ==============
Figure                                 Before          After
=====================================  ==============  ==============
Mutants caught, all modules            26 of 30        26 of 30
Mutants caught, control logic          18 of 20        18 of 20
Survivors proved equal to the design   0 of 4          2 of 4 (17, 25)
Survivors shown to differ outside      0 of 4          2 of 4 (17, 21)
functional mode or specified clocks
Survivors undecided                    4 of 4          1 of 4 (28)
=====================================  ==============  ==============

Mutant 17 appears twice: it is equal in functional mode and differs with
``scan_en`` free. The final check reads as follows.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 363 s
   all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

Left unchecked: no bench test kills any of the four, because none changes a
port in functional operation at the specified clocks with an AHB-Lite
master. Mutant 28 and the two control survivors are unproved. The bench
already has twelve runs, the most that sign-off accepts, so a further test
must join an existing run.

In the closing run on commit ``850b6d4`` (``runs/signoff_closing.rst``),
with the quiet-time RTL, the check caught 27 of 30 and 18 of 20. Mutant 25
was set aside by rule there, and 17, 21 and 28 survived with 92 and 111 in
control logic, as before. ``make mutant-equiv`` again proved 17 and 25.

.. code-block:: text

   all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 2 set aside)
   control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
