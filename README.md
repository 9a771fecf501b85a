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

| target | requirement or own target | release 1.1 (r14; d979f38) | release 1.2 (r17, r18; 9a8ce19) | release 2.0 (r20 to r22; signed off at 9042a34) |
|---|---|---|---|---|
| setup, func: SS / TT / FF | 851 ps, WNS >= 0 | +25.9 / +142.0 / +201.4 ps | as 1.1 | +27.3 / +164.0 / +220.2 ps |
| setup, shift: SS / TT / FF | 10 ns, WNS >= 0 | +9.17 / +9.37 / +9.44 ns | as 1.1 | +9.18 / +9.37 / +9.43 ns |
| hold, both modes: SS / TT / FF | >= 0 | +27.4 / +18.3 / +11.9 ps | as 1.1 | +30.5 / +18.5 / +11.7 ps |
| insertion delay, skew at SS | <= 380 ps, <= 60 ps; 2.0's own skew target 39.0 ps | 325.3 ps, 51.1 ps | 325.3 ps, 51.1 ps | 298.8 ps, 30.5 ps (TT 227.5, 24.7; FF 189.8, 24.0) |
| sustained rate, standard workload | >= 95% of 8 pixels / 12 cycles | 100% | 100% | 99.6% |
| size | about 85,000 cells | 80,032 synthesized, 89,952 routed | 81,607 synthesized (patched RTL), 89,955 routed | 81,830 synthesized, 92,342 routed and 1,360 spares |
| outline | 1.6:1 at 64% with halos; die 44,659 to 44,660 um2 | 167.076 x 267.300 um | as 1.1 | as 1.1 (64.27% from the synthesized cells) |
| SLVT share | <= 35% of cells | 6.9% | 6.9% | 7.3% |
| static IR drop | <= 3% per rail | 2.03% VDD, 1.66% VSS | as 1.1 | 2.03% VDD, 2.13% VSS |
| port budgets and port skew | pix 380, res 425, chains 300 ps | met | met | met; port skew 13.1 ps at SS |
| DRC, LVS | clean | sign-off DRC and LVS passed | as 1.1 | sign-off DRC and LVS passed |
| hand-off views against flat timing | within 10 ps, each corner | 0.56, 0.48, 0.35 ps | 0.56, 0.48, 0.35 ps | 0.52, 0.39, 0.35 ps |
| two instances stacked | chains meet timing | setup +170.3 ps, hold +84.5 ps | as 1.1 | setup +134.9 ps, hold +95.4 ps |
| standard-cell power, workload at TT | 2.0's own: at most 41.6 mW (1.1 + 3%) | 40.4 mW (power_mw 111.9) | 40.4 mW | 42.4 mW (power_mw 113.9), missed, in signoff/pending |
| idle standard-cell power at TT | 2.0's own: at most 2.9298 mW (1.1 + spares' leakage) | 2.9297 mW (remeasured, r22) | 2.9 mW | 2.9526 mW, missed, in signoff/pending |
| coverage, lines / branches | 2.0's own: at least 1.1's, or new misses listed | 99.29% / 98.33% | as 1.1 | 98.70% / 97.92%; the new uncovered lines are listed in doc/verification.rst |
| mutants caught, all / control | 85% / 70% | 29 of 30 / 19 of 20 | as 1.1 | 27 of 30 / 19 of 20 (r21 drew 18 of 20 before a case for mutant 93 was added); survivors listed in doc/verification.rst |
| CI time | about 30 minutes | not measured before landing | 23.9 minutes | 17.2 minutes (clean clone, empty HOME, run r22) |

Sign-off figures come from the whole run with the release bars on the 2.0
layout (run r21) and its repeat from a clean checkout (run r22). power_mw is
sign-off's, with the macros' Liberty power and the specification's macro
estimates; the standard-cell share is `make power-breakdown` on its table,
and idle power is `make power-idle`. Every path and power figure that
touches a macro rests on the macros' typical-only views, so those are
estimates (doc/release.rst).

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
that signoff/pending does not list. A clean clone of the 2.0 tree
with an empty HOME passed .ci/run in 1,032 s (17.2 minutes, run r22), and
in 1,066 s with the last bench case.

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
