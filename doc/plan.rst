Helike-SC plan
==============

Helike-SC is one fragment shader core of a handheld GPU's array of eight. It
runs legacy fixed-function combine (two texture stages), linear fog and the
alpha test on eight FP32 lanes, one lane per pixel of a group of eight. It is
hardened as one flat block in ASAP7 at SS, 0.63 V, 100 C, in two speed
grades of one layout: closed at 800 ps (1.25 GHz) from release 3.0, and
signed off at 800 ps and at the specification's 851 ps (1.175 GHz). Groups of eight pixels arrive on a 256-bit input port, run a
program of at most 16 scalar instructions, and leave as packed colors with a
kill mask on a 256-bit result port. Configuration packets pass through every
instance on a 32-bit chain from south to north.

The ports, packets and state registers are specified in the interface notes
(doc/interface.rst). This note gives the units, the instruction set, the
expansion of the state into a program, the number formats, the pipeline, the
clock and reset, and the floorplan with its sizes.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
   * - configuration decoder
     - ``helike_cfg``
     - two-entry skid buffer on ``cfg_in_``, framing, packet gather, apply
       when idle, forwarding register on ``cfg_out_``
   * - sequencer
     - ``helike_seq``
     - expands the state into at most 16 instructions with slots, registers
       and dependencies; the only control-heavy unit
   * - scheduler
     - ``helike_sched``
     - 16 group slots, program counters, scoreboards, round-robin issue,
       output staging grant
   * - input buffer
     - ``helike_ib``
     - pixel port, group framing, four ``fakeregfile_128x64`` sliced by byte
   * - register file
     - ``helike_rf``
     - four banks of two ``fakeram_256x128``
   * - constant memory
     - ``helike_cst``
     - one ``fakeram7_256x32``, 64 vec4 constants
   * - lanes
     - ``helike_lane`` (8)
     - operand select and unpack, denormal flush, fused multiply-add,
       saturate, alpha compare, output conversion
   * - output
     - ``helike_out``
     - staging entries, kill mask, result port
   * - support
     - ``helike_reset_pipe``, ``helike_clock_gate``, SRAM wrappers
     - reset tree, clock gates with a test enable, macro wrappers

The parameter ``LANES`` is 8. The bank timing below needs 8 / ``LANES`` to be
whole, so 4 is the only other value the architecture allows. Only 8 is
implemented, and elaboration fails on any other value.

Instruction set
---------------

Every instruction is one fused multiply-add, executed in all eight lanes at
once, one pixel per lane::

    r = a * b + c

with an optional saturate of ``r`` to [0, 1]. Min and max are used by the
saturate and the compare by the alpha test, both in the write-back stage. An
instruction writes either one register or one output component (an export).
The alpha test and the pack read the result after saturate. The lanes build
the saturate of an export in parallel with the packs and the compare: they
pack and compare the multiply-add result, 0 and 1.0 side by side, and the
clamp decision selects among them, so the clamp adds no logic in series
before the pack.

.. list-table:: Instruction fields
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``slot``
     - 2
     - issue slot; the instruction issues only in a cycle whose count modulo 4
       equals it, and a register result goes to bank ``slot``
   * - ``dst_kind``
     - 2
     - 0 none, 1 register, 2 output component
   * - ``dst_reg``
     - 6
     - register number; its bank is ``dst_reg[1:0]`` and equals ``slot``
   * - ``out_comp``
     - 2
     - exported component: 0 r, 1 g, 2 b, 3 a
   * - ``saturate``
     - 1
     - clamp the result to [0, 1]
   * - ``alpha_test``
     - 1
     - the export of alpha, compared with the alpha reference
   * - ``a``, ``b``, ``c``
     - 3 x 13
     - operand kind (3), negate (1), index (9)
   * - ``deps``
     - 16
     - the earlier instructions of the program whose register results it
       reads

.. list-table:: Operand kinds
   :header-rows: 1

   * - kind
     - code
     - index
     - value
   * - REG
     - 0
     - register number (6)
     - FP32 from the register's bank
   * - UNORM8
     - 1
     - attribute (3), byte (2)
     - one byte of an attribute, n / 255
   * - FP16
     - 2
     - attribute (3), low byte (2, 0 or 2)
     - two bytes of an attribute, FP16 to FP32
   * - CONST
     - 3
     - constant memory row (8)
     - FP32 word, broadcast
   * - SHARED
     - 4
     - select (4)
     - value held in flops, broadcast: 0 +0.0, 1 1.0, 2 0.5, 3 2.0,
       4 fog scale, 5 fog offset, 6 to 8 fog color r, g, b (n / 255);
       other selects give +0.0

