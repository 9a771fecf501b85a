# Helike-SC

Helike-SC is the fragment shader core of a handheld console GPU. It runs
legacy fixed-function combine (two texture stages), linear fog and the alpha
test on eight FP32 fused multiply-add lanes, one pixel per lane, and is
hardened as one flat block in ASAP7. Eight instances form the GPU's array,
abutted north and south, with configuration and scan chains passing through
each. From release 3.0 one layout serves two speed grades: it is closed at
800 ps at SS (1.25 GHz) and signs off both at 800 ps and at the
specification's 851 ps (1.175 GHz).

![routed block by unit](runs/r35_units.png)

The routed block of release 3.1 by unit (run r35): input buffer macros and
the spine at mid-height beside the west pixel pins, register file halves A
(south) and B (north) with lanes 0 to 3 and 4 to 7 round them, output
staging at the east edge. runs/r35_clock_levels.png draws the clock tree by
level with its macro taps, and runs/r20_spares.png the spare cells, which
stand as in 2.0.

Release 3.1 is release 3.0 with three faults of its RTL mended and its
clock tree held to its own skew target, in a new layout from synthesis on.
A packet whose fifth word arrives during the reset state's expansion is
applied only once no group is being received, a group that follows a
one-beat group gets a free slot, and the RTL's assertions stay off from a
scan shift until the next reset. The tree builder is bounded at the 39 ps
that the constraints price before the tree, and the clock check fails
above it at SS. The bench has a case for each fault, and each fails on
3.0's RTL. Pins, packets, programs, outline and spare-cell plan are those
of 3.0. No ECO was made, so no ECO script or patch belongs to 3.1.

