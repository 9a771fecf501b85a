r10: power baseline of release 1.0
==================================

Release 1.0 signed off at 122.4 mW (sign-off's ``power`` check, workload
run, mode func, TT). Before release 1.1 changes anything we wanted to know
where that power goes, what the block draws when it has no pixels, and what
the standard cells leak at SS. Every figure here is of release 1.0's routed
block, the layout that sign-off run r08 judged, read in place and not
rebuilt, with the scripts of commit 9b1fe24. The runs used four threads.

How the figures were made
-------------------------

``V10`` below is release 1.0's database folder (``final.odb``, ``final.v``)
and ``HANDOFF10`` its hand-off folder, which holds ``helike_sc_SS.spef`` and
``helike_sc_TT.spef``. Both are copies of the one routed extraction, since
ASAP7 has a single set of extraction rules.

.. list-table::
   :header-rows: 1

   * - figures
     - power table
     - corner, parasitics
     - activity
     - command
   * - workload
     - sign-off run r08's ``power/instances.tsv``
     - TT, sign-off's TT SPEF
     - the bench's workload run, as sign-off took it
     - ``make power-breakdown POWER_DB=$V10 POWER_REPORT=<r08>/power/instances.tsv``
   * - idle
     - ``flow/power.tcl``
     - TT, ``HANDOFF10``
     - VCD of the idle window of ``tests/idle``, four states from unknown
     - ``make power-idle POWER_DB=$V10 POWER_SPEF_DIR=$HANDOFF10 THREADS=4``
   * - idle, drawn start
     - ``flow/power.tcl``
     - TT, ``HANDOFF10``
     - the same run in two states from drawn values (seed 7)
     - the same with ``IDLE_START=random``
   * - leakage at SS
     - ``flow/power.tcl``
     - SS (0.63 V, 100 C), ``HANDOFF10``
     - none: density 0 and duty 0.5 on every pin
     - ``make power-leakage-ss POWER_DB=$V10 POWER_SPEF_DIR=$HANDOFF10``

Each table was summarized by ``flow/power_breakdown.py``, whose output lies
beside the table under ``build/power/``. The SS run reads the same R, L and
SL files as ``read_libraries`` in ``flow/settings.tcl``, and the TT run their
TT twins. The macros have one Liberty view, which both corners read. With
duty 0.5 on every pin, each state-dependent leakage table is averaged over
its input states, and internal and switching power come out as zero.

Sign-off adds the specification's estimate for each macro (``power.macro_mw``
in ``signoff/helike_sc.limits.toml``) to the table's total. The breakdown
does the same, so its ``power_mw`` line can be compared with sign-off's.

Totals
------

.. list-table:: Power in mW
   :header-rows: 1

   * - run
     - std internal
     - std switching
     - std leakage
     - std total
     - macros (Liberty)
     - macro estimates
     - sum
   * - workload
     - 30.7617
     - 19.8950
     - 0.2179
     - 50.8746
     - 55.5583
     - 16.0000
     - 122.4329
   * - idle
     - 7.9610
     - 2.5862
     - 0.2204
     - 10.7676
     - 55.4125
     - 16.0000
     - 82.1800
   * - idle, drawn start
     - 8.5109
     - 2.5862
     - 0.2991
     - 11.3962
     - 55.4125
     - 16.0000
     - 82.8086
   * - leakage at SS
     - 0
     - 0
     - 1.1117
     - 1.1117
     - 1.6757 (leakage of the TT view)
     - 16.0000
     - not a power figure

The workload sum is sign-off's ``power_mw`` of run r08 (122.43287 mW in its
report). The macro estimates are 8 x 1.5 mW for ``fakeram_256x128`` (the
register file banks) and 5 x 0.8 mW for the four ``fakeregfile_128x64`` of the
input buffer and the ``fakeram7_256x32`` of the constants.

Idle, the block still draws 66.18 mW by Liberty, 62% of the workload's
106.43 mW, and 55.41 mW of it is macros. The fakeram views charge 1.345 pJ
on each edge of a macro's clock pin with no condition on its enable, which
is 3.16 mW a clock at 851 ps, so a macro costs the same whether it is read
or not. The Liberty figures therefore cannot show what an idle memory
really draws. The standard cells fall from 50.87 mW to 10.77 mW.

