r11: where the SLVT share doubled, and the global route bar
===========================================================

The SLVT share of the routed logic cells rose from 8.4% in r03 (layout of
commit eada2cd) to 16.9% in release 1.0 (layout of commit 2663fc8), and
finding P3 asked why. We counted the threshold flavours after every stage of
both layouts, found the stage and the repair that made the rise, traced the
paths that its SLVT cells serve, and changed the flow at that stage
(commit ef6fa8a). The r03 layout was rebuilt for the count with
``make gds THREADS=4`` in a checkout of eada2cd. It came out as r03 did:
96,432 logic cells, 8,075 of them SLVT, setup +13.0 ps and hold +11.8 ps at
the end of the ECO. Release 1.0's databases and stage logs were read as
saved.

Counts come from ``flow/vt_census.py`` on each stage's DEF (the global route
database written out as DEF, the synthesized netlist for the first row).
Slack comes from the stage reports, or from ``flow/vt_trace.tcl`` on the ECO
database with its extraction, timed as the flow times it (func mode, setup
at SS and hold at FF, 5% derates). Leakage comes from ``flow/leakage.tcl``.
The last two run in the layout tool, with ``BUILD_DIR`` and ``PLATFORM_DIR``
set as the Makefile sets them (``$(LAYOUT) flow/vt_trace.tcl``).

Census
------

.. list-table:: SLVT cells of the logic cells after each stage
   :header-rows: 1

   * - stage
     - r03 (eada2cd)
     - release 1.0
     - this change, from 1.0's tree database
   * - synthesis
     - 9,773 of 80,585 (12.1%)
     - 10,292 of 80,546 (12.8%)
     - as 1.0
   * - placement
     - 9,255 of 87,047 (10.6%)
     - 11,402 of 86,879 (13.1%)
     - as 1.0
   * - clock tree
     - 9,287 of 91,863 (10.1%)
     - 7,752 of 87,486 (8.9%)
     - as 1.0
   * - global route, repaired
     - 8,075 of 94,491 (8.5%)
     - 15,330 of 89,910 (17.1%)
     - 5,997 of 89,712 (6.7%)
   * - ECO and final
     - 8,075 of 96,432 (8.4%)
     - 15,330 of 90,715 (16.9%)
     - 5,996 of 90,338 (6.6%)

.. list-table:: How each stage of release 1.0 changed the SLVT count
   :header-rows: 1

   * - stage
     - new SLVT cells
     - re-sized into SLVT
     - re-sized out of SLVT
     - SLVT cells removed
   * - placement
     - 2,751
     - 3,566
     - 4,847
     - 360
   * - clock tree
     - 247
     - 679
     - 4,144
     - 432
   * - global route
     - 3
     - 8,015 (6,732 from LVT, 1,283 from RVT, 7,246 of them at the same size)
     - 437
     - 3
   * - ECO
     - 0
     - 0
     - 0
     - 0

In r03 the global route stage took SLVT down: 191 new and 475 re-sized
into it against 1,736 re-sized out and 142 removed. The ECO added only RVT
hold cells in both layouts.

Cause
-----

The rise is made by the setup repair of the global route stage. Release
1.0's stage report before and after that repair:

::

    TIMING global_route
    worst slack max 12.4
    TIMING global_route_repaired
    worst slack max 50.6

The repair was entered with no endpoint under its 5 ps margin, and still
re-sized 14,604 cells, 11,173 of them to another threshold. The hold repair
that follows re-sized only 179, so nearly all of the 8,015 cells moved into
SLVT were moved by the setup repair. In r03 the same repair was entered at
+1.8 ps with one endpoint under the margin. It re-sized 6,797 cells (4,930 by
threshold) and stopped at +14.4 ps.

The 8,018 cells that the stage turned to SLVT serve the FMA first of all.
Each is counted once, at the endpoint of the worst path through it:

.. list-table:: SLVT cells of the global route stage by endpoint, worst slack after routing
   :header-rows: 1

   * - endpoint registers
     - cells
     - as routed (ps)
     - with those cells in LVT (ps)
   * - ``u_fma`` ``_m3`` registers, 3,855 of the cells at ``magnitude_m3`` (from ``product_rows_m2``)
     - 3,857
     - +69.2
     - +2.9
   * - ``u_fma`` ``addend_row_m2``, ``product_rows_m2``, ``sticky_m2`` (from the operand registers)
     - 1,872
     - +65.9
     - +42.7
   * - ``packed_value`` and ``alpha_pass`` of the lane (714 of the cells from ``u_fma.result``)
     - 770
     - +65.4
     - +27.5
   * - operand registers ``a_m1``, ``b_m1``, ``c_m1`` (from the issue stage and the input buffer)
     - 790
     - +119.4
     - +86.0
   * - ``u_fma.normalized_m4``
     - 225
     - +89.6
     - +85.4
   * - macro inputs
     - 207
     - +141.9
     - +116.4
   * - sequencer, scheduler, issue, input buffer, output staging, ``u_fma.result``
     - 297
     - +73.1 or more
     - +48.3 or more

As routed, every one of these cells lies on paths with 65.4 ps or more of
setup slack, and 7,997 of them with 80 ps or more. With all 8,018 swapped to
their LVT twins on the same wires, the block still meets setup at +2.9 ps
(``g_lane[6]`` ``product_rows_m2[0][34]`` to ``magnitude_m3[70]``) with no
failing endpoint. Hold at FF goes from +12.2 to +10.0 ps, at the SI pins of
lane 6's ``product_rows_m2`` flops. Hold does not only get better when cells
leave SLVT. The capture flops of those paths are among the listed cells, and
the LVT twin of ``SDFHx3`` needs 9.0 ps of hold time at its SI pin at FF,
against 6.7 ps for the SLVT one.

