r01: first full-size placement
==============================

The first synthesis of the complete RTL at ``LANES`` = 8 gave 80,598 cells
(16,882 registers) at SS. That is under the 110,000 cells that sign-off fits
on this machine, so ``LANES`` stays 8 as the plan's rule (D7) asks. The
count is 5% under the 85,000 estimate; one lane came out at about 6,700
cells against the 8,000 assumed, and the sequencer at about 6,400.

We ran ``make place`` (synthesis, floorplan, power grid, scan swap,
placement with scan stitching) at commit 7d598ee with four threads, in
about two minutes.

.. image:: r01_place.png

Outline and floorplan
---------------------

The outline came from the synthesized cell area, 11,563 um2, plus 17,014 um2
of macros with 2 um halos, over 0.64, at 1.6:1. That is 167.08 x 267.30 um.
The floorplan check passed all 14 targets (utilization 63.99%, aspect
1.5999, macros R0 or MY with halos, pins on their edges, chain pins paired,
signals on M2 to M7, 16 chains of 1,055 and 1,056 flops).

Timing
------

Global placement ran timing-driven. Repair started from -58.4 ps and 105
failing endpoints, all in the lanes' multiply-add:

::

     Iter | Resized |   WNS    |   TNS   | Viol | Worst endpoint
        0 |       0 |  -58.369 |  -956.6 |  105 | g_lane[6].u_lane.u_fma.sticky_m2
       3r |   24919 |    1.428 |   -52.8 |    8 | g_lane[6].u_lane.u_fma.result[16]
       5r |   25075 |   18.371 |     0.0 |    0 | g_lane[3].u_lane.b_m1[22]

After detailed placement the worst setup slack was +12.0 ps with no failing
endpoint (``g_lane[1].u_lane.packed_value[7]``, the write-back stage's pack).
The next endpoints are in the multiply-add's compression stage
(``magnitude_m3``, +19 to +22 ps). The RTL needs no change for timing at
this stage: the target of the round was -43 ps.

The worst path of each pipeline stage, from ``flow/stage_slack.tcl`` on the
placed database (placement parasitics, ideal clocks, 85 ps setup
uncertainty):

.. list-table::
   :header-rows: 1

   * - stage
     - slack (ps)
     - worst path
   * - IS (issue selection)
     - +54.7
     - ``u_sched.round_robin`` to ``u_sched.reload_pc``
   * - RA (macro addresses)
     - +32.7
     - ``u_sched.issue_pc`` to ``u_rf.u_bank3_b.u_sram/addr_in``
   * - RD (macro capture)
     - +81.1
     - ``scan_en`` to ``u_rf.captured`` (scan enable)
   * - OP (operand select, unpack)
     - +30.4
     - ``u_issue.operand_macro`` to ``g_lane[1].u_lane.b_m1``
   * - M1 (partial products)
     - +27.2
     - ``g_lane[7].u_lane.b_m1`` to ``u_fma.sticky_m2``
   * - M2 (compression, add)
     - +19.3
     - ``u_fma.product_rows_m2`` to ``u_fma.magnitude_m3``
   * - M3 (normalize)
     - +56.1
     - ``u_fma.magnitude_m3`` to ``u_fma.normalized_m4``
   * - M4 (round)
     - +55.9
     - ``u_fma.normalized_m4`` to ``u_fma.result``
   * - WB (saturate, compare, pack)
     - +12.0
     - ``g_lane[1].u_lane.u_fma.result`` to ``packed_value``
   * - sequencer
     - +34.2
     - ``u_seq.step`` to ``u_seq.u_template.first_argument``
   * - decoder and state
     - +87.0
     - ``cfg_out_ready`` to ``u_cfg.skid_count``
   * - input buffer
     - +37.0
     - ``u_sched.issue_pc`` to ``u_ib.u_slice2.u_sram/raddr_in``
   * - output
     - +47.2
     - ``res_ready`` to ``u_out.count``

SLVT cells are 9,752 of 87,723 placed logic cells (11.1%), against the
limit of 35%.

Not checked here
----------------

- Hold, the clock tree, FF and shift-mode timing, which need the tree.
- Global routing beyond the placer's estimate, which showed 24 gcell edges
  over capacity by one track, all near the input buffer macros.