By class
--------

.. list-table:: Standard cells and macros by class, total power in mW
   :header-rows: 1

   * - class
     - cells
     - workload
     - idle
     - leakage at SS
   * - flops
     - 16,882
     - 22.3629
     - 6.7565
     - 0.3746
   * - combinational logic
     - 47,867
     - 13.2837
     - 0.1231
     - 0.4511
   * - clock tree buffers and inverters
     - 602
     - 7.5897
     - 3.7707
     - 0.0220
   * - other inverters
     - 18,316
     - 4.5460
     - 0.0293
     - 0.1222
   * - other buffers (repair)
     - 2,928
     - 2.4954
     - 0.0424
     - 0.1303
   * - hold delay cells
     - 3,373
     - 0.5416
     - 0.0002
     - 0.0011
   * - clock gates (ICG)
     - 35
     - 0.0554
     - 0.0455
     - 0.0104
   * - tie and physical
     - 469,883
     - 0
     - 0
     - 0
   * - macros (Liberty)
     - 13
     - 55.5583
     - 55.4125
     - 1.6757

Sign-off's own split of r08 is 22.3629 mW sequential, 7.6451 mW clock and
20.8666 mW combinational. Our flops, our tree with the clock gates, and our
other four standard-cell classes give the same to 0.1 uW.

The clock tree is found from the ``clk`` port through buffers, inverters
and the clock inputs of the gates. All 602 cells found so are named
``clkbuf*``, ``clkload*`` or ``macro_clkbuf*``, and the walk reaches all 35
clock gates. The table gives each flop's internal power as one figure, so
the clock pin's share of it cannot be split out. Under the workload the
flops' internal power is 20.5065 mW. What idle shows instead is that the
ungated flops cost nearly as much with nothing to do, for example 1.37 uW a
flop in the sequencer against 1.42 uW under the workload.

By unit
-------

Named registers and macros carry their unit. Every other cell takes the
unit of the first named cell its outputs reach, else of its driver, as in
``flow/picture.tcl``. Unlike the picture, the clock tree and the clock gates
form their own unit and pass it to no other cell, so a gate's enable logic
counts with the unit that drives it.

.. list-table:: Flop counts and power in mW (per flop in uW), workload and idle
   :header-rows: 1

   * - unit
     - flops
     - workload flops
     - per flop
     - workload std cells
     - idle flops
     - per flop
     - idle std cells
     - macros, workload
   * - u_seq
     - 1,407
     - 2.0029
     - 1.424
     - 2.0215
     - 1.9312
     - 1.373
     - 1.9374
     -
   * - u_sched
     - 860
     - 1.2756
     - 1.483
     - 1.5474
     - 1.2204
     - 1.419
     - 1.2650
     -
   * - u_rf
     - 1,024
     - 1.5529
     - 1.516
     - 2.9950
     - 1.1866
     - 1.159
     - 1.1891
     - 26.4308
   * - u_ib
     - 688
     - 1.2520
     - 1.820
     - 2.0300
     - 0.8929
     - 1.298
     - 0.8959
     - 25.8414
   * - u_issue
     - 335
     - 0.7142
     - 2.132
     - 0.9321
     - 0.4931
     - 1.472
     - 0.4978
     -
   * - u_cfg
     - 252
     - 0.3570
     - 1.417
     - 0.3591
     - 0.3588
     - 1.424
     - 0.3594
     -
   * - u_state
     - 190
     - 0.0014
     - 0.008
     - 0.0017
     - 0.0002
     - 0.001
     - 0.0003
     -
   * - u_cst
     - 32
     - 0.0466
     - 1.455
     - 0.0520
     - 0.0380
     - 1.187
     - 0.0387
     - 3.2862
   * - u_out
     - 4,541
     - 1.1511
     - 0.253
     - 1.5009
     - 0.5699
     - 0.125
     - 0.5849
     -
   * - lane 0
     - 943
     - 1.7491
     - 1.855
     - 4.0923
     - 0.0061
     - 0.007
     - 0.0241
     -
   * - lane 1
     - 943
     - 1.7510
     - 1.857
     - 3.9733
     - 0.0062
     - 0.007
     - 0.0214
     -
   * - lane 2
     - 943
     - 1.7477
     - 1.853
     - 3.9578
     - 0.0068
     - 0.007
     - 0.0214
     -
   * - lane 3
     - 943
     - 1.7947
     - 1.903
     - 3.8795
     - 0.0078
     - 0.008
     - 0.0201
     -
   * - lane 4
     - 943
     - 1.6975
     - 1.800
     - 3.9342
     - 0.0060
     - 0.006
     - 0.0210
     -
   * - lane 5
     - 943
     - 1.7186
     - 1.823
     - 3.8848
     - 0.0058
     - 0.006
     - 0.0208
     -
   * - lane 6
     - 943
     - 1.7873
     - 1.895
     - 4.0917
     - 0.0074
     - 0.008
     - 0.0227
     -
   * - lane 7
     - 943
     - 1.7504
     - 1.856
     - 3.9633
     - 0.0065
     - 0.007
     - 0.0188
     -
   * - reset
     - 9
     - 0.0128
     - 1.419
     - 0.0128
     - 0.0128
     - 1.421
     - 0.0128
     -
   * - clock tree
     - 0
     -
     -
     - 7.6451
     -
     -
     - 3.8161
     -
   * - total
     - 16,882
     - 22.3629
     -
     - 50.8746
     - 6.7565
     -
     - 10.7676
     - 55.5583

