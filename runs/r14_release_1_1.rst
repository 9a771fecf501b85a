r14: the layout of release 1.1 and its power
============================================

Run r14 is the layout of commit 910b2d5: the gated RTL of run r12 with the
packed arrays of run r13, the SLVT bar at global route of run r11, the
macro clock taps scored by arrival and distance, and the slew repair after
hold repair. It was built with ``make gds THREADS=12`` and judged three
ways: the project's own checks, a sign-off run of the rtl check and of the
groups whose figures the record holds (``signoff run --only
rtl,size,placement,slack,power,routing --record``, which wrote
``runs/signoff.csv``), and the whole sign-off run with the release bars
(``signoff run --release``, 6 cores, beside the clean-checkout run r15).

Power
-----

Both tables come from ``flow/power_breakdown.py`` on sign-off's power
table (workload run, func, TT): r08's for release 1.0 and r14's record run
for 1.1. Macros are the same in both, 55.56 mW by their Liberty views and
16.0 mW of the specification's estimates.

.. list-table:: Standard cells by class (mW)
   :header-rows: 1

   * - class
     - 1.0 (r08)
     - 1.1 (r14)
   * - flops (16,882 and 16,904)
     - 22.36
     - 14.65
   * - combinational logic
     - 13.28
     - 12.77
   * - clock tree buffers (602 and 711)
     - 7.59
     - 5.83
   * - other inverters
     - 4.55
     - 4.22
   * - other buffers
     - 2.50
     - 2.03
   * - hold delay cells
     - 0.54
     - 0.57
   * - clock gates (35 and 100)
     - 0.06
     - 0.32
   * - standard cells: internal, switching, leakage
     - 30.76, 19.90, 0.22
     - 22.26, 18.01, 0.12
   * - **standard cells**
     - **50.87**
     - **40.39 (-20.6%)**
   * - power_mw with the macros and their estimates
     - 122.43
     - 111.95

.. list-table:: Flops by unit: power per flop (uW) and the unit's standard cells (mW)
   :header-rows: 1

   * - unit
     - flops (1.0, 1.1)
     - 1.0 per flop
     - 1.1 per flop
     - 1.0 unit
     - 1.1 unit
   * - sequencer
     - 1,407, 1,408
     - 1.42
     - 0.05
     - 2.02
     - 0.09
   * - scheduler
     - 860, 860
     - 1.48
     - 0.42
     - 1.55
     - 0.63
   * - register file
     - 1,024, 1,028
     - 1.52
     - 0.48
     - 3.00
     - 1.98
   * - input buffer
     - 688, 692
     - 1.82
     - 0.96
     - 2.03
     - 1.51
   * - issue
     - 335, 336
     - 2.13
     - 2.01
     - 0.93
     - 0.86
   * - configuration
     - 252, 257
     - 1.42
     - 0.27
     - 0.36
     - 0.08
   * - constants
     - 32, 33
     - 1.46
     - 0.04
     - 0.05
     - 0.01
   * - output staging
     - 4,541, 4,541
     - 0.25
     - 0.19
     - 1.50
     - 1.07
   * - lanes, each
     - 943 to 947
     - 1.80 to 1.90
     - 1.49 to 1.53
     - 3.88 to 4.09
     - 3.39 to 3.59
   * - clock tree
     -
     -
     -
     - 7.65
     - 6.15

Unit figures count each unnamed cell with the first named cell its outputs
reach, as ``flow/picture.tcl`` colours them, and the clock tree row holds
the tree's buffers and gates. The issue pipeline keeps its rate: its one
gate is open whenever an instruction is in flight, which on the workload is
nearly every cycle.

The project's own runs of the same layouts (``make power-idle``, ``make
power-leakage-ss``, ``make power-workload``, hand-off parasitics):

