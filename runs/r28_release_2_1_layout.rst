r28: layout of release 2.1
==========================

Release 2.1 keeps 2.0's function, pins, outline, spare cells and limits, and
takes the power changes of runs r25 to r27. Every layout below was built from
synthesis with the scripts of its commit; the figures are the project's own
at TT on the locked bench's workload (``make power-workload``: steady window
at global route and at the final stage, and the whole run at the final
stage, on the hand-off extraction) and idle (``make power-idle``), with
``make check-clock`` and ``make check-vt`` on the routed block. The tree's
buffers are the tree builder's, without the macro taps. Layouts c4 and c5
were the same scripts at four and eight threads and came out bit for bit the
same, so runs repeat whatever the thread count.

.. list-table:: Layouts tried (standard cells, mW at TT)
   :header-rows: 1

   * - layout
     - holds
     - global route
     - final
     - whole run
     - idle
     - tree
     - skew at SS
     - SLVT
   * - 2.0 (r20)
     - 
     - 46.29
     - 45.78
     - 42.81
     - 2.9526
     - 967
     - 30.5 ps
     - 7.3%
   * - t1
     - T1 on 2.0's RTL
     - 46.31
     - 45.77
     - 42.80
     - 2.9336
     - 887
     - not measured
     - not measured
   * - l1
     - L1
     - 45.95
     - 45.36
     - 42.42
     - 3.0248
     - 808
     - 28.9 ps
     - 7.2%
   * - m1
     - L1, M
     - 45.98
     - 45.39
     - 42.45
     - 2.9442
     - 808
     - 23.9 ps
     - 8.1%
   * - c1
     - L1, M, T1
     - 45.52
     - 45.02
     - 42.08
     - 2.8048
     - 835
     - 37.9 ps
     - 8.2%
   * - c2
     - L1, M, O1
     - 45.75
     - 45.26
     - 42.31
     - 2.7260
     - 989
     - 38.6 ps
     - 7.4%
   * - c3
     - L1, M, O1, T1
     - 45.13
     - 44.62
     - 41.70
     - 2.4780
     - 818
     - 107.5 ps, failed
     - 6.2%
   * - c5
     - and taps across the spine
     - 44.85
     - 44.37
     - 41.46
     - 2.4660
     - 818
     - 39.8 ps
     - 7.6%
   * - c7
     - and the last search, V
     - 44.79
     - 44.11
     - 41.22
     - 2.4561
     - 818
     - 36.5 ps
     - 2.6%
   * - c8
     - mask flops without a hold arm
     - 45.00
     - 44.30
     - 41.40
     - 2.5759
     - 892
     - 37.4 ps
     - 3.6%
   * - release
     - the last arm as the export; synthesis at high effort
     - 44.50
     - 43.91
     - 41.04
     - 2.6126
     - 810
     - 30.1 ps
     - 4.5%

The t1 layout's folder was later rebuilt over, so its skew and threshold
share were not measured.

Layout c7 (commit 6040edc) was sign-off's first whole run of 2.1 (``--record``): SIGNOFF PASS,
28 passed, with the standard cells at 40.80 mW on the workload and 2.4561 mW
idle. Its coverage of branches, 97.69%, fell under 2.0's 97.92%: the mask
flops behind their new gates kept an arm in which they hold, and the gate
opens only when they load, so no run reaches it. Coded without that arm
(c8), the synthesized netlist grew by 84 um2 to 64.53% of the outline with
halos, over the floorplan check's window of 64 +- 0.5%, and the release run
of c7 was stopped. Synthesis draws its cells anew on any change of the text,
by some 2% either way; a second coding drew 64.7%. Synthesis at high effort,
which builds at medium and high and keeps the better, gave 23,953 um2 with
macros (63.8%), and with it the release layout.

The release layout
------------------