The idle macro figures are within 0.2 mW of the workload's in every unit
(u_rf 26.3191, u_ib 25.8035, u_cst 3.2899 mW). The lanes and u_state sit
behind clock gates whose enables stay low when idle. In the idle VCD, 5,052
flops are clocked every cycle: all of u_seq, u_sched, u_rf, u_ib, u_cfg,
u_cst and reset, 334 of u_issue, 445 of the 4,541 in u_out, and the one
top-level register ``core_idle``, which the breakdown counts with u_issue.

Leakage by threshold voltage
----------------------------

.. list-table:: Standard-cell leakage in mW (share of the standard cells)
   :header-rows: 1

   * - flavour
     - cells
     - TT, workload table
     - SS, no activity
   * - SLVT
     - 15,330
     - 0.1895 (87.0%)
     - 0.8694 (78.2%)
   * - LVT
     - 18,878
     - 0.0210 (9.6%)
     - 0.1580 (14.2%)
   * - RVT
     - 55,795
     - 0.0074 (3.4%)
     - 0.0843 (7.6%)
   * - all
     - 90,003
     - 0.2179
     - 1.1117

Tie, tap and filler cells leak nothing in these views.

Idle run
--------

The bench resets the block, sends the workload's two state packets
(``set_standard_state`` of ``tb/helike_tb.sv``) to instance 5 over the
configuration chain, waits until ``pix_ready`` has fallen for the new state
and risen again, and after 20 more cycles dumps 2,000 cycles with
``pix_valid`` low and ``res_ready`` and ``cfg_out_ready`` high. Its checks
and the power run's annotation check, from ``make power-idle``::

    PASS both state packets forwarded unchanged
    PASS pix_ready fell for the new state and rose again
    FIGURE window_start_ns 331.890
    FIGURE window_end_ns 2033.890
    PASS no result left during the window
    PASS no word forwarded during the window
    SECONDS 15
    7 passed, 0 failed
    FIGURE annotated_pct 100.00
    FIGURE pins 375847
    FIGURE register_clock_pins 16895
    FIGURE toggling_register_clock_pins 5065
    FIGURE clock_transitions_per_half_period 1.0000
    PASS power annotation

The four-state simulation took 15 s and the two-state one 72 s (the
``SECONDS`` lines). ``make power-idle`` took 72 s in all and the drawn start
122 s. In the window all 35 clock gates held their enable at 0, and only 2
flops changed state (read from the VCD).

Bad inputs
----------

