..
   ===========================================================================
   mutants.rst : the mutants that survived sign-off's draw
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
for the reduced packers of ``sre_retx_unit`` and ``sre_window_unit``
(sections 2.4 and 3.1). Every proof starts from the scope's reset and then
takes any input sequence, later resets included. The checker's verdict
lines are kept in ``tools/mutant_equiv.txt``. Mutants 28, 92 and 111, which
the checker could not decide in every run, were proved by model checking
instead (``make mutant-proof``). Mutant 21, which the checker found to
differ with the clocks free, was proved in the same way with both clocks
modelled at their specified periods. The two survivors of the control
draw, 92 and 111, are covered in section 3.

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
the same sweep found 43 writes answered ERROR that took effect, in design
and mutant alike.

The mutant was then proved equal to the design under the specified clocks
with SymbiYosys (``make mutant-proof``, ``scripts/mutant_proof.sh
bridge_launch``), over the same scope. Both clocks are modelled in time,
so that a solver step is one instant at which either clock rises, or both.
Time is counted in units of 1/9 ns (111.1 ps), in which the 900 MHz and
500 MHz of the specification are exactly 10 and 18 units. The 1.111 ns of
the constraints is the first of these rounded. The assumptions are listed
below, and nothing else is assumed.

=================================================  ===========================
Assumption                                         Reason
=================================================  ===========================
``clk`` rises on a grid of 10 units and ``hclk``   The specified periods, with
on a grid of 18 units, each from a free phase      the clocks asynchronous
Each edge lies up to 1 unit (111 ps) off its       More than the 35 ps and
grid point, chosen anew for every edge             60 ps of clock uncertainty.
                                                   Edges of the two clocks
                                                   closer than 2 units come in
                                                   either order or together,
                                                   which also stands for a
                                                   synchronizer flop resolving
                                                   either way
The ``hclk`` grid may slip by 1 unit against       Drift of two free-running
``clk`` once in 16 of its periods                  sources, far above any
                                                   oscillator tolerance
Every input, both resets included, is free at      Any point between two edges
every step and changes just before its edges       acts as the step after it
``scan_en`` and ``test_mode`` are held at 0        Functional mode
Every flop starts at zero, and ``rst_n`` and       Power-on reset, as in the
``hresetn`` are held low until each clock has      other proofs
risen four times
The clock gate loads its flops at each rising      The latch-based gate, as in
edge while enabled                                 section 2.4
=================================================  ===========================

Each flop of the two netlists runs on the solver step with its clock as
an enable (``scripts/step_clocks.py``), and the reset synchronizers clear
in the step in which their input falls. Both netlists are kept whole. The
fabric half's outputs (``hreadyout``, ``hresp``, ``hrdata``) are asserted
equal in every step. The core half's outputs (``reg_valid``, ``reg_write``,
``reg_addr`` and the write data of a valid write) are asserted equal at
every ``clk`` edge outside the synchronized core reset, because that is
where ``sre_regs`` reads them: it shares that reset and samples at the
edge. Property directed reachability (``abc pdr``) proved every assertion
in 14 to 19 s over two runs, so the proof holds for every step and not
only for a bounded run.

.. code-block:: text

   mutant_proof.sh: bridge_launch (pdr) in build/mutant_proof/bridge_launch
   [mutant_proof_pdr] summary: engine_0 (abc pdr) returned PASS
   [mutant_proof_pdr] DONE (PASS, rc=0)

The bad input is the same proof with ``hclk`` at 9 units (1.0 ns),
``bridge_launch_fast``. ``make mutant-proof-fails`` runs a bounded search
of 40 steps on it and finds, in 9 s, a write whose data differs at step 24.
A short core reset makes the fabric end a read with ERROR while the core
still serves it, and before the core reads the bundle the fabric has taken
the next address phase, a write. The core then performs a write with the
design's last launched data and the mutant's copy of an earlier refused
write. The same proof was also run by hand on copies of its folder with
other periods and jitter, which gave the results below.

