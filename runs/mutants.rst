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
in the same folder that wires the modules exactly as ``sre_top`` does, but
for ``sre_retx_unit`` (section 2.4). Every proof starts from the scope's reset
and then takes any input sequence, later resets included. The checker's
verdict lines are kept in ``tools/mutant_equiv.txt``. Mutant 28, which the
checker could not decide, was proved by model checking instead
(``make mutant-proof``).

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

The equivalence checker could not decide it. The scope ``sre_link_tx_unit``
(packer and retransmit window as wired in ``sre_top``) ran out of its budget
at 1,676 s, and again at 914 s with the counts' start values left to the
checker. The whole ``sre_top`` against the synthesized netlist, with the
same job keys, ran out at 1,424 s.

A smaller scope, ``sre_retx_unit``, holds the window alone. The packer is
reduced to its window side: ``build_seq`` advances on a close, and a close
or a record write is taken only while fewer than 64 messages are
outstanding, with the record index, the count and the data free. Every
sequence that ``sre_packer`` can give is one of these, so a proof over this
scope covers the one in ``sre_top``. With a budget of 2,400 s on commit
``a29da16`` and two threads, the checker again found no relation and
stopped at 2,075 s (``tools/mutant_equiv.sh record_counts_retx``, lines in
``tools/mutant_equiv.txt``). The scope has 5,388 cells, 1,361 of them
registers.

The mutant was then proved equal to the design with SymbiYosys, on commit
``a29da16`` (``make mutant-proof``, ``scripts/mutant_proof.sh``). Both RTL
versions are read with Yosys over the same scope, and each macro is cut out,
so that its pins are compared and both copies read the same free data. Each
clock gate is turned into the enable of the flops it clocks, which is how a
latch-based gate acts at each rising edge, so that the model has one clock
and a solver step is one cycle. Every flop outside the counts is cut out of
both netlists and held once in the proof top, loaded from the design's next
value, and the mutant's next value of the same flops is asserted equal in
every cycle. By induction over the cycles, that one state stands for both
copies. It starts free, the design's counts start at zero and the mutant's
counts start free and apart from the design's.

Both resets are held for the first four cycles, ``scan_en`` is held low,
and every other input is free in every cycle, later resets included. From
the fifth cycle every output and macro pin is asserted equal. To make the
assertions inductive, the proof top (``record_counts_proof.sv``) adds the
invariant that a count is equal in both copies wherever it was written
since the last reset. Until ``build_seq`` first reaches 64 after a reset,
these are the slots below ``build_seq``, and ``oldest``, ``send``, the pending
acknowledgement value and the pending NAK sequence stay at or below
``next_new``, which stays at or below ``build_seq``. Afterwards every slot has
been written. A count is therefore read only from a slot that was written.

The table below gives the two scopes that were proved. The proof is
k-induction of depth 2 with Yices, base case and induction step both
passing, so it holds for every cycle and not only for a bounded run.

==============================  ====================  ==============  =========
Scope                           Flops held once       Proof           Time
==============================  ====================  ==============  =========
``sre_link_tx_unit``            1,371                 k-induction, 2  7 s
``sre_retx_unit``               1,105                 k-induction, 2  7 s
==============================  ====================  ==============  =========

.. code-block:: text

   mutant_proof.sh: record_counts_reset (prove) in build/mutant_proof/record_counts_reset
   [mutant_proof_prove] summary: engine_0 (smtbmc yices) returned pass for basecase
   [mutant_proof_prove] summary: engine_0 (smtbmc yices) returned pass for induction
   [mutant_proof_prove] summary: successful proof by k-induction.
   [mutant_proof_prove] DONE (PASS, rc=0)

What was proved is this. From any power-up state, after four cycles of
both resets, and for every input sequence with ``scan_en`` low, the design
and the mutant drive equal values at every output of the scope and at the
pins of both window macros in every cycle. The macros are taken to return
the same data to both copies whenever their pins agree, which holds because
their pins are equal from the start. The proof does not cover scan, nor a
clock gate that glitches, nor the first four cycles. Direct k-induction on
the two full copies, and property directed reachability on them, had not finished
after 9 and 8 minutes.

The bad input is ``record_counts_shifted.patch``, which writes each count
one slot ahead, so that the first message reads a stale count.
``make mutant-proof-fails`` runs a bounded search of 40 cycles on it and
finds, in 14 s, a written slot whose count differs in the sixth cycle. The
same mutant with ``make mutant-proof``'s induction gives no pass (status
UNKNOWN, exit 4).

.. code-block:: text

   [mutant_proof_bmc] summary:   failed assertion mutant_proof._witness_.check_assert_mutant_proof_sv_120_93279 at mutant_proof.sv:120.9-120.67 step 5
   [mutant_proof_bmc] DONE (FAIL, rc=2)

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

=====================================  ==============  ==================
Figure                                 Before          After
=====================================  ==============  ==================
Mutants caught, all modules            26 of 30        26 of 30
Mutants caught, control logic          18 of 20        18 of 20
Survivors proved equal to the design   2 of 4 (17,     3 of 4 (17, 25, 28)
                                       25)
Survivors shown to differ outside      2 of 4 (17,     2 of 4 (17, 21)
functional mode or specified clocks    21)
Survivors undecided                    1 of 4 (28)     0 of 4
=====================================  ==============  ==================

Mutant 17 appears twice: it is equal in functional mode and differs with
``scan_en`` free. The final check reads as follows.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 363 s
   all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

Left unchecked: no bench test kills any of the four, because none changes a
port in functional operation at the specified clocks with an AHB-Lite
master. The two control survivors are unproved, and mutant 28 is proved by
model checking, not by the equivalence checker. The bench
already has twelve runs, the most that sign-off accepts, so a further test
must join an existing run.

In the closing run on commit ``850b6d4`` (``runs/signoff_closing.rst``),
with the quiet-time RTL, the check caught 27 of 30 and 18 of 20. Mutant 25
was set aside by rule there, and 17, 21 and 28 survived with 92 and 111 in
control logic, as before. ``make mutant-equiv`` again proved 17 and 25.

.. code-block:: text

   all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 2 set aside)
   control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