Negate flips the sign after unpack. A program holds at most 16 instructions
in flops (the instruction store).

Number formats
--------------

The rules follow the Direct3D 10 and 11 floating-point rules (sections
"32-bit floating-point rules", "16-bit floating-point rules" and "11-bit and
10-bit floating-point rules"), with the choices that the references leave
open settled as below. Results are bit-exact against the reference model.

- Attribute unpack. UNORM8 ``n`` becomes ``n / 255`` rounded to nearest even
  (never a tie, since the binary expansion repeats the byte). FP16 converts
  exactly, denormals included. Any NaN becomes 0x7FC00000.
- Operand flush. After negate, a denormal ``a``, ``b`` or ``c`` becomes zero of
  its sign.
- Fused multiply-add. The exact ``a * b + c`` is rounded once, to nearest
  even. Any NaN input, infinity times zero and infinity minus infinity give
  0x7FC00000, the only NaN that the core makes. Overflow gives infinity. A
  result whose magnitude, rounded to 24 bits with an unbounded exponent, is
  below 2^-126 becomes zero with the sign of the exact result. Exact zero
  sums follow IEEE: ``x + (-x) = +0``, ``(-0) + (-0) = -0``. Because
  ``x * 1 + (-0) = x`` for every flushed ``x``, a move is written with
  ``c = -0``.
- Saturate. NaN, any value with the sign bit set (including -0) and -inf give
  +0; values above 1.0 give 1.0. This is ``min(max(x, +0), 1.0)`` with the
  rule that min and max return the non-NaN operand and ``max(-0, +0) = +0``.
- Alpha compare. ``result FUNC reference``, with the reference flushed, on
  the exported result after saturate. Any compare with a NaN is false, except
  NOTEQUAL, which is true; ALWAYS passes and NEVER fails whatever the
  values. -0 equals +0.
- UNORM8 pack. NaN gives 0. The value is clamped to [0, 1] and ``x * 255`` is
  rounded to nearest even.
- FP16 pack. Round to nearest even, denormals kept, overflow to infinity,
  NaN to 0x7E00, zeros keep their sign.
- R11G11B10F pack. Unsigned floats with a 5-bit exponent and 6-bit (r, g) or
  5-bit (b) mantissa. Round to nearest even, denormals kept, negative values
  and -0 give 0, overflow and +inf give infinity, NaN gives 0x7E0 or 0x3F0.

Expansion
---------

After reset and after each state change, the sequencer expands the state
(doc/interface.rst, state registers) into a program. Results depend only on
the arithmetic that this section lists. Slots, registers and moves change
timing, never values.

Effective state
~~~~~~~~~~~~~~~

- Stage ops are 0 DISABLE, 1 REPLACE, 2 MODULATE, 3 ADD, 4 ADDSIGNED,
  5 INTERPOLATE, 6 DOT3. Code 7 is read as DISABLE.
- Stage 0 with color op DISABLE runs as REPLACE(DIFFUSE) for color and alpha,
  and stage 1 is then skipped.
- Stage 1 with color op DISABLE is skipped.
- An alpha op of DISABLE or DOT3 in an enabled stage runs as REPLACE(CURRENT).
- With color op DOT3, the stage's alpha is the dot product and its alpha op is
  not used.

Arguments are 0 TEXTURE (TEXTURE0 in stage 0, TEXTURE1 in stage 1), 1 DIFFUSE,
2 CURRENT (DIFFUSE in stage 0, the result of stage 0 in stage 1) and
3 CONSTANT (constant ``k`` of the stage, component by component). The
interpolation factor F is the alpha of TEXTURE, DIFFUSE, CURRENT or CONSTANT.
An RGBA8 input ``X`` at attribute ``k`` has component ``c`` in byte ``c`` of
attribute ``k``. An FP16 input has r and g in attribute ``k`` (bytes 0-1 and
2-3) and b and a in attribute ``k + 1`` (modulo 8). The fog coordinate is
component r of the fog input.

Templates
~~~~~~~~~

For one stage, the instructions of r, g and b (color op) come first in that
order, then a (alpha op). The instructions of one component stay together
(``x_r``, ``R_r``, ``x_g``, ``R_g`` and so on), and DOT3 runs ``u_r``, ``u_g``,
``u_b``, ``v_r``, ``v_g``, ``v_b``, ``p``, ``q``, ``R``. ``A1``, ``A2`` and ``F``
are the arguments of the component. In stage 1 after a DOT3 stage 0,
CURRENT is R for every component.

.. list-table::
   :header-rows: 1

   * - op
     - instructions for one component
   * - REPLACE
     - ``R = A1 * 1 + (-0)``
   * - MODULATE
     - ``R = A1 * A2 + (-0)``
   * - ADD
     - ``R = A1 * 1 + A2``
   * - ADDSIGNED
     - ``x = A1 * 1 + A2``, ``R = x * 1 + (-0.5)``
   * - INTERPOLATE
     - ``x = A1 * 1 + (-A2)``, ``R = x * F + A2``
   * - DOT3 (color only, once)
     - ``u_r, u_g, u_b = A1.c * 2 + (-1)``, ``v_r, v_g, v_b = A2.c * 2 + (-1)``,
       ``p = u_r * v_r + (-0)``, ``q = u_g * v_g + p``,
       ``R = sat(u_b * v_b + q)``; R serves r, g, b and a

Stage results
~~~~~~~~~~~~~

Every stage result ``R`` is in [0, 1] when the next stage, the fog blend,
the alpha test or the pack reads it, per component, as legacy fixed-function
combine defines it. ``R`` carries ``saturate`` only where it can leave
[0, 1]:

- ADD and ADDSIGNED always saturate ``R``; DOT3 already does.
- REPLACE, MODULATE and INTERPOLATE saturate ``R`` when any argument that
  the op reads (``A1``; ``A1`` and ``A2``; ``A1``, ``A2`` and ``F``) is an
  FP16 input or CONSTANT.
- Otherwise every argument is an RGBA8 input or CURRENT of stage 1, which is
  a stage result and so already in [0, 1]. A product of two such values, and
  the interpolation ``A2 + F * (A1 - A2)`` with its one extra rounding, stay
  in [0, 1] after rounding, and ``R`` takes no saturate.

Saturate keeps its defined values (section "Number formats"). The
intermediate ``x`` of ADDSIGNED and INTERPOLATE, the moves and the DOT3
terms are never saturated. Because REPLACE and MODULATE on RGBA8 inputs keep
no saturate, the fog fold below still applies to them, and the standard
program stays at 12 instructions.

The clamp has a cost in length. With fog, a last stage of REPLACE or
MODULATE that reads an FP16 input or CONSTANT now saturates, so it can no
longer take the fog color as its addend, and three subtractions follow it.
Such a state is three instructions longer than in release 1.2, and one that
then needs more than 16 is an overflow. For example, ADDSIGNED(TEXTURE,
DIFFUSE) in stage 0 and MODULATE(TEXTURE, CONSTANT) in stage 1 with fog
(``STAGE0`` 0x0044_0044, ``STAGE1`` 0x0082_00C2, ``CONTROL`` 0x0410_3210) took
16 instructions and now takes 19. doc/counts.rst counts the states whose
length changes. We accept the cost, because the unclamped result is wrong
for these states, and a fold of the clamped result would need an operation
that the lanes do not have.

Program
~~~~~~~

The last stage is stage 1 when it runs, else stage 0. The program is, in
order:

1. Stage 0, then stage 1, with every result in a register, except as below.
2. Without fog, the last instruction of each component of the last stage is
   an export of that component instead. With DOT3 in the last stage, R stays
   in a register and four exports ``E_c = R * 1 + (-0)`` follow (r, g, b, a).
3. With fog, the last stage's alpha is exported as in item 2 (a DOT3 stage
   exports it by a move right after the stage). For r, g and b, a last
   instruction of the form ``A * B + (-0)`` without saturate (REPLACE,
   MODULATE on RGBA8 inputs or CURRENT) takes ``-FC_c`` as its addend and
   gives ``t_c``. Every other component gets ``t_c = R_c * 1 + (-FC_c)``,
   appended in r, g, b order. Then ``f = sat(FOG * FOG_SCALE + FOG_OFFSET)``
   and the exports ``E_c = t_c * f + FC_c`` for r, g and b. ``FC`` is the fog
   color. The fog exports take no saturate, since ``t_c`` comes from a value
   in [0, 1] and ``f`` and ``FC_c`` lie in [0, 1].
