r19: spare cells for metal-only fixes
=====================================

Run r19 adds spare cells to the block (review finding E1). The place stage
sources ``flow/spares.tcl`` after detailed placement. It reads the rows,
the macro halos, the placement blockages and every placed cell from the
database, and puts each spare on the free site nearest its cluster's
centre. The layout was built with ``make gds THREADS=4`` at commit 6227f72
from the RTL of the branch's base, in about 2 minutes from the floorplan
on. A second build of the same commit gave the same figures.

Placement
---------

80 clusters of 17 RVT cells went in, 1,360 cells and 138.8 um2, on a 20 um
grid over the lane halves and every 10 um up the spine. The detailed
placer, run again after them, moved nothing::

    SPARES 80 clusters, 1360 cells, 138.8 um2; south 408, spine 544, north 408
    SPARES legalization moved 0 spares and 0 other cells

The spares are fixed and dont_touch, and their inputs hang on the
cluster's TIELO, the flop's clock, scan input and scan enable included. The
tree builder did not stop on the spare flops, since they are not on
``clk``. The scan order step removes buffers and inverters left without
a load, and the spares have none, so it now keeps dont_touch cells.

Sign-off's ``port_buffers`` item fails at ``pix_first``: the route
stage's repair took out the buffer behind that port, leaving an AND2x4
about 140 um away on it. The same flow without spares, built from the same
netlist, kept the buffer (``rebuffer7657``) through the final stage, so the
repair's changed path came with the spares. We tried keeping the nets
between ports and their buffers as dont_touch from ``buffer_ports`` on.
Every port then kept its buffer, but sign-off's slack failed hold at FF by
1.7 ps at ``u_rf.u_bank3_b.u_sram/wd_in[91]`` and electrical found two
slews over 320 ps (``hold13916/A`` 343.4 ps, ``input33/Y`` 342.1 ps), so
that change was not kept. The miss at ``pix_first`` stays open.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r19
     - command
   * - setup / hold slack, flow
     - +23.2 / +12.4 ps
     - ``make gds`` (final.log)
   * - router violations, overflow
     - 0, none (4 gcell edges over their adjusted capacity, all with free
       tracks)
     - ``make gds`` (route.log, eco.log)
   * - equivalence with the RTL
     - EQUIVALENT, 18 s
     - ``make equivalence EQ_THREADS=4``
   * - clock insertion and skew at SS
     - 339.5 ps, 47.0 ps; 80 spare flops off the tree
     - ``make check-clock``
   * - scan chains
     - 16 chains of 1056 or 1057 flops, 80 spare flops left out; the
       flush passed on every chain
     - ``make check-floorplan test-scan``
   * - SLVT share
     - 6.0% with the spares, 6.1% without
     - ``make check-vt``
   * - standard-cell power, idle at TT
     - 2.8147 mW, of it 0.118 uW in the spares
     - ``make power-idle``
   * - standard-cell leakage at SS
     - 0.6521 mW, of it 1.048 uW in the spares
     - ``make power-leakage-ss``

The bad cases fail as they must. A spare flop renamed without the prefix
stops the scan check (``FAIL scan_chains: ... 1 scan flops on no chain, as
extra_flop``) and the clock check (``FAIL clock_insertion: 1 flop clock
pins have no clock arrival``), and the spare table refuses the same DEF,
since one cluster then lacks its flop.

Sign-off
--------

``signoff run signoff/helike_sc.toml --only slack,electrical`` on the
routed layout took 7 minutes 12 s with four cores. Slack passed all 36
items, both modes at SS, TT and FF: setup +30.8 ps (func, SS) and hold
+11.1 ps (FF). Electrical passed slew and capacitance in every mode and
corner and failed one item::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: pix_first

The early run (``--early`` on the placed DEF) was made on the placed DEF of
the port-net variant only, where placement, sdc, constrained and exceptions
passed. It was not repeated on the kept layout.

Not checked
-----------

- The whole sign-off run was not made on this layout. Its equiv, rtl,
  structure, clocks and placement checks have not judged the spares.
- Sign-off's ``port_buffers`` at ``pix_first``, above, is open.
- The ECO stage of release 1.2 (``make eco-layout``) and its checks were not
  run on a base layout with spares. It places three gates in filler sites,
  some of which may now hold spares.
- No fix has been made with a spare, so the routing access to them in a
  metal-only ECO is untried.
