Helike-SC interface
===================

This note specifies what is seen at the ports of ``helike_sc``: the signals,
the transfers, the configuration packets, the state registers, and the
outcome wherever two requests meet on one resource. The arithmetic and the
expansion of the state into a program are in the plan (doc/plan.rst).

Ports
-----

Every valid/ready port follows the usual rule: a transfer happens in a cycle
in which valid and ready are both high. A source holds valid and its data
until the transfer, as the block does on ``res_`` and ``cfg_out_``. A ready
that the block drives comes from a flop. A ready that the block receives
goes straight to the load enable of its output register, so two abutted
instances agree on every transfer. All ports are synchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - west, middle
     - the one clock
   * - ``rst_n``
     - in
     - 1
     - west, middle
     - synchronous reset, active low
   * - ``scan_en``
     - in
     - 1
     - west, middle
     - scan shift enable
   * - ``cfg_id``
     - in
     - 3
     - west, middle
     - instance number, a static strap
   * - ``pix_valid``, ``pix_ready``
     - in, out
     - 1, 1
     - west
     - pixel input handshake
   * - ``pix_first``
     - in
     - 1
     - west
     - beat 0 of a group
   * - ``pix_last``
     - in
     - 1
     - west
     - beat 7 of a group
   * - ``pix_mask``
     - in
     - 8
     - west
     - coverage of pixels 0 to 7, taken with the ``pix_first`` beat
   * - ``pix_data``
     - in
     - 256
     - west
     - attribute ``k`` of all pixels in beat ``k``, pixel ``p`` in
       ``[32p+31:32p]``
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - east
     - result handshake
   * - ``res_last``
     - out
     - 1
     - east
     - last beat of a group
   * - ``res_kill``
     - out
     - 8
     - east
     - pixel not covered or failed the alpha test
   * - ``res_data``
     - out
     - 256
     - east
     - pixel ``p`` in ``[32p+31:32p]``; pixels 0 to 3 on the south half
   * - ``cfg_in_valid``, ``cfg_in_ready``
     - in, out
     - 1, 1
     - south
     - configuration chain in
   * - ``cfg_in_first``, ``cfg_in_data``
     - in
     - 1, 32
     - south
     - start of packet, word
   * - ``cfg_out_valid``, ``cfg_out_ready``
     - out, in
     - 1, 1
     - north
     - configuration chain out, each bit at the x of its ``cfg_in_`` twin
   * - ``cfg_out_first``, ``cfg_out_data``
     - out
     - 1, 32
     - north
     - start of packet, word
   * - ``scan_in``
     - in
     - 16
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - north
     - scan chain outputs, ``scan_out[k]`` at the x of ``scan_in[k]``

``cfg_in_first`` and ``cfg_in_data`` go straight into the skid buffer's
flops. ``cfg_in_valid`` forms the push term, which sets the skid buffer's
count and write pointer, the next value of ``cfg_in_ready`` and the enables
of the two entry clock gates. ``cfg_out_valid``, ``cfg_out_first``,
``cfg_out_data`` and ``cfg_in_ready`` come straight from flops. The scan
outputs are tied low in the RTL and driven by the chains that the flow
stitches. In the laid-out block each ``scan_out[k]`` shows the last flop of
its chain in every mode. That flop holds datapath state with no reset, so
``scan_out`` is unknown after reset until the chain is shifted, and a
neighbor must read it only in shift mode.

Pixel input
-----------

A group is eight beats, attributes 0 to 7 in order. The first beat carries
``pix_first`` and the coverage mask, the eighth carries ``pix_last``.

- A beat with ``pix_first`` starts a group. If a group was partly received, it
  is dropped and its slot is reused.
- A beat without ``pix_first`` that arrives outside a group is accepted and
  dropped. This is how the port finds the next group boundary after a reset.
- A group ends with the beat that carries ``pix_last``. Beats after the eighth
  and before ``pix_last`` are dropped. A group that ends early is run with the
  attributes it did not receive left as whatever the buffer held. It still
  leaves one result in its place, with its format's beats and its uncovered
  pixels killed. Its other data and kill bits are not specified. Later groups
  are unaffected.
- ``pix_ready`` is high when a group slot is free or a group is being
  received, the sequencer has a program, no packet is waiting to be applied
  at a group boundary, and the logic is out of reset. A group's slot becomes
  free at the edge at which its last instruction writes back, before its
  results leave, and a ``pix_ready`` that was low for want of a slot rises
  at the next edge.

Result output
-------------

Groups leave in the order in which their first beats were accepted.
``res_kill`` and ``res_last`` are valid with every beat. A killed pixel has
zero data.

.. list-table::
   :header-rows: 1

   * - format (state)
     - beats
     - pixel ``p`` in ``res_data[32p+31:32p]``
   * - 0 RGBA8 UNORM
     - 1
     - a [31:24], b [23:16], g [15:8], r [7:0]
   * - 1 RGBA16F
     - 2
     - beat 0: g [31:16], r [15:0]; beat 1: a [31:16], b [15:0]
   * - 2 R11G11B10F
     - 1
     - b [31:22], g [21:11], r [10:0]
   * - 3
     - 1
     - as RGBA8 UNORM

