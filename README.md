# Helike-SC

Helike-SC is the fragment shader core of a handheld console GPU. It runs
legacy fixed-function combine (two texture stages), linear fog and the alpha
test on eight FP32 fused multiply-add lanes, one pixel per lane, and is
hardened as one flat block in ASAP7 at 1.175 GHz (851 ps at SS). Eight
instances form the GPU's array, abutted north and south, with configuration
and scan chains passing through each.

![placed layout](runs/r01_place.png)

The design is **not signed off**. It is placed at full size; the clock tree,
routing and the full sign-off run are still to come.

## Targets and measured results

| target | requirement | measured | run |
|---|---|---|---|
| clock at SS, setup | 851 ps, WNS >= 0 | +12.0 ps after placement (with 60 ps skew allowance) | r01 |
| hold at FF | >= 0 | not run | |
| insertion delay, skew | <= 380 ps, <= 60 ps | not run | |
| sustained rate, standard workload | >= 95% of 8 pixels / 12 cycles | 97.8% (smoke test, 200 groups) | smoke test at a64b46b |
| size | about 85,000 cells | 80,598 synthesized, 87,723 placed | r01 |
| outline | 1.6:1 at 64% with halos | 167.08 x 267.30 um, 63.99% | r01 |
| SLVT share | <= 35% of cells | 11.1% | r01 |
| static IR drop | <= 3% per rail | not run | |
| port budgets | pix 380, res 425, chains 300 ps | constraints only (early check) | r01 |
| DRC, LVS | clean | not run | |

Figures come from commit a64b46b and the run records in runs/.

## Building and testing

The flow needs the installed tools listed in tools/README.rst (synthesis,
layout, simulation and equivalence) and the sign-off command `signoff`,
which the project needs as its sign-off. `make synth`, `make floorplan` and
`make place` build the stages into build/, and each stage is redone only
when the content of its inputs changes.

The test command is `make ci`, which .ci/run calls. It runs the model tests,
the unit tests of the sequencer and the lane, the smoke and chain
simulations, the four-state reset run, `signoff run --only
lock,design,bench,mutants`, the flow to placement, the floorplan, SLVT and
scan checks, and `signoff run --early` on the placed DEF.

## Documents

- doc/plan.rst: the specification, with the instruction set, the expansion
  of the state into a program, number formats, pipeline, clock and reset.
- doc/interface.rst: ports, packets, state registers and the outcome of
  requests that meet.
- doc/design_review.rst: the review findings and the test or run covering
  each.
- doc/counts.rst: the instruction count of every legal state (generated).
- runs/: the table of runs and a record of each run that decided something.
