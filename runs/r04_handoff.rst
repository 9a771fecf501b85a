r04: hand-off views against flat timing, and two abutted instances
==================================================================

On the routed block of r03 we wrote the hand-off views (``make views``) and
ran the two hand-off checks, ``make check-views`` and ``make check-stack``,
with their bad inputs, at commit 60089e0. Both passed, in 10 s
and 16 s.

Views against flat timing
-------------------------

Each corner ran in a session of its own, timing all 641 data ports flat
(netlist and SPEF) and through the corner's model, with zero port delays, a
4 fF load and no derate.

.. list-table::
   :header-rows: 1

   * - corner
     - ports
     - largest difference
     - at
   * - SS
     - 641
     - 0.59 ps
     - ``cfg_out_data[28]`` setup, 321.07 flat, 320.48 model
   * - TT
     - 641
     - 0.38 ps
     - ``cfg_out_data[27]`` setup
   * - FF
     - 641
     - 0.35 ps
     - ``cfg_out_data[26]`` setup

The limit is 10 ps. A copy of the SS model with 20 ps added to the clock to
``scan_out[3]`` failed as it must:

::

    FAIL views_agreement: SS scan_out[3] setup flat 380.52 ps, model 360.06 ps, 20.46 ps apart

Two instances stacked
---------------------

All 51 nets between a south and a north instance were timed, with 5% OCV
and the specification's uncertainties:

.. list-table::
   :header-rows: 1

   * - mode
     - worst setup at SS
     - worst hold at FF
   * - func
     - +177.4 ps, ``cfg_out_valid`` into the north skid buffer
     - +92.4 ps, ``scan_out[13]`` into the north chain
   * - shift
     - +9326.4 ps, the same path
     - +92.4 ps, the same path

With the north clock 150 ps late (157.5 ps with derate), 45 nets failed
hold, the worst at -65.1 ps on ``scan_out[13]``. From these margins the
north clock may trail the south one by about 88 ps before the scan chains
fail hold; that figure is worked out from the slacks and was not run.

Not checked
-----------

- Only one slew and load point of each model table was compared.
- The resistance of the boundary nets is not joined in the two-instance
  timing, so their wire delay (at most about 4 ps) is left out.
- The session with both corners loaded skips the XOR and XNOR arcs of one
  fast library file that holds a later release of the cells; we did not
  check whether a chain path uses those cells.
