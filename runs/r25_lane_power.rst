r25: the lanes' power, 1.1 against 2.0, and the export operand
==============================================================

Each lane drew about 0.18 mW more in 2.0 than in 1.1 by sign-off's power
table. This record breaks the lanes down by group on the same workload and
gives the first attempt on them.

Method
------

``make power-workload POWER_WINDOW=whole`` runs the locked bench's workload
test on the final netlist and computes power at TT over the whole run, as
sign-off does, on the hand-off extraction; ``POWER_WINDOW=steady`` (the
default) takes the bench's steady window alone. 1.1 ran from a worktree of
release 1.2's commit (9a8ce19), whose block is 1.1's, with that commit's
bench; 2.0 from f813e4b. Both benches drive the same workload.
``make power-lane-groups`` (``flow/lane_groups.py``) then splits one lane:
its registers are grouped by name, and every other cell of the lane goes to
the group of the first register that its outputs reach through logic.
``make power-lane-groups-bad`` removes lane 0's rows from a table, and the
breakdown stopped on it as it must (1,000 cells of lane 0 without a row).

The run is shorter in 2.0
-------------------------

The workload takes 4,062 cycles in 1.1 and 3,922 in 2.0 in this run
(sign-off's bench_cycles: 4,041 and 3,921). The slot search of 2.0 expands a
state in at most 119 cycles where 1.1 took up to 240, so the same pixels
leave about 140 cycles sooner, and the cycles saved are ones in which the
lanes stood gated. The same energy over a shorter run reads as 3.6% more
power. On the steady window, which has the same length in both, the eight
lanes draw 32.07 mW in 2.0 against 31.72 mW in 1.1, 0.044 mW more a lane.

.. list-table:: Standard cells at TT, whole run (mW)
   :header-rows: 1

   * - 
     - 1.1
     - 1.1 scaled to 3,922 cycles
     - 2.0
   * - all standard cells
     - 40.98
     - 42.44
     - 42.81
   * - eight lanes
     - 28.43
     - 29.44
     - 29.78
   * - clock tree buffers
     - 5.94
     - 6.15
     - 6.39
   * - registers
     - 14.69
     - 15.21
     - 14.94

Groups of a lane
----------------

Mean of the lanes, whole run, mW (1.1 scaled to 2.0's cycles; 2.0 over
seven lanes, since the breakdown of lane 5 stopped on six top-level
registers before the tool took them as a group of their own, a change made
after 2.0's layout had been rebuilt):

.. list-table::
   :header-rows: 1

   * - group
     - 1.1 (scaled)
     - 2.0
     - 2.1 (release layout, run r28)
   * - operand selection and registers
     - 0.675
     - 0.668
     - 0.661
   * - multiply-add stages
     - 2.681
     - 2.755
     - 2.620
   * - write-back result and clamp
     - 0.092
     - 0.088
     - 0.082
   * - export: packs, alpha compares, clamp selects
     - 0.187
     - 0.184
     - 0.140
   * - control pipeline (saturate, format, alpha entries)
     - 0.042
     - 0.042
     - 0.043
   * - clock gates, a quarter of the half's
     - 0.004
     - 0.005
     - 0.004
   * - lane
     - 3.680
     - 3.739
     - 3.548

In 2.1 the export group also holds the 32 flops of the export operand
below, and still draws a quarter less than in 2.0.

So, of the 0.18 mW a lane, about two thirds is the shorter run. What is left,
0.06 mW, lies in the multiply-add stages (+0.07 mW), whose RTL did not
change but whose cells grew from 4,833 to 4,997 a lane on the new placement;
the export
group, which gained the parallel saturate, is level with 1.1 once the
shorter run is counted (0.184 against 0.187 mW). The packs and the alpha
compare read the FMA result in every cycle, though only exports use them.

Attempt L1: hold the export path still
--------------------------------------

Cause: the four packs and the alpha compare switch with the FMA result in
every cycle; their outputs are taken only in an export's cycle.

Change (commit 5aa0c2a): the packs, the alpha compare and the export's clamp
decision read ``export_result``, a copy of the FMA result clocked by the
export gate of cycle 7, so that between exports their inputs stand still.
The clamp to 1.0 is decided from the sign and the exponent (every value with
an exponent field of 127 or more is at least 1.0, and NaN goes to 0 first),
in place of a 31-bit compare with 1.0. The lane unit test (229,632 vectors)
and the bench's 12 runs pass; the function is unchanged.

.. list-table:: Own figures at TT (mW), layout built from synthesis
   :header-rows: 1

   * - layout
     - global route, steady
     - final, steady
     - final, whole run
     - idle
   * - 2.0 (r20)
     - 46.29
     - 45.78
     - 42.81
     - 2.9526
   * - L1
     - 45.95
     - 45.36
     - 42.42
     - 3.0248

L1 saves 0.34 to 0.42 mW on the workload, at 256 more flops (32 a lane)
behind the export gates. Idle rose by 0.07 mW: the new placement gave a
tree whose ungated part draws 1.973 mW (2.0: 1.909), and 3,000 more LVT
cells leak 0.015 mW more. Both come from the layout, not from the lanes,
which are gated idle. L1 is kept; the idle rise is taken up in r26 and r27.
