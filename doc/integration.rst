Helike-SC integration notes
===========================

Helike-SC is delivered as one hardened block, placed eight times in two
columns of four. Neighbours in a column abut north to south, so that one
instance's chain outputs land on the next instance's chain inputs with no
wiring at the top.

Views
-----

``make views`` writes the hand-off views of the routed block into
``build/helike_sc/views/``:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``helike_sc.lef``
     - abstract, 167.076 x 267.300 um, signal pins on M4 and M5 at the
       edges, supply pins as M9 straps
   * - ``helike_sc_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models, one session a corner, without derates or driving cells
   * - ``helike_sc.v``, ``helike_sc.spef``
     - routed netlist and its extracted parasitics
   * - ``helike_sc.sdc``
     - the block's functional constraints with every port budget resolved
   * - ``final.gds`` (one level up)
     - routed layout, the SRAM macros as empty cells

The timing models count no OCV derate and no driving cell on ``clk``, so the
top applies its own 5% derate to the block's arcs as to any cell. Their
clock arcs carry the block's insertion delay, 271 to 314 ps at SS to the
flops and macro clock pins (run r03), under the 380 ps that the array is
balanced to. A top that balances every block to 380 ps clocks this block's
registers earlier than its own by the difference, which the models show.

``make check-views`` times every port of the routed block flat and through
the model at each corner, with zero port delays and a 4 fF load, and fails
when a port's setup or hold slack differs by more than 10 ps. Only that
slew and load point of the tables is compared.

Abutment
--------

``make check-stack`` builds two instances, south and north, joined only at
their chain pins, and times the 51 nets between them flat, each instance
with its own copy of the parasitics, at SS for setup and FF for hold in both
modes. Both instances get the clock at the same time at their ``clk`` pins.
The chain outputs come straight from flops, and a north instance clocked
150 ps late fails hold on the scan chains, so the array's clock must reach
neighbours within a few tens of picoseconds of each other (r04 gives the
measured margins).

The router does not join the resistance of a net that crosses the instance
boundary to its driver in this analysis, so wire delay on those nets is left
out. On one block that delay is at most 3.2 ps on an output and 0.8 ps on an
input, well inside the margins.

Power
-----

VDD and VSS arrive on M9 straps every 10.8 um across the block. The block's
own static drop is 2.04% on VDD and 1.66% on VSS with ideal supplies at
those straps (run r03), so the chip grid above the block has about 0.9% of
the 3% left. The figure uses the specification's estimates of macro power.
