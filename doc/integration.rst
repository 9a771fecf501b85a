Helike-SC integration notes
===========================

Helike-SC is delivered as one hardened block, placed eight times in two
columns of four. Neighbours in a column abut north to south, so that one
instance's chain outputs land on the next instance's chain inputs with no
wiring at the top. These notes give what the chip needs to place, power,
clock and time the block. Figures name the run in runs/ that measured them.

The block comes in two speed grades of one layout: 800 ps at SS (1.25 GHz)
and the specification's 851 ps (1.175 GHz). The GDS, LEF, netlist, SPEF and
Liberty views are the same for both. The chip team picks the grade by the
functional SDC it reads for the block (``helike_sc_func_800.sdc`` or
``helike_sc_func_851.sdc``) and sets its own clock to that period. Port
budgets are the same absolute times at both grades.

Outline and abutment
--------------------

- The block is 167.076 x 267.300 um (44,660 um2), 3094 sites by 990 rows of
  the ASAP7 7.5-track rows (0.054 um sites, 0.270 um rows). The origin is
  the lower left corner, and every instance is placed unmirrored (R0).
- The core stands two rows (0.54 um) inside the outline on every side, so
  abutted instances share no row rail and no cell of one touches the
  other. Rows, taps and fill end at the core edge.
- Nothing of the block lies outside its outline, and its routing stays on M2
  to M7 inside it. M8 and M9 carry the supply mesh only.
- Instances abut exactly at their north and south edges. The chain pins of
  the south instance's north edge and the north instance's south edge then
  coincide (see below), and no filler or channel is needed between them.

Pins
----

Signal pins are on M4 (west and east edges) and M5 (north and south edges),
0.024 um wide, reaching 0.192 um into the block. The pixel input is on the
west edge, centred on its middle, with ``clk``, ``rst_n``, ``scan_en`` and
``cfg_id`` at the middle. Results leave on the east edge, pixels 0 to 3 in
the south half. The configuration and scan chains enter on the south edge
and leave on the north edge at identical x offsets, so that every output
lands on its twin input of the instance to the north: ``cfg_out_data[k]``
on ``cfg_in_data[k]``, ``cfg_out_valid`` on ``cfg_in_valid``,
``cfg_out_first`` on ``cfg_in_first``, ``cfg_in_ready`` (an output on the
south edge) on ``cfg_out_ready`` (an input on the north edge), and
``scan_out[k]`` on ``scan_in[k]``, 51 pairs in all. ``make check-floorplan``
fails when a pair is not at the same x.

.. include:: pins.rst

``cfg_id`` is a strap that the top ties to the instance's number (0 to 7).
The bottom instance of a column gets its packets from the chip on its south
pins; the top instance's north outputs go back to the chip or are left
unconnected with ``cfg_out_ready`` tied high.

Supplies and IR drop
--------------------

VDD and VSS are pins on the M9 straps of the block's mesh, which run north
to south every 10.8 um across the whole block (the shapes of
``helike_sc.lef``). The chip's grid must join every strap. The block's
static drop, from those pins to the cells and macros, was measured by
sign-off at the power of the workload run at TT, at each grade's period
and with each grade's macro estimates (release 3.1, run r35; 3.0 gave
2.03% and 1.86% at 851 ps, 2.17% and 1.98% at 800 ps):

.. list-table::
   :header-rows: 1

   * - rail
     - block's drop at 851 ps
     - block's drop at 800 ps
     - limit
     - left for the chip's grid at 800 ps
   * - VDD
     - 2.03% (14.2 mV)
     - 2.16% (15.2 mV)
     - 3%
     - 0.84% (5.8 mV)
   * - VSS
     - 1.66% (11.6 mV)
     - 1.77% (12.4 mV)
     - 3%
     - 1.23% (8.6 mV)

The drops add, so the chip's grid must hold its own drop to the M9 pins
within the share left. Sign-off took the pins as ideal sources.

