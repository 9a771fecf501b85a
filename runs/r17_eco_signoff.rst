r17: sign-off of the ECO layout
===============================

Run r17 is the ECO layout of run r16 (three gates, commit 10a9498 and
later), judged by the sign-off command under
``signoff/helike_sc_eco1.toml`` and by the project's own checks.

Sign-off
--------

A run of the groups that the record holds, with the frozen check, the
function checks on the patched bench and the gate-level runs
(``--only lock,design,bench,gatesim,size,equiv,rtl,frozen,placement,routing,slack,electrical,power,ir,goals --record``)
passed every check and wrote the ECO's rows of ``runs/signoff.csv``::

    PASS  equiv        6 of 6 items passed, 453 s
    PASS  frozen       14 of 14 items passed, 504 s
    PASS  rtl          6 of 6 items passed, 785 s
    PASS  gatesim      24 of 24 items passed, 832 s
    PASS  slack        36 of 36 items passed, 1031 s
    PASS  ir           2 of 2 items passed, 1465 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared

A second run (``--only sdc,constrained,exceptions --record``) added the
constraint figures. The frozen check gave cells_added 3, cells_removed 0,
cells_resized 0, cells_moved 0 and nets_rerouted 9, with ports, pins, pin
order, outline, clock tree, placement and the layers V5 to M9 unchanged.
The gate-level runs of the patched bench, the reserved-index cases among
them, passed on the patched RTL's synthesis and on the ECO netlist.

An earlier whole run of the first patch's layout (run r16) passed every
other check that a whole run makes, DRC, LVS, crossings, coverage and
mutants among them; the release run r18 repeats them on this layout.

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r14)
     - release 1.2 (r17)
   * - setup WNS, func: SS / TT / FF
     - +25.9 / +142.0 / +201.4 ps
     - +25.9 / +142.0 / +201.4 ps
   * - hold WNS, func and shift: SS / TT / FF
     - +27.4 / +18.3 / +11.9 ps
     - +27.4 / +18.3 / +11.9 ps
   * - setup WNS, shift: SS / TT / FF
     - +9174.9 / +9374.6 / +9436.5 ps
     - +9174.9 / +9374.7 / +9436.5 ps
   * - worst paths through the new gates (flow)
     -
     - +61.2 ps setup at SS, +75.2 ps hold at FF
   * - insertion and skew: SS / TT / FF
     - 325.3, 51.1 / 244.4, 38.8 / 198.6, 32.3 ps
     - the same
   * - placed cells / cell area
     - 89,952 / 13,645.2 um2
     - 89,955 / 13,645.5 um2
   * - SLVT share
     - 6.9%
     - 6.9% (6,251 of 89,955)
   * - static IR drop, VDD / VSS
     - 2.03% / 1.66%
     - 2.03% / 1.66%
   * - power_mw / standard cells (workload at TT)
     - 111.95 / 40.39 mW
     - 111.95 / 40.39 mW
   * - views against flat timing: SS / TT / FF
     - 0.56 / 0.48 / 0.35 ps
     - 0.56 / 0.48 / 0.35 ps
   * - two stacked instances on the chains
     - +170.3 ps setup, +84.5 ps hold
     - +170.3 ps setup, +84.5 ps hold
   * - sustained rate
     - 100%
     - 100%

The standard-cell power is ``make power-breakdown`` on the run's power
table (40.3902 mW). The three gates draw too little to show at this
precision, and the state registers are clocked no more often on the
workload, which sends no reserved index. The views, stacked-instance,
clock, threshold-share and scan-flush figures are ``make eco-checks``,
which remade the views and the hand-off folder from the ECO layout; every
bad input of those checks failed as before (a view shifted by 20 ps, a
north clock 150 ps late, a skew limit of 0 ps). synth_cells is 81,607,
the patched RTL's own synthesis, which the equivalence checks read; the
layout keeps release 1.1's 80,032 synthesized cells plus the three gates.

Not checked here
----------------

- The written constraints of the ECO's views name a different reference
  flop for the port budgets than 1.1's (both at the mean clock arrival),
  so their SDC files differ in that name; the budgets are the same.
- The picture of the block is release 1.1's (runs/r14_units.png); the ECO
  adds three cells near (134, 102) um and changes nothing else that it
  would show.
