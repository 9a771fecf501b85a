Helike-SC verification
======================

The RTL is checked against the reference model (``model/helike_model.py``)
at three levels: unit tests of the sequencer and the lane, the self-checking
top-level testbench (``tb/``), and the gate-level runs of the same testbench
that sign-off makes on the synthesized and the routed netlist. Figures below
come from the whole sign-off run r15 (release 1.1, clean checkout) unless
another run is named; release 1.0's are in doc/release.rst.

Testbench
---------

The testbench has its own model of the block, written from the plan and the
interface notes, and compares every result word, kill bit and forwarded
configuration word with it. Its twelve runs are listed in ``design.json``
and take 49 s together in Verilator. The workload run prints ``FIGURE
sustained_rate_pct`` (100.0 in r15, against the specification's 95%).

.. list-table::
   :header-rows: 1

   * - measure
     - result
     - bar
   * - bench runs on the RTL
     - 15 of 15 items
     - every run passes
   * - line coverage
     - 99.29% (1121 of 1129)
     - 90%
   * - branch coverage
     - 98.33% (411 of 418)
     - 90%
   * - mutants, all modules
     - 29 of 30 caught (one more proved equivalent)
     - 85%
   * - mutants, control logic
     - 19 of 20 caught
     - 70%
   * - gate-level runs, synthesized and routed netlists
     - 24 of 24 items
     - every run passes

Reset expansion, short groups and scan shift
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These cases sit in the existing runs, so ``design.json`` still lists twelve.
Each one goes through the monitor's model check, and a failure inside a case
carries its name.

.. list-table::
   :header-rows: 1

   * - run
     - cases
   * - reset, state
     - Groups of eight beats (mask 0xFF) are offered back to back from the
       first cycle after reset, with ``res_ready`` and ``cfg_out_ready`` high.
       A state packet (reset run) or a constant packet (state run) has its
       last word taken once in every cycle from the first that ``cfg_in``
       allows, 9 cycles after reset, to 3 cycles after ``pix_ready`` rises
       with no packet (30 cycles after reset). That is 21 cycles before the
       end of the reset state's expansion to 3 after it. ``pix_ready`` must
       stay high from ``pix_first`` to ``pix_last``. Between the last word
       and its forward there must be at least 4 cycles with ``pix_ready`` low
       and no group in the core. A group whose first beat is taken before the
       last word leaves ``cfg_out`` must match the reset state exactly, and a
       later one the packet's state. A state that multiplies by the constant
       then checks the value written.
   * - framing
     - On the reset state, with ``pix_valid`` high throughout, groups of 8,
       8, 7, 7, 5, 4, 1, 4, 3 and 8 beats are sent back to back eight times.
       Before each round the core is drained and the start is delayed by one
       more cycle (0 to 7). Then 600 groups follow, a third of them ending
       after 1 to 7 beats. The one-beat group carries ``pix_first`` and
       ``pix_last`` together. Every group must leave exactly one result, in
       order, and the counts of accepted and checked groups must match what
       was sent.
   * - stall, both seeds
     - The 12-instruction search example is set and ten groups are sent with
       ``res_ready`` high in half the cycles. Forty cycles after the last
       beat, ``scan_en`` is high for 100 cycles with the other inputs idle,
       then ``rst_n`` is low for four cycles. Nothing is judged from the
       start of the shift until the reset. Three groups on the reset state
       and three on the search example follow and must match.

A group that ends early is also checked where its result does not depend
on the attributes it missed. The monitor runs the model with the missing
attributes filled four ways (0, all ones, 0x3C00_3800 and 0x4B1E_87C3) and
compares every pixel whose word and kill bit agree under all four. The
framing run judges 1,816 such pixels of short groups. Full groups are
compared in full, as before.

The plusargs ``+test=state_at_reset_end``, ``constant_at_reset_end``,
``short_groups`` and ``scan_shift`` run each case alone. Sign-off never
passes them.

Figures
^^^^^^^

Measured with the bench of commit 0092025,
using ``signoff run signoff/helike_sc_1250.toml --only design,bench -j 4``
with four cores.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - this tree
     - design 14 of 14 items, bench 15 of 15 items, ``rtl_simulation_s``
       16.7 s. The reset run grew from 31,206 to 36,571 cycles, state from
       30,531 to 34,044, framing from 2,432 to 7,300, stall from 3,565 to
       4,383 and stall with seed 3 from 3,741 to 4,554. The other runs count
       the same cycles as before.
   * - the same bench on the RTL of commit 2f3dfbc (a scratch copy with
       ``tb/`` replaced, ``--only bench``)
     - bench 10 of 15 items, with the five runs below failing and the other
       seven passing
   * - the same runs of 2f3dfbc with the RTL's assertions off
       (``+verilator+noassert``, outside sign-off)
     - reset and state fail as below. Framing fails on the bench's own
       check in round 2, where 4 groups never leave. Both stall runs pass.

The runs on 2f3dfbc stopped as follows (cycles counted from the first
clock edge).

.. list-table::
   :header-rows: 1

   * - run
     - stop
   * - reset
     - ``BENCH FAIL: pix_ready low after beat 2 of a group in state packet
       with its last word 28 cycles after reset (pix_ready after 30)``,
       cycle 35,356
   * - state
     - ``BENCH FAIL: last word taken at cycle 33093 and forwarded at 33101,
       with at most 1 cycles of pix_ready low and no group in the core
       between in constant packet with its last word 28 cycles after reset
       (pix_ready after 30)``, cycle 33,101
   * - framing
     - the assertion ``new_group |-> !busy[next_free]`` of
       ``helike_ib.sv`` at 1,288 ns (cycle 1,611), in round 2 of the
       sequence
   * - stall and stall with seed 3
     - the assertion on ``export_valid`` of ``helike_out.sv`` at cycles
       3,892 and 4,072, 10 and 7 cycles after ``scan_en`` rose
   * - framing without assertions
     - ``BENCH FAIL: not drained within 2000 cycles: 0 beats and 0 words
       queued, 4 groups and 0 words outstanding in short groups on the reset
       state``, cycle 3,570

Limits
^^^^^^

- Groups are pinned to a state by the cycle in which the packet's last word
  leaves ``cfg_out``. This relies on the word leaving in the cycle in which
  ``pix_ready`` rises after the apply, which holds for this RTL with
  ``cfg_out_ready`` high (every offset of both sweeps) but is not part of
  the interface notes.
- The reset state reads no constant, so a constant written while a group is
  in the core changes no result of that sweep. The constant case is caught
  by the rule of 4 quiet cycles alone.
- On 2f3dfbc only the delayed rounds of the short-group sequence hit the
  fault (round 2 first), and the rounds without delay pass. Without the
  RTL's assertions the bench sees the fault only as groups that never leave.
- The RTL holds no scan chains, so the shift only opens the clock gates.
  The gate-level runs hold ``scan_en`` low, and there the case sees 100
  idle cycles and a reset. A scratch copy of the bench with ``scan_en``
  tied low passed both stall runs on this RTL, outside sign-off.
- The fillings for short groups are fixed. A result that depends on a
  missing attribute but agrees under all four fillings would be judged
  against the model and could fail where the RTL is right.
- With these cases sign-off's coverage is 99.01% of lines and 98.48% of
  branches (97.27% and 96.10% with 3.0's bench on the same RTL, which never
  raises ``scan_en``), 27 of 30 and 19 of 20 mutants are caught, and the
  gate-level runs pass (run r36).

Surviving mutants
~~~~~~~~~~~~~~~~~

The draw follows the RTL, so release 1.1's clock gating changed it. Two
mutants of 1.1's draw survive (run r15). The bench is locked at its 1.0
state, so no run was added for them; each was traced to the ports instead.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port can show it
   * - ``helike_sc.sv`` 384, the alpha-test kind bit inverted
     - The bit opens the gates of the lanes' alpha-test registers. Inverted,
       they load in every cycle but the alpha-tested instruction's. What
       they load is the alpha function and reference from the state
       registers, which change only while the core is idle, and idle cycles
       load them. So the alpha-tested instruction finds the value it would
       have loaded. The RTL's assertion that ties the kind bits to the issue
       pipeline fires on it, but the mutated netlist carries no assertions.
   * - ``helike_issue.sv`` 120, constant read without a valid issue
     - A spurious read changes the macro's output and its capture only in a
       cycle in which no valid instruction uses them. The RTL's own
       assertion in ``helike_cst.sv`` (no read during a constant write)
       does fire in the formats and state runs, but the mutated netlist
       carries no assertions. Release 1.0's draw left the same mutant.

Release 1.0's draw left three survivors, ``helike_seq.sv`` 253 (store
write outside EMIT), ``helike_issue.sv`` 119 (the one above) and
``helike_seq.sv`` 203 (``fetched`` loaded in every state); for each, the
mutated RTL was run beside the unchanged RTL in all twelve runs and changed
no port. The scratch harness that did it is not part of the project.

