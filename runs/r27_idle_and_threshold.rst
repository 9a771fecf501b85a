r27: idle power at the output staging, and threshold recovery
=============================================================

Attempt O1: the output staging's entry masks behind gates
---------------------------------------------------------

Cause: idle, the registers that still see the clock are those on ungated
leaves. ``make power-idle`` on 2.0 (its instance table) puts 0.830 mW of the
2.9526 mW in registers, and by name:

.. list-table:: Registers idle at TT, 2.0
   :header-rows: 1

   * - registers
     - flops
     - mW
   * - ``u_out.res_data``, the result register
     - 256
     - 0.298
   * - ``u_out.kill_base``, ``u_out.failed``, ``u_out.written``
     - 160
     - 0.229
   * - ``u_cfg.cfg_out_data``
     - 32
     - 0.047
   * - ``u_sched.ready``, ``u_sched.issued``
     - 32
     - 0.046

The entry masks (kill, failed and written bits, 20 flops an entry) change
only on a reset, a grant to the entry or an export to it, yet were clocked in
every cycle. The result register loads whenever it is empty or taken; gating
it on new data would change what ``res_data`` shows while ``res_valid`` is
low, which 2.0's function fixes, so it was left as it is.

Change (commit 0473704): each entry's 20 mask flops sit behind a clock gate
whose enable is the reset, a grant to the entry or an export to it, the
same conditions under which the flops were loaded before; the values are the
same in every cycle. The bench's 12 runs pass. 8 gates join the 100.

.. list-table:: Own figures at TT (mW), L1 and M in all (layouts of r28's table)
   :header-rows: 1

   * - layout
     - global route, steady
     - final, steady
     - final, whole run
     - idle
   * - without O1 (m1)
     - 45.98
     - 45.39
     - 42.45
     - 2.9442
   * - with O1, tree aim eased (c2)
     - 45.75
     - 45.26
     - 42.31
     - 2.7260
   * - with O1 and T1 (c3)
     - 45.13
     - 44.62
     - 41.70
     - 2.4780

O1 saves 0.22 mW idle on its own, and its new placement gave the tree
builder the 989-buffer tree of r26's table; with T1 on the same placement the
idle power fell to 2.478 mW.

Attempt V: SLVT cells that no longer need to be
-----------------------------------------------

Cause: four of the six layouts with L1 ended with an SLVT share of 7.4 to
8.2%, over 2.0's 7.3%, which 2.1 must not exceed (the other two: 6.2 and
7.2%). The repairs of the tree
stage take SLVT where a path is short at that moment; the route stage bars
it but turns back only the cells that it touches, so the final share
followed the placement (5,874 to 7,908 SLVT cells over six layouts). 7,007
of c5's 7,089 SLVT cells had 15 ps of setup slack or more on the routed
block's extraction.

Change (commit 40c085a, ``flow/vt_recovery.tcl``): after the ECO, every SLVT
cell outside the tree, the gates and the spares whose paths keep 15 ps of
setup slack at both corners is turned into its LVT twin, of the same
footprint and pins, in slices from the most slack down; a slice that takes
the worst setup slack under the ECO's 5 ps margin is taken back and tried in
halves, down to 16 cells. The list goes to ``vt_swaps.txt`` and the final
stage applies it to the routed database; no wire changes. The stage fails
if hold falls below the lesser of its value before and zero.

On layout c7: 2,992 of 5,439 SLVT cells turned to LVT, in 3 s; the flow's worst setup slack at SS went from 19.6 to 10.9 ps and hold
stayed at 12.4 ps; the SLVT share fell to 2.6%; leakage at TT fell from
0.131 to 0.071 mW, and the standard cells' power on the whole workload from
41.46 to 41.22 mW (c5 to c7, the same layout but for the swaps and the last
search of r26). On the release layout (r28) it turned 2,416 of 6,482 SLVT cells, the
flow's worst setup slack at SS went from 21.7 to 21.3 ps, hold stayed at
12.6 ps, and the SLVT share is 4.5%.
