r36: release 3.1 recorded and signed off with the release bars
===============================================================

With the bench's three new cases merged (0092025), both configurations ran
whole in the working build with ``--record``, one after the other,
fourteen cores each, on the layout of r35:

.. code-block:: text

   signoff run signoff/helike_sc_1250.toml -j 14 --record   1,331 s
   SIGNOFF PASS helike_sc_1250: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   figures: ... synth_cells=79212 ... power_mw=119.64 period_ns=0.8
   setup_slack_ns=0.010862 hold_slack_ns=0.008065

   signoff run signoff/helike_sc.toml -j 14 --record   1,283 s
   SIGNOFF PASS helike_sc: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   figures: ... synth_cells=79212 ... power_mw=112.39 period_ns=0.851
   setup_slack_ns=0.061862 hold_slack_ns=0.008065

Coverage is 99.01% of lines and 98.48% of branches (2.1 and 3.0: 98.71% and
97.92%), and 27 of 30 and 19 of 20 mutants are caught. The survivors are
6, 7, 20 and 109, as in 3.0. The gate-level runs pass 24 of 24 with the new
cases, where ``scan_en`` is held low.

A first attempt ran ``make signoff SIGNOFF_FLAGS="--release --record"`` in a
clean clone of ee499ef. The build, the views and every project check passed
in 326 s, and the clone's ``synth.v`` and ``final.def`` are bit for bit
those of the working build, but sign-off refused the two flags together:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So the record was written in the runs above and committed first.

Release run
-----------

A clean clone of 281158c, run with an empty HOME, eight cores:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release                     6,635 s in all

The build from the RTL to GDS, the views, the hand-off folder and every
project check passed, each check's bad input failing as it should (among
them a view with one arc shifted by 20 ps, and the stacked instances with
the north clock 150 ps late, which failed hold by 57.7 ps). The clone's
``synth.v`` and ``final.def`` are bit for bit those of a working build
made from the same commit; the two GDS files have the same 16,465,547
records and differ only in the dates of the library and structure headers
(289 records).
Both sign-off runs passed with the release bars, and their figures equal
the record's:

.. code-block:: text

   signoff run signoff/helike_sc_1250.toml -j 8 --release   3,215 s
   SIGNOFF PASS helike_sc_1250: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   record: 18 of 18 items passed
   figures: ... power_mw=119.64 period_ns=0.8 setup_slack_ns=0.010862
   hold_slack_ns=0.008065

   signoff run signoff/helike_sc.toml -j 8 --release        2,666 s
   SIGNOFF PASS helike_sc: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   record: 18 of 18 items passed
   figures: ... power_mw=112.39 period_ns=0.851 setup_slack_ns=0.061862
   hold_slack_ns=0.008065

CI
--

Before the bench cases, a clean clone of f6cdd26 passed ``.ci/run`` in
1,117 s (18.6 minutes) on the earlier machine.

A clean clone of 281158c ran ``.ci/run`` with an empty HOME, with no
other run beside it, and passed in 2,548 s (42.5 minutes). It ran the same
steps as in r34, the new bench cases included. The function checks under
``helike_sc`` passed (bench at 211 s, coverage at 300 s, mutants at
750 s), as did ``--only lock,macros,placement,grid,routing,slack`` under
``helike_sc_1250`` and ``--only lock,slack`` under ``helike_sc``.

The time is over the 30 minutes that CI aims at. The layout checks are
those of r34, on 3.0's layout of the same size, but each took about 2.5
times as long on this machine:

.. list-table::
   :header-rows: 1

   * - step
     - r34 (3.0, earlier machine)
     - r36 (3.1, this machine)
   * - ``helike_sc_1250`` slack
     - 252 s
     - 680 s
   * - ``helike_sc_1250`` routing
     - 518 s
     - 1,225 s
   * - ``helike_sc`` slack
     - 248 s
     - 640 s
   * - whole CI
     - 1,037 s
     - 2,548 s
   * - ``make signoff SIGNOFF_FLAGS=--release``, clean clone
     - 2,760 s
     - 6,635 s

The load average over the last fifteen minutes of the CI, in which only
the layout sign-off runs were left, was 4.9 of fifteen cores, so those
steps are bound by a few threads. The whole sign-off runs of the release run above
also took longer than the record runs of the day before (3,215 s at eight
cores against 1,331 s at fourteen). Running the two layout sign-off runs
side by side, in place of one after the other, would take the second
run's 640 s off the critical path; it was not tried.