Known weaknesses
~~~~~~~~~~~~~~~~

- States whose program needs more than 16 instructions are rejected as the
  plan says. The model counts every state (``doc/counts.rst``), but the
  bench's overflow run sends only a few of them, at 16 and 17 instructions.
- ``scan_out`` follows the last flop of its chain in functional mode too,
  and is unknown after reset until that flop is loaded. It is read only in
  shift mode.

Project checks
--------------

Each check below also runs on a bad input that it must reject, and the
Makefile fails when the bad input passes.

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
     - bad input
   * - ``test-scan``
     - the 16 chains of the routed netlist are traced and shifted with the
       kit's cell models: 35 passed on r08
     - two swapped links, a cut link, a flop with its scan enable tied low
   * - ``test-reset-x``
     - four-state run, no control output unknown after reset
     - a copy of the RTL with a flop left out of reset
   * - ``check-clock``
     - insertion delay and skew at SS from the routed database to every
       flop and the 17 macro clock pins, against the 380 ps and 60 ps
       limits and the tree's own 39 ps target: 312.7 ps and 34.6 ps on
       r35; ``clock-corners`` reports TT and FF
     - a skew limit of 0 ps; the two buffers nearest the latest flop turned
       to RVT, judged with the limit out of reach (62.2 ps on r35)
   * - ``check-floorplan``
     - utilization with halos, aspect ratio, halos, macro orientation, pin
       sides, chain pin pairs, routing layers and chain lengths
     - one chain output moved off the x of its input
   * - ``check-vt``
     - SLVT share of the routed cells: 16.9% on r08
     - a DEF with half of its logic cells in SLVT
   * - ``equivalence``
     - the routed netlist against the RTL, scan outputs removed
     - two inputs of one gate swapped
   * - ``rtl-equivalence``
     - every RTL unit that differs from release 2.1 but for the input
       buffer and the top, or the multiply-add where none does, against
       its 2.1 version
     - copies of the multiply-add whose M2 loses the sticky bit or the
       lowest row bit of the aligned addend
   * - ``test-lane``
     - the lane against ``tests/unit/lane/lane_model.py``, near ties of
       the multiply-add among the vectors
     - the same two copies of the multiply-add

