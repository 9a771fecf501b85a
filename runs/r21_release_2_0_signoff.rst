r21: sign-off of release 2.0
============================

Run r21 is the whole sign-off run with the release bars on the routed
database of run r20 (commit 1b6f1b0 for the configuration and the bench;
the layout is r20's), with eight cores. It took 26 minutes, and a record
run before it (``--record --only bench,size,placement,routing,slack,power``)
wrote the new figures to runs/signoff.csv, since the bench, the cell count
and the power moved with the new RTL::

    PASS  slack        36 of 36 items passed, 543 s
    PASS  clocks       10 of 10 items passed, 1282 s
    PASS  mutants      2 of 2 items passed, 1289 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS helike_sc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off read the 80 spare flops, whose clock pins are tied, without an
entry of any kind: the constrained, clocks, equivalence, structure and
gate-level checks passed with them in the netlist (review finding S4).

.. list-table:: Slack by mode and corner (ps)
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - setup, func
     - +27.3
     - +164.0
     - +220.2
   * - hold, func and shift
     - +30.5
     - +18.5
     - +11.7
   * - setup, shift
     - +9176.3
     - +9366.5
     - +9430.7
   * - output setup, func
     - +205.9
     - +285.2
     - +323.4

The worst setup path is in the multiply-add, from the partial products to
the compressed magnitude of lane 3, as in 1.1. Static IR drop is 2.03% on
VDD and 2.13% on VSS, the VSS peak at ``macro_clkbuf_3``, one of the new
macro clock buffers, where 1.1 had 1.66%. Clock slew at TT is at most
30.8 ps, and the port registers lie within 13.1 ps of the mean arrival at
SS.

Power
-----

Sign-off gives 113.95 mW on the workload (1.1: 111.95 mW). ``make
power-breakdown`` on its table gives 42.39 mW for the standard cells against
the project's own target of 41.6 mW, and ``make power-idle`` 2.9526 mW idle
against 2.9298 mW (1.1's 2.9297 mW, measured again from a worktree of
release 1.2's commit, plus 0.1 uW of spare leakage). Both misses stand in
signoff/pending.

.. list-table:: Standard-cell power at TT by unit (mW)
   :header-rows: 1

   * - unit
     - 1.1 (r14)
     - 2.0 (r21)
   * - each lane
     - 3.39 to 3.59
     - 3.58 to 3.77
   * - clock tree
     - 6.15
     - 6.55
   * - register file, input buffer, output staging
     - 1.98, 1.51, 1.07
     - 2.02, 1.52, 1.08

The lanes and the clock tree hold the difference. Each lane now carries the
export saturate in the parallel form (packs and compares of the value, of 0
and of 1.0), and the macro clock pins take 32 buffers, 17 beside the pins
and 15 at far taps, where 1.1 had 17. Idle, the clock tree draws 1.909 mW
against 1.871 mW: the tree builder made 967 buffers with 823 leaves on the
2.0 placement, against 694 and 603 on 1.1's, from the same settings. No
change was tried in this release, so the cause in the tree builder is not
yet known.

Mutants and coverage
--------------------

Mutants caught 27 of 30 and 18 of 20 in control logic (limits 85% and 70%);
1.1 caught 29 of 30 and 19 of 20. Survivors 7 and 93 lie in the new slot
search, and a case that runs 200 fitting states end to end did not kill
them. Survivors 6, 20 and 109 are argued unreachable from the ports
(doc/verification.rst). Coverage is 98.70% of lines and 97.92% of
branches against 1.1's 99.29% and 98.33%; the newly uncovered places are
the search's step limit and exhaustion, which no legal state reaches, and
the return arms of a function that the simulator does not count.