``make power-idle-bad`` sends one group inside the window, which fails the
bench (``FAIL no result left during the window``), and reads the VCD one
scope too high, which fails the annotation check (``FAIL power annotation:
0.00% of 375847 pins annotated, under 95%``). ``make power-breakdown-bad``
stops the breakdown on a table that is not there and on five damaged copies
of r08's table made by ``tests/cases/power_damage.py``::

    ERROR power breakdown: build/power/bad/truncate.tsv:279951: 2 fields, 6 expected
    ERROR power breakdown: build/power/bad/column.tsv: missing column leakage_w
    ERROR power breakdown: build/power/bad/value.tsv:469173: a power value is not a number
    ERROR power breakdown: instance _086450_: cell NOPEx1_ASAP7_75t_R is in no LEF file, so it cannot be classified
    ERROR power breakdown: build/power/bad/total.tsv:469173: total 1.411136e-08 W is not the sum of its parts, 7.055678e-09 W

Not measured
------------

- Glitch power. Both the workload and the idle activity come from runs
  without cell delays.
- The flops' clock pin share of internal power, which the table does not
  hold.
- Real macro power. The fakeram views charge every clock edge and leak
  128.9 uW a macro at any corner, and the estimates are the specification's.
- The state of 2,064 clocked flops in the four-state idle run. They held X
  through the window (1,024 in u_rf, 384 in u_ib, 304 in u_seq, 256 in u_out,
  64 in u_sched, 32 in u_cst), and power counts X as low, which lowers their
  state-dependent internal power. The drawn start puts the standard cells at
  11.40 mW instead of 10.77 mW, for one seed only.
- Our power run was not compared with sign-off's on the same workload
  activity when these figures were made. The addendum below does so, by
  way of a SAIF copy of sign-off's activity file.
- Leakage at SS in the real states of an idle or busy block, and every
  figure at FF.
- None of these targets runs in ``make ci``.

Addendum: workload power of any stage's database
------------------------------------------------

Release 1.1 is to be judged at global route, before a full route, and
sign-off's power check needs a routed layout. We therefore added
``make power-workload``, which runs the locked bench's workload test
(``tb/helike_tb.sv``, ``+test=workload``) on the netlist of one stage's
database and computes power at TT with ``flow/power.tcl``. The figures below
are of release 1.0's database folder, read in place as above, with the
scripts of commit c300c43 and four threads.

The run works as follows:

- The netlist is the folder's ``final.v`` for the final stage. For an earlier
  stage it is written from ``STAGE.odb`` by
  ``tests/workload/write_netlist.tcl``, with its tap cells, which the
  breakdown needs.
- The bench runs on it in four states, from unknown, as in ``tests/idle``.
  The whole run gives the bench's verdict and the window
  (``FIGURE steady_from_ns`` and ``steady_to_ns``). The bench counts that
  window in cycles of 0.851 ns, while its clock runs on half periods rounded
  to its 1 ps precision, 852 ps a cycle. ``tests/workload/window.py`` places
  the window's cycles on the simulated clock, 2,892 cycles from cycle 986
  in our run.
- The simulator counts activity from a given time to the end of the run. Two
  more runs of the same test count from the window's start and from its end,
  and must print the same figures as the first. ``flow/saif_window.py``
  takes their difference and gives every cell pin the counts of its net,
  because the power tool reads a SAIF entry only into the pin of that name.
- ``flow/power.tcl`` reads that SAIF with no clock defined, as sign-off does,
  and writes the same instance table as before, which
  ``flow/power_breakdown.py`` summarizes. All 375,847 pins took their
  activity from the run at the final stage, and 374,237 at global route.

.. list-table:: Parasitics by stage (``POWER_STAGE``)
   :header-rows: 1

   * - stage
     - parasitics
   * - ``final``
     - the hand-off TT SPEF (``HANDOFF10``), the flow's own extraction
   * - ``route``, ``eco``
     - the stage's SPEF in the database folder
   * - ``global_route``
     - ``estimate_parasitics -global_routing`` on the guides that
       ``global_route.odb`` holds (96,451 of 96,456 nets, no wires), after
       ``set_wire_values`` as in ``flow/route.tcl``
   * - ``cts``, ``place``
     - ``estimate_parasitics -placement`` with the clock layer of
       ``flow/cts.tcl``

