r30: release 2.1 repeated, and rebuilt where no newer lock applies
==================================================================

Release 2.1's last commit, 69945fa, was cloned afresh and ran
``make signoff SIGNOFF_FLAGS=--release`` with an empty HOME twice.

The first run was on another 15-core machine of this kind, and its figures
and time are given as that machine reported them. It ran to its end in
1,797 s with 28 checks passed and the lock check failed, because the locked
limits of the 1.25 GHz grade (``signoff/helike_sc_1250.limits.toml``)
appeared in the lock as the run started and 69945fa has no copy of that
file. ``signoff run --only lock`` against the lock as it stood for 2.1 then
passed (3 of 3).

The second run was here, in a clone outside the project's folder, where no
lock is found, so that no newer lock applies to the earlier release. Sign-off
then reports the lock check as not applicable, since nothing is there to
compare, and judges every other check. It ran with six
threads and six sign-off cores beside a short timing run, in 1,901 s for the
whole make, and ended ``SIGNOFF PASS helike_sc: 28 passed; not applicable:
lock, frozen, antenna, rebuilt, levels, faults``. Its ``synth.v`` and
``final.def`` are bit for bit those of the working build of 2.1.

.. list-table::
   :header-rows: 1

   * - figure
     - the other machine
     - here, no lock
   * - verdict
     - 28 passed, lock failed (new locked file)
     - SIGNOFF PASS, 28 passed, lock not applicable
   * - setup, func, SS / TT / FF
     - +27.4 ps at SS
     - +27.4 / +152.1 / +205.1 ps
   * - hold, SS / TT / FF
     - +11.0 ps at FF
     - +30.7 / +19.4 / +11.0 ps
   * - power_mw
     - 112.2
     - 112.20
   * - synthesized cells by sign-off
     - 78,303
     - 78,303
   * - utilization with halos
     - 63.85%
     - 63.85%
   * - insertion and skew, SS / TT / FF
     - 313.0 / 30.1, 242.7 / 27.2, 203.3 / 26.4 ps
     - 313.0 / 30.1, 242.7 / 27.2, 203.3 / 26.4 ps (``check-clock``,
       ``clock-corners``)
   * - SLVT share, with and without spares
     - 4.5% / 4.6%
     - 4.5% / 4.6%
   * - views against flat timing, SS / TT / FF
     - 0.57 / 0.43 / 0.36 ps
     - 0.57 / 0.43 / 0.36 ps
   * - stacked chains, func setup / hold
     - +163.3 / +88.1 ps
     - +163.3 / +88.1 ps
   * - sustained rate
     - 99.6%
     - 99.6%
   * - routed netlist with its spares against the RTL
     - EQUIVALENT
     - EQUIVALENT

Every figure that the README gives for 2.1 came out equal on both machines.
Each time is that machine's and load's.

The project's own checks that must fail on their bad inputs failed as
before in the run here: the views check on a view shifted by 20 ps
(``FAIL views_agreement: SS scan_out[3] setup flat 306.87 ps, model
286.46 ps``), the stacked chains with the north clock 150 ps late
(``FAIL stacked_chains: func hold: -69.4 ps through south_scan_out[15]``),
the floorplan check on a moved chain pin and on a renamed spare flop.

A chip team's checkout holds no lock, so the README's lines that rebuild an
earlier release from its commit stand as they are.
