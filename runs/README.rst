Runs
====

One row per run that decided something. Slacks are at SS (0.63 V, 100 C)
with 5% derates; before the clock tree the setup uncertainty holds the 60 ps
skew allowance (85 ps in all). Hold is at FF. Cell counts leave out taps and
fill.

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
