r03: routed design with the 10.8 um grid, first SIGNOFF PASS
============================================================

We rebuilt the design from the RTL with the denser grid of r02's fix
(``make gds`` at commit 45bddeb, eight threads, about seven minutes to GDS)
and ran the whole ``signoff run signoff/helike_sc.toml --record`` on it,
which took 50 minutes. Its last line:

::

    SIGNOFF PASS helike_sc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. image:: r03_final.png

Flow
----

Slack from the flow's own timing at each stage (SS setup, FF hold, with
placement or global-route estimates before extraction):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - note
   * - placement
     - +9.1
     - not timed
     - 60 ps skew allowance in the uncertainty
   * - clock tree, repaired
     - +19.6
     - +8.6
     - 4,327 hold buffers
   * - global route, repaired
     - +14.4
     - +10.0
     - 2,546 hold buffers; 4 gcell edges over by one track, all with free
       tracks
   * - detailed route
     - +13.1
     - +4.5
     - 0 router violations
   * - ECO, final
     - +13.0
     - +11.8
     - 1,941 hold buffers, 0 router violations

TNS was 0 at every stage. The routed block has 96,432 logic cells (8.4%
SLVT) and 14,220 um2 of cell area, against 80,585 cells and 11,563 um2
after synthesis. Cells and the bare macros fill 60.9% of the core. Hold
repair inserted 8,814 buffers over the three stages, more than half of the
growth. Many sit on the scan paths from one flop's output to the next flop's
scan input: chains 12 to 15 carry 1,010 to 1,258 buffers each in the scan
flush's trace.

Sign-off timing
---------------

Sign-off extracts the routed wires and times both modes at each corner with
5% OCV. The worst path of each:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - worst setup path
     - hold (ps)
     - worst hold path
   * - func, SS
     - +21.3
     - ``pix_valid`` to ``u_ib.busy[3]``
     - +29.6
     - ``g_lane[1].u_lane.b_m1[30]`` to ``u_fma.exp_base_m3[4]``
   * - func, TT
     - +136.3
     - ``res_ready`` to ``u_out.count[3]``
     - +18.0
     - ``u_fma.product_rows_m2[1][2]`` to ``product_rows_m2[2][0]`` (lane 6)
   * - func, FF
     - +189.4
     - ``res_ready`` to ``u_out.count[3]``
     - +10.5
     - ``g_lane[6].u_lane.result[11]`` to ``u_rf.u_bank0_b.u_sram/wd_in[75]``
   * - shift, SS
     - +9173.2
     - ``u_fma.product_rows_m2`` to ``magnitude_m3`` (lane 5)
     - +29.6
     - as func, SS
   * - shift, FF
     - +9442.6
     - ``cfg_out_ready`` to ``u_cfg.skid_count[1]``
     - +10.5
     - as func, FF

No endpoint fails, so TNS is 0 in every mode and corner. The setup path is
a pixel-port input. Its 380 ps budget counts from the clock's arrival at a
reference flop (288 ps), and it runs through two buffers that hold repair
added. The FF hold path ends
on a register-file macro's write data, whose 50 ps hold time comes from the
macro's typical-only view, so that slack is an estimate.

Our clock check on the routed database (``make check-clock``):

::

    CLOCK flops 16882, 271.1 to 302.5 ps
    CLOCK macros 17, 276.6 to 313.9 ps
    PASS clock_insertion: 16882 flops and 17 macro clock pins within 380 ps and 60 ps of skew
    FIGURE clock_skew_ps 42.8

Other checks
------------

::

    PASS  gatesim      24 of 24 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        total: 121.7 mW on the run test=workload, mode func, corner TT
    PASS  ir           drop/VSS: 1.6639 % (at most 3), 11.6 mV at u_ib.u_slice0.u_sram (21.028, 135.36)
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed

VDD dropped 2.04% (14.3 mV). The scan flush on the routed netlist
(``make test-scan``) passed all 16 chains.

What was not checked
--------------------

- DRC ran on 92 of the die's 459 windows, which the command draws; 67,952
  markers in 13 rules that stock blocks also break were not judged.
- ASAP7 has no LVS deck here: the GDS's metal and vias were traced to the
  cells' pins, with no device extraction, and the 13 macros are black boxes.
- The macros have typical timing views only, so every path to or from them
  is an estimate, and their power is the specification's 1.5 and 0.8 mW.
- Antenna rules: the kit has none.
- The hand-off views were not part of this run, and have not been held
  against flat timing.

Repeat from a clean checkout
----------------------------

``make signoff`` on a fresh clone at commit eada2cd rebuilt the design from
the RTL, ran the hand-off views and every own check with its bad input, and
then the whole sign-off run, in 69 minutes on six threads. It gave the same
figures as r03, and the record check, which compares them with
``runs/signoff.csv``, passed:

::

    SIGNOFF PASS helike_sc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