Release 2.1
-----------

Release 2.1 keeps 2.0's function, and the bench is locked: the 2.0 bench
and the four files it reads are compared with the locked copies by
sign-off's lock check, which passes. Its RTL changes are the export operand
of the lanes, the clamp decision from the sign and exponent, and the clock
gates of the output staging's entry masks (doc/release.rst). They were run
as follows; none needed a new expected result.

.. list-table::
   :header-rows: 1

   * - change
     - run
   * - export operand and clamp decision (``helike_lane.sv``,
       ``helike_fma.sv``)
     - ``make test-lane``: 229,632 vectors of the lane against
       ``tests/unit/lane/lane_model.py``, NaN, infinities, -0 and values at
       1.0 among them; the bench's twelve runs
   * - mask gates of the output staging (``helike_out.sv``)
     - the bench's twelve runs; coverage reaches every arm of the mask
       flops (reset, grant, export, and the alpha-tested export)
   * - all, on the routed netlist
     - sign-off's gatesim (every run on the synthesized and final netlists)
       and equiv; ``make equivalence`` (EQUIVALENT, spares included)

Sign-off's run r28 gives coverage of 98.71% of lines and 97.92% of
branches (2.0: 98.70% and 97.92%), and catches 27 of 30 and 19 of 20
mutants (2.0: the same). The uncovered places are those of 2.0 below, at
their new line numbers (``helike_lane.sv`` 265 for 240). The survivors
are mutants 6, 7, 20 and 109, as in 2.0, and the reasons below hold: the
packs of 2.1 read the export operand, which holds the FMA result in the
cycle of an export, so mutant 6 stays unreachable for the same reason.

A first coding of the mask gates kept an arm in which the mask flops hold.
Their gate opens only when they load, so no run reaches that arm, and it
cost one branch (97.69%, layout c7 of run r28). The arm was dropped; the
last arm is now the export itself.

Release 3.0
-----------

Release 3.0 keeps 2.1's RTL, bench and programs, and is laid out once for
800 ps. Sign-off runs the locked bench under each configuration at that
configuration's period (design.json at 0.851 ns, design_1250.json at
0.800 ns), on the RTL and on the synthesized and final netlists, and the
power check holds the workload's clock to the mode's SDC. In the whole runs
of run r33 both configurations passed bench (15 of 15 items), gatesim
(24 of 24) and equiv, with coverage of 98.71% of lines and 97.92% of
branches and 27 of 30 and 19 of 20 mutants caught, as in 2.1. The bench
counts the same 3,921 cycles on the workload at both grades, since the
pipeline and every program are unchanged.

In release 3.0 no RTL unit changed, so ``make rtl-equivalence`` proved the
multiply-add alone against its 2.1 version, and the near-tie vectors below
run in ``make test-lane`` in every CI run.

In release 3.1 the input buffer and the top change in function, and seven
other units (the decoder, constants, issue pipeline, output staging,
register file, scheduler and sequencer) only in their assertions. Each of
the seven synthesizes to the same netlist as its 2.1 version, so ``make
rtl-equivalence`` passes them without a search, in 11 s (run r35). A
search was tried first: from their reset the issue pipeline was proved in
2 s and the others in 3 s or less, but the sequencer was left undecided
after 782 s, since no reset sets its program store.

Multiply-add against release 2.1
--------------------------------

The faster grade of release 3.0 may move logic of the multiply-add between
its stage registers. Neither the ports nor the locked bench see such a move,
and the check of the routed netlist against the RTL accepts whatever the RTL
holds. Two checks cover it: a sequential equivalence check of each changed
RTL unit against its 2.1 version (commit 69945fa), and near-tie vectors in
the lane unit test.

RTL against 2.1
~~~~~~~~~~~~~~~

``make rtl-equivalence`` takes the units of ``RTL_EQ_UNITS``. By default
these are the files under ``rtl/`` whose text differs from commit 69945fa,
less ``helike_ib`` and ``helike_sc``, whose function changed on purpose in
release 3.1, or ``helike_fma`` when none is left, so that the check always
runs. The 2.1 tree is taken from the repository's history, and each
version is read in the order of its own ``design.json`` with the unit as
its top. Both versions are synthesized. Where the two netlists are the
same byte for byte, and synthesis reports its proof of each netlist
against the RTL it read, the two RTL versions are equal and no search
runs. Otherwise the current netlist is proved equal to the current RTL and
then to the 2.1 RTL, so that the two RTL versions are equal through it.

