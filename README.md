# Helike-SC

Helike-SC is the fragment shader core of a handheld console GPU. It runs
legacy fixed-function combine (two texture stages), linear fog and the alpha
test on eight FP32 fused multiply-add lanes, one pixel per lane, and is
hardened as one flat block in ASAP7 at 1.175 GHz (851 ps at SS). Eight
instances form the GPU's array, abutted north and south, with configuration
and scan chains passing through each.

![routed layout](runs/r03_final.png)

The block passes the sign-off command at its targets: the whole `signoff run
signoff/helike_sc.toml` on the routed design of commit 45bddeb ended in
**SIGNOFF PASS** (run r03), the project's own checks pass on the same
layout, and `make signoff` repeated both from a clean checkout (run r05).

`make views` writes the hand-off views (LEF abstract, Liberty at SS, TT and
FF, netlist, SPEF and SDC). The models agree with flat timing of the routed
block within 0.59 ps on every port at each corner, and two abutted instances
meet timing on the chains (run r04; doc/integration.rst).

The RTL is frozen (see "RTL freeze" in doc/plan.rst): 11,563 um2 of cells
after synthesis and an outline of 167.076 x 267.300 um (44,660 um2). An RTL
change now needs a reason from a report, a review finding or a failing test,
named in its commit.

## Targets and measured results

| target | requirement | measured | run |
|---|---|---|---|
| clock at SS, setup | 851 ps, WNS >= 0 | +21.3 ps, TNS 0 (sign-off, func); shift +9.17 ns | r03 |
| hold at FF | >= 0 | +10.5 ps, TNS 0 (sign-off, both modes) | r03 |
| insertion delay, skew | <= 380 ps, <= 60 ps | 313.9 ps, 42.8 ps (16,882 flops, 17 macro pins) | r03 |
| sustained rate, standard workload | >= 95% of 8 pixels / 12 cycles | 100% (bench workload run) | r03 |
| size | about 85,000 cells | 80,585 synthesized, 96,432 routed | r03 |
| outline | 1.6:1 at 64% with halos | 167.08 x 267.30 um, 63.99% | r01, frozen |
| SLVT share | <= 35% of cells | 8.4% | r03 |
| static IR drop | <= 3% per rail | 2.04% VDD, 1.66% VSS | r03 |
| port budgets | pix 380, res 425, chains 300 ps | met (sign-off sdc and slack) | r03 |
| DRC, LVS | clean | 0 router violations; sign-off DRC and LVS passed | r03 |
| hand-off views against flat timing | within 10 ps, every boundary path, each corner | 0.59 ps at SS, 0.38 TT, 0.35 FF (641 ports) | r04 |
| two instances stacked | chains meet timing | setup +177.4 ps (SS), hold +92.4 ps (FF) | r04 |

Figures come from commit 45bddeb (r04 from 60089e0) and the run records in
runs/. Sign-off's
DRC ran on a sample of 92 of 459 windows, and every path and power figure
that touches a macro rests on the macros' typical-only views, so those are
estimates (runs/r03_signoff.rst).

## Building and testing

The flow needs the installed tools listed in tools/README.rst (synthesis,
layout, simulation and equivalence) and the sign-off command `signoff`,
which the project needs as its sign-off. `make synth`, `make floorplan` and
`make place` build the stages into build/, and each stage is redone only
when the content of its inputs changes.

The test command is `make ci`, which .ci/run calls. It runs the model tests,
the unit tests of the sequencer and the lane, the smoke and chain
simulations, the four-state reset run, `signoff run --only
lock,design,bench,coverage,mutants`, the flow at full size to GDS, the
floorplan, SLVT, scan flush and clock checks with their bad inputs,
`signoff run --early` on the placed DEF, the hand-off views with their two
checks, `signoff run --only macros,placement,grid,routing,slack` on the
routed design, and the equivalence check of the routed netlist against the
RTL. The layout stage fails on any router violation, and the sign-off runs
fail on any miss that signoff/pending does not list. Clean runs took 39
minutes on eight threads, and 59 minutes beside a whole sign-off run.

`make signoff` rebuilds everything from the RTL to GDS, runs the project's
own checks and then the whole `signoff run`.

## Documents

- doc/plan.rst: the specification, with the instruction set, the expansion
  of the state into a program, number formats, pipeline, clock and reset.
- doc/interface.rst: ports, packets, state registers and the outcome of
  requests that meet.
- doc/design_review.rst: the review findings and the test or run covering
  each.
- doc/counts.rst: the instruction count of every legal state (generated).
- doc/verification.rst: testbench, coverage, mutants and the project's own
  checks, with the known weaknesses.
- doc/integration.rst: the hand-off views, abutment and power for the chip.
- runs/: the table of runs and a record of each run that decided something.