.. list-table:: Own power runs (mW)
   :header-rows: 1

   * - run
     - 1.0
     - 1.1
   * - idle, standard cells at TT, four-state start
     - 10.77
     - 2.93 (-73%)
   * - idle, standard cells at TT, drawn start (seed 7)
     - 11.40
     - 3.03 (-73%)
   * - idle, whole block with the macro estimates
     - 82.18
     - 74.34
   * - standard-cell leakage at SS
     - 1.11
     - 0.68
   * - workload steady window, standard cells, global route
     - 56.64
     - 45.79
   * - workload steady window, standard cells, final
     - 56.16
     - 45.27

In the idle window the 1.1 block spends 1.87 mW in the clock tree, 0.84 mW
in flops and 0.11 mW in the 100 gates. The macros draw the same power idle
as busy, since their Liberty views charge every clock edge whatever the
enables do (runs/r10_power_baseline.rst), so the whole block falls only
from 82.2 to 74.3 mW. At global route the own run already stood 19% below
1.0's, which is where the change was judged before routing (run r12).

Timing, clock and layout
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (r08)
     - 1.1 (r14)
   * - setup, func: SS / TT / FF (sign-off)
     - +69.6 / +163.7 / +211.7 ps
     - +25.9 / +142.0 / +201.4 ps
   * - hold, func and shift: SS / TT / FF (sign-off)
     - +27.0 / +17.3 / +12.0 ps
     - +27.4 / +18.3 / +11.9 ps
   * - setup, shift: SS / TT / FF (sign-off)
     - +9218.6 / +9385.7 / +9445.8 ps
     - +9174.9 / +9374.6 / +9436.5 ps
   * - clock at SS: insertion, skew
     - 318.4, 39.0 ps
     - 325.3, 51.1 ps
   * - clock at TT / FF: insertion, skew
     - 240.5, 27.9 / 200.1, 27.0 ps
     - 244.4, 38.8 / 198.6, 32.3 ps
   * - synthesized cells, routed logic cells
     - 80,546, 90,715
     - 80,032, 89,952
   * - hold delay cells: macro, scan, function, port
     - 3,244: 798, 1,621, 211, 614
     - 3,602: 938, 1,603, 333, 728
   * - cell area
     - 13,736 um2
     - 13,645 um2
   * - SLVT share
     - 16.9%
     - 6.9%
   * - wire length
     - 673,081 um
     - 661,653 um
   * - overflow at global route
     - 13 gcell edges by one track
     - 12 gcell edges by one track, all with free tracks
   * - views against flat timing: SS / TT / FF
     - 0.50 / 0.40 / 0.34 ps
     - 0.56 / 0.48 / 0.35 ps
   * - stacked chains: func setup (SS), hold (FF)
     - +184.3, +97.4 ps
     - +170.3, +84.5 ps

Setup at SS fell from +69.6 to +25.9 ps because the SLVT bar at global route
leaves the multiply-add's normalize paths with the margin they need and no
more (run r11). The worst path is lane 4's ``product_rows_m2`` to
``magnitude_m3``. Hold at FF is a scan link in lane 3 (``c_m1[29]`` to
``a_m1[30]``), 11.9 ps.

The skew at SS rose from 39.0 to 51.1 ps, within the 60 ps limit. The
flops alone span 283.9 to 314.3 ps; the macro clock pins span 274.2 to
325.3 ps. Near the B macros no tap within 30 ps of the target lay closer
than 95 to 142 um, and the longest of those wires makes ``u_rf.u_bank1_b``
the latest pin (325.3 ps); ``u_rf.u_bank3_a``, 21 um from a tap that
arrives 12 ps early, is the earliest (274.2 ps). The
macro inputs' delay cells rose with it (938, against 798 in 1.0). A tree
that gives the B macros a tap of their own beside them would recover both;
it was not tried for this release.

The project's own checks on the same layout passed with their bad inputs:
views and stack, clock at SS, TT and FF, threshold share, floorplan and scan
targets, the scan flush (16 chains of 1,056 or 1,057 flops) and the
equivalence of the routed netlist with the RTL (its bad input was found not
equivalent).