4. The alpha export carries the alpha test for every function (ALWAYS
   passes, NEVER kills). An export that is a stage result keeps that
   result's saturate, and the alpha test compares the saturated value.
5. The ``t_c`` subtractions come after the last stage, and after a DOT3
   stage's alpha export, and before ``f``. Folding also applies to the
   REPLACE(DIFFUSE) that a disabled stage 0 runs as, when it carries no
   saturate (an RGBA8 DIFFUSE).

An export has ``dst_reg`` 0, counts in no bank and has no partners.

The standard workload (two modulate stages, linear fog, alpha test, RGBA8)
gives 12 instructions:

.. list-table::
   :header-rows: 1

   * - #
     - instruction
     - slot
     - destination
   * - 0 to 3
     - ``s_c = TEXTURE0.c * DIFFUSE.c + (-0)``, c = r, g, b, a
     - 0, 1, 2, 3
     - r0, r1, r2, r3
   * - 4 to 6
     - ``t_c = TEXTURE1.c * s_c + (-FC_c)``, c = r, g, b
     - 1, 2, 3
     - r5, r6, r7
   * - 7
     - ``TEXTURE1.a * s_a + (-0)``, alpha test
     - 0
     - export a
   * - 8
     - ``f = sat(FOG * FOG_SCALE + FOG_OFFSET)``
     - 0
     - r4
   * - 9 to 11
     - ``E_c = t_c * f + FC_c``, c = r, g, b
     - 2, 3, 1
     - export r, g, b