Registers are not paired one to one. For the multiply-add the ports
(``result`` and ``result_next``) are compared from the fourth clock on,
from any power-up. It has no reset, and after four clocks every register
holds what the inputs put into it, so equal ports from then on mean the
same function at the same latency. Every other unit is compared from two
clocks of its own reset on.

The check fails, and never skips, where the history lacks commit 69945fa
(a shallow clone), where a library, reference or netlist is missing, and
on any verdict but equivalent, a proof left undecided after its budget of
900 s among them.

``make rtl-equivalence-bad`` plants two faults in copies of the current
``helike_fma.sv``, which ``tests/cases/fma_drop_addend_bit.py`` writes at
run time, and each must end in a difference:

- ``sticky``: M2 receives no sticky bit, so the addend's bits below the
  76-bit row are lost.
- ``row``: the lowest bit of the addend row reads as that of a zero addend
  bit.

Near ties
~~~~~~~~~

The lane unit test ends with 1,849 vectors whose exact sum ``a * b + c``
lies within 1/16 of a unit in the last place of a rounding tie: 712 above,
427 at and 710 below it. Saturate is off, so the result is exported
unclamped.

.. list-table::
   :header-rows: 1

   * - group
     - vectors
     - construction
   * - written out
     - 9
     - fma(1.0, 1.0, 0x33800001) = 0x3F800001 with its neighbours at and
       below the tie, and cases about the ties at 1 - 2^-25,
       1 + 3 * 2^-24 and 1 + 5 * 2^-24
   * - addend far below
     - 864
     - 1.5 times an odd significand puts the product exactly at a tie.
       The addend lies 28 to 90 bits below the product's leading bit, or
       is +0 or -0.
   * - addend just below
     - 696
     - a product on the grid and an addend of half a unit or 1.5 units,
       one step of its own last place above, at or below
   * - cancellation
     - 280
     - the product's low 5, 9, 14 or 20 bits hold a tie pattern, and an
       addend of the other sign takes away its top bits, so that rounding
       drops exactly that pattern

The generator classifies every vector by its own integer arithmetic,
apart from the model's rounding, and stops when a vector is not near a
tie, when a written-out case rounds otherwise, or when the model disagrees.
The expected values in the vector file are the model's.

In this RTL the lowest bit of 0x33800001 lies below the row (alignment 51)
and reaches M2 only through the sticky bit, so it is the ``sticky`` fault
that turns 0x3F800001 into 0x3F800000. The ``row`` fault shows at
alignment 50, where fma(0x3F800001, 1.0, 0x34400001) = 0x3F800003 becomes
0x3F800002.

Figures
~~~~~~~

Measured at commit 6203f99 on four threads, one run at a time.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make test-lane``
     - 231,481 passed, 0 failed (229,632 as before and 1,849 near ties).
       Without the sticky bit 415 vectors fail, without the row bit 63.
       54 s with the three simulator builds.
   * - the two faulty lanes on the vectors without the near-tie group (a
       scratch copy of the vector file, not kept)
     - 73 and 2 of 229,632 fail, so both faults were already caught, the
       row fault by two random vectors alone
   * - the two faulty lanes on the near-tie group alone (scratch copy)
     - 342 and 61 of 1,849 fail. The first failures are
       fma(1.0, 1.0, 0x33800001) giving 0x3F800000 and
       fma(0x3F800001, 1.0, 0x34400001) giving 0x3F800002.
   * - ``make rtl-equivalence``
     - ``helike_fma`` equivalent to the current RTL in 7 s and to the 2.1
       RTL in 8 s, 18 s in all with synthesis
   * - ``make rtl-equivalence-bad``
     - both copies equivalent to their own RTL and different from 2.1,
       first at ``result_next[0]``: without the sticky bit after 6 s,
       without the row bit after 26 s, 55 s in all
   * - ``make rtl-equivalence`` in a clone of depth 1
     - stops before any proof with "commit 69945fa (release 2.1) is not
       in this clone, which may be shallow", and so does the bad target

Both targets are part of ``make ci``.

Once, outside the project, the C library's ``fmaf`` was run on the 1,849
near-tie operands and agreed with the model on every one.

Limits
~~~~~~

- The settled comparison after four clocks fits units without a reset
  and without state that outlives the pipeline, and the comparison from
  the reset did not decide the sequencer. The seven units of 3.1 pass
  because their netlists are the same as 2.1's, which rests on the
  synthesis tool's proof of each netlist and not on a second tool. The
  lane (three clock inputs) was not tried, the top and the input buffer
  are left out, and a change to ``helike_pkg.sv``, which holds no module,
  fails the check until the units that read it are listed in
  ``RTL_EQ_UNITS``.
- We tried a copy of the multiply-add with the final selection of M2
  (negated, incremented or plain sum) moved behind the M2 registers,
  outside the repository. Its netlist was proved equal to the 2.1 RTL in
  650 s of the 900 s budget. The same copy without the row bit was left
  undecided, after 782 s with that budget and after 2,084 s with 2,400 s.
  The target then fails, as it must, but names no difference. A retimed 3.0
  multiply-add may therefore need a larger budget, and a fault inside the
  moved logic may end undecided rather than found.
