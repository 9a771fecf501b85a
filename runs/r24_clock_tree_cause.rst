r24: why the 2.0 tree has 967 buffers where 1.1's had 694
==========================================================

Release 2.0's tree builder made 967 buffers with 823 leaves; on release
1.1's placement the same settings had made 694 and 603. This record compares
the two trees and the inputs that differ, before any change. The 1.1 layout
is release 1.2's commit (9a8ce19) rebuilt in a worktree, whose block is 1.1's
(r22); the 2.0 layout is run r20's.

How the trees were read
-----------------------

``flow/clock_census.tcl`` walks the tree of a saved database from the clock
port and writes every buffer and gate with its level, place, driver, loads
and the length of the net that it drives (routed length on the final
database). ``flow/clock_census.py`` summarizes one table or sets several side
by side, and draws the tree by level; ``make clock-census`` runs both, and
``CENSUS_COMPARE`` names the tables to compare with. ``make
clock-census-bad`` takes a field out of one row of a table, and the summary
stopped on it as it must (``100: 13 fields, 14 expected``). The tables below are of
the final databases. Power figures are the project's own runs at TT on the
locked bench's workload (``make power-workload POWER_WINDOW=whole``) and idle
(``make power-idle``), each on its own layout's hand-off extraction.

The two trees
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 2.0
   * - buffers of the tree builder
     - 694
     - 967
   * - macro tap buffers (leaf and drive)
     - 17
     - 32 (17 leaf, 15 drive)
   * - leaves (buffers that drive registers)
     - 560
     - 774
   * - registers on one leaf, median
     - 28
     - 18
   * - registers clocked by a gate directly
     - 1,145
     - 393
   * - deepest level
     - 9
     - 8
   * - wire of the trunk, ahead of the gates (um)
     - 3,076
     - 2,310
   * - wire of the branches behind the gates (um)
     - 2,846
     - 8,242
   * - wire of the leaf nets (um)
     - 28,245
     - 26,504
   * - wire of the macro taps (um)
     - 49
     - 1,062
   * - clock tree cells, workload at TT, whole run
     - 5.94 mW
     - 6.39 mW
   * - clock tree cells, idle at TT
     - 1.871 mW
     - 1.909 mW

Registers per leaf, in leaves of each band: 1.1 has most leaves at 20 to 34
registers (431 of 560), 2.0 at 10 to 19 (389 of 774)::

    registers   0-4 5-9 10-14 15-19 20-24 25-29 30-34 35-39 40-44 45-59
    1.1           1   6     7    42   145   135   151    39     7    27
    2.0           8  35   131   258   113    24    91    99    15     0

Leaves by unit (leaves / registers):

.. list-table::
   :header-rows: 1

   * - unit
     - 1.1
     - 2.0
   * - output staging
     - 196 / 4,547
     - 306 / 4,535
   * - lanes
     - 244 / 7,384
     - 244 / 7,384
   * - register file
     - 38 / 1,029
     - 56 / 1,024
   * - input buffer
     - 26 / 673
     - 44 / 680
   * - sequencer
     - 27 / 1,407
     - 44 / 1,490
   * - scheduler
     - 9 / 144
     - 42 / 859
   * - issue
     - 10 / 334
     - 22 / 334

The lanes' leaves are the same in number. Behind most other gates 2.0 has
twice the leaves of 1.1: each of the output staging's 32 gates drives 8 to
12 leaves (1.1: 5 or 6), and the scheduler's 16 slot gates, which drove
their 45 registers directly in 1.1, have two leaves each. Gates' places
moved with their units: the slot gates from (137 to 152, 4 to 30) um to (5
to 15, 160 to 227) um, the sequencer's store gate from (147, 54) to (35, 109)
with 31 leaves in place of 19, the issue gate from (126, 83) to (80, 124)
with 22 in place of 10.

The inputs that differ
----------------------

Each input was tried by building the tree alone (the tree stage's own setup
and ``clock_tree_synthesis`` with the macro clock pins taken off, as
``flow/cts.tcl`` does) on one placement, with one thing changed.