The drop assumes, for each macro, the power that its Liberty view gives on
the workload run plus the grade's estimate for the macro (at 851 ps the
specification's 1.5 mW a register file macro and 0.8 mW another, at 800 ps
1.6 and 0.86 mW), added on top. The worst drop sits at the input buffer
macros, which draw the most (at 800 ps):

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - Liberty, each
     - estimate, each
     - assumed, each
   * - input buffer (fakeregfile_128x64)
     - 4
     - 6.87 mW
     - 0.86 mW
     - 7.73 mW
   * - register file (fakeram_256x128)
     - 8
     - 3.52 mW
     - 1.6 mW
     - 5.12 mW
   * - constants (fakeram7_256x32)
     - 1
     - 3.49 mW
     - 0.86 mW
     - 4.35 mW

In all release 3.1 draws 119.6 mW at 800 ps on that run (run r35): 59.1
mW of macros by their Liberty views, 17.1 mW of macro estimates and 43.4 mW
of standard cells. At 851 ps it draws 112.4 mW, with 40.8 mW of standard
cells (3.0: 119.8 and 112.6 mW, with 43.6 and 41.0 mW). A chip grid planned
on the estimates alone would take the macros at 17.1 mW, not 76.2 mW. With
no pixels and the clock running, the standard cells draw 2.64 mW at 800 ps
and 2.49 mW at 851 ps (``make power-idle``, run r35), and the macros' views
the same as on the workload.

Clock
-----

``clk`` enters at the middle of the west edge. The block builds its own tree
to every flop and to the 17 macro clock pins. The insertion delay from the
``clk`` pin, with the 5% late derate, is the figure the array is balanced to:

.. list-table::
   :header-rows: 1

   * - corner
     - earliest (ps)
     - latest (ps)
     - skew (ps)
     - limit
   * - SS
     - 278.1
     - 312.7
     - 34.6
     - at most 380 ps and 60 ps of skew (own target 39 ps)
   * - TT
     - 206.3
     - 236.0
     - 29.7
     - none
   * - FF
     - 165.6
     - 194.7
     - 29.1
     - none

These are ``make check-clock`` and ``make clock-corners`` on the routed
database of release 3.1 (run r35). The tree and its arrivals are the same
at both grades. Each macro clock pin has a leaf buffer 2.5 to 3.9 um from
it (the write and read clocks of an input buffer macro share theirs), fed
through a drive buffer from a tap of its own half or one across the spine,
and the 17 macro pins arrive at 282.6 to 297.5 ps at SS. Release 3.0 gave
276.4 to 306.8 ps at SS, 199.5 to 231.9 at TT and 158.0 to 191.8 at FF
(run r33), so a chip balanced to 3.0 sees 3.1's latest arrival 5.9 ps
later at SS, 4.1 ps later at TT and 2.9 ps later at FF. Release 2.1 gave
282.9 to 313.0 ps at SS, 215.5 to 242.7 at TT and 176.8 to 203.3 at FF
(run r28). Release 2.0 gave 268.3 to 298.8 ps at SS, 202.8 to 227.5 at TT and 165.8 to 189.8
at FF (run r20). Releases 1.1 and 1.2 gave
274.2 to 325.3 ps at SS (51.1 ps of skew), 205.5 to 244.4 ps at TT and
166.3 to 198.6 ps at FF (runs r14 and r17). The figures include the flops
behind the 108 clock gates and leave out the 80 spare flops, whose clock
pins are tied. The chain outputs leave from flops, so the array's
clock must reach abutted neighbours within a few tens of picoseconds of
each other: a north instance clocked 150 ps late fails hold on the scan
chains (``make check-stack-bad``).

Reset
-----

``rst_n`` is active low and registered at the pin, so it needs no timing at
the top beyond the 300 ps input budget. Helike-SC interface, "Reset", gives
the edges at which the ports enter and leave reset, what is lost, and what a
reset of one instance does to its neighbours.

Scan
----

Every flop but the spares is a scan flop on one of 16 chains of 1077 or 1078
flops, from
``scan_in[k]`` to ``scan_out[k]``, all on ``clk``. ``scan_en`` high selects
the scan inputs and opens every clock gate. Shift runs at 100 MHz on the
same ``clk`` pin, with the 300 ps chain budget on ``scan_in`` and
``scan_out``. The scan cells have only an inverting output, so each stage
inverts the shifted bit. ``make test-scan`` shifts patterns through every
chain of the routed netlist with the kit's cell models. The chains were
ordered after the clock tree, leaf by leaf, so their order is that of the
routed block:

