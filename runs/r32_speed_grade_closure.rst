r32: closing 800 ps, cause first
================================

Layout e1 (r31) met 800 ps with 2.1's RTL and flow, but at some 0.8 mW more
standard-cell power than 2.1. Four changes were tried, each at a cause that
a report showed, each judged at placement and global route and then on the
whole run's power at TT with 851 ps activity. Every layout was built from
synthesis on, eight threads or five beside others; the results do not
depend on the thread count.

Causes and changes
------------------

A1, scan enable in the flow. The tree stage's repair started from
``scan_en`` to ``g_half[1].g_export[8].u_gate.u_cell/SE`` at -132.9 ps
(2.1 at 851 ps: -12.6 ps at the same step, at a multiply-add register). The flow times
``scan_en`` as data so that it gets a buffer tree and hold repair, and it
held the enable to the functional period, where a clock gate's test enable
is checked against the gate's early clock and a setup time of 116 ps. Its
first sizing pass then resized 20,496 gates, and TNS fell from -477.6 to
-5,392.5 ps. Sign-off holds ``scan_en`` low in the functional mode and
times it at 10 ns in the shift mode. The flow's branch of the SDC now gives
its setup the whole periods within 10 ns (12 at 800 ps) and keeps its hold
on the same edge (commit 3dec49a).

A2, skew allowance at placement. With A1 the placement closed its own
timing (+23.2 ps), but its repair took 38,687 threshold swaps and 2,938
upsizings against the 60 ps skew limit carried in the uncertainty, and the
layout drew 0.56 mW more than e1. The tree is built to 39.0 ps of skew at
SS (2.1's tree: 30.1 ps), so the placement now carries 39 ps
(commit bced740). Synthesis reads the same uncertainty, and drew 78,822
cells at 63.94%.

A3, power recovery at global route. ``repair_timing -recover_power`` after
the global route's setup repair, keeping 15 ps: -0.07 mW on e2's layout
and nothing on e3's, whose global route held 12.5 ps, under the margin.
Not adopted.

A4, threshold recovery. Lowering the recovery's per-cell margin from 15 to
10 ps changed nothing (1,184 swaps either way): 6,530 of the 6,608 SLVT
cells had the margin, and the recovery ended at the first slice of 16 cells
that broke the ECO's margin, since the slack that orders the cells is read
before any swap. The recovery now leaves such a slice as it was and goes
on, and runs a second pass from LVT to RVT (commit aa6ed07): 4,128 and
6,976 swaps, 2,480 SLVT cells left.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - layout
     - e1
     - e2 (A1)
     - e3 (A1, A2)
     - e4 (A1, A3)
     - e5 (A1 to A3)
     - e7 (A1, A2, A4)
   * - placed WNS, flow
     - -17.1 ps (85 ps unc.)
     - +23.2 ps (85)
     - -159.6 ps (64)
     - as e2
     - as e3
     - as e3
   * - tree, before and after repair
     - -132.9, +21.5 ps
     - +20.6, +40.3 ps
     - -149.5, +23.6 ps
     - as e2
     - as e3
     - as e3
   * - global route, after repair
     - +14.1 ps
     - +34.5 ps
     - +18.1 ps
     - +29.5 ps
     - +18.1 ps
     - +18.1 ps
   * - ECO, flow's last estimate
     - +14.5, +8.5 ps
     - +47.9, +6.2 ps
     - +19.3, +17.3 ps
     - +34.6, +33.8 ps
     - +19.3, +13.2 ps
     - +19.3, +5.0 ps
   * - sign-off setup at SS, 800 ps
     - +21.4 ps
     - +11.5 ps
     - +23.2 ps
     - not run
     - not run
     - +9.8 ps
   * - sign-off hold at FF
     - +11.4 ps
     - +11.9 ps
     - +10.1 ps
     - not run
     - not run
     - +10.0 ps
   * - workload at global route, standard cells
     - 45.43 mW
     - 46.27 mW
     - 45.31 mW
     - 46.18 mW
     - 45.31 mW
     - 45.31 mW
   * - workload, whole run, standard cells
     - 41.86 mW
     - 42.42 mW
     - 41.86 mW
     - 42.35 mW
     - 41.85 mW
     - 41.38 mW
   * - idle, standard cells
     - 2.5719 mW
     - 2.7041 mW
     - 2.5438 mW
     - 2.6996 mW
     - 2.5448 mW
     - 2.5034 mW
   * - tree buffers and inverters
     - 842
     - 942
     - 831
     - 
     - 
     - 831
   * - SLVT share after the flow
     - 6.7%
     - 10.5%
     - 6.0%
     - 
     - 
     - 2.7%

The placed WNS of e3 is one lane's M4 and write-back paths (lane 5,
``normalized_m4[51]`` to ``export_result[10]``), which legalization stretched
after the placement's repair had met +17.8 ps; the tree's repair mended
them. Power at 800 ps under sign-off's own table (``--only
slack,electrical,power`` with ``helike_sc_1250``): power_mw 120.35 for e3
and 119.84 for e7; e3's standard cells 44.15 mW against the 44.25 mW target.

