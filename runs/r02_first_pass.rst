r02: first full pass, static IR drop over the limit
===================================================

The placed design of r01 was taken through the clock tree, routing, the
hold ECO and the final database (``make gds``), with the flow at commit
ba33f9c, and a whole ``signoff run`` was started on it. The router left no
violation. Every check that finished passed except the static IR drop:

::

    FAIL  ir  drop/VDD: 8.77 % (at most 3) at u_ib.u_slice2
              drop/VSS: 8.72 % (at most 3)

The machine stopped before the constraint audit (clocks, sdc, constrained,
exceptions) and the goals and record checks had finished, so those were not
judged on this layout, and the run's log was lost with it.

Cause and fix
-------------

The grid had M7 straps every 21.6 um and M8 and M9 straps every 43.2 um.
Sign-off feeds the block only at its M9 pin shapes, and at that pitch each
supply had four of them across the die, so the current of the input buffer
macros in the middle of the west half had to cross up to about 40 um of M8
and M7 to reach one.
The next grid puts M7, M8 and M9 at a 10.8 um pitch, which gives VDD 15 and
VSS 16 pin shapes and no cell further than about 5 um from one. Run r03
measures it.

.. list-table::
   :header-rows: 1

   * - grid
     - M7 / M8 / M9 pitch
     - M9 pin shapes (VDD, VSS)
     - drop VDD
     - drop VSS
   * - r02
     - 21.6 / 43.2 / 43.2 um
     - 4, 4
     - 8.77%
     - 8.72%
   * - r03
     - 10.8 / 10.8 / 10.8 um
     - 15, 16
     - 2.04%
     - 1.66%
