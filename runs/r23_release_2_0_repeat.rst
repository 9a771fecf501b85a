r23: release 2.0 repeated from a clean clone of f813e4b
=======================================================

Release 2.0's last commit, f813e4b, was cloned afresh and ran
``make signoff SIGNOFF_FLAGS=--release`` with an empty HOME, twice: once on
another 15-core machine of this kind, whose time and figures are given here
as that machine reported them, and once here.

.. list-table::
   :header-rows: 1

   * - run
     - wall time
     - result
   * - the other machine
     - 1,011 s
     - exit 0, ``SIGNOFF PASS helike_sc (29 passed)``
   * - this machine, beside layout runs that held 7 of its 15 cores
     - 1,614 s
     - exit 0, ``SIGNOFF PASS helike_sc: 29 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults``

Each time is that machine's and load's, and is comparable neither with the
other nor with run r22's 1,842 s.

Every figure that the README gives for 2.0 came out equal in both runs:

.. list-table::
   :header-rows: 1

   * - figure
     - both repeats (as r21)
   * - setup, func, SS / TT / FF
     - +27.3 / +164.0 / +220.2 ps
   * - hold, SS / TT / FF
     - +30.5 / +18.5 / +11.7 ps
   * - setup, shift, SS / TT / FF
     - +9176.3 / +9366.5 / +9430.7 ps
   * - power_mw
     - 113.95
   * - synthesized cells by sign-off
     - 81,817
   * - utilization with halos
     - 64.27%
   * - insertion and skew, SS / TT / FF (``check-clock``, ``clock-corners``)
     - 298.8 / 30.5, 227.5 / 24.7, 189.8 / 24.0 ps
   * - views against flat timing, SS / TT / FF
     - 0.52 / 0.39 / 0.35 ps
   * - stacked chains, func setup / hold
     - +134.9 / +95.4 ps
   * - routed netlist with its spares against the RTL
     - EQUIVALENT

Here the run's sign-off table also gave static IR drop 2.13%, coverage and
mutant figures as r22 (mutants 90% over all modules, 95% in control logic),
and 3,921 bench cycles on the workload.