.. list-table::
   :header-rows: 1

   * - tree built on
     - buffers
     - leaves
     - latency, skew, largest slew at a register
   * - 1.1's placement, as in 1.1
     - 694
     - 603
     - 286.2 to 304.9 ps, 18.6 ps, 45.3 ps
   * - 1.1's placement, leaf slew held at 37.5 ps (``-max_slew 37.5``)
     - 798
     - 704
     - 276.1 to 295.2 ps, 19.0 ps, 37.6 ps
   * - 2.0's placement, as in 2.0
     - 967
     - 823
     - 264.9 to 283.2 ps, 18.2 ps, 37.6 ps
   * - 2.0's placement, without the skew bound of 50 ps
     - 967
     - 823
     - the same
   * - 2.0's placement, the 1,360 spares taken out first
     - 964
     - 821
     - 271.2 to 286.1 ps, 14.9 ps, 37.6 ps
   * - 2.0's placement, leaf slew aim 45 ps (``-max_slew 45``)
     - 887
     - 736
     - 284.2 to 304.7 ps, 20.5 ps, 45.1 ps

- **Skew bound.** The tree is the same with and without ``-max_skew 50``:
  neither tree spends skew on purpose. It is not the cause.
- **Spare clusters.** Without the spares the builder makes 964 buffers. They
  are not the cause. With them in place the builder leaves out its trial of
  skew on purpose, where without them the trial finds nothing to gain, so
  this changes nothing either.
- **Macro clock pins.** Both releases take the same 17 pins off before the
  build. Not a cause of the builder's count; the 15 drive buffers that 2.0
  adds afterwards for far taps come on top (0.195 mW at idle and on the
  workload, with 1,062 um of wire).
- **Leaf slew aim.** Both builders aim at 37.5 ps at the registers, the
  libraries' figure, and ease it only where the rows lack room. On 1.1's
  placement it was eased, to 45.3 ps at the worst register, and held to 37.5
  there the tree has 798 buffers. This accounts for 104 of the 273.
- **Flop density by unit.** 2.0's placement moved the sequencer and the
  scheduler from the south-east corner to the west edge, and the output
  staging, whose 32 gated groups of 128 registers each run the length of the
  east edge, spread from 166 to 187 um tall to 207 to 222 um. The issue
  unit's registers spread from 78 x 107 um to 133 x 158 um. At the same aim
  of 37.5 ps this costs 169 buffers (798 on 1.1's placement, 967 on 2.0's),
  most of them behind the output staging's gates.

Which part draws the power
--------------------------

Idle, only the part ahead of the gates and the macro taps switch. In 2.0 the
root's 109 buffers draw 1.331 mW (1.1: 106 buffers, 1.543 mW), the 17 macro
leaf buffers 0.378 mW (1.1: 0.325) and the 15 drive buffers 0.195 mW (1.1:
none). On the workload the buffers behind the gates draw 4.54 mW in 2.0
against 4.12 in 1.1 (over 1.1's own run, which is 3% longer; r25). The sharper edges of 2.0 save at the registers what the
buffers cost: 1.1's registers draw 15.21 mW when 1.1's whole-run power is
scaled to 2.0's shorter run (r25), against 14.94 mW in 2.0, so tree and
registers together are within 0.04 mW of each other.

Picture
-------

``r24_clock_levels_2_0.png`` draws the 2.0 tree with ``flow/clock_census.py``:
the trunk ahead of the gates in blue, the gates in green, the branches behind
them in orange, the leaf nets to their registers in light grey, and the macro
taps in red, with a square on each leaf and drive buffer. The long red lines
are the far taps with their drive buffers; the orange column along the east
edge is the output staging's 32 gated groups, each of which runs its leaves
the length of the edge.

What follows
------------

The causes are the placement's spread of the gated groups and a leaf slew aim
that the builder eases only where rows lack room. Run r26 holds the tree
changes tried on them, and r28 the layout of release 2.1.