Worst path of each group at 800 ps, from ``make stage-report`` with each
layout's own constraints (placed: 85 ps of setup uncertainty for e1 and e2,
64 ps for e3; global route: 25 ps, tree built; failing endpoints in
brackets):

.. list-table::
   :header-rows: 1

   * - group
     - e1 placed
     - e1 global route
     - e2 placed
     - e2 global route
     - e3 placed
     - e3 global route
   * - whole block
     - -17.1 (43)
     - +13.8
     - +23.2
     - +34.4
     - -159.6 (62)
     - +15.9
   * - issue and scoreboard
     - +11.6
     - +46.6
     - +56.3
     - +76.8
     - +78.7
     - +45.7
   * - macro writes
     - +16.4
     - +16.8
     - +55.7
     - +38.5
     - +65.8
     - +21.0
   * - macro reads
     - +392.2
     - +446.3
     - +392.7
     - +450.0
     - +394.1
     - +463.1
   * - operand select and unpack
     - +21.7
     - +38.1
     - +51.7
     - +75.5
     - +49.8
     - +46.9
   * - M1
     - -10.3 (1)
     - +18.1
     - +39.1
     - +56.6
     - +15.9
     - +18.4
   * - M2
     - -17.1 (40)
     - +13.8
     - +23.2
     - +54.3
     - +8.1
     - +15.9
   * - M3
     - +48.8
     - +53.8
     - +73.9
     - +91.0
     - +74.5
     - +46.0
   * - M4
     - +35.3
     - +62.7
     - +66.5
     - +102.4
     - -126.1 (31)
     - +35.2
   * - write-back
     - -3.3 (2)
     - +16.8
     - +31.7
     - +34.4
     - -159.6 (31)
     - +20.1
   * - sequencer
     - +10.6
     - +43.2
     - +45.9
     - +86.0
     - +58.9
     - +23.7
   * - configuration and state
     - +43.6
     - +46.6
     - +78.2
     - +113.2
     - +52.4
     - +63.5
   * - output staging
     - +2.7
     - +35.1
     - +38.1
     - +45.1
     - +29.3
     - +34.5
   * - pixel inputs / pix_ready
     - +54.4 / +156.2
     - +32.1 / +157.3
     - +70.6 / +135.7
     - +60.4 / +168.2
     - +94.4 / +146.2
     - +73.8 / +153.0
   * - result outputs / res_ready
     - +103.2 / +2.7
     - +124.5 / +40.6
     - +119.8 / +38.1
     - +157.7 / +45.1
     - +131.5 / +29.3
     - +99.8 / +53.0
   * - chain inputs / outputs
     - +43.6 / +109.3
     - +46.6 / +144.0
     - +78.2 / +137.9
     - +113.2 / +176.3
     - +52.4 / +136.6
     - +63.5 / +161.6
   * - reset and straps
     - +70.2
     - +96.4
     - +90.3
     - +130.1
     - +87.9
     - +112.7

e1's global-route macro-write and output-staging figures start at
``scan_en``, which its constraints still timed at the functional period.
e7 shares e3's placement and global route. e7 is the release layout
(r33): its recovery ends where the ECO's 5 ps margin binds, so its setup
at sign-off, +9.8 ps, is the least of the layouts tried, for 0.48 mW less
on the workload.

Not tried: retiming inside the multiply-add, since the targets were met
without it, so no RTL unit changed; a higher floor for the recovery than
the ECO's margin.
