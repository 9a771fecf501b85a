r15: release 1.1 from a clean checkout
======================================

We cloned commit d979f38 (the design of 910b2d5 with r14's record) into a
fresh folder beside the project, so that the lock check compares the real
locked limits and the locked testbench, and ran ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 THREADS=8`` with an empty HOME and a
bare environment. It rebuilt every result from the RTL to GDS, wrote the
views and the hand-off folder, ran the project's own checks and their bad
inputs, and then the whole sign-off run with the release bars, which allow
no open item and compare every main figure with runs/signoff.csv. It took
62 minutes, beside the working build's own run with the release bars (run
r14, 6 cores, 63 minutes), which ended in the same verdict. The lines that
matter::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rtl          6 of 6 items passed, 836 s
    PASS  mutants      2 of 2 items passed, 2745 s
        note: survivor 20 (all): rtl/helike_sc.sv:384: 'issue_valid && issued.alpha_test' inverted, in the logic of alpha_stage
        note: survivor 109 (control): rtl/helike_issue.sv:120: u_sched.issue_valid stuck at 1 in 'OPERAND_CONST: begin', in the logic of u_cst.read_enable
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS helike_sc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals run r14's: setup +25.9 ps at SS, hold +11.9 ps at FF,
111.9 mW, IR drop 2.03% on VDD and 1.66% on VSS, coverage 99.29% of lines
and 98.33% of branches, mutants 29 of 30 (one more proved equivalent) and
19 of 20. The project's own checks gave the same figures as on the working
build: views within 0.56, 0.48 and 0.35 ps of flat timing, stacked chains
+170.3 ps setup and +84.5 ps hold, clock 325.3 ps and 51.1 ps at SS, SLVT
6.9%, 16 scan chains flushed. Each bad input failed as it must. Every
hand-off view has the same size and SHA-256 as the working build's; the
GDS was not compared, since its headers carry time stamps.

Not run here: the power targets of 1.1 (``make power-*``), which ``make
signoff`` does not include; their figures come from the working build of
the same commit (run r14).