Since the routes are in the saved database, the power run does not route
again. ``R08`` below is sign-off run r08's output folder.

.. list-table:: Commands
   :header-rows: 1

   * - figures
     - command
   * - own, steady window, final
     - ``make power-workload POWER_DB=$V10 POWER_SPEF_DIR=$HANDOFF10 THREADS=4``
   * - own, whole run
     - the same with ``POWER_WINDOW=whole``
   * - own, drawn start
     - the same with ``WORKLOAD_START=random`` (seed 7)
   * - own, sign-off's SPEF
     - the same with ``WORKLOAD_SPEF=$R08/parasitics/TT.spef``
   * - other stages
     - the same with ``POWER_STAGE=global_route``, ``route`` or ``cts``
   * - r08's activity
     - ``make power-signoff-activity POWER_DB=$V10 POWER_SIGNOFF=$R08``,
       and with ``POWER_SIGNOFF_SPEF=$HANDOFF10/helike_sc_TT.spef``

Cross-check with sign-off r08
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each row changes one thing against the row above it. The clock column is the
clock tree with the clock gates, and other is combinational logic, the other
inverters and buffers, and the hold cells, as sign-off splits them.

.. list-table:: Standard-cell power in mW
   :header-rows: 1

   * - run
     - flops
     - clock
     - other
     - total
   * - sign-off r08's table
     - 22.3629
     - 7.6451
     - 20.8667
     - 50.8746
   * - our power run, r08's activity and SPEF
     - 22.3622
     - 7.6451
     - 20.8670
     - 50.8743
   * - r08's activity, hand-off SPEF
     - 22.4458
     - 7.7920
     - 21.2118
     - 51.4496
   * - own run, whole, hand-off SPEF
     - 22.3050
     - 7.7972
     - 21.3345
     - 51.4366
   * - own run, steady window, hand-off SPEF
     - 24.1172
     - 8.2272
     - 23.8138
     - 56.1582

Other runs of the same block:

.. list-table:: Standard-cell power in mW
   :header-rows: 1

   * - run
     - flops
     - clock
     - other
     - total
   * - own run, steady window, r08's SPEF
     - 24.0236
     - 8.0710
     - 23.4274
     - 55.5221
   * - own run, whole, drawn start
     - 22.4761
     - 7.7994
     - 21.4181
     - 51.6936
   * - own run, steady window, drawn start
     - 24.2077
     - 8.2272
     - 23.8540
     - 56.2888

The steady figure lies 5.28 mW (10.4%) above sign-off's. The gap breaks
down as follows:

- The power runs agree. On r08's own activity and SPEF our run gives
  50.8743 mW against sign-off's 50.8746 mW, and every class agrees within
  0.7 uW.
- The extraction differs by 0.58 mW. The hand-off SPEF, which the flow
  extracts, holds 114.72 pF of net capacitance, and sign-off's own
  extraction of the same layout 105.24 pF (tools/README.rst). On r08's
  activity this raises switching power from 19.8950 to 20.4578 mW, while
  internal power moves by 0.01 mW. Every figure that ``power-workload``
  gives for a routed stage is therefore about 1.1% above what sign-off's
  extraction would give.
- The simulation counts for nothing here. Our four-state whole run gives
  51.4366 mW on the hand-off SPEF, 0.013 mW under r08's activity on the same
  SPEF, although its random data differ (4,062 cycles against 4,041, and a
  sustained rate of 99.6% against 100.0%). X held 9.1% of the net time over
  the whole run and 1.6% in the window, where 1,445 nets stayed X. A
  two-state run from drawn values adds 0.26 mW over the whole run and
  0.13 mW in the window, for one seed.
- Windowing gives the rest, 4.72 mW. Sign-off averages the whole run
  (``workload_ns`` 3443.358 in r08), with reset, the state packets and the
  pipeline's filling before the window and the drain after it. Over the
  steady window the flops rise by 1.81 mW, the clock by 0.43 mW and the
  other cells by 2.48 mW.
