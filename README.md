# Helike-SC

Helike-SC is the fragment shader core of a handheld console GPU. It runs
legacy fixed-function combine (two texture stages), linear fog and the alpha
test on eight FP32 fused multiply-add lanes, one pixel per lane, and is
hardened as one flat block in ASAP7 at 1.175 GHz (851 ps at SS). Eight
instances form the GPU's array, abutted north and south, with configuration
and scan chains passing through each.

![routed block by unit](runs/r28_units.png)

The routed block of release 2.1 by unit (run r28): input buffer macros and
the spine at mid-height beside the west pixel pins, register file halves A
(south) and B (north) with lanes 0 to 3 and 4 to 7 round them, output
staging at the east edge. runs/r28_clock_levels.png draws the clock tree by
level with its macro taps, and runs/r20_spares.png the spare cells, which
stand as in 2.0.

Release 2.0 was a new base release: new RTL and a new layout from synthesis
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

Release 2.1 keeps 2.0's function, pins, outline and spare cells and brings
standard-cell power back under 2.0's own targets, each change at a cause
that a power report showed (runs r24 to r28): the tree builder's leaves aim
at a fixed slew, the two clocks of an input buffer macro share a leaf
buffer, the lanes' packs and alpha compares hold still between exports,
the output staging's entry masks are clock-gated, and SLVT cells with slack
are turned back to LVT after the ECO. On the workload the standard cells
draw 40.63 mW (2.0: 42.39; target 41.6) and idle 2.6126 mW (2.0: 2.9526;
target 2.9298). Release 2.1 signs off with the release bars (runs r28 and
r29).

`make gds` builds release 2.1. The earlier releases stay rebuildable from
their own commits, each in a worktree beside this checkout, with its own
`make signoff SIGNOFF_FLAGS=--release`:

| release | worktree | then |
|---|---|---|
| 1.0 | `git worktree add ../helike-1.0 e72ef96` | `make signoff SIGNOFF_FLAGS=--release` |
| 1.1 | `git worktree add ../helike-1.1 d979f38` | `make signoff SIGNOFF_FLAGS=--release` |
| 1.2 | `git worktree add ../helike-1.2 9a8ce19` | `make eco-layout signoff-eco-function`, or `make signoff SIGNOFF_FLAGS=--release` for both of its layouts |
| 2.0 | `git worktree add ../helike-2.0 f813e4b` | `make signoff SIGNOFF_FLAGS=--release` |

The 1.2 line was tried from a clean worktree as far as its ECO layout and
`signoff run signoff/helike_sc_eco1.toml --only lock,design,bench`, which
passed (run r22).

`make handoff` writes the hand-off views (GDS, LEF abstract, Liberty at SS,
TT and FF, netlist, SPEF, the functional SDC of each speed grade and the
shift SDC) with a manifest, which also counts the spare cells, into
build/handoff/. The models agree with
flat timing of the routed block within 10 ps at every port and corner, and
two abutted instances meet timing on the chains (run r28).

## Targets and measured results

