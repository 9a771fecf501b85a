Helike-SC releases
==================

Release 3.1 is release 3.0 with three RTL faults mended and the clock tree
held to the skew target that the constraints price, in a new layout from
synthesis on at both grades. Release 3.0 is the 1.25 GHz speed grade of release 2.1: one layout, closed
at 800 ps at SS, that signs off at 800 ps and at the specification's
851 ps, with 2.1's function, programs, pins, outline, spare cells and locked
bench. Release 2.1 is release 2.0 with its standard-cell power brought back
under 2.0's own targets: the same function, pins, outline, spare cells and
locked limits, a new layout from synthesis on. Release 2.0 is a new base
release of the hardened Helike-SC block, the eight-lane fragment shader core
at 1.175 GHz in ASAP7: new RTL and a new layout from synthesis on, in the
frozen outline and under the same locked limits. It answers the functional
and clock reviews of release 1.1 (F1 to F3, E1, R2 in
doc/design_review.rst). Release 1.2 is release 1.1's routed database with
the reserved-index fix as an ECO, and release 1.1 the block of design commit
910b2d5.

Release 3.1
-----------

What changed from 3.0 (runs r35 and r36):

- A packet is applied only while ``pix_ready`` is low. The registered idle
  flag lags the port by a cycle, and at the end of the reset state's
  expansion, which no waiting packet holds the port for, a packet whose
  fifth word had arrived during the expansion was applied while a group
  was being received.
- A start gives the next group the lowest free slot other than its own. A
  group that began right after a one-beat group was given that group's
  slot when a lower slot had been freed the cycle before.
- Each unit holds its assertions off while ``scan_en`` is high and until
  its reset has acted, so the RTL simulates a scan shift. The flop behind
  this is read only by the assertions, and synthesis removes it.
- The tree builder is bounded at the 39 ps skew target that the
  constraints add before the tree, where it had been bounded at 50 ps, and
  ``make check-clock`` fails above the target at SS (the 60 ps limit
  stays), with ``make check-clock-target-bad`` as its bad input.
- The bench has a case for each of the three faults, and each fails on
  3.0's RTL (doc/verification.rst).
- ``make rtl-equivalence`` leaves out the input buffer and the top, whose
  function changed on purpose, and shows each other unit that differs from
  2.1 to synthesize to 2.1's netlist byte for byte. The four-lane limits
  file of the locked set is in signoff/. No configuration reads it yet.