.. include:: chains.rst

Configuration chain
-------------------

Packets are five 32-bit words on a valid/ready chain (``cfg_in_`` south,
``cfg_out_`` north), the first word marked by ``cfg_in_first``. Every word
is forwarded north unchanged through a two-entry skid buffer and a
forwarding register. A packet for this instance (its ``target`` equal to
``cfg_id``, or broadcast) is applied only after its fifth word arrives, and
that word is forwarded only after the packet is applied, so the last word
of a packet leaves the north end of a column only once every instance on
the way has applied it. Framing, the header and the outcome of a packet cut
short are in doc/interface.rst ("Configuration packets").

Erratum for releases 1.0 and 1.1
--------------------------------

In releases 1.0 and 1.1 a state packet with an ``index`` of 4 to 63 writes
real state registers, although doc/interface.rst ("Configuration packets")
says that it writes nothing. The decoder takes the state group from the two
low bits of ``index``, so 4, 8 and every fourth index up to 60 overwrite
group 0 (``STAGE0`` to ``ALPHA_REF``) with the packet's data words, and 5,
9 and every fourth index up to 61 overwrite group 1 (``FOG_SCALE`` to
``FOG_COLOR``). A packet of zeros at index 4, for example, makes the alpha
function NEVER, and every later pixel leaves killed.

Release 1.2 fixes this. There such a packet writes nothing, but is held and
forwarded like any other, and the unchanged state is expanded again.
A driver for 1.0 and 1.1 must never send a state packet with an index
above 3. Indices 2 and 3 are harmless on every release. Release 2.0 has the
fix in its RTL.

What a driver sees change in release 3.1
----------------------------------------

Pins, packets, registers, programs and the port budgets are those of 3.0,
at both grades. Three faults of 3.0 are mended, so that the block now does
what Helike-SC interface states in these cases:

- A state or constant packet whose fifth word arrives while the reset state
  is being expanded waits for a group that has started, and that group runs
  on the reset state ("Framing and forwarding"). In 3.0 the packet could be
  applied in the cycle after the expansion ended, while the group's first
  beats were taken, and the group then ran on the packet's state.
- A group that starts in the cycle after a one-beat group gets a free slot.
  In 3.0 it could be given the one-beat group's slot.
- The RTL's assertions stay off while ``scan_en`` is high and until the
  next reset, so a simulation of the RTL in scan shift runs on. The
  netlists are not affected.

The clock arrives 3 to 6 ps later than 3.0's at each corner ("Clock"), and
the views name another reference pin for the port budgets (Views).

What a driver sees change in release 3.0
----------------------------------------

Nothing but the speed grade: pins, packets, registers, function, programs
and the port budgets are those of 2.1, and the locked bench of 2.1 passes
unchanged at both grades. At 800 ps a workload runs in the same cycles as
at 851 ps, so it takes 6% less time and the block draws 6.5% more
power (above). The clock arrives 6 to 12 ps earlier than 2.1's at each
corner ("Clock"), and the views name another reference pin for the port
budgets (Views).

What a driver sees change in release 2.1
----------------------------------------

Nothing: pins, packets, registers, function and the timing budgets at the
ports are those of 2.0, and the locked bench of 2.0 passes unchanged. The
block draws less power (above), its clock arrives 13 to 15 ps later than
2.0's at each corner ("Clock"), and its views name another reference pin for
the port budgets (Views).

What a driver sees change in release 2.0
----------------------------------------

Pins, packets, registers and timing at the ports are those of 1.x. The
function changes in four ways:

- Reserved state indices. A state packet with an index of 4 to 63 writes
  nothing, as in 1.2, and the unchanged state is expanded again.
- Clamped stage results. Every texture stage's result is clamped to [0, 1]
  per channel before the next stage, the fog blend, the alpha test and the
  pack read it (doc/plan.rst, "Stage results"). Output changes for states
  whose stage results could leave [0, 1]: ADD and ADDSIGNED above 1 or
  below 0, a later stage (DOT3 among them) that reads such a result, and
  any stage on an FP16 input or a constant. For example,
  ADD(TEXTURE, DIFFUSE) then MODULATE(TEXTURE, CURRENT) with 0xCC texels and
  a 0x80 second texture exported 0xCD in 1.x and exports 0x80 now, and the
  alpha test reads the clamped alpha. An FP16 or R11G11B10F export of a
  clamped result is exactly 1.0 or +0. States with fog whose last stage is
  REPLACE or MODULATE on an FP16 input or a constant take three instructions
  more, and those that then need more than 16 are killed (doc/counts.rst
  counts them).
