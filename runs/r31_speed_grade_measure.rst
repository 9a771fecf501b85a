r31: release 2.1's RTL at 800 ps, measured before any change
=============================================================

Release 3.0 lays the block out once for 800 ps at SS and signs it off at
800 and 851 ps. Before any change, 2.1's RTL and flow were run at 800 ps,
with the functional SDC's period given by ``CLOCK_PERIOD_PS`` (commit
fccea02, layout e1). The SDC was otherwise 2.1's: scan flops, clock gates,
5% OCV, 25 ps of setup uncertainty and, until the tree exists, the 60 ps
skew allowance on top.

Synthesis at 800 ps
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1 (synthesis at 851 ps)
     - 2.1's RTL, synthesis at 800 ps
   * - cells, as synthesis reports them
     - 78,316
     - 78,997
   * - cell area
     - 23,953.0 um2
     - 24,022.4 um2
   * - utilization with halos (``make check-floorplan``)
     - 63.85%
     - 64.01%
   * - workload at TT at 851 ps, global route, standard cells
       (``make power-workload POWER_STAGE=global_route``)
     - 44.50 mW
     - 45.43 mW

The 800 ps netlist stays inside the outline's window of 64 +- 0.5%, so
synthesis reads the 800 ps constraints (``SYNTH_PERIOD_PS = 800``). The
window's top, 64.5%, leaves 221 um2 of synthesized cells (1.9%) above this
netlist.

Placed and routed timing at 800 ps
----------------------------------

``make stage-report`` on the placed database gives, at SS with the
placement's 85 ps of setup uncertainty:

.. list-table::
   :header-rows: 1

   * - group
     - 2.1's placement at 800 ps
     - layout e1, placed
     - layout e1, global route (tree built)
   * - whole block: WNS (failing endpoints), TNS
     - -36.6 ps (281), -3,594.8 ps
     - -17.1 ps (43), -180.0 ps
     - +13.8 ps
   * - issue and scoreboard
     - +16.2
     - +11.6
     - +46.6
   * - macro writes and addresses
     - +3.1
     - +16.4
     - +16.8
   * - macro reads
     - +404.8
     - +392.2
     - +446.3
   * - operand select and unpack
     - +10.4
     - +21.7
     - +38.1
   * - multiply-add M1 (to the M2 registers)
     - -15.7 (21)
     - -10.3 (1)
     - +18.1
   * - multiply-add M2 (partial products to the compressed magnitude)
     - -34.6 (223)
     - -17.1 (40)
     - +13.8
   * - multiply-add M3
     - +8.6
     - +48.8
     - +53.8
   * - multiply-add M4
     - +27.7
     - +35.3
     - +62.7
   * - write-back, packs and alpha compare
     - -36.6 (22)
     - -3.3 (2)
     - +16.8
   * - sequencer
     - +9.3
     - +10.6
     - +43.2
   * - configuration and state
     - +24.9
     - +43.6
     - +46.6
   * - output staging
     - -19.1 (15)
     - +2.7
     - +35.1
   * - pixel inputs / pix_ready
     - +34.4 / +140.0
     - +54.4 / +156.2
     - +32.1 / +157.3
   * - result outputs / res_ready
     - +85.2 / -19.1 (15)
     - +103.2 / +2.7
     - +124.5 / +40.6
   * - chain inputs / outputs
     - +24.9 / +87.6
     - +43.6 / +109.3
     - +46.6 / +144.0
   * - reset and straps
     - +105.1
     - +70.2
     - +96.4

Sign-off's timing of 2.1's routed layout at 800 ps gave -23.6 ps at SS
(``g_lane[7].u_lane.c_m1[24]`` to ``u_fma.addend_row_m2[1]``). Layout e1
reached +8.5 ps at the flow's last estimate and, under
``signoff run signoff/helike_sc_1250.toml --only slack,electrical,clocks``,
setup +21.4 / +126.5 / +170.6 ps at SS / TT / FF, hold +28.3 / +17.7 /
+11.4 ps, clocks passed. The plain flow at 800 ps therefore closes timing,
and what it costs is power:

.. list-table::
   :header-rows: 1

   * - at TT, 851 ps activity, whole runs
     - 2.1
     - layout e1
   * - workload, standard cells
     - 41.04 mW
     - 41.86 mW
   * - idle, standard cells
     - 2.6126 mW
     - 2.5719 mW
   * - SLVT share after the flow
     - 4.5%
     - 6.7%
   * - cells after the flow, with spares
     - 90,328
     - 92,934

Sign-off's workload window reads about 1% under the whole run (2.1: 40.63
against 41.04 mW), so e1 would draw some 41.45 mW against the 41.6 mW
target at 851 ps, and about 44.1 mW against 44.25 mW at 800 ps.

Allowances
----------

- Placement and floorplan: no area. The first cause to mend was the
  flow's own (r32): at 800 ps the tree stage's repair started from the
  scan enable's paths to the clock gates' test enables, -132.9 ps, and
  resized 20,496 gates.
- SLVT: the specification's cap of 35% leaves 28 points; at TT the
  standard cells leak 0.12 mW in all, so the share costs power mainly
  through the faster cells' internal power.
- Sizing and buffers after synthesis: 0.15 mW on the workload at 851 ps
  and 0.36 mW idle, the margins that e1 leaves to the targets.
- Retiming inside a stage: at 2.1's 1.16 uW a flop idle, the idle margin
  pays for about 300 more flops, and the workload margin for far fewer; a
  retiming that keeps the flop count costs synthesized area only, within
  the 221 um2 left in the window.

Not run here: the 800 ps grade's own power (its design description did not
exist yet), and synthesis at 851 ps with the layout at 800 ps, which the
plan keeps for a netlist outside the window.