No ECO was made, so no ECO script or patch belongs to this release.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 at 800 ps (r33, r34; layout of aa6ed07)
     - release 3.1 at 851 ps (r35, r36; layout of 18111fa)
     - release 3.1 at 800 ps (r35, r36; layout of 18111fa)
     - limit or target
   * - setup WNS, func: SS / TT / FF
     - +9.8 / +127.1 / +174.7 ps
     - +61.9 / +176.0 / +221.8 ps
     - +10.9 / +125.0 / +170.8 ps
     - 0 ps at the grade's period
   * - hold WNS, func and shift: SS / TT / FF
     - +25.8 / +17.4 / +10.0 ps
     - +30.6 / +19.4 / +8.1 ps
     - +30.6 / +19.4 / +8.1 ps
     - 0 ps
   * - setup WNS, shift: SS / TT / FF
     - +9209.8 / +9383.6 / +9441.5 ps
     - +9210.9 / +9368.5 / +9437.4 ps
     - +9210.9 / +9368.5 / +9437.4 ps
     - 0 ps at 10 ns
   * - clock insertion and skew: SS / TT / FF
     - 306.8, 30.5 / 231.9, 32.4 / 191.8, 33.8 ps
     - 312.7, 34.6 / 236.0, 29.7 / 194.7, 29.1 ps
     - the same tree
     - 380 ps at every corner and 60 ps; own 39 ps at SS
   * - tree buffers, builder's, leaves; macro tap buffers
     - 831, 805, 632; 13 leaf and 13 drive
     - 818, 792, 633; 13 leaf and 13 drive
     - the same tree
     -
   * - synthesized cells; routed cells
     - 78,809; 89,685 and 1,360 spares
     - 79,212; 89,605 and 1,360 spares
     - the same layout
     - about 85,000
   * - utilization with halos, synthesized; placed
     - 63.94%; 68.16%
     - 64.00%; 68.20%
     - the same layout
     - 64% +- 0.5%
   * - SLVT share
     - 2.7% (2.8% without spares)
     - 3.7% (3.8% without spares)
     - the same layout
     - 35%
   * - static IR drop, VDD / VSS
     - 2.17% / 1.98%
     - 2.03% / 1.66%
     - 2.16% / 1.77%
     - 3% per rail
   * - power_mw (sign-off)
     - 119.84
     - 112.39
     - 119.64
     -
   * - standard cells, workload at TT (sign-off's table)
     - 43.64 mW (43.64 without spares)
     - 40.80 mW (40.80 without spares)
     - 43.45 mW (43.45 without spares)
     - own: 41.6 mW at 851 ps, 44.25 mW at 800 ps
   * - standard cells, idle at TT
     - 2.6588 mW (2.6587 without spares)
     - 2.4889 mW (2.4887 without spares)
     - 2.6433 mW (2.6432 without spares)
     - own: 2.9298 mW at 851 ps, 3.117 mW at 800 ps
   * - clock tree buffers, workload; idle
     - 6.30 mW; 1.845 mW
     - 5.75 mW; 1.719 mW
     - 6.12 mW; 1.828 mW
     -
   * - views against flat timing: SS / TT / FF
     - 0.94 / 0.43 / 0.50 ps
     - 0.93 / 0.61 / 0.52 ps
     - 0.93 / 0.61 / 0.52 ps
     - 10 ps
   * - two stacked instances on the chains
     - +86.2 ps setup, +79.1 ps hold
     - +112.9 ps setup, +99.8 ps hold
     - +61.9 ps setup, +99.8 ps hold
     - 0 ps
   * - coverage, lines / branches
     - 98.71% / 97.92%
     - 99.01% / 98.48%
     - 99.01% / 98.48%
     - own: at least 2.1's
   * - mutants caught, all / control
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
     - 85% / 70%; own: at least 2.1's
   * - CI time of a clean clone
     - 1,037 s (17.3 minutes)
     - 2,548 s (42.5 minutes), clean clone of 281158c
     - one CI for both grades
     - own: under 30 minutes

Known weaknesses of 3.1, and what stays open:

- Setup at SS at 800 ps is +10.9 ps: the threshold recovery still takes
  slack down to the ECO's 5 ps margin at the flow's estimate, as in 3.0.
  Its tree is nearer the target than 3.0's (34.6 ps against 30.5 ps at SS)
  and SLVT rose from 2.7% to 3.7%.
- Hold at FF is +8.1 ps, on a lane's write data into a register file macro,
  whose typical-only view makes it an estimate.
- The RTL-to-RTL check accepts a unit whose two versions synthesize to the
  same netlist on the strength of the synthesis tool's own proof of each
  netlist. The sequencer could not be decided by a search: from its reset
  the proof stayed undecided after 782 s, because no reset sets its
  program store.
- CI took 2,548 s (42.5 minutes) on the 3.1 tree, over its 30-minute
  aim. The layout sign-off checks took about 2.5 times as long as in r34
  on the same kind of layout, and they run one configuration after the
  other (run r36).
- Every weakness of 3.0 below that concerns the multiply-add's M2 flops,
  the macro taps, ``make power-workload-bad``, the macros' views, power
  basis, DRC sampling, LVS and the views and stack checks holds for 3.1.

Release 3.0
-----------

What changed from 2.1 (K1 to K4 and H4 in doc/design_review.rst; runs r30
to r34):

- Two sign-off configurations read the one netlist, DEF and GDS:
  ``signoff/helike_sc.toml`` with design.json (851 ps) and the
  specification's limits, and ``signoff/helike_sc_1250.toml`` with
  design_1250.json (800 ps) and the locked limits of the faster grade,
  whose macro estimates are scaled by 851/800 for the IR-drop check. Each
  func mode sets ``CLOCK_PERIOD_PS``, from which the one body of
  constraints takes its period. ``make signoff`` runs both whole sign-offs
  in turn, CI judges the layout's slack at both grades, and the project's
  own power, views, stack and clock checks take the grade of ``GRADE_PS``.
- Synthesis and the layout stages read 800 ps. 2.1's RTL synthesized at
  800 ps drew 64.01% with halos, inside the window (r31). No RTL unit
  changed, and ``make rtl-equivalence`` proves the multiply-add equal to
  2.1's (K3).
- The flow times the scan enable as data over the whole periods within the
  10 ns shift period; at 800 ps its paths to the clock gates' test enables
  had drawn a repair of 20,496 gates after the tree (r32).
- Until the tree exists, the setup uncertainty carries the tree's skew
  target of 39 ps instead of the 60 ps limit, which drew 38,687 threshold
  swaps at placement that the routed tree did not need (r32).
- The threshold recovery after the ECO leaves a failing smallest slice as
  it was and goes on, and then turns LVT cells with slack into RVT: 11,104
  swaps and 2.7% SLVT, where 2.1's method stopped at the first failing
  slice (r32).
- ``make stage-report`` gives each pipeline stage's and port group's worst
  path, total negative slack and failing endpoints, and ``make
  macro-paths`` each macro's worst write and read path with its clock
  pessimism (H4). The lane unit test has 1,849 near-tie multiply-add
  vectors (K3).

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (r28, r29; layout of d253c02)
     - release 3.0 at 851 ps (r33, r34; layout of aa6ed07)
     - release 3.0 at 800 ps (r33, r34; layout of aa6ed07)
     - limit or target
   * - setup WNS, func: SS / TT / FF
     - +27.4 / +152.1 / +205.1 ps
     - +60.8 / +178.1 / +225.7 ps
     - +9.8 / +127.1 / +174.7 ps
     - 0 ps at the grade's period
   * - hold WNS, func and shift: SS / TT / FF
     - +30.7 / +19.4 / +11.0 ps
     - +25.8 / +17.4 / +10.0 ps
     - +25.8 / +17.4 / +10.0 ps
     - 0 ps
   * - setup WNS, shift: SS / TT / FF
     - +9176.4 / +9371.0 / +9436.9 ps
     - +9209.8 / +9383.6 / +9441.5 ps
     - +9209.8 / +9383.6 / +9441.5 ps
     - 0 ps at 10 ns
   * - clock insertion and skew: SS / TT / FF
     - 313.0, 30.1 / 242.7, 27.2 / 203.3, 26.4 ps
     - 306.8, 30.5 / 231.9, 32.4 / 191.8, 33.8 ps
     - the same tree
     - 380 ps at every corner and 60 ps; own 39.0 ps at SS
   * - tree builder's buffers and leaves; macro tap buffers
     - 810, 680; 13 leaf and 12 drive
     - 805, 632; 13 leaf and 13 drive
     - the same tree
     - 
   * - synthesized cells; routed cells
     - 78,303; 88,968 and 1,360 spares
     - 78,809; 89,685 and 1,360 spares
     - the same layout
     - about 85,000
   * - utilization with halos, synthesized
     - 63.85%
     - 63.94%
     - the same netlist
     - 64% +- 0.5%
   * - SLVT share
     - 4.5% (4.6% without spares)
     - 2.7% (2.8% without spares)
     - the same layout
     - 35%
   * - static IR drop, worst rail
     - 2.03%
     - 2.03%
     - 2.17%
     - 3% per rail
   * - power_mw (sign-off)
     - 112.20
     - 112.57
     - 119.84
     - 
   * - standard cells, workload at TT (sign-off's table)
     - 40.63 mW (40.63 without spares)
     - 40.98 mW (40.98 without spares)
     - 43.64 mW (43.64 without spares)
     - own: 41.6 mW at 851 ps, 44.25 mW at 800 ps
   * - standard cells, idle at TT
     - 2.6126 mW (2.6125 without spares)
     - 2.5034 mW (2.5033 without spares)
     - 2.6588 mW (2.6587 without spares)
     - own: 2.9298 mW at 851 ps, 3.117 mW at 800 ps
   * - clock tree buffers, workload; idle
     - 6.07 mW; 1.818 mW
     - 5.91 mW; 1.735 mW
     - 6.30 mW; 1.845 mW
     - 
   * - views against flat timing: SS / TT / FF
     - 0.57 / 0.43 / 0.36 ps
     - 0.94 / 0.43 / 0.50 ps
     - 0.94 / 0.43 / 0.50 ps
     - 10 ps
   * - two stacked instances on the chains
     - +163.3 ps setup, +88.1 ps hold
     - +137.2 ps setup, +79.1 ps hold
     - +86.2 ps setup, +79.1 ps hold
     - 0 ps
   * - coverage, lines / branches
     - 98.71% / 97.92%
     - 98.71% / 97.92%
     - 98.71% / 97.92%
     - own: at least 2.1's
   * - mutants caught, all / control
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
     - 85% / 70%; own: at least 2.1's
   * - CI time of a clean clone
     - 898 s (15.0 minutes)
     - 1,037 s (17.3 minutes), one CI for both grades
     - as at 851 ps
     - own: under 30 minutes

Known weaknesses of 3.0, and what stays open:

- Setup at SS at 800 ps is +9.8 ps, the least of the layouts tried (r32):
  the threshold recovery takes slack down to the ECO's 5 ps margin at the
  flow's estimate, for 0.48 mW less on the workload than a layout that
  kept +23.2 ps.
- The flops of the multiply-add's M2 stage are upsized and partly SLVT at
  800 ps, and the flops draw 0.3 mW more than 2.1's at 851 ps activity; a
  retiming inside the multiply-add was not needed for the targets and was
  not tried.
- Macro write paths keep 10.5 to 30.8 ps at 800 ps at the flow's
  extraction, with 7.5 to 18.7 ps of clock pessimism on their branches
  (H4). They do not limit, so the macro taps were not changed: all 13
  leaf buffers are fed through drive buffers from taps 16.7 to 163.9 um
  away, eight of them over 85 um, and stand 2.5 to 4.2 um from their pins
  (``make clock-census``, r33).
- The RTL-to-RTL check decided the multiply-add against 2.1 in seconds,
  but on a retimed copy it left a planted fault undecided after 2,084 s,
  so a real retiming may need a larger budget than CI's (doc/verification.rst).
- ``make power-workload-bad`` stops after its first bad input at both
  grades: its second step runs the locked bench's ``combine`` test, which
  ends with a bench error in clamp case 8 (length 17, overflow) under the
  project's simulator, on the RTL as on the netlist, while sign-off's bench
  passes it. The same happens on 2.1's rebuild of run r30, so it dates from
  the 2.0 bench, whose overflow cases 1.x did not have. The window-length
  and clock-net bad inputs were therefore not run by that target; the
  wrong-scope and wrong-period annotation cases were run outside it at
  both grades and failed as they must.
- Every weakness of 2.1 and 2.0 below that concerns the macros' views,
  power basis, DRC sampling, LVS and the views and stack checks holds for
  3.0.

Release 2.1
-----------

What changed from 2.0, each at a cause that a report showed (H1 to H3 in
doc/design_review.rst; runs r24 to r28):

- The lanes' four packs, the alpha compare and the export's clamp decision
  read a copy of the FMA result that the export gate clocks, so they hold
  still between exports; the clamp to 1.0 is decided from the sign and the
  exponent (r25).
- The output staging's entry masks, 160 flops that changed only on a grant
  or an export, sit behind eight clock gates; idle they no longer see the
  clock (r27).
- The tree builder's leaves aim at 45 ps of slew at SS, where it had eased
  or held the libraries' 37.5 ps by where the rows had room; the two clocks
  of an input buffer macro share their leaf buffer; an A or B macro may take
  a tap across the spine, and a macro left off the target is measured on
  every tap near it (r26).
- After the ECO, SLVT cells with 15 ps of setup slack are turned into their
  LVT twins, with no wire changed (r27).
- Synthesis runs at high effort, which keeps the better of two builds; a
  smaller change had drawn a netlist 0.03 points over the outline's window
  (r28).
- The interface notes name the reserved state indices (H2), and the clock
  tree is drawn by level with its macro taps (H3).

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (r20 to r23; f813e4b)
     - release 2.1 (r28, r29; layout of d253c02)
     - limit or target
   * - setup WNS, func: SS / TT / FF
     - +27.3 / +164.0 / +220.2 ps
     - +27.4 / +152.1 / +205.1 ps
     - 0 ps at 851 ps
   * - hold WNS, func and shift: SS / TT / FF
     - +30.5 / +18.5 / +11.7 ps
     - +30.7 / +19.4 / +11.0 ps
     - 0 ps
   * - setup WNS, shift: SS / TT / FF
     - +9176.3 / +9366.5 / +9430.7 ps
     - +9176.4 / +9371.0 / +9436.9 ps
     - 0 ps at 10 ns
   * - clock insertion and skew: SS / TT / FF
     - 298.8, 30.5 / 227.5, 24.7 / 189.8, 24.0 ps
     - 313.0, 30.1 / 242.7, 27.2 / 203.3, 26.4 ps
     - 380 ps at every corner and 60 ps; own 39.0 ps at SS
   * - tree builder's buffers and leaves; macro tap buffers
     - 967, 823; 17 leaf and 15 drive
     - 810, 680; 13 leaf and 12 drive
     - own: near 1.1's 694 and 603
   * - synthesized cells; routed cells
     - 81,830; 92,342 and 1,360 spares
     - 78,303; 88,968 and 1,360 spares
     - about 85,000
   * - utilization with halos, synthesized
     - 64.27%
     - 63.85%
     - 64% +- 0.5%
   * - SLVT share
     - 7.3% (7.4% without spares)
     - 4.5% (4.6% without spares)
     - 35%; own: at most 7.3%
   * - static IR drop, VDD
     - 2.03%
     - 2.03%
     - 3% per rail
   * - power_mw (sign-off)
     - 113.95
     - 112.20
     - 
   * - standard cells, workload at TT (sign-off's table)
     - 42.39 mW, missed
     - 40.63 mW (40.63 without spares)
     - own: 41.6 mW
   * - standard cells, idle at TT
     - 2.9526 mW, missed
     - 2.6126 mW (2.6125 without spares)
     - own: 2.9298 mW
   * - clock tree buffers, workload; idle
     - 6.29 mW; 1.909 mW
     - 6.07 mW; 1.818 mW
     - own: near 1.1's (6.15 scaled to 2.0's run; 1.871 idle)
   * - each lane, workload
     - 3.58 to 3.77 mW
     - 3.45 to 3.58 mW
     - 
   * - views against flat timing: SS / TT / FF
     - 0.52 / 0.39 / 0.35 ps
     - 0.57 / 0.43 / 0.36 ps
     - 10 ps
   * - two stacked instances on the chains
     - +134.9 ps setup, +95.4 ps hold
     - +163.3 ps setup, +88.1 ps hold
     - 0 ps
   * - coverage, lines / branches
     - 98.70% / 97.92%
     - 98.71% / 97.92%
     - own: at least 2.0's
   * - mutants caught, all / control
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
     - 85% / 70%; own: at least 2.0's
   * - CI time of a clean clone
     - 1,032 s (17.2 minutes)
     - 898 s (15.0 minutes)
     - own: under 30 minutes

Known weaknesses of 2.1, and what stays open:

- The tree builder still makes 810 buffers against 1.1's 694. The larger
  cause, the spread of the output staging's 32 gated groups along the east
  edge (r24), follows from the pins and the placement and was not changed.
- Twelve of the 13 macro leaf buffers are fed through a drive buffer from
  taps 37 to 152 um away, nine of them over 85 um, and one leaf buffer
  stands 3.8 um from its pin (2.0: 2.6 to 3.4 um). The last search chooses
  taps by arrival, and the tree builder is not asked to leave a tap near
  each macro.
- The skew at SS, 30.1 ps, leaves 8.9 ps to the 39.0 ps target. With the
  leaf slew aim of 45 ps the layouts tried gave 30.1 to 39.8 ps once the
  macro taps could cross the spine (r26, r28), so another placement can
  come close to the target.
- The synthesized netlist moves by some 2% with any change of the RTL's
  text; the outline's window of 64 +- 0.5% is met at 63.85%.
- The result register of the output staging (256 flops, 0.30 mW idle in
  2.0) still loads whenever it is empty; gating it on new data would change
  what ``res_data`` shows while ``res_valid`` is low.
- Mutant 7 in the slot search still survives (timing only); mutants 6, 20
  and 109 are argued unreachable, as in 2.0 (doc/verification.rst).
- Every weakness of 2.0 below that concerns the macros' views, power basis,
  DRC sampling, LVS and the views and stack checks holds for 2.1.

Release 2.0
-----------

What changed from 1.2, each with its review finding:

- F1: the decoder's RTL writes nothing for a state packet of index 4 to 63,
  and the bench's state and reset runs send those indices. The ECO of 1.2,
  its configuration, patches and stage left the tree; 1.2 is rebuilt from
  its own commit.
- F2 (V1, V2, S1, S2): stage results are clamped to [0, 1] where they can
  leave it, and the lanes saturate exports in parallel with the packs, as
  in 1.0. This reverses the I2 change for a functional reason. ADD,
  ADDSIGNED and DOT3 states export different values, and 12,394,699,002
  states with fog grow by three instructions (doc/counts.rst).
- F3 (V3, V6, S3): a depth-first slot search after the greedy descent, one
  step a cycle, bounded at 32 steps; every state of 16 instructions or fewer
  now has a program, and an expansion takes at most 119 cycles. Expansion
  counts as busy for the decoder's idle rule.
- E1 (V4, S4, S5): 80 clusters of spare cells, 1,360 cells, after
  placement.
- R2 (S6): every macro clock pin has a leaf buffer 2.6 to 3.4 um from it,
  fed from a tap of its own half and sized to the flops' window.
- G2, G3: the ECO stage of the flow fails on negative slack, and the views
  name their port-budget reference pin by a stated rule.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r17, r18; 9a8ce19)
     - release 2.0 (r20, r21, r22; signed off at 9042a34)
     - limit or target
   * - setup WNS, func: SS / TT / FF
     - +25.9 / +142.0 / +201.4 ps
     - +27.3 / +164.0 / +220.2 ps
     - 0 ps at 851 ps
   * - hold WNS, func and shift: SS / TT / FF
     - +27.4 / +18.3 / +11.9 ps
     - +30.5 / +18.5 / +11.7 ps
     - 0 ps
   * - setup WNS, shift: SS / TT / FF
     - +9174.9 / +9374.7 / +9436.5 ps
     - +9176.3 / +9366.5 / +9430.7 ps
     - 0 ps at 10 ns
   * - clock insertion and skew: SS / TT / FF
     - 325.3, 51.1 / 244.4, 38.8 / 198.6, 32.3 ps
     - 298.8, 30.5 / 227.5, 24.7 / 189.8, 24.0 ps
     - 380 ps and 60 ps at SS; own 39.0 ps
   * - synthesized cells; routed cells
     - 81,607 (patched RTL); 89,955
     - 81,830; 92,342 and 1,360 spares
     - about 85,000
   * - cell area (sign-off)
     - 13,645.5 um2
     - 14,036.1 um2
     - die 44,659 to 44,660 um2
   * - SLVT share
     - 6.9%
     - 7.3% (7.4% without spares)
     - 35%
   * - static IR drop, VDD / VSS
     - 2.03% / 1.66%
     - 2.03% / 2.13%
     - 3% per rail
   * - standard cells, workload at TT (sign-off's table)
     - 40.39 mW
     - 42.39 mW
     - own: 41.6 mW, missed
   * - standard cells, idle at TT
     - 2.9297 mW (remeasured, r22)
     - 2.9526 mW (spares 0.1 uW)
     - own: 2.9298 mW, missed
   * - views against flat timing: SS / TT / FF
     - 0.56 / 0.48 / 0.35 ps
     - 0.52 / 0.39 / 0.35 ps
     - 10 ps
   * - two stacked instances on the chains
     - +170.3 ps setup, +84.5 ps hold
     - +134.9 ps setup, +95.4 ps hold
     - 0 ps
   * - sustained rate
     - 100%
     - 99.6%
     - 95%
   * - coverage, lines / branches
     - 99.29% / 98.33%
     - 98.70% / 97.92%
     - own: 1.1's, or new misses listed
   * - mutants caught, all / control
     - 29 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
     - 85% / 70%
   * - CI time of a clean clone
     - 1,431 s
     - 1,032 s (17.2 minutes)
     - about 30 minutes

Known weaknesses of 2.0, and what stays open:

- Standard-cell power misses both of 2.0's own targets and stands in
  signoff/pending. On the workload the lanes draw about 0.18 mW more each
  than in 1.1, with the parallel export saturate, and the clock tree 0.4 mW
  more. Idle, the clock tree draws 1.909 mW against 1.871 mW: the tree
  builder made 967 buffers (823 leaves) on the 2.0 placement against 694
  (603) on 1.1's, and the macro clock pins take 32 buffers in place of 17.
  No fix was tried in this release.
- Mutant 7 falls on the new slot-search code and survives: as drawn it
  only moves an instruction to another legal slot, which changes issue
  timing but no result, and the bench checks results. Mutant 93, also in
  the search, survived run r21 and is killed by a listed state added
  after it. Mutants 6, 20 and 109 are argued unreachable from the ports.
  doc/verification.rst lists each, and the lines and branches newly left
  uncovered.
- No legal state reaches the search's step limit or exhausts it, so that
  path runs only in the model's tests and in the sequencer unit test with a
  lowered limit.
- The VSS drop rose from 1.66% to 2.13%, at a macro clock buffer
  (``macro_clkbuf_3``); it stays under the 3% limit.
- The gates of the register file were not moved beside the macro clock
  buffers, as the plan first asked: held there, they made the tree 37 ps
  later and the skew 82.7 ps (run r20).
- Every weakness of 1.1 below that concerns the macros' views, power basis,
  DRC sampling, LVS and the views and stack checks holds for 2.0.

Release 1.2
-----------

This section describes the tree of commit 9a8ce19; the ECO's files left the
tree in 2.0. Release 1.1's RTL and bench are locked, and make rebuilds its routed
database from the frozen scripts. The ECO is kept apart from them:

- ``eco/helike_cfg.patch`` (the RTL fix) and ``eco/helike_tb.patch`` (the
  reserved-index cases of the bench), which ``make eco-sources`` applies to
  copies under ``build/helike_sc_eco1/sources/``;
- ``flow/functional_eco.tcl``, the ECO stage on 1.1's routed database:
  three gates in filler sites beside the decoder, nothing moved, nine nets
  routed again, then fill, extraction and timing at every corner;
- ``signoff/helike_sc_eco1.toml``, which includes the locked ECO limits (the
  same as helike_sc's), keeps ports, pins, pin order, outline, clock tree,
  placement and the layers V5 to M9 unchanged in its ``[frozen]`` table,
  and bounds the ECO's own figures (cells added 3, removed 0, moved 0, nets
  rerouted 9).

Logic and base layers are not kept: F1 changes the function, and 1.1 has
no spare cells (E1), so the three gates are new cells in filler sites.
``make eco-handoff`` gathers release 1.2's hand-off set into
``build/handoff_eco1/``. The runs are r16 (the ECO and its tests),
r17 (its sign-off) and r18 (the clean checkout and CI).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r14, r15; commit d979f38)
     - release 1.2 (r17, r18; 9a8ce19)
     - limit or target
   * - setup WNS, func: SS / TT / FF
     - +25.9 / +142.0 / +201.4 ps
     - +25.9 / +142.0 / +201.4 ps
     - 0 ps at 851 ps
   * - hold WNS, func and shift: SS / TT / FF
     - +27.4 / +18.3 / +11.9 ps
     - +27.4 / +18.3 / +11.9 ps
     - 0 ps
   * - setup WNS, shift: SS / TT / FF
     - +9174.9 / +9374.6 / +9436.5 ps
     - +9174.9 / +9374.7 / +9436.5 ps
     - 0 ps at 10 ns
   * - clock insertion and skew: SS / TT / FF
     - 325.3, 51.1 / 244.4, 38.8 / 198.6, 32.3 ps
     - the same
     - 380 ps and 60 ps at SS
   * - routed cells and cell area
     - 89,952, 13,645.2 um2
     - 89,955, 13,645.5 um2
     - die 44,659 to 44,660 um2
   * - SLVT share
     - 6.9%
     - 6.9%
     - 35%
   * - static IR drop, VDD / VSS
     - 2.03% / 1.66%
     - 2.03% / 1.66%
     - 3% per rail
   * - standard cells, workload at TT (sign-off's table)
     - 40.39 mW
     - 40.39 mW
     - within 1% of 1.1
   * - views against flat timing: SS / TT / FF
     - 0.56 / 0.48 / 0.35 ps
     - 0.56 / 0.48 / 0.35 ps
     - 10 ps
   * - two stacked instances on the chains
     - +170.3 ps setup, +84.5 ps hold
     - +170.3 ps setup, +84.5 ps hold
     - 0 ps
   * - sustained rate
     - 100%
     - 100%
     - 95%
   * - ECO: cells added, removed, moved; nets rerouted
     -
     - 3, 0, 0; 9
     - 3, 0, 0; 9 (the ECO's own bounds)
   * - CI time of a clean clone
     - not measured
     - 1,431 s (23.9 minutes)
     - about 30 minutes

Known weaknesses of 1.2, and what stays open:

- F2: stage results are not clamped to [0, 1], F3: the greedy slot
  allocation rejects some states that fit, E1: no spare cells, and R2: skew
  at SS of 51.1 ps. Release 2.0 answers each (doc/design_review.rst).
- The ECO netlist is proved equal to the patched RTL. The proof against
  1.1's RTL, which must fail, gave no answer in 30 minutes, so its
  difference is shown against 1.1's synthesized netlist register by
  register (run r16).
- No sign-off mutant falls on the fix's line; two faulty decodes of
  ``tests/cases`` stand in for it. The two mutant survivors of 1.1 remain.
- Every weakness of 1.1 below holds for 1.2.

Release 1.1
-----------

What changed from 1.0, each with its review finding (doc/design_review.rst):

- P2: 65 more clock gates, on the existing load conditions of the sequencer,
  scheduler, issue, register file and constant captures, input buffer and
  configuration registers, and on the kind of the lanes' export and
  alpha-test stages (runs/r12_clock_gating.rst). The macro clock pins are
  tapped by arrival, since the register file's read captures beside the
  macros are now gated. Those pipelines and the decoder's gathered words are
  packed arrays, so that sign-off's reader maps them to flops (run r13).
- P3: SLVT is barred for the repairs of global route, where 1.0's setup
  repair had turned 8,018 cells to SLVT on paths that did not need it
  (runs/r11_slvt_trace.rst).
- Hold repair is followed by a repair of slew and load, after two delay
  cells broke the slew limit in run r12.
- P1 and P4: the integration notes state the power and IR basis, and the
  project measures idle power (runs/r10_power_baseline.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r08, r09)
     - release 1.1 (r14, r15)
     - limit or target
   * - setup WNS, func: SS / TT / FF
     - +69.6 / +163.7 / +211.7 ps
     - +25.9 / +142.0 / +201.4 ps
     - 0 ps at 851 ps
   * - hold WNS, func and shift: SS / TT / FF
     - +27.0 / +17.3 / +12.0 ps
     - +27.4 / +18.3 / +11.9 ps
     - 0 ps
   * - setup WNS, shift: SS / TT / FF
     - +9218.6 / +9385.7 / +9445.8 ps
     - +9174.9 / +9374.6 / +9436.5 ps
     - 0 ps at 10 ns
   * - clock insertion and skew: SS / TT / FF
     - 318.4, 39.0 / 240.5, 27.9 / 200.1, 27.0 ps
     - 325.3, 51.1 / 244.4, 38.8 / 198.6, 32.3 ps
     - 380 ps and 60 ps at SS
   * - clock gates
     - 35
     - 100
     -
   * - cells: synthesized / routed logic / hold delay
     - 80,546 / 90,715 / 3,244
     - 80,032 / 89,952 / 3,602
     - about 85,000 placed
   * - cell area
     - 13,736 um2
     - 13,645 um2
     - die 44,659 to 44,660 um2
   * - SLVT share
     - 16.9%
     - 6.9%
     - 35%
   * - standard cells, workload at TT (sign-off's table)
     - 50.9 mW
     - 40.4 mW
     - at most 43.3 mW (1.1's own target)
   * - power_mw, workload at TT (sign-off)
     - 122.4 mW
     - 111.9 mW
     -
   * - standard cells idle at TT (``make power-idle``)
     - 10.8 mW
     - 2.9 mW
     - at most 5.4 mW (1.1's own target)
   * - standard-cell leakage at SS
     - 1.11 mW
     - 0.68 mW
     -
   * - views against flat timing: SS / TT / FF
     - 0.50 / 0.40 / 0.34 ps
     - 0.56 / 0.48 / 0.35 ps
     - 10 ps
   * - two stacked instances on the chains
     - +184.3 ps setup (SS), +97.4 ps hold (FF)
     - +170.3 ps setup (SS), +84.5 ps hold (FF)
     - 0 ps
   * - sustained rate, standard workload
     - 100%
     - 100%
     - 95%
   * - static IR drop, VDD / VSS
     - 2.04% / 1.66%
     - 2.03% / 1.66%
     - 3% per rail
   * - coverage, lines / branches
     - 99.36% / 98.54%
     - 99.29% / 98.33%
     - 90%
   * - mutants caught, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 19 of 20
     - 85% / 70%

The figures of the working build (r14) and of the clean checkout (r15)
are equal; runs/r14_release_1_1.rst breaks the power down by class and
unit.

Contents
--------

- RTL (``rtl/``), reference model (``model/``), testbench (``tb/``) and the
  unit, chain, reset and scan tests (``tests/``).
- Constraints of the func and shift modes (``constraints/``), the flow from
  floorplan to GDS and its ECO stage (``flow/``), the project's own checks
  (``checks/``) and the sign-off configuration (``signoff/``).
- The hand-off set, which ``make handoff`` builds from the checkout into
  ``build/handoff/`` with a manifest of sizes and SHA-256 sums: routed GDS,
  LEF abstract, Liberty at SS, TT and FF, the routed netlist, SPEF under
  each corner's name and the SDC of both modes. doc/integration.rst
  describes them and what the chip must provide.

Known weaknesses of 1.1 and what was not checked
------------------------------------------------

- The SRAM macros have typical views only. Every slack through a macro, at
  every corner, and the macros' share of power and IR drop are estimates.
  Their Liberty views charge every clock edge whatever the enables do, so
  the block's idle power is mostly macro power that real memories may not
  draw (runs/r10_power_baseline.rst).
- Power figures come from runs without cell delays, so glitch power is left
  out. The power target of 1.1 is measured on sign-off's table of the
  whole workload run; the project's steady-window run reads 10 to 12% more
  for both releases (runs/r10_power_baseline.rst, addendum).
- Sign-off's DRC ran on a sample of the layout's windows, and markers in the
  rules that stock blocks break too were not judged. LVS traced metal and
  vias to the cells' pins; no device was extracted, since ASAP7 has no LVS
  deck here.
- The views check compares one slew and load point of each table, and the
  stacked-instance check leaves out the resistance of the nets that cross
  the boundary (at most a few picoseconds).
- The static IR drop takes the M9 pins as ideal sources. The chip's own grid
  drop adds to it (doc/integration.rst).
- The testbench is the one that signed off 1.0, unchanged. Mutants that it
  leaves alive are listed in doc/verification.rst.
- Setup at SS keeps +25.9 ps where 1.0 kept +69.6 ps, because global route
  no longer buys margin with SLVT; the multiply-add's normalize paths are
  the worst.
- Skew at SS is 51.1 ps (limit 60), against 39.0 ps in 1.0: the B register
  file macros have no clock tap near them and are clocked up to 11 ps after
  the latest flop (runs/r14_release_1_1.rst).

Rebuilding a release
--------------------

From a clean checkout with the installed tools (tools/README.rst) and the
sign-off command, ``make signoff SIGNOFF_FLAGS=--release`` rebuilds every
result of release 3.0 from the RTL to GDS, makes the views and the hand-off
folder, runs the project's own checks and then the whole sign-off of each
grade's configuration with the release bars. Earlier releases are rebuilt
from their own commits, each in a worktree beside the checkout. A checkout
that sees a later release's lock fails an earlier release's lock check,
since the earlier commit lacks the later locked files, so the project's own
records rebuild an earlier release where no later lock applies (run r30):

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - then
   * - 1.0
     - e72ef96 (design commit 2663fc8 with its record)
     - ``make signoff SIGNOFF_FLAGS=--release``
   * - 1.1
     - d979f38 (design commit 910b2d5 with its record)
     - ``make signoff SIGNOFF_FLAGS=--release``
   * - 1.2
     - 9a8ce19
     - ``make eco-layout signoff-eco-function``, or ``make signoff
       SIGNOFF_FLAGS=--release`` for both of its layouts
   * - 2.0
     - f813e4b
     - ``make signoff SIGNOFF_FLAGS=--release``
   * - 2.1
     - 69945fa
     - ``make signoff SIGNOFF_FLAGS=--release``

For example ``git worktree add ../helike-1.2 9a8ce19``. The 1.2 line was run
from a clean worktree as far as its ECO layout and its lock, design and
bench checks, which passed (run r22).

Release 1.0
===========

Release 1.0 is the block of design commit 2663fc8. Run r09
(runs/r09_release.rst) rebuilt it from a clean checkout of commit e72ef96
and ended in ``SIGNOFF PASS helike_sc: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults`` with the release bars. Its figures equal
those of the working build's run r08 and stand beside 1.1's above. Those
not in that table: static IR drop 2.04% on VDD and 1.66% on VSS, line and
branch coverage 99.36% and 98.54%, mutants caught 29 of 30 over all modules
and 18 of 20 in control logic.

Its known weaknesses were those of 1.1 above, with three more: hold repair
added 3,244 delay cells (runs/r08_hold_closure.rst), the SLVT share had
doubled from r03 for a cause not then traced, and no idle power was
measured. A rebuild from a clean checkout gave the same SHA-256 for every
view but the GDS, whose only differences are the time stamps in its
headers (run r09).