- Glitches are counted by neither run. Both simulate without cell delays and
  count a net at most once a time step. In the simulator's SAIF a net that
  changed and returned within one time step counted no toggle, which we saw
  on a three-gate probe.
- The clock nets take their simulated activity in both runs, since neither
  defines a clock, so gated branches count as they toggle. Of the clock's
  0.15 mW over r08 in our whole run, the SPEF gives 0.147 mW. In the steady
  window the lanes' gates are open for more cycles, and the clock rises to
  8.2272 mW.

Global route against the routed block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Standard-cell power in mW over the steady window, by stage
   :header-rows: 1

   * - stage
     - parasitics
     - flops
     - clock
     - other
     - total
   * - cts
     - placement estimate
     - 23.3441
     - 8.2886
     - 22.6923
     - 54.3252
   * - global_route
     - estimate from the guides
     - 24.1807
     - 8.4720
     - 23.9849
     - 56.6377
   * - route
     - ``route.spef``
     - 24.1253
     - 8.2263
     - 23.7414
     - 56.0929
   * - final
     - hand-off SPEF
     - 24.1172
     - 8.2272
     - 23.8138
     - 56.1582

Detailed routing changes no cell, so global route and route share one
netlist, and their difference of 0.5448 mW (1.0%) is the estimate against
the flow's extraction. Nearly half of it is on the clock (0.2457 mW), whose
wires the estimate prices higher. The ECO and the fill then add 0.0653 mW, so the
global-route figure lies 0.4795 mW (0.9%) above the final one. Against
sign-off's extraction (55.5221 mW over the same window) it lies 1.1156 mW
(2.0%) high. The clock tree stage has no hold cells yet and fewer SLVT cells
(0.1317 mW of leakage against 0.2195 mW).

Run times
~~~~~~~~~

The times are the wall time of the whole make target with four threads, on
a machine that the other sessions were loading too.

.. list-table::
   :header-rows: 1

   * - target
     - seconds
   * - ``power-workload``, final
     - 94 to 170
   * - ``power-workload``, global_route
     - 90 to 103
   * - ``power-workload``, route
     - 87
   * - ``power-workload``, cts
     - 119
   * - ``power-workload``, whole run
     - 61
   * - ``power-workload``, drawn start, steady window
     - 904
   * - ``power-workload-bad``
     - 105 to 211
   * - ``power-signoff-activity``
     - 42 to 44

Of a steady run, each of the three simulations took 8 to 60 s and the power
run 10 to 14 s. Timed once on their own, the window script took 23 s and
the breakdown 28 s.
A two-state run from drawn values takes 264 to 288 s a simulation.

Bad inputs
~~~~~~~~~~

``make power-workload-bad`` runs the good case, then:

- the buffer on ``res_data[0]`` turned into an inverter by
  ``tests/cases/invert_port_driver.py``, which fails the bench
  (``BENCH FAIL: group 0 result differs from the model``),
- the ``combine`` test, which passes but prints no window
  (``FAIL workload window: the run printed no FIGURE steady_from_ns``),
- a window one tick longer than the two counts give
  (``ERROR saif window: the files give a window of 2463984, not 2463985``),
- the whole run's SAIF without its ``clk`` nets
  (``FAIL saif window: 1 cell pins are on nets that the SAIF does not hold``),
- the power run at scope ``helike_tb``
  (``FAIL power annotation: 0.00% of 375847 pins annotated, under 95%``).

Not measured
~~~~~~~~~~~~

- Release 1.1. Every figure here is of release 1.0.
- A steady window in sign-off itself. Its ``[power]`` table can name a
  window, but the sign-off configuration was not changed for this run, so
  the nearest sign-off-like figure is ours on r08's SPEF, 55.5221 mW.
- The power effect of estimating from guides in a new session. The flow's
  own session estimates from its routes, and read 50.6 ps of setup slack at
  SS after the repair, where the guides give 48.4 ps.
- The three runs are taken as the same run because they print the same
  figures and no count of the difference is negative. Their activity was not
  compared net by net.
- The extraction gap itself, which we recorded but did not correct.
- None of the new targets runs in ``make ci``.