==============================  =============  ========  ===========
``hclk`` grid                   Jitter         Result    Time
==============================  =============  ========  ===========
18 units (2.0 ns)               1 unit         PASS      19 s
18 units (2.0 ns)               2 units        PASS      30 s
18 units (2.0 ns)               3 units        PASS      36 s
17, 16, 14 and 12 units         1 unit         PASS      8 to 70 s
11 units (1.22 ns)              1 unit         FAIL      5 s
10 units (1.11 ns)              1 unit         FAIL      3 s
9 units (1.0 ns), bounded       1 unit         FAIL      9 s
==============================  =============  ========  ===========

What was proved is this. For every phase of the two clocks at their
specified periods, with up to 111 ps of jitter on every edge and a slip
of 111 ps in every 16 ``hclk`` periods, after four edges of both resets,
and for every input sequence with ``scan_en`` and ``test_mode`` low, later
resets of either domain included, the design and the mutant drive equal
values at every fabric output in every step and equal values to the
registers at every ``clk`` edge that they take. In this model the mutant
shows only with ``hclk`` at 11 units (1.22 ns) or faster, so no test within
the specification can kill it, and it remains a survivor of sign-off's
draw.

The same model also reaches a write that the core performs while the bus
ends the transfer with ERROR. A cover statement added by hand to a copy of
the proof folder reached it in 23 steps, and in 26 steps with the jitter
and the slip taken out, so at the specified periods alone. It was replayed on the scope's RTL in a scratch testbench in Verilator, with
``clk`` rising at 0.778 ns plus 1.111 ns steps and ``hclk`` at 0.111 ns
plus 2.0 ns steps. A core reset from 12.04 to 12.94 ns (or 12.44 to
12.84 ns) falls between two ``clk`` edges, and a write address phase to
``0x014`` is taken at 14.111 ns, while ``core_ready_sync`` still holds
the ready level from before the reset. The fabric launches at 16.111 ns,
the core re-arms with the request still low in its synchronizer and then
performs the write at 18.556 ns, and the bus transfer ends with ERROR at
22.111 ns. Design and mutant act alike, so this does not bear on the
mutant. It is the failing case of DR-5 at the specified clocks, which the
sweep above, with its fixed clock phase and back-to-back writes, did not
reach.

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
copies. It starts at zero, because the zero start values of the unit's
flops stay on their nets after the cut and pass to the held register. The
design's counts start at zero and the mutant's counts start free and apart
from the design's. Only the base case depends on the start, since the
induction step takes every state.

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

What was proved is this. From a start of zeros, with the mutant's counts
free, after four cycles of both resets, and for every input sequence with
``scan_en`` low, the design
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

   [mutant_proof_bmc] summary:   failed assertion mutant_proof._witness_.check_assert_mutant_proof_sv_126_93279 at mutant_proof.sv:126.9-126.67 step 5
   [mutant_proof_bmc] DONE (FAIL, rc=2)

3. Control survivors
====================

The check was run again on commit ``afbb900``, whose RTL in ``rtl/`` is
that of release 1.0, with the same command. Its ``mutants/mutants.csv`` gives
the two control survivors as follows.

.. code-block:: text

   92,control,survived,,"rtl/sre_ram_sp_256x128.sv:110: u_coalesce.u_rec0.ram_rst_n inverted in
      '~ram_rst_n', in the logic of u_retx.u_win0.rdata_enable"
   111,control,survived,,"rtl/sre_drain.sv:183: u_coalesce.u_drain.u_age.rst_n stuck at 1 in
      'if (!rst_n) begin', in the logic of u_coalesce.u_drain.fetch_valid"

The draw is made on the flattened design, so each mutant sits in one
instance. The net ``u_coalesce.u_rec0.ram_rst_n`` of mutant 92 is the core
reset, which every collar shares, and the net named for mutant 111 is the
datapath reset. Neither mutant changes a port in functional operation, so no
bench test was written for them. Both were proved equal to the design.