In short, the setup repair at global route was entered 7.4 ps above its
margin, re-sized cells across the whole block anyway, and turned 8,018 of
them to SLVT on paths that kept 65 ps or more after routing, lifting setup
from +12.4 to +50.6 ps (+65.4 ps once routed), which nothing needs.

We did not find why the same repair gave SLVT up in r03 and took it in 1.0.
In trial C below the hold repair ran before the setup repair at global
route, so that the setup repair found hold cells in place as it did in r03,
and the share still came to 16.1%. The move of hold repair out of the tree
stage does not explain the rise on its own. Another difference is that 1.0's tree stage re-sized 15,484 cells
because a clock gate's enable missed by 2.8 ps, while r03's tree stage met
setup and re-sized none, so the two repairs started from different cells.

Fix
---

``flow/route.tcl`` now bars every SLVT cell (``set_dont_use *_ASAP7_75t_SL``)
for the repairs of the global route stage. Placement, the tree stage and the
ECO keep SLVT, so a path that extraction shows short can still get it.

.. list-table:: Trials from release 1.0's tree database
   :header-rows: 1

   * - trial
     - change at global route
     - SLVT share
     - setup / hold (ps)
   * - release 1.0
     -
     - 16.9% after the ECO
     - +65.4 / +12.2 after the ECO
   * - A (kept)
     - SLVT barred for the stage's repairs
     - 6.6% after the ECO
     - +23.8 / +12.4 after the ECO
   * - B
     - ``repair_timing -recover_power 100`` after the hold repair
     - 15.9% after the ECO
     - +64.7 / +12.2 after the ECO
   * - C
     - hold repair before the setup repair
     - 16.1% after global route
     - +44.1 / +8.4 after detailed route, ECO not run

The power recovery of trial B re-sized no cell by its own count, rebuilt
1,898 cones of logic and left the share at 15.9%, so it was dropped.

Before and after
----------------

The kept change was judged by ``make gds THREADS=4`` with release 1.0's
synthesis, floorplan, placement and tree outputs copied into the build
folder, so that make ran the global route, ECO and final stages. A second
``make gds`` after the commit reran global route and wrote the same
components.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - this change
   * - SLVT share (``make check-vt``)
     - 16.9%
     - 6.6%
   * - SLVT / LVT / RVT logic cells
     - 15,330 / 19,590 / 55,795
     - 5,996 / 26,977 / 57,365
   * - logic cells
     - 90,715
     - 90,338
   * - hold cells at global route / ECO
     - 2,425 / 805
     - 2,331 / 626
   * - cell and macro area (final stage report)
     - 26,638 um2
     - 26,550 um2
   * - setup WNS at SS, func (final stage report)
     - +65.4 ps
     - +23.8 ps
   * - hold WNS at FF, func (final stage report)
     - +12.2 ps
     - +12.4 ps
   * - TNS, setup and hold
     - 0
     - 0
   * - standard-cell leakage at SS
     - 1,323.7 uW
     - 741.5 uW
   * - standard-cell leakage at TT
     - 196.0 uW
     - 95.9 uW
   * - router violations, global route and ECO
     - 0
     - 0
   * - clock insertion and skew at SS (``make check-clock``)
     - 318.4 ps, 39.0 ps
     - 318.9 ps, 39.2 ps
   * - equivalence with the RTL (``make equivalence``)
     - passed in r08
     - passed, exit 0 after 37 s

The worst setup path is now ``g_lane[2]`` ``product_rows_m2[2][2]`` to
``magnitude_m3[30]`` at +23.8 ps, and the worst hold path ends on
``u_sched.arrival[23]`` (SI) at +12.4 ps. For comparison, r03's rebuilt
layout leaks 854.9 uW at SS and 114.7 uW at TT.

Of the 5,996 SLVT cells that remain, which placement and the tree stage
chose, 3,811 lie on paths with 80 ps or more. With all of them in LVT,
setup would fail by 63.4 ps at 508 endpoints, so these cells cannot simply
be swapped back. A recovery step after the ECO that swaps cells one at a
time by slack, then checks setup at SS and hold at FF again, could take
some of them back. We did not try it.

Not checked
-----------

- No sign-off run was made on the new layout. Sign-off's slack in both
  modes at every corner, DRC, LVS, IR drop, workload power and the
  gate-level runs are not known. Only the flow's own func timing (setup at
  SS, hold at FF) was read.
- The new flow was run only from release 1.0's tree database, not from the
  RTL. The stages up to the tree are unchanged, so a whole rebuild should
  give the same tree database, but we did not run one.
- ``make test-scan``, the hand-off views and their checks and the stacked
  chain check were not run.
- Barring SLVT at global route means that a later design that misses setup
  there must close it with LVT and RVT, or leave the rest to the ECO on
  extracted wires. Release 1.0 did not need SLVT at that stage, but no
  failing case was tried.
- Sign-off's record check compares later runs with ``runs/signoff.csv``,
  which holds r08's setup slack of 0.0696 ns and cell area of 13,736.3 um2.
  Both will change.
- Leakage is the libraries' state-averaged leakage at each corner, with no
  activity. Macros are left out.
