r16: the reserved state-index ECO on release 1.1's routed database
==================================================================

Run r16 is the first ECO of release 1.1 (review finding F1). Release 1.1's
RTL and scripts are frozen, so ``make`` rebuilds its routed database, and
the ECO stage (``flow/functional_eco.tcl``) edits a copy of it. The RTL fix
(``eco/helike_cfg.patch``) and the bench case (``eco/helike_tb.patch``)
are applied by ``make eco-sources`` to copies under build/.

Start
-----

The start is release 1.1. A worktree of commit d979f38 and this checkout
were built with ``make handoff`` from empty build folders, and
``make compare-builds REFERENCE_BUILD=...`` compared the routed database
and every hand-off view. All 13 files have equal SHA-256 sums
(``runs/r16_start_manifest.txt``). The GDS sums are taken with the dates
in its library and structure headers set to zero, because the stream
writer stamps the time of writing there; the raw files differ in those
bytes only. The comparison was seen to fail on a copy of the LEF with one
byte changed.

The new test on release 1.1
---------------------------

The patched bench fails on 1.1's RTL and on its routed netlist, in the
reserved-index cases, and passes on the patched RTL. Sign-off's bench on
1.1's RTL (a temporary configuration, not kept) stopped the state and
reset runs with::

    test=state: BENCH FAIL: group 111 result differs from the model (states 35 to 35) in reserved state index 4, addressed, mid-traffic (cycle 6308, 5374000)
    test=reset: BENCH FAIL: group 148 result differs from the model (states 36 to 36) in reserved state index 4, addressed, first cycle after reset (cycle 4591, 3911000)

``make eco-bench-bad`` repeats this in the four-state simulator from
indices 4, 5 and 8 on 1.1's RTL and routed netlist (12 runs, each stopping
at its index), and on two faulty decodes that ignore bit 4 or bit 5 of the
index (stopping at 16 and 32). The same runs from index 63 pass on 1.1.
doc/verification.rst lists every line.

First patch: the clock gate alone
---------------------------------

All 190 state registers sit behind one clock gate whose enable is
``state_write`` OR reset. The first patch gated only that enable: one AND5
of the write term with the four complemented outputs of
``packet_index[5:2]``, in four filler sites 0.6 um from the cells it joins.
Six nets were routed again, in 3 s, with no router violation, and nothing
moved. Sign-off's frozen check passed (cells_added 1, cells_removed 0,
cells_resized 0, cells_moved 0, nets_rerouted 6). A whole sign-off run of
that layout passed 29 checks, equiv and rtl among them, and failed only
``record``, since ``runs/signoff.csv`` had no row for the ECO yet.

The project's own equivalence check did not close on it. With either
synthesis's stages as hints, the proof of the ECO netlist against the
patched RTL was still searching after 1,000 s and was stopped. A
register-by-register comparison with the patched RTL's synthesis found the
cause in 40 s::

    diagnosis: points that differ, with registers paired by name or behaviour (190): u_state.control[0]$_DFFE_PP_:data, ...

The patched RTL also drops the write from the data selects of groups 0 and
1, while the first patch left them on the unpatched term. The next states
were equal only through the clock gate (a register whose select is
wrong is not clocked), which the proof must reach by a sequential argument.

Second patch: the data selects too
----------------------------------

The ECO stage now finds by query every load of the write term that feeds
the state registers alone, and moves it to the patched term. The decoder's
own next state keeps the unpatched term, since the expansion still follows
a reserved index. Group 0's select is an OR of the complemented write term
and the index bits 1 and 0, built from the write term's parts, so the
patched term's inverse is ORed into it. Three gates, in nine filler sites::

    ECO write term _022664_: 3 state loads, kept at _103471_
    ECO group 0 decode _023127_ reaches 102 registers
    ECO placed eco1_write_gate (AND5x1_ASAP7_75t_R) at (133.758, 101.790) MX, 0.6 um from the cells it joins
    ECO placed eco1_write_invert (INVx1_ASAP7_75t_R) at (134.352, 102.060) R0, 0.3 um from the cells it joins
    ECO placed eco1_group0_gate (OR2x2_ASAP7_75t_R) at (134.298, 102.870) MX, 0.6 um from the cells it joins
    ECO nets to route _022664_ _023127_ eco1_state_write eco1_state_write_n eco1_group0_hold _013730_ _013731_ _013732_ _013733_
    DRC 0 router violations

The new wires lie on M1 to M5 and V1 to V4, so V5 to M9 are unchanged. The
worst paths through the new gates have +61.2 ps of setup slack at SS
(``u_cfg.state_q[0]`` to ``u_state.control[26]``) and +75.2 ps of hold at
FF, so no repair was needed. The flow's own worst slacks stayed at
+22.1 ps setup and +12.4 ps hold.

``make eco-equivalence`` then proved the ECO netlist equal to the patched
RTL in 32 s, with the stages of the patched RTL's synthesis as hints and
the same job as release 1.1's proof. Against release 1.1's RTL the same
kind of proof gave no answer in 30 minutes (exit 2), so
``make eco-equivalence-unpatched`` compares the ECO netlist with 1.1's
synthesized netlist register by register, which reports the state
registers in 6 s and exits 1::

    Found difference for PO: u_state.control[0]$_DFFE_PP_:data (index 0)

The ECO's goals
---------------

``signoff/helike_sc_eco1.toml`` bounds the frozen check's figures at those
of the second patch: cells_added 3 (the three gates), cells_removed 0,
cells_moved 0 and nets_rerouted 9 (the write term, the group 0 select,
the four index nets and the three new nets). A later change to the ECO
that adds cells, moves one or reroutes more must say why. Fillers are not
counted by the check; nine were taken and none was added back, since each
gate filled its run exactly.

What was not checked here
-------------------------

- The fix's changed line carries no sign-off mutant. The two faulty decodes
  of ``tests/cases`` stand in for it.
- The first patch's layout was not kept; only its figures above are.
