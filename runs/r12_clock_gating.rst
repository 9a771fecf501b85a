r12: clock gating of the holding registers, and the macro clock taps
===================================================================

Review finding P2 asked for the holding registers to be clocked only when
they load. The RTL commits a77b6c8 to b94ca94 gate them with the scan-aware
clock gate on their existing load conditions, and the lanes' export and
alpha-test registers by their stage's kind. The bench, the unit tests and a
side-by-side comparison of every port in every cycle against the 1.0 RTL
passed on each commit before layout. The layout flow also carries the SLVT
bar of run r11. This record covers the layouts built from that RTL, judged
at global route and then at the end, and the first whole sign-off run on
them, which failed on two slew pins.

Gates
-----

.. list-table::
   :header-rows: 1

   * - unit
     - gates added
     - flops behind them
     - opens on
   * - sequencer
     - 2
     - 1,407 of 1,407
     - store write; expansion under way or reset
   * - scheduler
     - 17
     - 797 of 860
     - each slot's own events; arrival queue
   * - issue
     - 1
     - 334 of 334
     - any stage valid, or reset
   * - register file and constants
     - 9
     - 1,056 of 1,056
     - the cycle after a read of that bank half
   * - input buffer
     - 7
     - 668 of 692
     - beat, mask, slot and slice loads
   * - configuration decoder
     - 7
     - 213 of 252
     - skid entries, gathered words, decoder state
   * - lanes
     - 22
     - 1,696 of 7,544
     - export and alpha-test kind in cycles 3 to 8

The gates went from 35 to 100. The lanes' operand, multiply-add and
register-result registers stay behind the two half-array gates alone: a
valid instruction sits in each of those stages in 89% of the workload's
cycles, against 90.5% for the half gates.

Macro clock taps
----------------

The first layout missed the skew limit. With the register file's read
captures behind gates, no leaf of ungated flops lay near the B macros, and
the tree stage's rule (the macro's buffer on the input net of the nearest
such leaf) hung them up to 88 um away. Trials, each routed and measured by
``make check-clock`` at SS:

.. list-table::
   :header-rows: 1

   * - tap rule
     - insertion
     - skew
     - hold cells
   * - nearest ungated flop leaf (the 1.0 rule)
     - 348.1 ps
     - 66.0 ps
     - 5,141
   * - nearest leaf of flops or gates
     - 349.1 ps
     - 188.5 ps (a gate driver high in the tree, 160.6 ps)
     - 4,018
   * - any tree net, scored by arrival and distance
     - 449.1 ps
     - 164.6 ps (ten macros on one net)
     - 5,253
   * - leaf inputs within 10 ps of the median, two macros a net
     - 398.3 ps
     - 116.0 ps (taps up to 209 um away)
     - 5,629
   * - leaf inputs and gate clock nets within 25 ps of the median
     - 330.9 ps
     - 47.9 ps
     - 4,015
   * - the same, sought 20 ps ahead of the median, within 12 ps (kept)
     - 308.9 ps
     - 26.9 ps
     - 3,371

A macro's buffer and its wire came out 31 to 48 ps after its tap on the
routed block, against about 22 ps for a leaf buffer and its flops, hence
the 20 ps advance (commit 6f47fbc). The earlier macro clock also eased the
macro inputs' 50 ps hold: the write data's delay cells fell from 1,479 to
564.

Judged at global route
----------------------

Power is the project's own steady-window run (``make power-workload``,
the locked bench's workload test on the stage's netlist, TT). Slack is the
stage report.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (layout of 2663fc8)
     - gated (layout of 6f47fbc)
   * - standard cells, global route
     - 56.64 mW
     - 45.99 mW
   * - standard cells, final
     - 56.16 mW
     - 45.50 mW
   * - setup at SS, global route repaired
     - +50.6 ps
     - +13.0 ps
   * - hold at FF, global route repaired
     - +10.0 ps
     - +10.1 ps
   * - overflow at global route
     - 13 gcell edges by one track
     - 9 gcell edges by one track, all with free tracks

The gated block stood 19% below 1.0 at global route, and the final figure
kept the ranking, so the layout went on to routing and sign-off.

Sign-off run r12 and the slew fix
---------------------------------

The whole run on that layout (``signoff run --record``, 12 cores) passed
bench, coverage, mutants, equivalence, slack, power, routing, DRC, LVS and
IR, and failed one group::

    FAIL  electrical   11 of 13 items passed, 1286 s
        fail slew/func/SS: 2 pins over; worst hold12808/Y 0.3639 ns (at most 0.32), hold12814/Y 0.3392 ns (at most 0.32)

Both are HB1 delay cells that global route's hold repair put on register
file write data, each driving the same bit of two B macros 21 um apart. The
flow's own report listed them (371 ps) but nothing repaired them, because
slew and load were repaired before the hold repair only. ``repair_hold``
now runs ``repair_design`` once the delay cells are barred again (commit
ce6e624). The rebuilt block has no slew violation in the stage reports,
setup +16.9 ps and hold +12.4 ps at the end, and 3,378 hold cells. The run
was stopped during the constraint audit, once the failure and its fix were
known, so it wrote no report or record; its power table had been written:

.. list-table::
   :header-rows: 1

   * - sign-off power table, workload, TT
     - r08 (1.0)
     - r12
   * - standard cells
     - 50.87 mW
     - 40.62 mW
   * - macros by Liberty
     - 55.56 mW
     - 55.56 mW
   * - power_mw with the macro estimates
     - 122.43 mW
     - 112.18 mW

The whole run on the repaired layout is run r13.