3.1 Mutant 92, window read register
-----------------------------------

In ``u_retx.u_win0`` the term ``~ram_rst_n`` of ``rdata_enable`` is
inverted, so the clock gate of the read register opens in every cycle
outside the core reset, and in reset only while ``read_pending`` is set. The
register is then not cleared by a core reset, and outside it follows the
macro output in every cycle. The patch ``window_read_enable.patch`` makes
this change in ``u_win0`` alone, through a parameter of the wrapper.

It survives because the register is read only in the cycle after a read of
the macro. The record stage of the retransmit pipeline reads it two cycles
after ``issue_record``, and the collar compare reads it with ``compare_2``.
``read_pending`` is set in the cycle after every read, so the design loads
the register at the same edge as the mutant. A functional read never meets
a BIST access, because the collar selects BIST (``sel_q``) only while the
run holds the datapath in reset. Stale contents after a core reset are
therefore never read.

The scope ``sre_window_unit`` holds the retransmit window with the packer
reduced to its window side, as in ``sre_retx_unit``, and the core reset
synchronizer, the datapath reset register and the BIST controller wired as
in ``sre_top``. The fail bits of the other ten collars are free. The
equivalence checker (``tools/mutant_equiv.sh window_read_enable``, 5,740
cells of which 1,416 are registers) found no relation between the
registers and stopped at 1,302 s of a 1,800 s budget, and again at 1,266 s
with the start values of unreset registers left to the checker. With the BIST
broadcast free (``window_read_bist_free``, over ``sre_retx_unit``) it finds a
difference at ``ha_tx_flit[0]`` in 10 s, because a collar selected during a
functional read loads the mutant's register alone. The BIST controller must
therefore stay in the scope.

The mutant was then proved with SymbiYosys (``make mutant-proof``) in the
way of mutant 28. The core reset synchronizer is replaced by a wire
(``formal_reset_free.sv``), so the proof takes every shape of core reset.
The read register of ``u_win0`` is the only flop left in both copies, and
the mutant's starts free. The other 1,286 flop bits are held once and start
at zero, as in section 2.4. Besides
equal outputs, macro pins and next values, the proof top
(``window_read_proof.sv``) asserts the invariants listed below.

=================================================  ===========================
Assertion                                          Reason
=================================================  ===========================
Read registers equal when the record stage reads   The target
``u_win0`` (``stage2_valid``, record, macro 0)
Read registers equal when ``compare_2`` is set     The target
A record of macro 0 in ``stage1`` with the         Its read in the cycle
datapath out of reset has ``read_pending`` set     before sets it
``compare_1`` implies ``read_pending``             The same, for a BIST read
``sel_q`` implies the datapath in reset            No functional read meets BIST
``bist_sel`` only in Lead, March, Drain or the     ``sel_q`` follows ``bist_sel``
first cycle of Trail
``state_q`` is a defined state, and                The run holds ``bist_active``
``bist_active`` is set exactly outside Idle
=================================================  ===========================

k-induction of depth 2 with Yices had not finished after 7 minutes.
Property directed reachability (``abc pdr``) proved every assertion in
238 to 265 s over three runs, so the proof holds for every cycle.

.. code-block:: text

   mutant_proof.sh: window_read_enable (pdr) in build/mutant_proof/window_read_enable
   [mutant_proof_pdr] summary: engine_0 (abc pdr) returned PASS
   [mutant_proof_pdr] DONE (PASS, rc=0)

What was proved is this. From a start of zeros, with the mutant's read
register free, after four cycles of core reset, and for every input sequence with ``scan_en`` and ``test_mode`` low,
later core resets of any length included, the design and the mutant drive
equal values at every output of the scope and at the pins of both window
macros in every cycle. The proof does not cover scan, the first four cycles,
or a packer more restricted than its window side.

