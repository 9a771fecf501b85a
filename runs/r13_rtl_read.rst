r13: the sign-off reader could not read the gated RTL
=====================================================

Run r13 is the layout of commit ce6e624 (the gated RTL of run r12 with the
slew repair after hold repair). A sign-off run of the groups that the
record holds (``--only size,placement,slack,power,routing --record``)
passed and wrote ``runs/signoff.csv`` (commit a2ca6fc): setup +25.1 ps at
SS, hold +10.4 ps at FF, 112.2 mW, 40.6 mW of it in standard cells. The
whole run with the release bars (``signoff run --release``, 6 cores) then
ended::

    ERROR rtl          0 of 1 items passed, 305 s
        error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog: yosys exited with 1: rtl/helike_state.sv:3: ERROR: syntax error, unexpected TOK_IMPORT, expecting '#' or '(' or ';'
    SIGNOFF FAIL helike_sc (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, the record among them (18 of 18), with IR drop
2.03% on VDD and 1.66% on VSS, coverage 99.29% of lines and 98.33% of
branches, and mutants 27 of 30 and 19 of 20. The same error stood in run
r12's log, where we had read only the PASS and FAIL lines.

Cause. The rtl check reads the RTL to compare the final netlist with it.
Reading it again by hand with the reader's own script showed 18 memories
left unmapped: each lane's ``format_pipe`` and ``alpha_pipe`` and the
configuration decoder's ``skid_data`` and ``gathered``. The clock gating
had put the entries of those unpacked arrays under different gated
clocks, and the reader infers an unpacked array as a memory, which it
cannot map with write ports on incompatible clocks. The other reader that
it tries does not take the package imports.

Fix. The four arrays are packed (commit 3798596), which the reader maps to
flops; the by-hand reading then left no memory. Synthesis gave the same
80,045 cells and 23,946 um2, and bench, unit, smoke and reset runs passed.

The rebuilt layout then missed the skew limit: with the 12 ps window on the
macro clock taps, ``u_rf.u_bank3_b`` had its nearest tap 252 um away and
was clocked at 400.8 ps (skew 119.9 ps). The taps are now scored by arrival
and distance within 30 ps (commit 910b2d5), which gave 325.3 ps and
51.1 ps. That layout is run r14.

The whole run was started beside the clean-checkout run of the same
commit, which was stopped once r13 had failed.
