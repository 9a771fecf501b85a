r33: the 3.0 layout and its sign-off at both grades
===================================================

The release layout is layout e7 of run r32, built again in the working tree
at commit aa6ed07 (``make gds``, six threads): ``synth.v`` and
``final.def`` came out bit for bit those of e7. Both whole sign-off runs
read it with ``--record``, one after the other, eight cores each:

.. code-block:: text

   signoff run signoff/helike_sc_1250.toml -j 8 --record   1,446 s
   SIGNOFF PASS helike_sc_1250: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   figures: ... synth_cells=78809 ... power_mw=119.84 period_ns=0.8
   setup_slack_ns=0.009774 hold_slack_ns=0.010045

   signoff run signoff/helike_sc.toml -j 8 --record   1,265 s
   SIGNOFF PASS helike_sc: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   figures: ... synth_cells=78809 ... power_mw=112.57 period_ns=0.851
   setup_slack_ns=0.060774 hold_slack_ns=0.010045

.. list-table::
   :header-rows: 1

   * - figure
     - at 851 ps (``helike_sc``)
     - at 800 ps (``helike_sc_1250``)
   * - setup, func: SS / TT / FF
     - +60.8 / +178.1 / +225.7 ps
     - +9.8 / +127.1 / +174.7 ps
   * - setup, shift: SS / TT / FF
     - +9209.8 / +9383.6 / +9441.5 ps
     - +9209.8 / +9383.6 / +9441.5 ps
   * - hold, both modes: SS / TT / FF
     - +25.8 / +17.4 / +10.0 ps
     - +25.8 / +17.4 / +10.0 ps
   * - power_mw; standard cells (``make power-breakdown``)
     - 112.57 mW; 40.98 mW (40.98 without spares)
     - 119.84 mW; 43.64 mW (43.64 without spares)
   * - standard cells idle (``make power-idle``)
     - 2.5034 mW (2.5033 without spares)
     - 2.6588 mW (2.6587 without spares)
   * - clock tree buffers, workload; idle
     - 5.91 mW; 1.735 mW
     - 6.30 mW; 1.845 mW
   * - static IR drop, VDD / VSS
     - 2.03% / 1.86%
     - 2.17% / 1.98%
   * - port skew at SS
     - met; port skew 9.6 ps at SS
     - 9.6 ps
   * - views against flat timing, SS / TT / FF (``make check-views``)
     - 0.94 / 0.43 / 0.50 ps
     - 0.94 / 0.43 / 0.50 ps
   * - stacked chains, func setup / hold (``make check-stack``)
     - +137.2 / +79.1 ps
     - +86.2 / +79.1 ps

The tree serves both grades (``make check-clock``, ``make clock-corners``):
insertion and skew 306.8 / 30.5 ps at SS, 231.9 / 32.4 ps at TT and
191.8 / 33.8 ps at FF, the 17 macro pins at 278.0 to 290.2 ps at SS.
``make clock-census`` counts 831 tree buffers, 805 of them the builder's
on 632 leaves with a median of 24 registers, and 13 leaf and 13 drive
buffers at the macros (runs/r33_clock_levels.png). Sign-off synthesized
78,809 cells; the routed block holds 89,685 and 1,360 spares, 63.94% with
halos from the synthesized cells and 68.16% placed (67.85% without the
spares), SLVT 2.7% (2.8% without spares; ``make check-vt``). The routed
netlist with its spares is EQUIVALENT to the RTL (``make equivalence``),
and ``make rtl-equivalence`` proves the multiply-add equal to 2.1's.

Macro paths at 800 ps (``make macro-paths``, the flow's extraction at SS):
the worst write path of each macro keeps 10.5 ps (``u_rf.u_bank2_b``) to
30.8 ps (``u_rf.u_bank3_a``), the reads 453.3 to 489.5 ps, with 7.5 to
18.7 ps of pessimism on the uncommon clock branches. Most launch from
``u_sched.issue_pc[0]``, whose branch and the macro's part some 110 ps down
the tree (credit 10.9 ps), so the branches run 165 to 201 ps each way
whatever the tap's length.

runs/r33_units.png draws the routed block by unit.

Not run here: the release bars (run r34); the flow's IR and power at TT
beyond sign-off's; DRC beyond sign-off's sample.