- The same copies were also run through a scratch miter of the open
  tools, which is not part of the project: Yosys read both versions and
  wrote one AIGER file in which every register starts at 0 and the ports
  are compared from the fourth clock on, and ABC's ``dprove`` took it.
  The retimed copy was proved equal in 0.1 s, and the copies without the
  row bit (retimed or not) and without the sticky bit failed in frame 4
  after 31 s, 32 s and 10 s. A start at 0 stands for any start only
  because the multiply-add is a pipeline without feedback. This is the
  method to turn to if the check above cannot decide release 3.0's
  multiply-add.
- The near-tie results are normal numbers. Ties at the flush boundary
  (results near 2^-126) and at overflow are left to the random groups.

Bench cases of release 2.0
--------------------------

Release 2.0 clamps stage results to [0, 1] (F2), places slots by a
depth-first search after the greedy descent (F3) and counts an expansion as
busy for the decoder's idle rule (V3). The bench's own model follows all
three: a stage result takes saturate by the rule of the plan's "Stage
results", an export keeps it, the fog fold applies only to an unsaturated
result, and the slots come from the search with its step count and a limit
of ``SEARCH_STEPS`` (32). The model run compares its programs with all 430
states of ``tests/cases/programs.txt``, slots and saturate bits included.

The cases sit in the existing runs, so ``design.json`` still lists twelve.
Every group goes through the monitor's model check, and the cases marked
"literal" also compare the result beats with values written in the bench,
so that a fault shared by the RTL and the bench's model still shows.

.. list-table::
   :header-rows: 1

   * - run
     - cases
   * - combine
     - The review's F2 case: ADD(TEXTURE, DIFFUSE) of 0xCC and 0xCC, then
       MODULATE by 0x80, gives 0x80 in every channel, and is killed under
       GREATER with a reference of 0.75 (literal). ADD and ADDSIGNED above
       1 and ADDSIGNED below 0 in stage 0 and in stage 1, for color and
       alpha, DOT3 and INTERPOLATE on the bytes 0x00 and 0xFF and on
       constants outside [0, 1], each under RGBA16F, under GREATER with a
       reference of 1.0 and under LESS with a reference of 0 (42 states).
       The standard program with the fog color at 0.8 and a fog factor of
       0.5 exports 0x86 from TEXTURE1 at 0x40, and a stage 1 ADD clamped to
       1.0 before the fog blend exports 0xE5 (literal).
   * - formats
     - ADDSIGNED in either stage exports exactly 1.0 and +0 in RGBA16F and
       R11G11B10F. FP16 inputs and constants of NaN, both infinities, -0,
       denormals, the largest values and values above 1 and below 0 reach
       saturated exports in every format. A NaN alpha is killed under
       NOTEQUAL 0 and +inf under GREATER 1.0, since both are compared after
       saturate (all literal).
   * - overflow
     - The 12-instruction state that greedy cannot place (REPLACE /
       ADDSIGNED, then INTERPOLATE(TEXTURE, CURRENT, CURRENT alpha), 14
       steps) and the worst case of ``doc/counts.rst`` (24 steps) run and
       match the model.
   * - state
     - The worst-case state is applied to an idle core, and a second state
       packet follows with its header taken 1 to ``w + 3`` cycles after the
       first packet's last word, one cycle further each time, where ``w``
       is the measured time from that word to ``pix_ready`` (104 cycles).
       The second packet's last word must leave ``cfg_out`` in the same
       cycle for every header taken before the end of the expansion, and
       the group sent after it must match the second state.
   * - reset
     - A reset is asserted 0 to ``w + 3`` cycles after the worst-case
       state's last word. ``pix_ready`` must rise as many cycles after the
       reset as with no expansion running (30), and the group after it must
       match the reset state. A state packet is then swept over the reset
       state's own expansion in the same way as in the state run.

Neither the start nor the length of the slot search is seen at the ports,
so the sweeps cover the whole window from the last word to ``pix_ready``
and a few cycles past it. Each sweep checks that the headers were taken in
every cycle of that window.

The lane unit test checks saturated exports as well: 3,072 directed vectors
export NaN, infinities, zeros, denormals, the largest floats and values
around 1.0 and below 0 in every format and component under every alpha
function. The sequencer unit test's own reference expansion follows the
same clamp, fold and search rules.

Figures
~~~~~~~