| target | requirement or own target | release 1.1 (r14; d979f38) | release 2.0 (r20 to r23; f813e4b) | release 2.1 (r28, r29; layout of d253c02) |
|---|---|---|---|---|
| setup, func: SS / TT / FF | 851 ps, WNS >= 0 | +25.9 / +142.0 / +201.4 ps | +27.3 / +164.0 / +220.2 ps | +27.4 / +152.1 / +205.1 ps |
| setup, shift: SS / TT / FF | 10 ns, WNS >= 0 | +9.17 / +9.37 / +9.44 ns | +9.18 / +9.37 / +9.43 ns | +9.18 / +9.37 / +9.44 ns |
| hold, both modes: SS / TT / FF | >= 0 | +27.4 / +18.3 / +11.9 ps | +30.5 / +18.5 / +11.7 ps | +30.7 / +19.4 / +11.0 ps |
| insertion delay, skew | <= 380 ps at every corner, <= 60 ps; own skew target 39.0 ps at SS | 325.3 ps, 51.1 ps | 298.8 ps, 30.5 ps (TT 227.5, 24.7; FF 189.8, 24.0) | 313.0 ps, 30.1 ps (TT 242.7, 27.2; FF 203.3, 26.4) |
| sustained rate, standard workload | >= 95% of 8 pixels / 12 cycles | 100% | 99.6% | 99.6% |
| size | about 85,000 cells | 80,032 synthesized, 89,952 routed | 81,830 synthesized, 92,342 routed and 1,360 spares | 78,303 synthesized, 88,968 routed and 1,360 spares |
| outline | 1.6:1 at 64% with halos; die 44,659 to 44,660 um2 | 167.076 x 267.300 um | as 1.1 (64.27% from the synthesized cells) | as 1.1 (63.85% from the synthesized cells) |
| SLVT share | <= 35% of cells; 2.1's own: at most 2.0's 7.3% | 6.9% | 7.3% | 4.5% (4.6% without spares) |
| static IR drop | <= 3% per rail | 2.03% VDD, 1.66% VSS | 2.03% VDD, 2.13% VSS | 2.03% VDD |
| port budgets and port skew | pix 380, res 425, chains 300 ps | met | met; port skew 13.1 ps at SS | met; port skew 9.1 ps at SS |
| DRC, LVS | clean | sign-off DRC and LVS passed | sign-off DRC and LVS passed | sign-off DRC and LVS passed |
| hand-off views against flat timing | within 10 ps, each corner | 0.56, 0.48, 0.35 ps | 0.52, 0.39, 0.35 ps | 0.57, 0.43, 0.36 ps |
| two instances stacked | chains meet timing | setup +170.3 ps, hold +84.5 ps | setup +134.9 ps, hold +95.4 ps | setup +163.3 ps, hold +88.1 ps |
| standard-cell power, workload at TT | own: at most 41.6 mW (1.1 + 3%) | 40.4 mW (power_mw 111.9) | 42.4 mW (power_mw 113.9), missed | 40.63 mW, the same without spares (power_mw 112.2) |
| idle standard-cell power at TT | own: at most 2.9298 mW (1.1 + spares' leakage) | 2.9297 mW (remeasured, r22) | 2.9526 mW, missed | 2.6126 mW (2.6125 without spares) |
| clock tree | own (2.1): near 1.1's buffers and power | 694 buffers, 6.15 mW (scaled to 2.0's run, r25) | 967 buffers, 6.29 mW | 810 buffers, 6.07 mW; idle 1.818 mW (1.1: 1.871) |
| coverage, lines / branches | own: at least 2.0's | 99.29% / 98.33% | 98.70% / 97.92%; the new uncovered lines are listed in doc/verification.rst | 98.71% / 97.92% |
| mutants caught, all / control | 85% / 70%; own: at least 2.0's | 29 of 30 / 19 of 20 | 27 of 30 / 19 of 20; survivors listed in doc/verification.rst | 27 of 30 / 19 of 20 |
| CI time | about 30 minutes; own: under 30 minutes | not measured before landing | 17.2 minutes (clean clone, empty HOME, run r22) | 15.0 minutes (clean clone, empty HOME, run r29) |

Sign-off figures come from the whole runs on the 2.1 layout (runs r28 and
r29, the second with the release bars and repeated from a clean checkout);
those of 2.0 from runs r21 to r23. power_mw is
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
the flow at full size to GDS, `signoff run --early` on the placed DEF
under `signoff/helike_sc_1250.toml`, the floorplan and scan check with its
two bad inputs, `signoff run --only lock,design,bench,coverage,mutants`,
the model and unit tests, the smoke, chain and four-state reset
simulations, `signoff run --only lock,macros,placement,grid,routing,slack`
on the routed design under `signoff/helike_sc_1250.toml` and then `--only
lock,slack` under `signoff/helike_sc.toml`, the equivalence check of the
routed netlist against the RTL and that of each changed RTL unit against
release 2.1 with its bad input, side by side. The
layout stages fail on any router violation, the ECO stage on negative
setup or hold slack at either corner, and the sign-off runs on any miss
that signoff/pending does not list. A clean clone of the 2.1 tree
with an empty HOME passed .ci/run in 898 s (15.0 minutes, run r29).

`make signoff` rebuilds the block from the RTL to GDS, makes the hand-off
views and folder, runs the project's own checks (views against flat
timing, stacked instances, floorplan and scan, threshold share, scan flush,
reset, clock insertion at each corner, equivalence, each with its bad
input where it has one) and then the whole `signoff run` of
`signoff/helike_sc_1250.toml` and of `signoff/helike_sc.toml`, one after
the other, into build/signoff/helike_sc_1250/ and build/signoff/helike_sc/
with a log each. It fails if either run fails. SIGNOFF_FLAGS applies to
both: --release applies the release bars, and --record writes each
configuration's rows of runs/signoff.csv. The views and stack checks run at
both grades, and the other own checks and the power targets at the grade
that GRADE_PS gives (800, the default, or 851 ps).

Power has targets of its own. `make power-breakdown` sums sign-off's power
table by cell class, unit and threshold; `make power-idle` runs the routed
netlist configured and idle and gives its power at TT; `make
power-leakage-ss` gives the standard cells' leakage at SS; `make
power-workload POWER_STAGE=global_route` (or cts, route, final) runs the
bench's workload test on a stage's netlist for its steady-window power, so
that a change can be judged before routing. `make vt-census` counts the
threshold flavours after each stage. `make power-lane-groups LANE=n` breaks
one lane's power down by group, and `make clock-census` tables the clock
tree of a saved stage, compares it with other tables (`CENSUS_COMPARE`) and
draws it by level.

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
- doc/release.rst: what releases 2.1, 2.0, 1.2, 1.1 and 1.0 hold, their
  figures and what was not checked.
- doc/spares.rst: the spare cells by type and region (generated).
- runs/: the table of runs and a record of each run that decided something.