The bad input is ``window_read_skip.patch``, whose read register of
``u_win0`` loads in every cycle but the one after a read, so that the record
stage sends the data of the read before. ``make mutant-proof-fails`` runs a
bounded search of 40 cycles on it and finds, in the tenth cycle (step 9), a
record whose data differs.

3.2 Mutant 111, drain fetch valid
---------------------------------

``fetch_valid`` of the drain loses its reset and loads ``issue`` in every
cycle (``drain_fetch_reset.patch``). It survives because the datapath reset
always lasts at least two core cycles. The core reset synchronizer holds
``core_rst_n`` low at two rising edges at least, ``datapath_rst_n`` follows
it one cycle later, and a BIST run holds the datapath in reset for the whole
run. The first reset cycle clears the age flops, so ``issue`` is low in the
second one, which clears ``fetch_valid``. ``fetch_way`` keeps its reset, so
``drain_ways`` stays 0 in between. Only a datapath reset of one cycle, which
``test_mode`` rising during a core reset would give, leaves a transaction.
It arrives with no way, is abandoned, and takes the staging credit count
below zero, so ``event_credit`` stays low.

A bench case with a core reset shorter than one clock was tried against
mutant 111 and dropped, because that reset gives two datapath reset cycles
like any other. It also showed that the peer model counts a flit sent in the
cycle after such a reset into the engine's restart message, which the model
does not yet allow for.

The scope ``sre_drain_unit`` holds the drain with the core reset
synchronizer, the datapath reset register and the BIST controller, wired as
in ``sre_top``. Every input of the drain from the event pipeline and the
macros is free (17,888 cells, 3,329 of them registers). The equivalence
checker proved it equal to the design once, in 750 s on two threads with
``scan_en`` and ``test_mode`` held at 0. The same job on four threads, run by
``make mutant-equiv`` while other jobs loaded the machine, found no relation
within its 1,200 s share and was inconclusive. With ``test_mode`` free the
checker finds a difference at ``event_credit`` in under 30 s.

.. code-block:: text

   drain_fetch_reset, two threads: Verdict: EQUIVALENT (exit 0): the Lean checker accepted
     the certificate of mode reset, with registers free (not paired one to one), assuming
     inputs held at constants: scan_en=0, test_mode=0; the run starts from a reset, 4 ticks
     of clk: rst_n=0; control_rule: off (glitches on clocks and resets are not looked for)
   drain_fetch_reset, four threads: Verdict: INCONCLUSIVE (exit 2): budget-exhausted the
     search for a relation used up its share at 1200 s
   drain_fetch_scan: Found difference for PO: event_credit (index 0)

Because the verdict changes from run to run, the mutant was proved with
SymbiYosys instead (``make mutant-proof``), over the same scope with the
core reset synchronizer replaced by a wire. The synchronizer holds
``core_rst_n`` low at two rising edges at least, also for a pulse that falls
between two edges, so the proof top (``drain_fetch_proof.sv``) takes every
core reset of two cycles or more. ``fetch_valid`` is the only flop left in
both copies, and the other 3,326 flop bits are held once and start at zero.
The proof top asserts, besides equal outputs and next values, the
invariants listed below.

=================================================  ===========================
Assertion                                          Reason
=================================================  ===========================
Where the two ``fetch_valid`` differ, the          The target
datapath is in reset, ``issue`` is low and
``fetch_way`` is 0
The datapath in reset with ``issue`` high          The reset holds for a
follows a falling core reset or a BIST run         second edge
Datapath out of reset implies the core reset was   Links the register to the
high in the cycle before                           core reset
Datapath out of reset with ``bist_active`` set     A run starts in Lead, so it
implies state Lead                                 cannot end at once
=================================================  ===========================

k-induction of depth 2 with Yices passed, base case and induction step, in
18 s, so the proof holds for every cycle.