Measured on the merge of the 2.0 model, lanes and sequencer, with the bench
as committed in the branch that adds these notes.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run signoff/helike_sc.toml --only design,bench -j 4``
     - design 14 of 14 items, bench 15 of 15 items, sustained rate 99.6%,
       ``rtl_simulation_s`` 9.3 s. The state run takes 30,531 cycles and
       the reset run 31,202, against 12,433 and 13,202 before.
   * - ``signoff run signoff/helike_sc.toml --only coverage -j 4``
     - lines 98.70%, branches 97.92%. Among the points not reached are the
       sequencer's overflow on the step limit or an exhausted search
       (``helike_seq.sv`` 434) and the then-arm of ``finished ? SEARCH``
       (``helike_seq.sv`` 395). Mutants were not run.
   * - ``make test-lane``
     - 229,632 passed, 0 failed
   * - ``make test-seq``
     - 2,453 passed, 0 failed, with 430 states of ``programs.txt``
   * - the new cases on release 1.2's RTL (``+test=clamp``,
       ``clamp_formats``, ``search``, ``packet_window`` and
       ``reset_window``, outside sign-off's runs)
     - The F2 case gives 0xCD, the clamped ADDSIGNED gives 0x3E00 and
       0xB800 in RGBA16F, and the searched state is killed. With the
       bench's 1.2 model in place of the new one, which agrees with that
       RTL, 18 of the literal beat comparisons fail in those cases.
   * - the same on release 1.2's RTL with ``+greedy_window``, which sweeps
       the standard state in place of the searched one
     - The packet sweep after the standard state passes, because the
       decoder of 1.2 already holds a second packet in its skid buffer
       until the first one's expansion has ended. The packet sweep over the
       reset state's expansion fails: a packet whose last word arrives 10
       cycles after reset is forwarded after 45 cycles, against 44 for
       one that arrived earlier.
   * - ``signoff run signoff/helike_sc.toml -j 4 --only
       design,bench,coverage,mutants`` with the listed states in the
       overflow run
     - design 14 of 14 items, bench 15 of 15 items, ``rtl_simulation_s``
       16.5 s (the overflow run 55,921 cycles), lines 98.70% (1140 of
       1155), branches 97.92% (423 of 432), mutants 27 of 30 (90%) and 18
       of 20 (90%) with survivors 6, 7, 20, 93 and 109 as before
   * - the 2.0 RTL with the idle rule's sequencer term removed, and with a
       sequencer that ignores a reset during an expansion (copies, not
       kept)
     - The reset run fails on the packet sweep and on the reset sweep
       respectively.

The lane unit test fails 24,154 of its vectors on release 1.2's lane, which
packs and compares the unsaturated result.

Mutants and coverage of the 2.0 RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutants check of main at commit 05d075f left five survivors. We applied
mutants 6, 7, 20 and 93 by hand to a scratch copy of the RTL, outside the
repository, with the RTL's assertions compiled out as in the mutated
netlist. On each copy a scratch test ran every fitting state of
``programs.txt`` (345 states, two groups each) with the alpha reference
changed from state to state. The twelve runs were not repeated on these
copies, and mutant 109 was not run by hand.

.. list-table::
   :header-rows: 1

   * - mutant
     - outcome
   * - 7, ``helike_seq.sv`` 201, ``position[3]`` stuck at 1 in
       ``avoided_row``
     - Not killed (a miss). The drawn comparator is the one of row 14 and
       entry 4 alone, so at position 6 the search reads bit 4 of row 14 in
       place of bit 4 of row 6. Row 14 is not cleared between expansions.
       We ran a copy of the model's search with the RTL's rows over every
       fitting program shape (55,805), with that bit left at 0 and at 1 by
       an earlier state. The mutant never gives an illegal assignment, an
       overflow or another step count. With the bit left at 1 it moves
       entry 6 to another legal slot in 84 shapes of 13 and 14
       instructions, so the results are the same and only issue cycles
       change, which the testbench does not compare. The overflow run now
       sends such a pair (``00040001 002103c5 07003000``, then ``01050001
       00010285 07003004``), and a hand copy of the mutant passes it.
   * - 93, ``helike_seq.sv`` 348, ``emitted_reads[14]`` inverted in the
       row-14 update
     - Killed by the overflow run (sign-off's mutants check at commit
       fe7dbc8: 27 of 30 and 19 of 20). The drawn update is the one of row
       14 and entry 9 alone, so when entry 15 reads entries 9 and 14, entry
       14 can take entry 9's bank. The same copy of the search found 8 such
       shapes of 16 instructions. The listed state ``00440055 02450021
       07003408`` is one, and its groups end in a result mismatch, which
       the testbench reports under the name of the next listed state.
   * - 6, ``helike_pack_fp16.sv`` 10, NaN test inverted
     - No legal input shows it. The mutant swaps NaN and infinity in the
       sign rule only, so only an input with exponent 0xFF and its sign set
       packs differently. The lane packs the FMA result only when the clamp
       leaves it alone, and then it lies in [0, 1]: stage results by the
       plan's rule "Stage results", fog exports because ``t_c``, ``f`` and
       ``FC_c`` do. Clamped NaN and infinities select the packs of 0 and
       1.0. The 345 listed states pass on the mutant.
   * - 20, ``helike_sc.sv`` 384, alpha-test kind bit inverted
     - No legal input shows it. The lanes' alpha pipeline holds only the
       alpha function and reference from the state registers. With the bit
       inverted, each entry loads for every instruction in flight but the
       alpha-tested one, so that export reads the value sampled one cycle before it
       reached stage 3, not in that cycle. The state changes only while the
       core is idle, and every program issues other instructions before its
       alpha export, so the value is already the new one. The 345 listed
       states pass on the mutant. The RTL's assertion on the kind bits
       fires, but the mutated netlist carries none.
   * - 109, ``helike_seq.sv`` 434, overflow on the step limit or an
       exhausted search stuck at 0
     - No legal input shows it. ``doc/counts.rst`` places every legal state
       of 16 instructions or fewer in at most 24 steps, against a limit of
       32, so the search neither reaches the limit nor goes back from entry
       0.