- Newly accepted states. The sequencer searches for an issue-slot
  assignment where the greedy allocation found none, so 605,242,152 states
  that 1.x killed now run, such as REPLACE / ADDSIGNED in stage 0 with
  INTERPOLATE(TEXTURE, CURRENT, CURRENT alpha) in stage 1. Every state of
  16 instructions or fewer now runs. States that 1.x ran keep their
  programs.
- Expansion time. A state packet or a reset is followed by an expansion of
  at most 119 cycles (240 in 1.x), during which ``pix_ready`` is low and a
  further state packet waits (doc/interface.rst).

The spare cells below are new as well. They change no function and no pin.

Port budgets
------------

Input and output delays count from the mean clock arrival at the block's
registers, as the top's registers see it:

.. list-table::
   :header-rows: 1

   * - ports
     - input delay, max / min (ps)
     - output delay, max / min (ps)
   * - ``pix_*`` (west)
     - 380 / 0
     - 380 / 0 (``pix_ready``)
   * - ``res_*`` (east)
     - 425 / 0 (``res_ready``)
     - 425 / 0
   * - ``cfg_*`` and ``scan_*`` chains (south, north)
     - 300 / 0
     - 300 / 0
   * - ``rst_n``, ``scan_en``, ``cfg_id``
     - 300 / 0
     -

Inputs are driven by a BUFx4 (RVT) and outputs load 4 fF. In shift mode
every port has the 300 ps chain budget, against the 10 ns shift clock. The
budgets are the same at both grades, so at 800 ps every path from or to a
port keeps 51 ps less inside the block, and two abutted instances still fit
a chain's 300 ps out and 300 ps in within 800 ps less the uncertainty.

Spare cells
-----------

The block carries spare cells, so that a late fix can be made in metal
alone. They are placed after detailed placement, in rows that it left
free, by ``flow/spares.tcl``. Each of the 80 clusters holds 17 RVT cells:

- three ``NAND2x1``, three ``NOR2x1`` and three ``INVx1``;
- two ``AOI22x1`` and two ``AO22x1`` (the kit has no MUX2, and an AO22
  with a spare inverter makes one);
- one ``BUFx2`` and one ``SDFHx1``, the scan flop of the design;
- one ``TIELOx1``, which holds every input of the cluster low, and one
  ``TIEHIx1`` with its output open, as the constant one for a fix.

Clusters stand on a 20 um grid over the lane halves and every 10 um up the
spine, and none stands inside a macro halo. The spare flops have their
clock, scan input and scan enable tied low, so they are on no clock tree
and no scan chain. A fix that takes one joins its clock pin to a leaf net
of the tree. Every spare is named ``spare_NN_...``, is fixed, and is kept
out of every repair by dont_touch. The project's clock, floorplan and scan
checks leave the prefix out, and each fails on a spare flop renamed
without it (``make check-clock-spare-bad``, ``make
check-floorplan-spare-bad``).

.. include:: spares.rst

The spares add 1.5% to the cells and little else (release 3.1, run r35;
power at 800 ps):

.. list-table::
   :header-rows: 1

   * - figure
     - with spares
     - without spares
   * - logic cells of the routed block
     - 90,965
     - 89,605
   * - placed standard-cell area
     - 13,444 um2, 68.20% of the die with macro halos
     - 13,305 um2, 67.89%
   * - SLVT share
     - 3.7%
     - 3.8%
   * - standard-cell power on the workload at TT
     - 43.4456 mW (spares 0.116 uW, all leakage)
     - 43.4454 mW
   * - standard-cell power, idle at TT
     - 2.6433 mW (spares about 0.1 uW, all leakage)
     - 2.6432 mW
   * - standard-cell leakage at SS
     - 0.4660 mW (spares 1.0 uW)
     - 0.4649 mW