.. code-block:: text

   mutant_proof.sh: drain_fetch_reset (prove) in build/mutant_proof/drain_fetch_reset
   [mutant_proof_prove] summary: engine_0 (smtbmc yices) returned pass for basecase
   [mutant_proof_prove] summary: engine_0 (smtbmc yices) returned pass for induction
   [mutant_proof_prove] summary: successful proof by k-induction.
   [mutant_proof_prove] DONE (PASS, rc=0)

What was proved is this. From a start of zeros, after four cycles of core
reset, and for every input sequence with ``scan_en`` and ``test_mode`` low in
which a core reset lasts two cycles or more, the design and the mutant drive
equal values at every output of the scope in every cycle, BIST runs
included. That every core reset lasts two cycles rests on the
synchronizer's two flops, read from its RTL, and on the bench case above.
The proof does not cover scan, the first four cycles, or ``test_mode``.

The bad input is the same mutant with core resets of one cycle allowed and
with every held flop free at the start (``drain_fetch_short``).
``make mutant-proof-fails`` runs a bounded search of 40 cycles on it, which
finds a datapath reset of one cycle with ``issue`` high in the first cycle
and a held flop whose next value differs in the second.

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
Survivors proved equal to the design   2 of 4 (17,     4 of 4 (17, 21, 25,
                                       25)             28)
Survivors shown to differ outside      2 of 4 (17,     2 of 4 (17, 21)
functional mode or specified clocks    21)
Survivors undecided                    1 of 4 (28)     0 of 4
Control survivors proved equal to the  0 of 2          2 of 2 (92, 111)
design
=====================================  ==============  ==================

Mutants 17 and 21 appear twice. Mutant 17 is equal in functional mode and
differs with ``scan_en`` free, and mutant 21 is equal under the specified
clocks and differs with ``hclk`` at 1.22 ns or faster. The final check
reads as follows.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 363 s
   all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

Left unchecked: no bench test kills any of the six, because none changes a
port in functional operation at the specified clocks with an AHB-Lite
master. Mutants 21, 28, 92 and 111 are proved by model checking, not by
the equivalence checker. The proofs of 92 and 111 take the core reset after
its synchronizer, and that of 111 assumes the two-cycle length that the
synchronizer gives. The proof of 21 rests on the clock model of section
2.2 and compares the core half's outputs only where the registers take
them. The write answered ERROR that takes effect (section 2.2) has no
bench test. The bench
already has twelve runs, the most that sign-off accepts, so a further test
must join an existing run.

In the closing run on commit ``850b6d4`` (``runs/signoff_closing.rst``),
with the quiet-time RTL, the check caught 27 of 30 and 18 of 20. Mutant 25
was set aside by rule there, and 17, 21 and 28 survived with 92 and 111 in
control logic, as before. ``make mutant-equiv`` again proved 17 and 25.

.. code-block:: text

   all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 2 set aside)
   control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

In the run on commit ``afbb900`` (section 3) the check caught 26 of 30 and
18 of 20. Mutant 25 survived again there instead of being set aside, so the
count of the all draw moves between 26 and 27 of 30 on the same RTL. The
survivors were 17, 21, 25 and 28, with 92 and 111 in control logic.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 435 s
   all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

5. Release 1.3
==============

Sign-off's draw on release 1.3's patched RTL, in the whole run of the
release's closing run (``runs/release_1_3.rst``), caught 27 of 30 and 19
of 20:

.. code-block:: text

   all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 2 set aside)

Its survivors are the changes of release 1.0's survivors 17 (numbered 20
there, and named by another alias of the ``test_mode`` net), 25, 28 and
111 (numbered 110), at the same lines. Mutant 92 was set aside by rule,
and the bridge launch mutant 21 was not drawn, since the bridge's lines
differ; the draw's 21 is another bridge change, caught by
``test=registers``.

``make mutants-eco3`` runs the proofs of sections 2 and 3 on release
1.3's RTL files (``build/eco3/src/rtl``, the 1.0 RTL with the patches of
releases 1.1 to 1.3), with release 1.0's scopes and patches. Of the files
that the scopes read, ``sre_mbist_ctrl.sv`` (collar and drain scopes) and
``sre_tap.sv`` (TAP scope) differ from release 1.0's. The TAP of release
1.2 and later reads the revision field, so its scope is
``tests/cases/mutants/sre_tap_rev_unit.sv``, which takes the field as a
free input. Run in the working checkout on commit ``6860583``:

