r22: release 2.0 from a clean checkout, CI, and release 1.2 rebuilt
===================================================================

Clean checkout
--------------

A clone of commit 9042a34 (the r21 tree with the bench's listed-state
sweep and the verification notes) ran ``make signoff SIGNOFF_FLAGS=--release``
with an empty HOME. It rebuilt the block from the RTL to GDS, made the views
and the hand-off folder, ran the project's own checks and then the whole
sign-off, and ended with exit 0 after 1,842 s::

    SIGNOFF PASS helike_sc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The synthesized netlist and the routed DEF were bit for bit those of the
working build of run r20, and every sign-off figure equalled run r21's. The
project's own checks gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - views against flat timing (``check-views``)
     - 0.52 / 0.39 / 0.35 ps at SS / TT / FF over 641 ports; the bad view
       failed at 20.11 ps
   * - stacked instances (``check-stack``)
     - func setup +134.9 ps, hold +95.4 ps; shift setup +9283.9 ps; the bad
       stack failed on hold
   * - floorplan and scan (``check-floorplan``)
     - 64.27% with halos, 16 chains of 1061 or 1062 flops, 80 spare flops
       left out; both bad inputs and the spare without its prefix failed
   * - clock insertion (``check-clock``, ``clock-corners``)
     - 298.8 ps and 30.5 ps at SS, 227.5 and 24.7 at TT, 189.8 and 24.0 at
       FF; the bad inputs failed
   * - scan flush (``test-scan``)
     - 16 chains pass; the cut chain, the swapped flop and the wrong scan
       enable failed
   * - equivalence of the routed netlist against the RTL
     - EQUIVALENT, spare cells included
   * - threshold share, reset, chain
     - pass, with their bad inputs failing

CI
--

A clone of commit 06ca480 with an empty HOME ran ``.ci/run`` and passed in
1,032 s (17.2 minutes; 1.2 took 1,431 s with the ECO's steps). The flow to
GDS, the early run, the floorplan and scan check with its three bad inputs,
the function checks (lock, design, bench, coverage, mutants), the unit,
smoke, chain and reset simulations, the layout's sign-off slack and the
equivalence check all passed::

    PASS  mutants      2 of 2 items passed, 539 s
    CI passed in 1032 s

The case that kills mutant 93 was merged after this run (commit ac25c7a).
A clean clone of d09f65b, which holds it, passed ``.ci/run`` in 1,066 s,
with coverage at 98.70% of lines and 97.92% of branches and mutants caught
27 of 30 and 19 of 20 (survivors 6, 7, 20 and 109).

Release 1.2 rebuilt
-------------------

A detached worktree of commit 9a8ce19 (release 1.2's last commit) ran
``make eco-layout``, which rebuilt release 1.1's layout from its RTL and the
ECO on it, and then ``make signoff-eco-function`` (``signoff run
signoff/helike_sc_eco1.toml --only lock,design,bench``)::

    PASS  lock         1 of 1 items passed, 0 s
    SIGNOFF PARTIAL helike_sc_eco1 (not signed off): 3 passed; ...

Lock, design and bench passed, with the sustained rate at 100% as in 1.2.
A first attempt that ran ``signoff run ... --only lock,design,bench``
straight after ``make eco-layout`` failed design and bench: the ECO's
design description is made by ``make eco-sources``, which ``eco-layout``
does not run, so the README names ``make eco-layout
signoff-eco-function``. The same worktree also gave release 1.1's idle
standard-cell power again, 2.9297 mW at TT (``make handoff power-idle``),
the base of 2.0's idle target.