The floorplan check judges its 64% target on the synthesized cells, which
hold no spares, and gives the placed area both ways. The threshold share
and the power breakdown count the spares with the other cells and give
them apart as well.

Views and how they were checked
-------------------------------

``make views`` writes the views of the routed block, one corner a session,
and ``make handoff`` gathers them with the GDS into ``build/handoff/`` with
a manifest of sizes and SHA-256 sums. The manifest also counts the spare
cells by type and region and checks that the hand-off netlist holds as many.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``helike_sc.gds``
     - routed layout; the SRAM macros are empty cells to be filled with the
       memory views at the top
   * - ``helike_sc.lef``
     - abstract: outline, pins, and obstructions over the layers the block
       uses
   * - ``helike_sc_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models, each written in a session with only its corner
       loaded, from constraints without driving cells, loads or derates
   * - ``helike_sc.v``
     - routed netlist without fill
   * - ``helike_sc_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - extracted parasitics; ASAP7 has one set of extraction rules, so the
       three are the same extraction
   * - ``helike_sc_func_800.sdc``, ``helike_sc_func_851.sdc``,
       ``helike_sc_shift.sdc``
     - the block's constraints of the functional mode at each grade and of
       the shift mode, with every port budget resolved; the two functional
       files differ only in the clock's period

The corners are SS (0.63 V, 100 C), TT and FF. The models count no OCV
derate and no driving cell on ``clk``, so the top applies its own 5% derate
to the block's arcs as to any cell.

The Liberty views hold no period, so one set serves both grades: on release
3.0's layout, written again at 851 ps, the SS and FF views, the LEF and the
SDCs came out byte for byte the same, and the TT view differed only in its
minimum period entry (510.74762 against 510.74765 ps).

The port budgets of every mode's SDC count from one register clock pin: the
one whose arrival at SS lies nearest the mean arrival of all register clock
pins, ties going to the first full name in sorted order, so the same netlist
and parasitics always give the same pin. ``make views`` prints it. For
release 3.1 it is ``g_lane[6].u_lane.u_fma.addend_row_m2[65]$_DFF_P_/CLK``
in all three SDCs (run r35); release 3.0 named
``g_lane[2].u_lane.u_fma.product_rows_m2[2][34]$_DFF_P_/CLK``, 2.1
``g_lane[0].u_lane.c_m1[6]$_DFF_P_/CLK``, 2.0
``u_seq.dot_index[24]$_DFFE_PP_/CLK``, and releases 1.1 and 1.2 other pins.

- ``make check-views`` times every boundary path of the routed block flat
  and through each model, with zero port delays and a 4 fF load, and fails
  when a port's setup or hold slack differs by more than 10 ps, at each
  grade. Release 3.1: worst difference 0.93 ps at SS, 0.61 at TT and 0.52
  at FF, over 641 ports, at both grades (run r35; 3.0: 0.94, 0.43 and
  0.50; 2.1: 0.57, 0.43 and 0.36). Only that slew and
  load point of the tables is compared.
- ``make check-stack`` builds two instances, south and north, joined only at
  their chain pins, and times the 51 nets between them flat, each instance
  with its own copy of the parasitics, at SS for setup and FF for hold in
  both modes, at each grade. Release 3.1: setup +61.9 ps in func mode at
  800 ps and +112.9 ps at 851 ps (+9261.9 ps in shift) at SS, and hold
  +99.8 ps in both modes at FF (run r35; 3.0: +86.2, +137.2, +9286.2 and
  +79.1 ps). The resistance of a net across the
  boundary is not joined to its driver in this analysis, so wire delay on
  those nets is left out (at most 3.2 ps on an output and 0.8 ps on an
  input).

What rests on estimates
-----------------------

- The SRAM macros have a typical view only. Every path and hold check that
  touches a macro uses that view at all three corners, with 10% derates
  each way in place of corner views, so those slacks are estimates.
- Macro power is what the macros' typical Liberty views give on the
  workload run, plus the specification's estimate for each macro on top, and
  the IR drop rests on both.
- Sign-off's DRC ran on a sample of the layout's windows, and markers in the
  rules that stock blocks break too were not judged (runs/ gives the counts).
- LVS traced the GDS's metal and vias to the cells' pins. ASAP7 has no LVS
  deck here, so no device was extracted.