Operand resources and moves
~~~~~~~~~~~~~~~~~~~~~~~~~~~

One instruction may read up to three registers in three different banks, one
row of each input buffer macro, and one constant row. Operands are checked in
the order a, b, c. An UNORM8 operand of byte ``j`` of attribute ``k`` needs
macro ``(j + k) mod 4`` at row ``group * 8 + k``; an FP16 operand needs that
macro and the next one. An operand that needs a macro already taken by an
earlier operand of the same instruction for another attribute, or a second
constant row, is loaded first by a move ``m = X * 1 + (-0)`` inserted just
before the instruction, and read from the register ``m`` (keeping its negate).
Two operands of the same attribute read the same row of every macro, and
the same constant row serves two operands, so neither needs a move. A moved
operand takes no macro or constant row. Moves are inserted in a, b, c order;
no template needs more than one.

Slots and registers
~~~~~~~~~~~~~~~~~~~

The slots are chosen once the program and its moves are complete. For
instruction ``i``, with the slots of instructions ``0`` to ``i - 1`` chosen:

- ``S`` is the set of banks of the registers that the instruction reads.
- For an instruction that writes a register, ``P`` is the set of banks of
  earlier results (moves included) that a later instruction reads together
  with this one. A register read twice by one instruction counts once.
- The candidates are ``n, n + 1, n + 2, n + 3`` (modulo 4) in that order,
  without those in ``S`` and ``P``, where ``n`` is one more than the previous
  instruction's slot, and 0 for the first instruction.

``S`` and ``P`` depend only on the slots of earlier instructions. The
sequencer runs a depth-first search over the instructions in program order,
one step a cycle. A step either gives instruction ``i`` its next untried
candidate and moves on to ``i + 1``, or, when ``i`` has no candidate left,
goes back to ``i - 1``, which then tries its next one. The search ends:

- when the last instruction has a slot, and the program is stored;
- when it goes back from the first instruction, since then no assignment
  exists (a slot overflow);
- after ``SEARCH_STEPS`` steps, also a slot overflow.

The first descent gives every instruction its first candidate, which is the
greedy allocation of releases 1.0 to 1.2, so every state that greedy places
keeps exactly its program and takes one step an instruction. The search
only goes on where greedy finds no slot. ``SEARCH_STEPS`` is the model's
worst case over every enumerated state that has an assignment, with a
margin (section "Instruction counts"), so the limit ends no search that
would succeed. A register result then gets register ``4 * w + slot``, where
``w`` counts the earlier register results in the same bank. Registers are
never reused within a program.