==============================  ==========================================  ===========================
Target                          Mutant (release 1.3's number)               Result
==============================  ==========================================  ===========================
``mutant-equiv-eco3``           20, TAP reset synchronizer held             equivalent, ``scan_en`` and
                                (``tap_reset_held_rev``)                    ``test_mode`` held at 0
``mutant-equiv-eco3``           25, record collar clock gate                equivalent
                                (``collar_enable``)
``mutant-proof-eco3``           28, counts' reset, link transmit scope      proved (k-induction)
                                (``record_counts_reset``)
``mutant-proof-eco3``           28, counts' reset, retransmit scope         proved (k-induction)
                                (``record_counts_retx``)
``mutant-proof-eco3``           110, drain fetch valid                      proved (k-induction)
                                (``drain_fetch_reset``)
``mutant-equiv-fails-eco3``     20 with ``scan_en`` and ``test_mode`` free  difference at ``tdo``, as
                                (``tap_reset_scan_rev``)                    required
``mutant-proof-fails-eco3``     the stale count and the one-cycle drain     counterexamples found, as
                                reset (``record_counts_shifted``,           required
                                ``drain_fetch_short``)
==============================  ==========================================  ===========================

The first run of the TAP case used release 1.0's scope, which leaves the
revision input of release 1.3's TAP open: the checker ended INCONCLUSIVE
(``golden-x``, a difference that may rest on an open bit of the golden),
which is not a pass. The scope with the field as an input then proved it.
As for release 1.0, mutant 20 differs at ``tdo`` with ``scan_en`` free,
which no functional run may drive, so it stays a survivor of the draw.

6. Release 2.0
==============

Sign-off's draw on release 2.0's patched RTL (``build/rel2/src/rtl``), with
the 2.0 bench (``tck`` started at 3.463 ns) and the ordering run on seed 14,
caught 26 of 30 over all modules and 16 of 20 in control logic. The
survivors and the run that answers each are listed below.

=========  ==============================================  =============================================
Survivor   Change                                          Answered by
=========  ==============================================  =============================================
21         a reset synchronizer's ``test_mode`` held at    ``mutant-equiv-rel2`` (``tap_reset_held_rev``),
           1, seen at the TAP's reset                      equal with ``scan_en`` and ``test_mode`` at 0
25         record collar gate, one compare inverted        ``mutant-equiv-rel2`` (``collar_enable``)
28         record counts without the datapath reset        ``mutant-proof-rel2`` (``record_counts_reset``,
                                                           ``record_counts_retx``)
30         window entry 14's gate without the reset edge   ``mutant-gates-rel2`` (``window_entry14_no_edge``,
                                                           ``window_apply_entry14_no_edge``)
92         window read register enable                     ``mutant-proof-rel2`` (``window_read_enable``)
94         age group 7 loaded on every address             ``mutant-gates-rel2`` (``age_group7_event``)
107        window entry 56's gate held open                the own ordering run on seed 22
                                                           (``rel2-bench-window-fails``)
110        drain fetch valid without its reset             ``mutant-proof-rel2`` (``drain_fetch_reset``)
=========  ==============================================  =============================================

Survivor 30 leaves entry 14's session register uncleared by a datapath
reset. Its first proof covers the ordering window alone, and there an
invalid entry's session may differ, so it is also proved over a scope that
holds the ordering window and the apply unit, connected as in ``sre_top``,
with the reset edge of ``rel2_reset_edge`` and every other input free,
``scan_en`` included (``rel2_window_apply_unit``). Every flop but entry 14's
session and the apply unit's ``check_match`` and ``port_match`` vectors is
held once for both netlists. The six outputs of the scope (``upd_valid``,
``upd_data``, ``aq_space``, ``cnt_record_applied``, ``resync`` and
``overflow``) must be equal in every cycle after the four power-up reset
cycles, the held state's next values and the match vectors at every other
entry in every cycle, and the session and match bits of entry 14 while the
entry is valid. The proof passed by k-induction at depth 2 in 4 s on one
thread. Only ``resync`` and ``overflow`` leave the window for any unit but
the apply unit in ``sre_top``, so the mutant is equal to the design at the
outputs of both units.