Configuration packets
---------------------

A packet is exactly five words: a header with ``cfg_in_first`` set, then four
data words.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:29
     - ``target``
     - instance number compared with ``cfg_id``
   * - 28
     - ``broadcast``
     - every instance applies the packet
   * - 27:24
     - ``kind``
     - 1 state group, 2 constant; other kinds are forwarded at once and
       never held or applied
   * - 21:16
     - ``index``
     - state group (0 to 3) or constant number (0 to 63)
   * - 23:22, 15:0
     -
     - zero, ignored

A state packet writes state registers ``4 * index`` to ``4 * index + 3``. A
constant packet writes the four components of constant ``index`` (rows
``4 * index`` to ``4 * index + 3`` of the constant memory, x first). The implemented state
registers lie in groups 0 and 1: index 0 writes ``STAGE0``, ``STAGE1``,
``CONTROL`` and ``ALPHA_REF``, and index 1 writes ``FOG_SCALE``,
``FOG_OFFSET`` and ``FOG_COLOR`` (its fourth word, register 7, is reserved).
Indices 2 to 63 are reserved: 2 and 3 address registers 8 to 15, which are
reserved and whose values are ignored, and 4 to 63 reach no register and
write nothing. A state packet with a reserved index is still held and
applied like any other, so the sequencer expands the unchanged state again.
Bits that the register tables do not name are ignored.

Framing and forwarding
~~~~~~~~~~~~~~~~~~~~~~

- Words pass through a two-entry skid buffer and a forwarding register to
  ``cfg_out_``. Every word of a packet is forwarded unchanged.
- After reset the decoder is out of frame. It drops, and does not forward,
  every word until one with ``cfg_in_first``. Words after the fifth of a
  packet and before the next start are dropped and not forwarded either.
- A start before the fifth word cuts the packet short. The words gathered are
  discarded and nothing is applied.
- A packet addressed to this instance (``target`` equal to ``cfg_id``, or
  ``broadcast``) is gathered in flops and applied only after its fifth word
  has arrived. The fifth word is forwarded only after the packet has been
  applied, so a packet's last word leaves the north end of the array only
  when every instance on the way has applied it.
- Applying waits until the core is idle: no group resident or being received,
  nothing in the pipeline, no staging entry in use, the result register
  empty and no expansion running. While a packet waits to be applied,
  ``pix_ready`` falls at the next group boundary (never between ``pix_first``
  and ``pix_last``) and stays low until the new program has been expanded.
  With ``cfg_out_ready`` high and no other word in the skid buffer, a
  packet's fifth word taken at edge T makes ``pix_ready`` low after edge
  T + 2 when no group is being received. A group whose first beat is taken
  at edge T + 2 or earlier runs on the old state.
- A state packet is applied in one cycle, and the sequencer then expands the
  new state before ``pix_ready`` rises again. The expansion takes at most 119
  cycles, counted from the cycle after the sequencer is started, which is the
  cycle after the packet is applied. One cycle decodes the state. The
  templates take four cycles an instruction and one a move, and two for each
  of the at most three fog subtractions that a fold skips. The slot search
  takes one step a cycle, at most ``SEARCH_STEPS`` (32) steps (plan, section
  "Slots and registers"), and the registers are then numbered at one entry a
  cycle. With at most 16 entries, templates and numbering take at most 80
  cycles, so the bound is 1 + 80 + 6 + 32, and an assertion in the sequencer
  checks it. In the sequencer's unit test (``make test-seq``, seed 1) the
  longest expansion is 103 cycles (16 instructions placed by greedy, three
  skipped subtractions), and the state with the longest search, 24 steps,
  expands in 96. While it runs, ``pix_ready`` is low, ``res_valid`` is low
  because the core was idle, the packet's fifth word waits in the decoder's
  gather flops, and ``cfg_in_ready`` falls once the skid buffer holds two
  words. A constant packet writes its four rows in four cycles and starts no
  expansion, since programs read constants at run time, so ``pix_ready`` can
  rise again once the fourth row is written.
- The first four words of a held packet are forwarded while it waits.
- Between two packets no packet waits, so ``pix_ready`` can rise and a group
  can start while the next packet's words pass the decoder. That packet then
  waits until the core is idle again.

State registers
---------------

.. list-table::
   :header-rows: 1

   * - register
     - group
     - reset
     - fields
   * - 0 ``STAGE0``
     - 0
     - 0x0011_0011
     - see below
   * - 1 ``STAGE1``
     - 0
     - 0
     - see below
   * - 2 ``CONTROL``
     - 0
     - 0x0700_3210
     - see below
   * - 3 ``ALPHA_REF``
     - 0
     - 0
     - FP32 alpha reference
   * - 4 ``FOG_SCALE``
     - 1
     - 0
     - FP32
   * - 5 ``FOG_OFFSET``
     - 1
     - 0
     - FP32
   * - 6 ``FOG_COLOR``
     - 1
     - 0
     - RGBA8 UNORM, r in [7:0], g [15:8], b [23:16]; alpha unused
   * - 7 to 15
     - 1 to 3
     - 0
     - reserved; written values are ignored

