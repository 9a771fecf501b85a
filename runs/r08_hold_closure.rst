r08: hold repair at its causes, the whole sign-off run
======================================================

The review of r03 (finding I1 in doc/design_review.rst) asked why hold repair
had inserted 8,814 buffers, a tenth of the block. We counted them on the
routed database by the endpoints each serves (``flow/hold_census.tcl``,
which also prints the clock skew of the worst hold path through each
buffer, late arrival against late arrival, and whether its two flops share
a leaf net), found the cause of each class, changed the flow, and rebuilt
the design of commit 2663fc8 (``make gds``, eight threads, under five
minutes to GDS). The whole ``signoff run signoff/helike_sc.toml --record``
on it took 45 minutes on twelve cores. Its last line:

::

    SIGNOFF PASS helike_sc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. image:: r08_units.png

The routed block by unit: input buffer (green) and the constants and
control spine (yellow) at mid-height beside the west pixel pins, register
file halves A (south) and B (north), lanes 0 to 3 and 4 to 7 round them in
two alternating colours, and the output staging along the east edge. The
dark rims round the macros are their 2 um halos. ``r08_clock.png`` shows the
clock nets alone; the dense column at the east edge is the 32 gated
branches of the output staging.

Causes
------

.. list-table:: Hold buffers of r03 by class and by the stage that added them
   :header-rows: 1

   * - class
     - tree
     - global route
     - ECO
     - total
     - skew of their paths, late against late
   * - scan links (SI pins)
     - 3,184
     - 1,655
     - 1,665
     - 6,504
     - 1.3 ps mean; 6,486 of them join flops on different leaf nets
   * - macro data and address inputs
     - 327
     - 538
     - 237
     - 1,102
     - 5.3 ps mean at the tree stage
   * - ports (paths from inputs)
     - 816
     - 343
     - 17
     - 1,176
     - the capture flop 0.8 ps before the mean arrival
   * - functional flop to flop
     - 0
     - 10
     - 22
     - 32
     -

- Scan links. The chains were stitched by location before the tree, so a
  link often joins flops on two different leaves, most of all in chains 12
  to 15 through the output staging, whose 32 clock gates each drive 128
  flops placed bit by bit among the others. Late against late such a link
  has almost no skew, but the clock paths part at the leaf, so the 5% early
  and late derates of the two branches (about 17 ps at FF) count against
  hold. Inside one leaf the common path cancels them. Fix: after the tree,
  each chain keeps its flops and is stitched again leaf by leaf
  (``flow/scan_order.tcl``): links between leaf nets fell from 7,325 to
  1,400.
- Stages. The tree stage repaired hold on estimated clock wires, and the
  leaf arrivals moved by up to 11 ps once global route priced the real
  layers, so global route added buffers that the tree stage had judged
  unnecessary, and padded paths that the tree stage had already fixed.
  Fix: hold is repaired first at global route and then after extraction,
  both to the same 10 ps margin.
- Cell choice. Hold repair used BUFx2 and BUFx4 (RVT), which give 14 to 20
  ps at FF. The platform bars its HB delay cells with the other sub-unit
  drives; HB4xp67 gives about 35 ps in the area of a BUFx4. They are now
  allowed for hold repair alone.
- Macro inputs hold for 50 ps, and their clock pins hang on leaf buffers,
  as the flops' do, so skew adds little. What remains is the 50 ps itself
  less the launching flop's clock to output and the wire: about one delay
  cell an input. We tried moving each macro buffer up the tree toward the
  arrival of its early launching flops. That took this class from 739 to
  561 buffers, but the routed macro arrivals came out up to 50 ps away from
  the placement estimate, and the skew over flops and macro pins reached
  60.6 and 62.0 ps in two trials (limit 60 ps), so the macros stay on the
  leaf level.
- Ports. The input budget allows 0 ps of minimum delay against the mean
  clock arrival, and the capture flops sit at about the mean, so every
  input path needs its hold time, the 8 ps uncertainty and the margin from
  delay cells. This class cannot shrink without clocking the input
  registers early, and sign-off holds port registers within 42.6 ps (5% of
  the period) of the mean arrival; they are within 10.2 ps now.

Trials
------

Each trial was a full rebuild from the placed database of the r03 netlist
or, from C on, of the present RTL (seven to eight threads, about four
minutes from the tree to GDS). Hold cells are counted by the stage that
added them.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - tree
     - global route
     - ECO
     - total
     - flow setup / hold at the end (ps)
   * - r03
     -
     - 4,327
     - 2,546
     - 1,941
     - 8,814
     - +13.0 / +11.8
   * - A
     - chains by leaf, HB cells, macro buffers moved up the tree
     - 1,108
     - 1,375
     - 655
     - 3,138
     - +28.6 / +12.5
   * - B
     - as A, setup repair at global route on failing paths alone
     - 1,108
     - 1,321
     - 664
     - 3,093
     - +15.6 / +12.5
   * - C
     - as A, lanes without the saturated compares, no hold repair at the
       tree
     - 12
     - 2,349
     - 589
     - 2,950
     - +25.0 / +12.0; skew 60.6 ps, over the limit
   * - D
     - as C, macro buffers placed beside their tap
     - not counted
     - not counted
     - not counted
     - not counted
     - +15.8 / +12.6; skew 62.0 ps, over the limit
   * - r07
     - as C, macro buffers on the leaf level
     - 12
     - 2,257
     - 771
     - 3,040
     - +29.3 / +12.6; skew 42.4 ps
   * - r08
     - as r07, with the stitching fault of r07 mended
     - 14
     - 2,425
     - 805
     - 3,244
     - +65.4 / +12.2; skew 39.0 ps

