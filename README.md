# Helike-SC

Helike-SC is the fragment shader core of a handheld console GPU. It runs
legacy fixed-function combine (two texture stages), linear fog and the alpha
test on eight FP32 fused multiply-add lanes, one pixel per lane, and is
hardened as one flat block in ASAP7 at 1.175 GHz (851 ps at SS). Eight
instances form the GPU's array, abutted north and south, with configuration
and scan chains passing through each.

![routed block by unit](runs/r14_units.png)

The routed block of release 1.1 by unit (run r14): input buffer macros and
the spine at mid-height beside the west pixel pins, register file halves A
(south) and B (north) with lanes 0 to 3 and 4 to 7 round them, output
staging at the east edge. runs/r14_clock.png shows the clock nets alone.
Release 1.2 adds three cells near (134, 102) um and looks the same.

Release 1.2 of the block is out. It is release 1.1 with one functional
fix, made as an ECO on 1.1's routed database: a state packet with a
reserved index (4 to 63) no longer overwrites the state registers (review
finding F1 in doc/design_review.rst). Three gates were placed in filler
sites beside the decoder and nine nets routed again; nothing else moved.
The RTL and bench changes are patches in eco/ that make applies to copies,
the ECO stage is `flow/functional_eco.tcl`, and the ECO has its own
sign-off configuration, `signoff/helike_sc_eco1.toml`. The ECO layout and
release 1.1's layout both pass the sign-off command with the release bars
(run r18, `make signoff SIGNOFF_FLAGS=--release` from a clean checkout;
1.1's whole run was repeated alone there after the two side by side ran
out of memory).
doc/release.rst lists what the releases hold, their figures and what was
not checked. Drivers of 1.0 and 1.1 must never send a state index above 3
(erratum in doc/integration.rst).

Release 1.1 (design commit 910b2d5) is what `make gds` builds: its RTL and
scripts are frozen, and the ECO starts from that database. Release 1.0
(design commit 2663fc8) stays rebuildable: `git worktree add ../helike-1.0
e72ef96`, then `make signoff SIGNOFF_FLAGS=--release` in that folder.

Open for the next base release: stage results are not clamped to [0, 1]
(F2), the greedy slot allocation rejects some states that fit (F3), there
are no spare cells (E1), and skew at SS is 51.1 ps against 39.0 ps in 1.0
(R2). The estimates and unchecked items are listed in doc/release.rst.

`make eco-handoff` writes release 1.2's hand-off views (GDS, LEF abstract,
Liberty at SS, TT and FF, netlist, SPEF and SDC of both modes) with a
manifest into build/handoff_eco1/, and `make handoff` those of 1.1. The
models of 1.2 agree with flat timing of the ECO layout within 0.56 ps on
every port at each corner, and two abutted instances meet timing on the
chains (run r17; doc/integration.rst).

The RTL of release 1.1 is locked with its testbench, and so is the outline
of 167.076 x 267.300 um (44,660 um2), which the locked limits hold. A
change of function goes in as an ECO, with its patch in eco/ and the
review finding that it answers named in its commit.

## Targets and measured results

