r34: release 3.0 with the release bars, from a clean checkout
=============================================================

Commit ee043dc (the layout of aa6ed07 with r33's record) was cloned afresh
beside the project's folder, so that the lock is found, and ran
``make signoff SIGNOFF_FLAGS=--release`` with an empty HOME. The make built
the block from the RTL to GDS, made the views and the hand-off folder, ran
the project's own checks at both grades and then the whole sign-off of
each configuration with the release bars, one after the other, eight
cores each. It ended with exit 0 in 2,760 s:

.. code-block:: text

   signoff run signoff/helike_sc_1250.toml -j 8 --release   (last check at 1,235 s)
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=78809 ... power_mw=119.84 period_ns=0.8
   setup_slack_ns=0.009774 hold_slack_ns=0.010045 ...
   SIGNOFF PASS helike_sc_1250: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

   signoff run signoff/helike_sc.toml -j 8 --release   (last check at 1,172 s)
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=78809 ... power_mw=112.57 period_ns=0.851
   setup_slack_ns=0.060774 hold_slack_ns=0.010045 ...
   SIGNOFF PASS helike_sc: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

The clone's ``synth.v`` and ``final.def`` are bit for bit those of the
working build of r33, and every figure of r33 came out equal: the lock
check passed under both configurations, the record check compared both
with runs/signoff.csv, and the project's checks gave views within 0.94 /
0.43 / 0.50 ps at both grades, stacked chains +86.2 / +79.1 ps at 800 ps
and +137.2 / +79.1 ps at 851 ps, insertion and skew 306.8 / 30.5 ps at SS,
SLVT 2.7% (2.8% without spares), and the routed netlist with its spares
EQUIVALENT. The bad inputs failed as they must: the view shifted by 20 ps
(``FAIL views_agreement: SS scan_out[3] setup flat 372.97 ps, model
352.58 ps, 20.39 ps apart``), the north instance clocked 150 ps late
(``FAIL stacked_chains: func hold: -78.4 ps through south_scan_out[13]``),
the skew limit of 0 ps, the renamed spare flop and the DEF over the SLVT
limit.

CI
--

A clean clone of 3abe6b6 (ee043dc with documents only) ran ``.ci/run``
with an empty HOME and passed in 1,037 s (17.3 minutes), on this machine
with no other run beside it. It built the layout at 800 ps and ran
``signoff run signoff/helike_sc_1250.toml --early`` on the placed DEF, the
function checks once under ``helike_sc`` (lock, design, bench, coverage and
mutants), ``--only lock,macros,placement,grid,routing,slack`` under
``helike_sc_1250`` (slack 36 of 36 items at 252 s, routing at 518 s) and
then ``--only lock,slack`` under ``helike_sc`` (slack 36 of 36 at 248 s),
the lock check passing in each, beside the model, unit, smoke, chain and
reset simulations, the netlist equivalence check and the RTL-to-RTL check
with its bad twin. The expected failures of the bad inputs (the reset and
floorplan checks' planted faults) showed in its log as they must.
