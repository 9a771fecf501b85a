r29: release 2.1 signed off, repeated from a clean checkout, and CI
===================================================================

Release bars on the working build
---------------------------------

``make signoff-run SIGNOFF_FLAGS=--release`` on the layout of run r28
(commit d253c02, documents up to 2757748), after runs/signoff.csv had been
recorded from it, ended in 1,355 s::

    SIGNOFF PASS helike_sc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of the report equalled run r28's but the simulator's own run
time, and the record check compared them with runs/signoff.csv and passed.
The figures are those of r28's table: setup +27.4 / +152.1 / +205.1 ps and
hold +30.7 / +19.4 / +11.0 ps at SS / TT / FF, power_mw 112.20, 78,303
synthesized cells, coverage 98.71% / 97.92%, mutants 90% and 95%, static IR
drop 2.03% (VDD; VSS 1.66%).

Clean checkout
--------------

A clone of commit e37e32c (the release layout's commit with the documents
of r28) ran ``make signoff SIGNOFF_FLAGS=--release`` with an empty HOME. It
rebuilt the block from the RTL to GDS, made the views and the hand-off
folder, ran the project's own checks and then the whole sign-off, and ended
with exit 0 after 1,823 s::

    SIGNOFF PASS helike_sc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The synthesized netlist and the routed DEF were bit for bit those of the
working build, and every sign-off figure equalled the release run's above
but the simulator's run time. The project's own checks gave: views 0.57 /
0.43 / 0.36 ps at SS / TT / FF against flat timing (the bad view failed at
20.41 ps); stacked instances func setup +163.3 ps, hold +88.1 ps (the bad
stack failed); floorplan and scan 63.85% with halos, 16 chains of 1,077 or
1,078 flops, 80 spare flops left out (the bad inputs failed); clock
insertion and skew 313.0 and 30.1 ps at SS, 242.7 and 27.2 at TT, 203.3
and 26.4 at FF; threshold share 4.5%; the routed netlist with its spares
EQUIVALENT to the RTL. The time was taken while nothing else ran.

CI
--

A clone of commit 27e087d with an empty HOME ran ``.ci/run`` and passed in
898 s (15.0 minutes; 2.0: 1,032 s in r22), with nothing else running: the
flow to GDS, the early run, the floorplan and scan check with its bad
inputs, the function checks (lock, design, bench, coverage, mutants), the
unit, smoke, chain and reset simulations, the layout's sign-off slack and
the equivalence check all passed::

    CI passed in 898 s