A state whose program would need more than 16 instructions, or for which no
assignment of slots exists, is an overflow. Every group then runs no
instruction and leaves with ``res_kill = 8'hFF`` and zero data (two beats
for RGBA16F), until the state changes. The reference model lists the
instruction count of every legal state (section "Instruction counts").

The expansion, templates and search together, counts as busy for the
decoder's idle rule and holds pixel input, so no state packet is applied
while a program is built from the registers (doc/interface.rst, "Framing and
forwarding"). A reset during an expansion abandons it, and the reset state is
expanded from the start.

Instruction counts
~~~~~~~~~~~~~~~~~~

The reference model enumerates every state that can change the program and
writes the counts to doc/counts.rst, with the number of states placed by the
greedy first descent, placed only by the search, and with no assignment at
all, and the search's worst-case step count. The model asserts, for every
enumerated program shape, that the search's result equals greedy's wherever
greedy succeeds, and proves a slot overflow by exhausting the search.

Of 229,027,624,788 enumerated states, 140,986,227,606 need more than 16
instructions. Greedy places 87,436,155,030 of the rest and the search the
other 605,242,152, among them the 12-instruction state REPLACE / ADDSIGNED
in stage 0 with INTERPOLATE(TEXTURE, CURRENT, CURRENT alpha) in stage 1,
which releases 1.0 to 1.2 killed. Every state of 16 instructions or fewer
has an assignment. The search takes at most 24 steps, and ``SEARCH_STEPS``
is 32, a margin of 8 steps. DOT3 with fog never fits, and DOT3 without fog
fits only in stage 0. Because a REPLACE or MODULATE last stage on an FP16
input or CONSTANT now saturates, with fog it appends the ``t_c``
subtractions: 12,394,699,002 states need three instructions more than in
release 1.2, and 4,436,876,120 of them no longer fit (doc/counts.rst).

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - IS
     - 0
     - pick a ready group, read the instruction store
   * - RA
     - 1
     - register, attribute and constant addresses into the macros
   * - RD
     - 2
     - macro read (218 ps clock-to-output), captured in flops at the macros
   * - OP
     - 3
     - operand select, unpack, negate, denormal flush
   * - M1 to M4
     - 4 to 7
     - fused multiply-add
   * - WB
     - 8
     - saturate, alpha compare, output conversion
   * - WR
     - 9
     - register write into bank ``slot``, or staging write

A bank is read in cycle 1 and written in cycle 9, so ``d = 8``. The
instruction that writes back in a cycle was issued 8 cycles before the one
that reads, in the same slot, and an instruction never reads the bank of its
own slot, so a cycle's reads and its write-back never share a bank. A
dependent instruction issues 9 or more cycles after its producer. The
execution pipeline never stalls; issue waits for the slot, the scoreboard, a
staging entry (exports only) and a complete group.

Clock, reset and modes
----------------------

There is one clock, ``clk``, at 851 ps or 800 ps in ``func`` (``scan_en`` =
0), by speed grade, and at 10 ns in ``shift`` (``scan_en`` = 1). ``rst_n`` is registered at the pin and
spread by a pipelined tree. The edges at which the ports enter and leave
reset are given in Helike-SC interface, "Reset". Every control
flop has a synchronous reset. The datapath, the macros and the instruction
store have none. Scan uses muxed scan flops in 16 chains of equal length,
inserted and stitched by the flow. Clock gates carry
a test enable tied to ``scan_en``, and macro enables are held off while
``scan_en`` is high.

Floorplan
---------

The block is one flat level, 1.6 times as tall as it is wide. Its area is the
standard-cell area plus the macro area with a 2 um halo all round, over the
starting utilization of 64%:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells after synthesis (r01)
     - 11,563 um2
   * - 13 macros, bare
     - 12,711 um2
   * - 13 macros with 2 um halos
     - 17,014 um2
   * - die, (11,563 + 17,014) / 0.64 at 1.6:1
     - 3094 sites by 990 rows, 167.076 x 267.300 um (44,660 um2)

The outline was frozen with the RTL at these figures (see "RTL freeze").

- The four input buffer macros stand in a row at the west end of a
  horizontal spine at mid-height, beside the pixel pins, with the constant
  memory east of them. The decoder, sequencer, scheduler and reset tree
  are placed in the spine.
- The register file A macros (lanes 0 to 3) stand in a row in the south
  half and the B macros (lanes 4 to 7) in the north half, in back-to-back
  pairs: banks 0 and 2 face west (R0), banks 1 and 3 face east (MY). Each
  pin edge faces a channel of rows at least 20 um wide for capture flops and
  hold buffers, since narrower rows beside a macro get no tap cell.
- The lanes fill the rows round the macro rows, lanes 0 to 3 south and 4 to
  7 north, and the output staging sits toward the east edge.
- Pixel pins are on the west edge, centred on the spine. Result pins are on
  the east edge, pixels 0 to 3 in the south half. Chain inputs are on the
  south edge and chain outputs on the north edge, each pair at the same x.
  ``clk``, ``rst_n``, ``scan_en`` and ``cfg_id`` are at the middle of the
  west edge.
- Signals use M2 to M7; M8 and M9 carry power only.

Spare cells
~~~~~~~~~~~

From release 2.0 the block carries spare gates for metal-only fixes. They
are added after placement, once the design's cells have their places, in a
regular pattern over the standard-cell area: about one cluster per
20 x 20 um, with more in the spine, where the control logic that late fixes
usually touch sits. A cluster holds a few NAND2, NOR2, INV, AOI22 and MUX2
cells, a buffer and one scan-capable flop. Inputs are tied through tie cells
and outputs are open. The spares are fixed in place and kept out of every
repair step, and they make up about 1.5% of the cells.

Every spare instance name begins with ``spare_``. A spare flop has its clock
pin tied and sits on no scan chain, so it adds no clock load and changes
neither insertion nor skew. Spare flops are the only flops outside the clock
tree and the chains, and the clock check and the floorplan and scan check
skip instances with the prefix for that reason. The equivalence check and
sign-off see the spares as unobservable logic. Utilization and power are
given with and without them, and the cell count that the size limit bounds
includes them. Their count by type and region is in the integration notes
and the hand-off manifest.

Power grid
~~~~~~~~~~

M1 and M2 rails under every row feed M5 straps every 5.4 um, M6 every
10.8 um and M7 every 10.8 um, and an M8 and M9 mesh at 10.8 um whose M9
straps are the supply pins. M5 straps every 2.16 um cross the macros' M4
supply bars. The static drop is held to 3% per rail with 1.5 mW in each
register file macro and 0.8 mW in each other macro. The first grid, with
M7 at 21.6 um and M8 and M9 at 43.2 um, dropped 8.8% at the input buffer
macros; the present one drops 2.04% on VDD and 1.66% on VSS (runs r03 and
r08).

Clock and timing budget
-----------------------

A stage has 800 ps at the faster grade, less 25 ps of setup uncertainty,
about 94 ps of clock to output of a scan flop with derate, 32 ps of setup, up
to 39 ps of skew (the tree's target) and about 28 ps of clock-path derate.
With 5% derate on the rest, about 550 ps remain for logic and wire (about
600 ps at 851 ps). Port budgets are absolute, so at 800 ps every path from
or to a port keeps 51 ps less inside the block. The constraints take the
period from ``CLOCK_PERIOD_PS``, with one body for both grades. Until the
clock tree is built, they add the tree's skew target of 39 ps to the setup
uncertainty (64 ps), so placed slack already counts it; 2.x carried the
60 ps limit there, which at 800 ps drew repairs that the routed tree did not
need (run r32). The layout flow times ``scan_en`` as data, over the whole
periods within the 10 ns shift period, so that it gets a buffer tree and
hold repair; sign-off holds it low in ``func``.

The clock tree is built from the west-edge pin to every flop and to the 17
macro clock pins (each input buffer macro has a read and a write clock). The
macro clock pins are taken off the net while the tree is built and then
hung on leaf buffers of the flops' tree, so that they see the same insertion
delay as the flops. From release 2.0 every macro clock pin has its leaf
buffer within about 10 um of the pin, fed from the branch of its own half
(from 2.1 also from a net across the spine, and the two clocks of an input
buffer macro share one leaf buffer). The register file's clock gates stay
where placement puts them: held beside those buffers they made the skew
82.7 ps (run r20). From release 2.1 the tree's leaves aim at 45 ps of slew
at SS. In release
1.1 the B macros took their clock from taps 95 to 142 um away, and the skew
at SS rose from 39.0 ps to 51.1 ps. The insertion delay is at most 380 ps at
SS, and the skew at most 60 ps. Our own target from 2.0 on is a skew at SS
no worse than release 1.0's 39.0 ps, and from 3.1 the tree builder is
bounded at that target (``skew_target`` in flow/settings_back.tcl), which is
what the constraints price before the tree. checks/clock_insertion.tcl
measures insertion and skew at every flop and macro clock pin and fails
above the target at SS. Hold is met at FF with 8 ps of uncertainty.

Hold repair adds one delay cell or more wherever the data arrive too early.
Most of that need came from scan links between flops on different leaves:
the two clock paths part at the leaf, and the 5% early and late derates of
the two branches then count against hold, while inside one leaf the common
path cancels them. After the tree is built each chain therefore keeps the
flops that placement gave it and is stitched again leaf by leaf, which
leaves about 1,400 links between leaves in 16,866. Hold is repaired once the
clock wires have a global route, and again after extraction, each time to a
10 ps margin, with the platform's delay cells allowed for it. The macro
inputs (50 ps hold) and the ports (0 ps minimum delay) still need about one
delay cell each (run r08).

RTL freeze
----------

The RTL is frozen at the state that runs r02 and r03 routed (the RTL of
commit 7d598ee, unchanged since). At the freeze we measured:

- standard cells after synthesis: 80,598 cells, 11,563 um2 (16,882 flops);
- 13 macros with their 2 um halos: 17,014 um2;
- outline at 64% and 1.6:1: 167.076 um wide and 267.300 um tall, a die area
  of 44,660 um2.

``flow/settings.tcl`` holds the outline as 3094 sites by 990 rows, so that
later netlists no longer move it. From here on, an RTL change needs a reason
from a report, a review finding or a failing test, and its commit names that
reason.

Changes since the freeze:

- Review finding I2 (commit fdb0626): the lanes pack and alpha test the
  unsaturated result and no longer hold compares against a saturated 0 and
  1, and the sequencer asserts that no export saturates. Synthesis then gave
  80,559 cells (11,537 um2 by the floorplan check, 63.93% with halos in the
  frozen outline).
- Review finding P2 (commits a77b6c8 to b94ca94): the holding registers of
  the sequencer, scheduler, issue pipeline, register file and constant read
  captures, input buffer and configuration decoder are clocked through the
  scan-aware clock gate on their existing load conditions, and the lanes'
  export and alpha-test registers through gates on their stage's kind, under
  the two half-array gates. That adds 65 gates (100 in all) and puts 6,171
  more flops behind gates; 13 flops carry the instruction kind from issue to
  cycle 8, and nine hold read enables for a cycle. Synthesis then gave 80,045
  cells (11,494 um2 by the floorplan check, 63.83% with halos in the frozen
  outline). The gated pipelines and gather registers are packed arrays, so
  that sign-off's RTL reader maps them to flops (run r13). With the read
  captures gated, the macro clock pins are tapped by arrival as well as
  distance (``flow/cts.tcl``, runs r12 and r13).
- Release 2.0, a new base release from synthesis on, in the same outline.
  The decoder carries the fix of F1 in its RTL: a state packet with an
  index of 4 to 63 writes nothing, and the expansion still follows. Stage
  results are clamped to [0, 1] (review finding F2, section "Stage
  results"), which puts saturate back on exports that are stage results and
  so reverses the I2 change for a functional reason. The lanes build that
  saturate in the parallel form of release 1.0. The slot allocation
  searches where greedy finds no slot (F3, section "Slots and registers"),
  spare cells are added after placement (E1, section "Spare cells"), and
  every macro clock pin gets a leaf buffer beside it (R2, section "Clock and
  timing budget").
- Review finding F1 (release 1.2): the RTL of release 1.1 stays as it is,
  and the fix is a functional ECO. ``eco/helike_cfg.patch`` makes a state
  write depend on ``packet_index[5:2]`` being zero, and make applies it to a
  copy of the RTL. On the routed database of 1.1 the same change is three
  gates in filler sites (``flow/functional_eco.tcl``): an AND5 of the write
  term with the complemented index bits feeds the state registers' clock
  gate and the group 1 selects, and its inverse is ORed into the group 0
  select. The decoder's own next state keeps the unpatched term, since the
  expansion still follows a reserved index. The ECO is proved against the
  patched RTL and signed off under ``signoff/helike_sc_eco1.toml`` (runs
  r16 and r17).