Built by ``make signoff SIGNOFF_FLAGS=--record`` at commit d253c02: the
flow to GDS, the views and the hand-off folder, the project's own checks
and one whole sign-off run, which recorded runs/signoff.csv::

    SIGNOFF PASS helike_sc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 (r21)
     - 2.1
     - target
   * - setup, func: SS / TT / FF
     - +27.3 / +164.0 / +220.2 ps
     - +27.4 / +152.1 / +205.1 ps
     - 0 ps at 851 ps
   * - setup, shift: SS / TT / FF
     - +9176.3 / +9366.5 / +9430.7 ps
     - +9176.4 / +9371.0 / +9436.9 ps
     - 0 ps at 10 ns
   * - hold, both modes: SS / TT / FF
     - +30.5 / +18.5 / +11.7 ps
     - +30.7 / +19.4 / +11.0 ps
     - 0 ps
   * - insertion and skew (``check-clock``, ``clock-corners``): SS / TT / FF
     - 298.8, 30.5 / 227.5, 24.7 / 189.8, 24.0 ps
     - 313.0, 30.1 / 242.7, 27.2 / 203.3, 26.4 ps
     - 380 ps at every corner; skew 39.0 ps at SS
   * - power_mw (sign-off)
     - 113.95
     - 112.20
     - 
   * - standard cells on the workload, sign-off's table (``power-breakdown``)
     - 42.39 mW
     - 40.63 mW, 40.63 mW without spares
     - 41.6 mW
   * - standard cells idle (``power-idle``)
     - 2.9526 mW
     - 2.6126 mW, 2.6125 mW without spares
     - 2.9298 mW
   * - clock tree buffers, workload (sign-off's table); idle
     - 6.29 mW; 1.909 mW
     - 6.07 mW; 1.818 mW
     - 
   * - each lane, workload (sign-off's table)
     - 3.58 to 3.77 mW
     - 3.45 to 3.58 mW
     - 
   * - tree builder's buffers and leaves; macro taps
     - 967 and 823; 17 leaf, 15 drive
     - 810 and 680; 13 leaf, 12 drive
     - 
   * - cells synthesized (sign-off); placed with spares
     - 81,817; 93,702
     - 78,303; 90,328
     - about 85,000
   * - utilization with halos (synthesized); placed, without spares
     - 64.27%; 68.30%
     - 63.85%; 67.89%
     - 64% +- 0.5%
   * - SLVT share, with and without spares
     - 7.3%, 7.4%
     - 4.5%, 4.6%
     - 7.3%
   * - static IR drop, VDD
     - 2.03%
     - 2.03%
     - 3%
   * - views against flat timing: SS / TT / FF
     - 0.52 / 0.39 / 0.35 ps
     - 0.57 / 0.43 / 0.36 ps
     - 10 ps
   * - two stacked instances, func setup / hold
     - +134.9 / +95.4 ps
     - +163.3 / +88.1 ps
     - 0 ps
   * - coverage, lines / branches
     - 98.70% / 97.92%
     - 98.71% / 97.92%
     - at least 2.0's
   * - mutants, all / control
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
     - at least 2.0's
   * - routed netlist with spares against the RTL
     - EQUIVALENT
     - EQUIVALENT
     - 

The spares are as in 2.0: 1,360 cells in 80 clusters, off the tree and the
chains (the floorplan and clock checks pass with their spare cases). The
views' reference pin for the port budgets is now
``g_lane[0].u_lane.c_m1[6]$_DFF_P_/CLK`` in both modes. The own-figure
counterparts on the workload (``make power-workload``) are 43.91 mW in the
steady window and 41.04 mW over the whole run, against 45.78 and 42.81 for
2.0.

``r28_clock_levels.png`` draws the release tree as r24's picture drew 2.0's;
each macro tap can be followed from its drive buffer to its leaf buffer and
pin. ``make clock-census`` with ``CENSUS_COMPARE`` set to 2.0's and 1.1's
tables gives the comparison of r24 for 2.1: 634 leaves with a median of 23
registers (2.0: 774 and 18; 1.1: 560 and 28); the output staging's gated
groups take 248 leaves (2.0: 306; 1.1: 196) and the 160 mask flops left the
ungated root, which now clocks 439 registers (2.0: 599).