| target | requirement | release 1.0 (r08) | release 1.1 (r14) | release 1.2 (r17, r18) |
|---|---|---|---|---|
| clock at SS, setup | 851 ps, WNS >= 0 | +69.6 ps, TNS 0 (func); shift +9.22 ns | +25.9 ps, TNS 0 (func); shift +9.17 ns | +25.9 ps, TNS 0 (func); shift +9.17 ns |
| hold at FF | >= 0 | +12.0 ps, TNS 0 (both modes) | +11.9 ps, TNS 0 (both modes) | +11.9 ps, TNS 0 (both modes) |
| insertion delay, skew at SS | <= 380 ps, <= 60 ps | 318.4 ps, 39.0 ps | 325.3 ps, 51.1 ps | 325.3 ps, 51.1 ps |
| sustained rate, standard workload | >= 95% of 8 pixels / 12 cycles | 100% | 100% | 100% |
| size | about 85,000 cells | 80,546 synthesized, 90,715 routed | 80,032 synthesized, 89,952 routed | 81,607 synthesized (patched RTL), 89,955 routed |
| outline | 1.6:1 at 64% with halos; die 44,659 to 44,660 um2 | 167.076 x 267.300 um, die 44,659 um2 | as 1.0 | as 1.0 |
| SLVT share | <= 35% of cells | 16.9% | 6.9% | 6.9% |
| static IR drop | <= 3% per rail | 2.04% VDD, 1.66% VSS | 2.03% VDD, 1.66% VSS | 2.03% VDD, 1.66% VSS |
| port budgets | pix 380, res 425, chains 300 ps | met | met | met |
| DRC, LVS | clean | sign-off DRC and LVS passed | sign-off DRC and LVS passed | sign-off DRC and LVS passed |
| hand-off views against flat timing | within 10 ps, each corner | 0.50, 0.40, 0.34 ps (SS, TT, FF) | 0.56, 0.48, 0.35 ps | 0.56, 0.48, 0.35 ps |
| two instances stacked | chains meet timing | setup +184.3 ps, hold +97.4 ps | setup +170.3 ps, hold +84.5 ps | setup +170.3 ps, hold +84.5 ps |
| standard-cell power, workload at TT (1.1's own target) | at most 43.3 mW, 15% below 1.0 | 50.9 mW (power_mw 122.4) | 40.4 mW (power_mw 111.9) | 40.4 mW (power_mw 111.9), within 1% of 1.1 |
| idle standard-cell power at TT (1.1's own target) | at most half of 1.0's | 10.8 mW | 2.9 mW | 2.9 mW (`make power-idle` on the ECO layout) |
| CI time | about 30 minutes | 30.7 minutes (clean clone); 25.2 minutes (CI of the landing) | not measured before landing (same steps) | 23.9 minutes (clean clone, empty HOME, run r18) |
| state packet of a reserved index (4 to 63) | writes nothing (doc/interface.rst) | 4, 8 .. 60 overwrite group 0, 5, 9 .. 61 group 1 | as 1.0 | writes nothing; the new bench cases pass |
| ECO's own bounds | cells added 3, removed 0, moved 0, nets rerouted 9 | | | 3, 0, 0, 9 (sign-off's frozen check) |

Sign-off figures come from runs r08, r14 and r17 (power_mw is sign-off's, with
the macros' Liberty power and the specification's macro estimates; the
standard-cell share is `make power-breakdown` on its table). Idle power is
`make power-idle`: the routed netlist configured and then clocked for 2,000
cycles with no pixels. The two power targets are the project's own for
1.1 and are not in the locked limits. Sign-off's DRC ran on a sample of
the layout's windows, and every path and power figure that touches a macro
rests on the macros' typical-only views, so those are estimates
(runs/r14_release_1_1.rst).

## Building and testing

The flow needs the installed tools listed in tools/README.rst (synthesis,
layout, simulation and equivalence) and the sign-off command `signoff`,
which the project needs as its sign-off. `make synth`, `make floorplan`,
`make place`, `make cts`, `make route` and `make gds` build the stages into
build/, and a stage is redone only when the content of its inputs changes.

The test command is `make ci`, which .ci/run calls as `make -j4 ci`. It runs
the flow at full size to GDS, `signoff run --early` on the placed DEF, the
floorplan and scan check with its bad input, `signoff run --only
lock,design,bench,coverage,mutants`, the model and unit tests, the smoke,
chain and four-state reset simulations, `signoff run --only
macros,placement,grid,routing,slack` on the routed design and the
equivalence check of the routed netlist against the RTL, side by side.
For the ECO it adds the ECO stage (`make eco-layout`), `signoff run
signoff/helike_sc_eco1.toml --only lock,design,bench`, the equivalence
check of the ECO netlist against the patched RTL (`make eco-equivalence`)
and the reserved-index runs of the patched bench on the patched RTL and the
ECO netlist, and on release 1.1's RTL and netlist, where they must fail
(`make eco-bench eco-bench-bad`). The layout stages fail on any router
violation, and the sign-off runs fail on any miss that signoff/pending does
not list. A clean clone of the 1.2 tree with an empty HOME passed .ci/run
in 1,431 s (23.9 minutes, run r18), with a two-core sign-off run beside it.
The CI run of release 1.0's landing took 1,509 s; 1.1's CI time was not
measured before it landed.

`make signoff` rebuilds release 1.1 from the RTL to GDS and the ECO on it,
makes the hand-off views and folders of both, runs the project's own checks
on both layouts (views against flat timing, stacked instances, floorplan,
threshold share, scan flush, reset, clock insertion at each corner,
equivalence, the ECO's bench cases) and then the whole `signoff run` of
`signoff/helike_sc.toml` and `signoff/helike_sc_eco1.toml` side by side.
`make handoff` and `make eco-handoff` gather the GDS and the views with a
manifest into build/handoff/ and build/handoff_eco1/.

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
- doc/counts.rst: the instruction count of every legal state (generated).
- doc/verification.rst: testbench, coverage, mutants and the project's own
  checks, with the known weaknesses.
- doc/integration.rst: outline, pins, supplies, clock, scan, budgets and
  views for chip integration.
- doc/release.rst: what releases 1.1 and 1.0 hold, their figures and what
  was not checked.
- runs/: the table of runs and a record of each run that decided something.