The failing case ``window_apply_entry14_unmasked``, in which ``head_hold``
takes entry 14's match without its valid bit, gives a counterexample at
step 6 of a bounded search. The same change fails without the survivor,
because a popped entry also keeps its session in the design, so the case
shows that an invalid entry's compare reaching the outputs is found, not
the stale session alone. A mutant whose held state differs in width from
the design's would shift the shared flops against each other, so the
script refuses it. Outputs are not compared in the four forced reset
cycles, later resets are free, and the reset edge is modelled by
``rel2_reset_edge``, not by ``sre_top``'s register.

7. Release 2.0 after the repair
===============================

Sign-off's draw on the repaired RTL (``rel2/rel2_repair_rtl.patch``, see
``rel2_repair.rst``), with the 2.0 bench and the ordering run on seed 2,
caught 27 of 30 over all modules and 17 of 20 in control logic. The draw
follows each expression's text, so changed expressions, such as those of
the header drop, bring new mutants. Control mutant 99, for example, takes
every new message as dropped in the logic of ``redo_seq``, and
``link_errors`` catches it. Mutants 18 and 25 were set aside by sign-off's
rule and drawn again. The survivors and the run that answers
each are listed below.

=========  ==============================================  =============================================
Survivor   Change                                          Answered by
=========  ==============================================  =============================================
21         a reset synchronizer's ``test_mode`` held at    ``mutant-equiv-rel2`` (``tap_reset_held_rev``),
           1, seen at the TAP's reset                      equal with ``scan_en`` and ``test_mode`` at 0
29         record counts without the datapath reset        ``mutant-proof-rel2`` (``record_counts_reset``,
                                                           ``record_counts_retx``, by PDR)
31         window entry 14's gate without the reset edge   ``mutant-gates-rel2`` (``window_entry14_no_edge``,
                                                           ``window_apply_entry14_no_edge``)
92         window read register enable                     ``mutant-proof-rel2`` (``window_read_enable``)
94         age group 7 loaded on every address             ``mutant-gates-rel2`` (``age_group7_event``)
110        window entry 56's gate held open                the own ordering run on seed 1
                                                           (``rel2-bench-window-fails``)
=========  ==============================================  =============================================

The closing run of commit ``e228d89`` (``rel2_repair.rst``, section 4.1),
on the same RTL and bench, drew the same mutants but for 25, which
sign-off's rule did not set aside there: the proof behind the rule runs
under a CPU limit of 23 s, and its log in that run is empty, while in the
CI run of the same commit it ended "Property proved" after 20.6 s. Mutant
25 then survived, and that draw caught 26 of 30 over all modules and 17
of 20 in control logic. Survivor 25 changes the record collar's clock gate
enable, and is answered as in section 6 by ``mutant-equiv-rel2``
(``collar_enable``), which passed in the same run.

Window entry 28's gate held open (mutant 1) is caught by sign-off's
ordering run on seed 2. On seed 14 the repaired RTL holds no session in
entry 28, and the mutant survived, with 25 of 30 caught. The drain fetch
survivor of section 6 (110 there) is not in this draw.

The record count proofs run on the retransmit scopes with ``header_sent``
brought out. Their first run, on an earlier form of the repair that moved
``next_new`` back at a header drop, gave a counterexample at step 13, in
which ``oldest`` passed ``next_new``. That was a fault of the repair, not
of the proof, and it was mended before the layout (``rel2_repair.rst``,
section 3).
