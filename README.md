# Helike-SC

Helike-SC is the fragment shader core of a handheld console GPU. It runs
legacy fixed-function combine (two texture stages), linear fog and the alpha
test on eight FP32 fused multiply-add lanes, one pixel per lane, and is
hardened as one flat block in ASAP7 at 1.175 GHz (851 ps at SS). Eight
instances form the GPU's array, abutted north and south, with configuration
and scan chains passing through each.

![routed block by unit](runs/r20_units.png)

The routed block of release 2.0 by unit (run r20): input buffer macros and
the spine at mid-height beside the west pixel pins, register file halves A
(south) and B (north) with lanes 0 to 3 and 4 to 7 round them, output
staging at the east edge. runs/r20_clock.png shows the clock nets and
runs/r20_spares.png the spare cells.

Release 2.0 is a new base release: new RTL and a new layout from synthesis
on, in the frozen outline and under the same locked limits. It answers the
functional and clock reviews of release 1.1 (doc/design_review.rst):

- A state packet of a reserved index (4 to 63) writes nothing (F1, in the
  RTL now; release 1.2 fixed it by an ECO).
- Every texture stage's result is clamped to [0, 1] where it can leave
  that range (F2), so ADD, ADDSIGNED and DOT3 states export different
  values from 1.x. The lanes saturate exports in parallel with the packs.
- The sequencer searches for an issue-slot assignment where the greedy
  allocation finds none (F3), so every state of 16 instructions or fewer
  runs, and an expansion takes at most 119 cycles.
- 80 clusters of spare cells (1,360 cells) are placed for metal-only fixes
  (E1), and every macro clock pin has a leaf buffer beside it (R2).

doc/integration.rst says what a driver sees change, and doc/release.rst
lists what each release holds, its figures and what was not checked.
Release 2.0 signs off with the release bars (runs r21 and r22). Two of the
project's own power targets for 2.0 are missed and stand in
signoff/pending: standard-cell power on the workload is 42.39 mW against
41.60 mW, and idle 2.9526 mW against 2.9298 mW.

`make gds` builds release 2.0. The earlier releases stay rebuildable from
their own commits, each in a worktree beside this checkout, with its own
`make signoff SIGNOFF_FLAGS=--release`:

| release | worktree | then |
|---|---|---|
| 1.0 | `git worktree add ../helike-1.0 e72ef96` | `make signoff SIGNOFF_FLAGS=--release` |
| 1.1 | `git worktree add ../helike-1.1 d979f38` | `make signoff SIGNOFF_FLAGS=--release` |
| 1.2 | `git worktree add ../helike-1.2 9a8ce19` | `make eco-layout signoff-eco-function`, or `make signoff SIGNOFF_FLAGS=--release` for both of its layouts |

The 1.2 line was tried from a clean worktree as far as its ECO layout and
`signoff run signoff/helike_sc_eco1.toml --only lock,design,bench`, which
passed (run r22).

`make handoff` writes the hand-off views (GDS, LEF abstract, Liberty at SS,
TT and FF, netlist, SPEF and SDC of both modes) with a manifest, which
also counts the spare cells, into build/handoff/. The models agree with
flat timing of the routed block within 10 ps at every port and corner, and
two abutted instances meet timing on the chains (runs r20 and r22).

## Targets and measured results

TABLE_HERE

## Building and testing

The flow needs the installed tools listed in tools/README.rst (synthesis,
layout, simulation and equivalence) and the sign-off command `signoff`,
which the project needs as its sign-off. `make synth`, `make floorplan`,
`make place`, `make cts`, `make route` and `make gds` build the stages into
build/, and a stage is redone only when the content of its inputs changes.

The test command is `make ci`, which .ci/run calls as `make -j4 ci`. It runs
the flow at full size to GDS, `signoff run --early` on the placed DEF, the
floorplan and scan check with its two bad inputs, `signoff run --only
lock,design,bench,coverage,mutants`, the model and unit tests, the smoke,
chain and four-state reset simulations, `signoff run --only
macros,placement,grid,routing,slack` on the routed design and the
equivalence check of the routed netlist against the RTL, side by side. The
layout stages fail on any router violation, the ECO stage on negative
setup or hold slack at either corner, and the sign-off runs on any miss
that signoff/pending does not list. CI_TIME_HERE

`make signoff` rebuilds the block from the RTL to GDS, makes the hand-off
views and folder, runs the project's own checks (views against flat
timing, stacked instances, floorplan and scan, threshold share, scan flush,
reset, clock insertion at each corner, equivalence, each with its bad
input where it has one) and then one whole `signoff run` of
`signoff/helike_sc.toml`. SIGNOFF_FLAGS=--release applies the release bars.

Power has targets of its own. `make power-breakdown` sums sign-off's power
table by cell class, unit and threshold; `make power-idle` runs the routed
netlist configured and idle and gives its power at TT; `make
power-leakage-ss` gives the standard cells' leakage at SS; `make
power-workload POWER_STAGE=global_route` (or cts, route, final) runs the
bench's workload test on a stage's netlist for its steady-window power, so
that a change can be judged before routing. `make vt-census` counts the
threshold flavours after each stage.

## Documents

- doc/plan.rst: the specification, with the instruction set, the expansion
  of the state into a program, number formats, pipeline, floorplan, clock
  and reset.
- doc/interface.rst: ports, packets, state registers and the outcome of
  requests that meet.
- doc/design_review.rst: the review findings and the test or run covering
  each.
- doc/counts.rst: the instruction count and slot search of every legal
  state (generated).
- doc/verification.rst: testbench, coverage, mutants and the project's own
  checks, with the known weaknesses.
- doc/integration.rst: outline, pins, supplies, clock, scan, budgets and
  views for chip integration.
- doc/release.rst: what releases 2.0, 1.2, 1.1 and 1.0 hold, their
  figures and what was not checked.
- doc/spares.rst: the spare cells by type and region (generated).
- runs/: the table of runs and a record of each run that decided something.