Against release 1.1 (``git diff 9a8ce19 -- rtl/``), two places are newly
uncovered. The others were already uncovered in 1.1 at other line numbers.

.. list-table::
   :header-rows: 1

   * - place
     - reason
   * - ``helike_lane.sv`` 238 to 245, the FP16 and R11G11B10F arms of
       ``select_format``
     - Reached, but not counted. Each arm ends in ``return``, and the
       simulator's line coverage counts no hit for such an arm. A
       small function with a ``return`` in both arms, driven through
       both, also reads zero there. The formats run's literal RGBA16F and
       R11G11B10F exports pass through these arms.
   * - ``helike_seq.sv`` 434 to 438, overflow on the step limit or an
       exhausted search
     - Not reachable from the ports, as for mutant 109.
   * - ``helike_seq.sv`` 395, then-arm of ``finished ? SEARCH`` (1.1: 362)
     - A template step is skipped only among the fog terms, and the last
       step of a program is never one of them.
   * - ``helike_seq.sv`` 459, ``default`` (1.1: 429)
     - The sequencer's clock is gated off in ``DONE``, the only state
       without its own item.
   * - ``helike_seq.sv`` 469 to 471, the failing arms of the assertion
       function ``sources_outside_slot``
     - Taken only on a broken program.
   * - ``helike_cfg.sv`` 220, ``helike_ib.sv`` 98
     - As in 1.1.

Limits of the 2.0 cases
~~~~~~~~~~~~~~~~~~~~~~~

- Every stage result and every fog export now lies in [0, 1], so no
  export reaching the packers or the alpha compare is NaN, infinite,
  negative or above 1. Those paths of the lanes are driven only by the
  lane unit test.
- ``doc/counts.rst`` finds an assignment of slots for every legal state and
  no search longer than 24 steps, so neither a search that goes back from
  the first instruction nor one that reaches ``SEARCH_STEPS`` can be driven
  from the ports. The bench's model has both outcomes, but no run reaches
  them.
- The sweeps send state packets only. A constant packet during an
  expansion is not swept.
- The packet sweep after a state packet cannot tell the 2.0 idle rule from
  1.2's, since 1.2's decoder already waits for its own expansion. Only the
  sweep over the reset state's expansion does.

Bench case of the 1.2 ECO
-------------------------

This section describes the tree of release 1.2 (commit 9a8ce19). In 2.0 the
reserved-index cases are part of the bench's state and reset runs, and
``tests/eco``, the patches and the ECO's configuration left the tree.

Release 1.1 writes a state packet of index 4 to 63 into group ``index mod
4``, so index 4, 8, 16 or 32 overwrites ``STAGE0`` to ``ALPHA_REF`` and
index 5 overwrites the fog registers. The interface notes say that such a
packet writes nothing but is still held, applied and expanded. The locked
bench sends state indices 0 to 3 only. The fix is ``eco/helike_cfg.patch``,
and ``eco/helike_tb.patch`` adds the missing case to a copy of the bench.
``make eco-sources`` applies both to copies of ``rtl/`` and ``tb/`` and
writes the ECO's design description, which sign-off reads through
``signoff/helike_sc_eco1.toml``.

We send state packets of indices 2, 3, 4, 5, 7, 8, 16, 32 and 63, each once
addressed (target 5, the bench's ``cfg_id``) and once broadcast (target 2
with the broadcast bit). Indices 16 and 32 were added after a probe showed
that a fix which ignores bit 4 or bit 5 of the index passed the other seven.
The data words are 0, 0, 0x00FF_00FF and a tag. In group 0 they would set
the alpha function to NEVER and kill every pixel. In group 1 they would give
a fog factor of 0 with a magenta fog color, so every fogged color would
change.

- The state test sends each packet while a group is being received and
  others are in flight, under a state with fog on and the alpha test ALWAYS
  (18 packets).
- The reset test queues each packet during a reset of its own, so that its
  header is taken in the first cycle of ``cfg_in_ready`` high, and sends
  groups behind it. Fog is off after reset, so a group-0 packet then turns
  it on and the next groups show group 1 still at its reset values
  (18 packets, 18 resets).

Every check goes through the ports and the existing monitor and model. The
model already writes nothing for an index above 1.

- The groups accepted after each packet must match the model's unchanged
  state. We wait for at least three of them, with two beats of data.
- All five words of each packet are forwarded in order, the last one only
  once the core was idle (the monitor), and the count of forwarded words
  grows by five per packet.
- The header timing is sampled on the falling edge. A mid-traffic header
  must meet a group being received and groups in flight, and an after-reset
  header must be taken in the cycle in which ``cfg_in_ready`` rises.
- The model's registers must be unchanged after each packet, so that a
  fault of the model cannot hide one of the RTL.
- A failure inside a case carries its name, for example ``in reserved state
  index 4, addressed, mid-traffic``.

The cases live in the state and reset tests, so the twelve runs of
``design.json`` stay as they are and ``flow/eco_design.py`` is unchanged.
These two tests already exercise packets against traffic and the cycles
after reset. The plusarg ``+reserved_first=N`` starts the cases at index N.
Sign-off never passes it, and ``tests/eco`` uses it to show each index
failing on release 1.1.