Release 3.0 is the 1.25 GHz speed grade of release 2.1: the same function,
programs, pins, outline, spare-cell plan and locked bench, and no RTL
change. Its netlist, DEF and GDS sign off under two configurations,
`signoff/helike_sc.toml` (851 ps, the specification's limits) and
`signoff/helike_sc_1250.toml` (800 ps, the locked limits of the faster
grade), each with a design description of its own (design.json,
design_1250.json). The constraints keep one body, whose period comes from
`CLOCK_PERIOD_PS`, and the port budgets stay absolute. Synthesis and
layout read 800 ps. Timing closed in the flow, each change at a cause a
report showed (runs r31 and r32): the flow times the scan enable over the
shift period, placement carries the tree's skew target instead of the skew
limit, and the threshold recovery after the ECO goes on past a failing
slice and also turns LVT cells with slack into RVT.

Release 2.1 brought standard-cell power back under 2.0's own targets, and
2.0 was a new base release answering the functional and clock reviews of
1.1 (doc/design_review.rst, doc/release.rst). doc/integration.rst says what
a chip team sets for each grade and what a driver sees change.

`make gds` builds release 3.1. The earlier releases stay rebuildable from
their own commits, each in a worktree beside this checkout, with its own
`make signoff SIGNOFF_FLAGS=--release`:

| release | worktree | then |
|---|---|---|
| 1.0 | `git worktree add ../helike-1.0 e72ef96` | `make signoff SIGNOFF_FLAGS=--release` |
| 1.1 | `git worktree add ../helike-1.1 d979f38` | `make signoff SIGNOFF_FLAGS=--release` |
| 1.2 | `git worktree add ../helike-1.2 9a8ce19` | `make eco-layout signoff-eco-function`, or `make signoff SIGNOFF_FLAGS=--release` for both of its layouts |
| 2.0 | `git worktree add ../helike-2.0 f813e4b` | `make signoff SIGNOFF_FLAGS=--release` |
| 2.1 | `git worktree add ../helike-2.1 69945fa` | `make signoff SIGNOFF_FLAGS=--release` |
| 3.0 | `git worktree add ../helike-3.0 2f3dfbc` | `make signoff SIGNOFF_FLAGS=--release` |

The 1.2 line was tried from a clean worktree as far as its ECO layout and
`signoff run signoff/helike_sc_eco1.toml --only lock,design,bench`, which
passed (run r22). The 2.1 line was run from a clean clone of 69945fa
where no lock of a later release is found, and passed (run r30). A checkout
that sees a later release's lock fails an earlier release's lock check,
since the earlier commit lacks the later locked files.

`make handoff` writes the hand-off views (GDS, LEF abstract, Liberty at SS,
TT and FF, netlist, SPEF, the functional SDC of each speed grade and the
shift SDC) with a manifest, which also counts the spare cells, into
build/handoff/. One Liberty set serves both grades. The models agree with
flat timing of the routed block within 10 ps at every port and corner at
both grades, and two abutted instances meet timing on the chains at both
(run r35).

## Targets and measured results

| target | requirement or own target | release 3.0 at 800 ps (r33, r34; layout of aa6ed07) | release 3.1 at 851 ps (r35, r36; layout of 18111fa) | release 3.1 at 800 ps (r35, r36; layout of 18111fa) |
|---|---|---|---|---|
| setup, func: SS / TT / FF | WNS >= 0 at the grade's period | +9.8 / +127.1 / +174.7 ps | +61.9 / +176.0 / +221.8 ps | +10.9 / +125.0 / +170.8 ps |
| setup, shift: SS / TT / FF | 10 ns, WNS >= 0 | +9.21 / +9.38 / +9.44 ns | +9.21 / +9.37 / +9.44 ns | +9.21 / +9.37 / +9.44 ns |
| hold, both modes: SS / TT / FF | >= 0 | +25.8 / +17.4 / +10.0 ps | +30.6 / +19.4 / +8.1 ps | +30.6 / +19.4 / +8.1 ps |
| insertion delay, skew | <= 380 ps at every corner, <= 60 ps; own skew target 39.0 ps at SS | 306.8 ps, 30.5 ps (TT 231.9, 32.4; FF 191.8, 33.8) | 312.7 ps, 34.6 ps (TT 236.0, 29.7; FF 194.7, 29.1), one tree for both | as at 851 ps |
| sustained rate, standard workload | >= 95% of 8 pixels / 12 cycles | 99.6% | 99.6% | 99.6% |
| size | about 85,000 cells | 78,809 synthesized, 89,685 routed and 1,360 spares | 79,212 synthesized, 89,605 routed and 1,360 spares | as at 851 ps |
| outline | 1.6:1 at 64% with halos; die 44,659 to 44,660 um2 | 167.076 x 267.300 um (63.94% from the synthesized cells) | as 3.0 (64.00%) | as at 851 ps |
| SLVT share | <= 35% of cells | 2.7% (2.8% without spares) | 3.7% (3.8% without spares) | as at 851 ps |
| static IR drop | <= 3% per rail, macro estimates of the grade | 2.17% | 2.03% | 2.16% |
| port budgets and port skew | pix 380, res 425, chains 300 ps | met; port skew 9.6 ps at SS | met; port skew 11.2 ps at SS | met; port skew 11.2 ps at SS |
| DRC, LVS | clean | sign-off DRC and LVS passed | sign-off DRC and LVS passed | sign-off DRC and LVS passed |
| hand-off views against flat timing | within 10 ps, each corner | 0.94, 0.43, 0.50 ps | 0.93, 0.61, 0.52 ps | 0.93, 0.61, 0.52 ps |
| two instances stacked | chains meet timing | setup +86.2 ps, hold +79.1 ps | setup +112.9 ps, hold +99.8 ps | setup +61.9 ps, hold +99.8 ps |
| standard-cell power, workload at TT | own: at most 41.6 mW at 851 ps, 44.25 mW at 800 ps | 43.64 mW, the same without spares (power_mw 119.8) | 40.80 mW, the same without spares (power_mw 112.4) | 43.45 mW, the same without spares (power_mw 119.6) |
| idle standard-cell power at TT | own: at most 2.9298 mW at 851 ps, 3.117 mW at 800 ps | 2.6588 mW (2.6587 without spares) | 2.4889 mW (2.4887 without spares) | 2.6433 mW (2.6432 without spares) |
| clock tree | own (2.1): near 1.1's buffers and power | 831 buffers, 6.30 mW; idle 1.845 mW | 818 buffers, 5.75 mW; idle 1.719 mW | 818 buffers, 6.12 mW; idle 1.828 mW |
| coverage, lines / branches | own: at least 2.1's (98.71% / 97.92%) | 98.71% / 97.92% | 99.01% / 98.48% (one bench for both) | 99.01% / 98.48% |
| mutants caught, all / control | 85% / 70%; own: at least 2.1's | 27 of 30 / 19 of 20 | 27 of 30 / 19 of 20 | 27 of 30 / 19 of 20 |
| CI time | about 30 minutes; own: under 30 minutes | 17.3 minutes (clean clone, empty HOME, run r34) | 42.5 minutes (clean clone of 281158c, run r36, whose layout sign-off steps took 2.5 times as long as r34's; f6cdd26 took 18.6 minutes on the earlier machine), one CI for both grades | as at 851 ps |

Sign-off figures come from the whole runs of each configuration on the 3.1
layout (runs r35 and r36, the second with the release bars from a clean
checkout); those of 3.0 from runs r33 and r34. power_mw is sign-off's,
with the macros' Liberty power and the grade's macro estimates; the
standard-cell share is `make power-breakdown` on its table, and idle power
is `make power-idle`, each at the grade of `GRADE_PS`. Every path and power
figure that touches a macro rests on the macros' typical-only views, so
those are estimates (doc/release.rst).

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
routed netlist against the RTL and that of each RTL unit changed since
release 2.1, other than the two changed on purpose in 3.1, against its 2.1
version with its bad input, side by side. The layout stages fail on any router violation, the ECO stage on negative
setup or hold slack at either corner, and the sign-off runs on any miss
that signoff/pending does not list. A clean clone of the 3.1 tree
with an empty HOME passed .ci/run in 2,548 s (42.5 minutes, run r36), over
the 30 minutes that CI aims at; run r36 compares its steps with r34's.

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
- doc/release.rst: what releases 3.1, 3.0, 2.1, 2.0, 1.2, 1.1 and 1.0 hold, their
  figures and what was not checked.
- doc/spares.rst: the spare cells by type and region (generated).
- runs/: the table of runs and a record of each run that decided something.