B's narrower setup repair saved 54 buffers and cost 13 ps of setup, so it
was not kept. Sign-off stopped r07 on an equivalence fault of the chain
stitching (runs/r07_scan_order_fault.rst), which trials A to D carried too;
their counts are kept as measured.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r03
     - r08
   * - hold buffers: scan links
     - 6,504
     - 1,621
   * - hold buffers: macro inputs
     - 1,102
     - 798
   * - hold buffers: ports
     - 1,176
     - 614
   * - hold buffers: flop to flop
     - 32
     - 211
   * - hold buffers, total (tree / global route / ECO)
     - 8,814 (4,327 / 2,546 / 1,941)
     - 3,244 (14 / 2,425 / 805)
   * - synthesized cells
     - 80,585
     - 80,546
   * - routed logic cells (no taps or fill)
     - 96,432
     - 90,715
   * - cell area (sign-off)
     - 14,220 um2
     - 13,736 um2
   * - SLVT share of the logic cells
     - 8.4%
     - 16.9%
   * - power, workload run at TT (sign-off)
     - 121.7 mW
     - 122.4 mW
   * - setup WNS at SS, func (sign-off)
     - +21.3 ps
     - +69.6 ps
   * - hold WNS at FF (sign-off)
     - +10.5 ps
     - +12.0 ps
   * - insertion delay and skew at SS
     - 313.9 ps, 42.8 ps
     - 318.4 ps, 39.0 ps

The functional class grew from 32 to 211 buffers. In r07's layout, 104 of
its 218 sat on the lanes' ``control_m1`` registers, which the issue stage on
the spine feeds and whose clock arrives 8 to 10 ps after the issue
registers' (late against late). The SLVT share rose from 8.4% to 16.9%
(limit 35%) and the workload power by 0.6%. Setup repair changes the
threshold of thousands of cells at every stage (11,173 at global route
alone); we did not trace why more of them ended in SLVT than in r03. The routed logic cells are 90,715, against about
85,000 planned; the rest of the growth from synthesis is the clock tree,
port buffers and setup repair.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - worst setup path
     - hold (ps)
     - worst hold path
   * - func, SS
     - +69.6
     - ``g_lane[0].u_lane.a_m1[20]`` to ``u_fma.product_rows_m2[0][29]``
     - +27.0
     - ``g_lane[2].u_lane.a_m1[22]`` to ``c_m1[3]`` (SI)
   * - func, TT
     - +163.7
     - ``res_ready`` to ``u_out.count[3]``
     - +17.3
     - ``g_lane[6]`` ``product_rows_m2[0][26]`` to ``[3][25]`` (SI)
   * - func, FF
     - +211.7
     - ``res_ready`` to ``u_out.count[3]``
     - +12.0
     - ``g_lane[2].u_lane.b_m1[26]`` to ``b_m1[5]`` (SI)
   * - shift, SS
     - +9218.6
     - as func
     - +27.0
     - as func

TNS is 0 everywhere. Static IR drop 2.04% on VDD (14.3 mV) and 1.66% on
VSS (11.6 mV), at the input buffer macro ``u_ib.u_slice0``. Power on the
workload run at TT 122.4 mW: standard cells 50.9 mW, macros 55.6 mW by their
Liberty views plus 16.0 mW of the specification's estimates, which sign-off
adds to each macro (and the drop above assumes). Port
registers lie within 10.2 ps of the mean clock arrival at every corner
(limit 42.6 ps), and clock slew at the registers is at most 34.2 ps at TT.
DRC: the deck ran 258 rules on 92 of the 459 windows, and 67,367 markers in
14 rules that stock blocks break too were not judged. LVS traced the metal
and vias: 0 shorts, 0 of 97,261 nets open; no device was extracted. The
project's own checks on the same layout: clock insertion 318.4 ps and skew
39.0 ps at SS, views within 0.50 ps (SS), 0.40 (TT) and 0.34 (FF) of flat
timing at 641 ports, two stacked instances with chain setup +184.3 ps and
hold +97.4 ps, 16 chains flushed, the routed netlist equivalent to the RTL
(checker exit 0 after 84 s) and each bad input rejected.

Not checked here: paths through the macros rest on their typical-only views
at every corner, and the DRC deck saw a fifth of the windows.