.. list-table:: STAGE0 and STAGE1
   :header-rows: 1

   * - bits
     - field
   * - 2:0
     - color op (0 DISABLE, 1 REPLACE, 2 MODULATE, 3 ADD, 4 ADDSIGNED,
       5 INTERPOLATE, 6 DOT3, 7 as DISABLE)
   * - 5:4
     - color arg1 (0 TEXTURE, 1 DIFFUSE, 2 CURRENT, 3 CONSTANT)
   * - 7:6
     - color arg2
   * - 9:8
     - color factor, the alpha of (0 TEXTURE, 1 DIFFUSE, 2 CURRENT,
       3 CONSTANT), INTERPOLATE only
   * - 18:16
     - alpha op
   * - 21:20
     - alpha arg1
   * - 23:22
     - alpha arg2
   * - 25:24
     - alpha factor
   * - 31:26
     - constant number ``k`` of the stage

The reset value of ``STAGE0`` is REPLACE(DIFFUSE) for color and alpha.

.. list-table:: CONTROL
   :header-rows: 1

   * - bits
     - field
   * - 2:0, 3
     - TEXTURE0 attribute, format (0 RGBA8 UNORM, 1 FP16)
   * - 6:4, 7
     - DIFFUSE attribute, format
   * - 10:8, 11
     - TEXTURE1 attribute, format
   * - 14:12, 15
     - fog coordinate attribute, format
   * - 17:16
     - output format (0 RGBA8 UNORM, 1 RGBA16F, 2 R11G11B10F, 3 as 0)
   * - 20
     - fog enable
   * - 26:24
     - alpha function (0 NEVER, 1 LESS, 2 EQUAL, 3 LESSEQUAL, 4 GREATER,
       5 NOTEQUAL, 6 GREATEREQUAL, 7 ALWAYS)

The reset value of ``CONTROL`` places TEXTURE0, DIFFUSE, TEXTURE1 and the fog
coordinate at attributes 0, 1, 2 and 3, all RGBA8, with RGBA8 output, fog off
and the alpha test ALWAYS.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - state packet while groups are resident or in flight
     - held until the core is idle; groups accepted before it run on the old
       state, groups accepted after ``pix_ready`` rises again on the new one
   * - state packet while a group is partly received
     - ``pix_ready`` stays high until ``pix_last``, so the group completes
       and runs on the old state
   * - constant write against a constant read
     - cannot meet, since constants are written only when the core is idle
   * - register bank read against a write-back
     - cannot meet, by the slot rule (plan, section "Pipeline")
   * - output staging full
     - an export waits; entries are granted in arrival order, so the oldest
       group always gets the next free one
   * - result port stalled (``res_ready`` low)
     - groups finish into staging and then wait; issue continues until every
       resident group waits for an entry
   * - two packets addressed to one instance back to back
     - applied in order; the second waits in the skid buffer while the first
       is applied
   * - state packet while the sequencer expands a program (after reset, or
       after the previous state packet)
     - held until the expansion has ended, since an expansion counts as busy
       for the idle rule; the new state is then applied and expanded in turn
   * - reset while the sequencer expands a program
     - the expansion is abandoned, the state registers return to their reset
       values, and the reset state is expanded from the start
   * - new ``pix_first`` inside a group
     - the partial group is dropped and the new one starts in its slot

Reset
-----

The block has one clock domain and one reset. ``rst_n`` is registered at the
pin and pipelined to the units. Edges are counted from the first clock edge
that samples ``rst_n`` at its new value, as edge 1. ``rst_n`` low at one
clock edge is a full reset.

- When ``rst_n`` falls, ``pix_ready`` and ``cfg_in_ready`` are low after
  edge 2, and ``res_valid`` and ``cfg_out_valid`` after edge 3. Transfers up
  to then complete at the ports, but a beat or word taken at edge 2 is lost
  with the reset.
- When ``rst_n`` rises, the units are held in reset through edge 4 and run
  from edge 5. ``cfg_in_ready`` is first high after edge 5, so the first
  transfer on the chain is at edge 6.

Resident groups, staged results, words in the skid buffer, a partly gathered
packet and a gathered packet that waits to be applied are lost, and the
fifth word of a waiting packet is never forwarded. The state registers
return to their reset values and the constant memory keeps its contents,
except that a reset during the four cycles of a constant write leaves that
constant unspecified. After reset:

- The decoder is out of frame until a word with ``cfg_in_first``.
- ``pix_ready`` rises once the sequencer has expanded the reset state (at
  most 119 cycles, as for a state packet). A state packet that arrives meanwhile is
  gathered and waits until that expansion has ended. Beats are dropped until one with ``pix_first``.
- ``res_valid`` and ``cfg_out_valid`` stay low until there is a result or a
  word to forward.

An instance reset alone in an array drops the packet words it held. Its
north neighbor's packet in progress is then cut short by the next start that
it forwards, and is discarded there, so no instance to the north applies a
packet with a wrong word.