``tests/eco/Makefile`` runs the state and reset tests of the patched bench
in the four-state simulator. ``rtl`` takes ``RTL_LIST`` (default
``build/helike_sc_eco1/rtl.f``). ``netlist`` takes ``NETLIST`` (default
``build/helike_sc_eco1/final.v``) and reads the kit's cell models under the
RVT names, as the workload runs do. ``bad`` runs the patched bench on
release 1.1's ``rtl/`` and on its routed netlist (``build/helike_sc/final.v``)
from index 4, 5 and 8, and each run must stop on a result mismatch in a
case of that index. From
index 63, which 1.1 sends to the reserved group 3, the same runs must pass.
It also runs the two decode faults of
``tests/cases/eco_cfg_drop_index_bit4.patch`` and
``tests/cases/eco_cfg_drop_index_bit5.patch``, which must stop at index 16
and 32.

Figures
~~~~~~~

The figures below were measured at commit dd336c7.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run signoff/helike_sc_eco1.toml --only design,bench -j 4 --out build/signoff/ecobench``
     - design 14 of 14 items, bench 15 of 15 items. The twelve runs took
       21.0 s together (``rtl_simulation_s``), against 16.9 s for the
       locked bench run the same way before the patch, while other runs
       used the machine. The state run grew from 3,846 to 12,433 cycles
       and the reset run from 1,874 to 13,202.
   * - the same bench on release 1.1's RTL, from a second sources folder
       with only the bench patch and a temporary configuration (not kept)
     - bench 13 of 15 items. The state and reset runs fail, the other ten
       pass.
   * - ``make -C tests/eco rtl``
     - state and reset pass (12,390 and 13,245 cycles)
   * - ``make -C tests/eco netlist NETLIST=build/helike_sc_eco1/synth.v``
     - state and reset pass on the ECO's synthesized netlist
   * - ``make -C tests/eco bad``
     - 12 runs on 1.1's RTL and netlist and 4 runs on the decode faults
       fail where expected, and the 4 runs from index 63 pass
   * - ``signoff run signoff/helike_sc_eco1.toml --only coverage,mutants -j 4 --out build/signoff/ecocov``
     - lines 99.29% (1121 of 1129), branches 98.33% (411 of 418). Mutants
       29 of 30 (one more proved equivalent and one set aside by rule) and
       19 of 20, with the two survivors listed above for release 1.1.

The bench on 1.1's RTL stopped on these lines in sign-off's runs:

.. code-block:: text

   test=state: BENCH FAIL: group 111 result differs from the model (states 35 to 35) in reserved state index 4, addressed, mid-traffic (cycle 6308, 5374000)
   test=reset: BENCH FAIL: group 148 result differs from the model (states 36 to 36) in reserved state index 4, addressed, first cycle after reset (cycle 4591, 3911000)

In ``tests/eco bad`` the RTL and the routed netlist of 1.1 stopped on the
same lines as each other. The four-state simulator draws other random
data than sign-off's Verilator runs, so groups and cycles differ from the
lines above.

.. code-block:: text

   state from 4: BENCH FAIL: group 28 result differs from the model (states 31 to 31) in reserved state index 4, addressed, mid-traffic (cycle 4437, 3780000)
   state from 5: BENCH FAIL: group 28 result differs from the model (states 31 to 31) in reserved state index 5, addressed, mid-traffic (cycle 4542, 3869000)
   state from 8: BENCH FAIL: group 28 result differs from the model (states 31 to 31) in reserved state index 8, addressed, mid-traffic (cycle 4437, 3780000)
   reset from 4: BENCH FAIL: group 24 result differs from the model (states 24 to 24) in reserved state index 4, addressed, first cycle after reset (cycle 2061, 1756000)
   reset from 5: BENCH FAIL: group 33 result differs from the model (states 25 to 25) in reserved state index 5, addressed, first cycle after reset (cycle 2290, 1951000)
   reset from 8: BENCH FAIL: group 24 result differs from the model (states 24 to 24) in reserved state index 8, addressed, first cycle after reset (cycle 2061, 1756000)

Limits of the case
~~~~~~~~~~~~~~~~~~

- The figures above were taken before the ECO's routed netlist existed,
  so ``netlist`` ran on the synthesized one there. On the ECO layout of run
  r17, ``make eco-bench`` passed the state and reset runs on the patched
  RTL and the routed netlist, and sign-off's gate-level runs passed (24 of
  24 items).
- The mutant draw places no mutant on the changed line of
  ``helike_cfg.sv``. The two decode faults in ``tests/cases`` stand in for
  it, and other faults of that line were not tried.
- Indices 2, 3, 7 and 63 land in the reserved groups 2 and 3 on release
  1.1 too, so they cannot tell 1.1 from the fix.
- The monitor stops at the first mismatch, so each run on 1.1 shows one
  index. Indices 16 and 32 were not run on 1.1.
- ``ALPHA_REF`` is not read under ALWAYS, so a fault that wrote only that
  word of a reserved packet would not show. After a reset the fog scale and
  offset are already 0, as in the packet, so only the mid-traffic cases
  would show a fault that wrote those two words alone.
