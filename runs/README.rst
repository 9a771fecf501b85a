Runs
====

One row per run that decided something. Slacks are at SS (0.63 V, 100 C)
with 5% derates; before the clock tree the setup uncertainty holds the 60 ps
skew allowance (85 ps in all) up to release 2.1, and the tree's 39 ps skew
target (64 ps in all) from 3.0, whose runs are at 800 ps unless they say
otherwise. Hold is at FF. Cell counts leave out taps and
fill. ``signoff.csv`` holds the main figures of the last whole sign-off run,
which the command's record check compares later runs with.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area
     - record
   * - r01
     - 7d598ee
     - placement
     - +12.0
     - 0
     - not run
     - 24 gcell edges over by one track
     - not run
     - die 167.08 x 267.30 um, 80,598 synthesized cells, 87,723 placed
     - r01_place.rst
   * - r02
     - ba33f9c
     - GDS, whole sign-off run (cut off)
     - not kept
     - not kept
     - not kept
     - not kept
     - 0 router violations
     - as r01; static drop 8.77% VDD, 8.72% VSS (limit 3%)
     - r02_first_pass.rst
   * - r03
     - 45bddeb
     - GDS, whole sign-off run, SIGNOFF PASS
     - +21.3 (sign-off), +13.0 (flow)
     - 0
     - +10.5 (sign-off), +11.8 (flow)
     - 4 gcell edges over by one track at global route
     - 0 router violations, sign-off DRC passed
     - 96,432 cells, 14,220 um2 of cells, die 44,659 um2
     - r03_signoff.rst
   * - r04
     - 60089e0 (r03's layout)
     - views, flat against models, two instances
     - chains +177.4 (SS)
     - 0
     - chains +92.4 (FF)
     - as r03
     - as r03
     - models within 0.59 ps of flat timing at 641 ports
     - r04_handoff.rst
   * - r05
     - eada2cd
     - make signoff from a clean checkout, SIGNOFF PASS
     - as r03
     - 0
     - as r03
     - as r03
     - as r03
     - as r03
     - r03_signoff.rst, last section
   * - r06
     - 3543fed (r03's layout)
     - whole sign-off run with the locked outline goal, SIGNOFF PASS
     - as r03
     - 0
     - as r03
     - as r03
     - as r03
     - die 44,659 um2 (goal 44,659 to 44,660)
     - r06_outline_goal.rst
   * - r07
     - c309c09
     - GDS; whole sign-off run stopped on equivalence and gate-level runs
     - +29.3 (flow)
     - 0
     - +12.6 (flow)
     - 13 gcell edges over by one track at global route
     - 0 router violations
     - 3,040 hold cells; 184 registers differ from the synthesized netlist
     - r07_scan_order_fault.rst
   * - r08
     - 2663fc8
     - GDS, whole sign-off run, SIGNOFF PASS
     - +69.6 (sign-off), +65.4 (flow)
     - 0
     - +12.0 (sign-off), +12.2 (flow)
     - 13 gcell edges over by one track at global route, all with free
       tracks
     - 0 router violations, sign-off DRC passed
     - 90,715 cells, 13,736 um2 of cells, 3,244 hold delay cells, die 44,659 um2
     - r08_hold_closure.rst
   * - r09
     - e72ef96 (design of 2663fc8)
     - make signoff with the release bars from a clean checkout, SIGNOFF PASS (release bars, record 18 of 18)
     - +69.6 (sign-off)
     - 0
     - +12.0 (sign-off)
     - as r08
     - as r08
     - as r08
     - r09_release.rst
   * - r10
     - 9b1fe24 (r08's layout)
     - power runs on release 1.0: sign-off's table by class and unit, idle, leakage at SS
     - as r08
     - 0
     - as r08
     - as r08
     - as r08
     - standard cells 50.9 mW of 122.4; idle 10.8 mW; leakage at SS 1.11 mW
     - r10_power_baseline.rst
   * - r11
     - ef6fa8a (from r08's tree database)
     - GDS; SLVT census of every stage, r03 rebuilt for comparison
     - +23.8 (flow)
     - 0
     - +12.4 (flow)
     - as r08
     - 0 router violations
     - 90,338 cells, SLVT 16.9% to 6.6%
     - r11_slvt_trace.rst
   * - r12
     - 6f47fbc
     - GDS; whole sign-off run stopped after electrical failed (two slew pins)
     - +17.0 (flow)
     - 0
     - +12.3 (flow)
     - 9 gcell edges over by one track at global route, all with free tracks
     - 0 router violations, sign-off DRC passed
     - 100 clock gates, 3,371 hold cells, standard cells 40.6 mW
     - r12_clock_gating.rst
   * - r13
     - ce6e624
     - GDS, record run; whole sign-off run with the release bars failed on rtl (RTL not readable)
     - +25.1 (sign-off), +16.9 (flow)
     - 0
     - +10.4 (sign-off), +12.4 (flow)
     - as r12
     - 0 router violations, sign-off DRC passed
     - 90,855 cells, 3,378 hold cells, SLVT 6.9%, 112.2 mW
     - r13_rtl_read.rst
   * - r14
     - 910b2d5
     - GDS, record run and whole sign-off run with the release bars
     - +25.9 (sign-off), +22.1 (flow)
     - 0
     - +11.9 (sign-off), +12.4 (flow)
     - 12 gcell edges over by one track at global route, all with free tracks
     - 0 router violations, sign-off DRC passed
     - 89,952 cells, 13,645 um2 of cells, 3,602 hold cells, SLVT 6.9%, 111.9 mW
     - r14_release_1_1.rst
   * - r15
     - d979f38 (design of 910b2d5)
     - make signoff with the release bars from a clean checkout
     - as r14
     - 0
     - as r14
     - as r14
     - as r14
     - as r14
     - r15_release.rst
   * - r16
     - 8baa37e (ECO on the layout of 910b2d5)
     - ECO stage on release 1.1's routed database; start equal to a build of d979f38; first patch (one gate) signed off but for the record, second patch (three gates) proved against the patched RTL
     - +22.1 (flow)
     - 0
     - +12.4 (flow)
     - none (six, then nine nets routed again)
     - 0 router violations
     - 3 cells added in filler sites, 0 removed or moved
     - r16_eco.rst, r16_start_manifest.txt
   * - r17
     - 10a9498 (ECO layout)
     - sign-off record run of helike_sc_eco1 and the ECO's own checks
     - +25.9 (sign-off)
     - 0
     - +11.9 (sign-off)
     - as r16
     - 0 router violations
     - 89,955 cells, 13,645 um2 of cells, SLVT 6.9%, 111.9 mW
     - r17_eco_signoff.rst
   * - r18
     - 8cd7840 (ECO layout of r17)
     - CI from a clean clone (1,431 s); make signoff with the release bars from a clean checkout, both configurations SIGNOFF PASS (1.1's run repeated alone after a memory stop)
     - +25.9 (sign-off)
     - 0
     - +11.9 (sign-off)
     - as r16
     - 0 router violations, sign-off DRC passed
     - as r17
     - r18_release.rst
   * - r19
     - 6227f72
     - GDS with spare cells; sign-off slack and electrical
     - +30.8 (sign-off), +23.2 (flow)
     - 0
     - +11.1 (sign-off), +12.4 (flow)
     - none
     - 0 router violations; sign-off's port_buffers fails at pix_first
     - 92,139 cells with 1,360 spares, SLVT 6.0%
     - r19_spares.rst
   * - r20
     - ed0f960
     - release 2.0 from synthesis to GDS: new RTL, spare cells, macro clock taps; own checks
     - +18.6 (flow)
     - 0
     - +12.2 (flow)
     - 12 gcell edges over by one track at global route
     - 0 router violations
     - 81,830 synthesized, 92,342 routed and 1,360 spares; skew 30.5 ps at SS
     - r20_release_2_0_layout.rst, r20_units.png, r20_clock.png, r20_spares.png
   * - r21
     - 1b6f1b0 (layout of r20)
     - record run, then whole sign-off with the release bars, SIGNOFF PASS
     - +27.3 (sign-off)
     - 0
     - +11.7 (sign-off)
     - as r20
     - 0 router violations, sign-off DRC passed
     - 14,036 um2 of cells, SLVT 7.3%, 113.95 mW (standard cells 42.39 mW)
     - r21_release_2_0_signoff.rst
   * - r22
     - 9042a34 (layout of r20); CI at 06ca480
     - make signoff with the release bars from a clean checkout, SIGNOFF PASS in 1,842 s; CI of a clean clone 1,032 s; release 1.2 rebuilt from 9a8ce19 as far as its lock, design and bench checks
     - +27.3 (sign-off)
     - 0
     - +11.7 (sign-off)
     - as r20
     - 0 router violations, sign-off DRC passed
     - as r21; layout bit for bit r20's
     - r22_release_2_0_repeat.rst
   * - r23
     - f813e4b
     - make signoff with the release bars from a clean clone, here and on another machine: SIGNOFF PASS, 29 passed
     - +27.3 (sign-off)
     - 0
     - +11.7 (sign-off)
     - as r20
     - as r21
     - as r21; every figure equal
     - r23_release_2_0_repeat.rst
   * - r24
     - f813e4b, with 1.1's layout rebuilt from 9a8ce19
     - clock tree census of both; the tree alone rebuilt on each placement with one input changed
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 2.0: 967 tree buffers, 823 leaves; 1.1: 694, 603
     - r24_clock_tree_cause.rst
   * - r25 to r27
     - 5aa0c2a to 40c085a (layouts t1, l1, m1, c1 to c7)
     - GDS and hand-off views of each layout, the project's power runs, clock and threshold checks; no sign-off
     - flow only (+6.7 to +24.5 at SS)
     - 0
     - flow only (+10.2 to +12.4 at FF)
     - none
     - 0 router violations
     - standard cells 41.22 to 42.81 mW on the whole workload, idle 2.456 to 3.025 mW
     - r25_lane_power.rst, r26_tree_attempts.rst, r27_idle_and_threshold.rst
   * - r28
     - 6040edc (layout c7); d253c02 (release layout)
     - GDS, views, own checks and whole sign-off runs with --record: both SIGNOFF PASS; c7's coverage of branches 97.69%, c8 over the outline's window, the release layout at high synthesis effort
     - +27.4 (sign-off)
     - 0
     - +11.0 (sign-off)
     - none
     - 0 router violations, sign-off DRC passed
     - 78,303 synthesized, 90,328 placed with spares, 63.85%; SLVT 4.5%; 112.20 mW (standard cells 40.63 mW, idle 2.6126 mW)
     - r28_release_2_1_layout.rst
   * - r29
     - d253c02 (layout of r28); clean clone of e37e32c; CI at 27e087d
     - sign-off with the release bars on the working build, SIGNOFF PASS, 29 passed, 1,355 s; make signoff with the release bars from a clean clone, SIGNOFF PASS in 1,823 s; CI of a clean clone 898 s
     - +27.4 (sign-off)
     - 0
     - +11.0 (sign-off)
     - as r28
     - 0 router violations, sign-off DRC passed
     - as r28; layout bit for bit the same
     - r29_release_2_1_signoff.rst
   * - r30
     - 69945fa (release 2.1), clean clones
     - make signoff with the release bars: on another machine 28 passed and the lock failed on the new locked file; here, where no later lock applies, SIGNOFF PASS, 28 passed, lock not applicable, 1,901 s
     - +27.4 (sign-off, 851 ps)
     - 0
     - +11.0 (sign-off)
     - as r28
     - sign-off DRC passed
     - as r28; layout bit for bit the same
     - r30_release_2_1_repeat.rst
   * - r31
     - fccea02 (layout e1)
     - 2.1's RTL synthesized and laid out at 800 ps; sign-off's slack, electrical and clocks under helike_sc_1250: passed
     - -17.1 placed (85 ps unc.), +21.4 (sign-off)
     - -180.0 placed
     - +11.4 (sign-off)
     - none
     - 0 router violations
     - 78,997 synthesized, 64.01%; 92,934 placed with spares; standard cells 41.86 mW whole run at 851 ps
     - r31_speed_grade_measure.rst
   * - r32
     - 6b95a84 to aa6ed07 (layouts e2 to e7)
     - four attempts at their causes: scan enable in the flow, skew allowance at placement, power recovery at global route (not adopted), threshold recovery; slack and power under sign-off for e2, e3, e7
     - +9.8 to +23.2 (sign-off)
     - 0
     - +10.0 to +11.9 (sign-off)
     - none
     - 0 router violations
     - standard cells 41.38 to 42.42 mW whole run at 851 ps, idle 2.503 to 2.704 mW
     - r32_speed_grade_closure.rst
   * - r33
     - aa6ed07 (release layout, = e7)
     - GDS, views, own checks at both grades and whole sign-off runs with --record: helike_sc_1250 and helike_sc both SIGNOFF PASS, 28 passed
     - +9.8 at 800 ps, +60.8 at 851 ps (sign-off)
     - 0
     - +10.0 (sign-off)
     - none
     - 0 router violations, sign-off DRC passed
     - 78,809 synthesized, 91,045 placed with spares, 63.94%; SLVT 2.7%; standard cells 43.64 mW at 800 ps and 40.98 mW at 851 ps, idle 2.6588 and 2.5034 mW
     - r33_release_3_0_layout.rst
   * - r34
     - aa6ed07 (layout of r33); clean clone of ee043dc; CI at 3abe6b6
     - make signoff with the release bars from a clean clone: helike_sc_1250 and helike_sc both SIGNOFF PASS, 29 passed, 2,760 s for the whole make; CI of a clean clone 1,037 s
     - +9.8 at 800 ps, +60.8 at 851 ps (sign-off)
     - 0
     - +10.0 (sign-off)
     - as r33
     - 0 router violations, sign-off DRC passed
     - as r33; layout bit for bit the same
     - r34_release_3_0_signoff.rst
   * - r35
     - 18111fa
     - GDS from synthesis with the three RTL repairs and the tree bounded at its 39 ps target; both whole sign-offs SIGNOFF PASS, 29 passed, with 3.0's bench
     - +10.9 at 800 ps, +61.9 at 851 ps (sign-off); +18.2 routed before the ECO
     - 0
     - +8.1 (sign-off)
     - none
     - 0 router violations, sign-off DRC passed
     - 79,212 synthesized, 90,965 placed with spares, 64.00%; SLVT 3.7%; skew 34.6 ps at SS; standard cells 43.45 mW at 800 ps and 40.80 mW at 851 ps, idle 2.6433 and 2.4889 mW
     - r35_release_3_1_layout.rst
   * - r36
     - 18111fa (layout of r35); record at 0092025 merged (ee499ef); clean clone and CI of 281158c
     - record runs of both configurations, SIGNOFF PASS, 28 passed; make signoff with the release bars from a clean clone: helike_sc_1250 and helike_sc both SIGNOFF PASS, 29 passed, record 18 of 18, 6,635 s for the whole make; CI of a clean clone 2,548 s
     - +10.9 at 800 ps, +61.9 at 851 ps (sign-off)
     - 0
     - +8.1 (sign-off)
     - as r35
     - 0 router violations, sign-off DRC passed
     - as r35; layout bit for bit the same
     - r36_release_3_1_signoff.rst
