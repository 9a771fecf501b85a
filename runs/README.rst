Runs
====

One row per run that decided something. Slacks are at SS (0.63 V, 100 C)
with 5% derates; before the clock tree the setup uncertainty holds the 60 ps
skew allowance (85 ps in all). Hold is at FF. Cell counts leave out taps and
fill. ``signoff.csv`` holds the main figures of the last whole sign-off run,
which the command's record check compares later runs with.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area
     - record
   * - r01
     - 7d598ee
     - placement
     - +12.0
     - 0
     - not run
     - 24 gcell edges over by one track
     - not run
     - die 167.08 x 267.30 um, 80,598 synthesized cells, 87,723 placed
     - r01_place.rst
   * - r02
     - ba33f9c
     - GDS, whole sign-off run (cut off)
     - not kept
     - not kept
     - not kept
     - not kept
     - 0 router violations
     - as r01; static drop 8.77% VDD, 8.72% VSS (limit 3%)
     - r02_first_pass.rst
   * - r03
     - 45bddeb
     - GDS, whole sign-off run, SIGNOFF PASS
     - +21.3 (sign-off), +13.0 (flow)
     - 0
     - +10.5 (sign-off), +11.8 (flow)
     - 4 gcell edges over by one track at global route
     - 0 router violations, sign-off DRC passed
     - 96,432 cells, 14,220 um2 of cells, die 44,659 um2
     - r03_signoff.rst
   * - r04
     - 60089e0 (r03's layout)
     - views, flat against models, two instances
     - chains +177.4 (SS)
     - 0
     - chains +92.4 (FF)
     - as r03
     - as r03
     - models within 0.59 ps of flat timing at 641 ports
     - r04_handoff.rst
   * - r05
     - eada2cd
     - make signoff from a clean checkout, SIGNOFF PASS
     - as r03
     - 0
     - as r03
     - as r03
     - as r03
     - as r03
     - r03_signoff.rst, last section
