r35: RTL repairs and the tree's skew bound in a new layout
==========================================================

Three faults of release 3.0's RTL were found by simulation at the ports,
and the flow built the tree to a looser skew than the constraints priced.
All four went into one new layout from synthesis on, rather than an ECO,
since the flow rebuilds the block in minutes.

Causes and fixes
----------------

- Apply at the end of the reset expansion. ``core_idle`` is a flop that
  samples ``ib_empty``, which holds ``~pix_ready`` of the same cycle. When
  the decoder entered its wait at the edge that ended the reset state's
  expansion, ``pix_ready`` rose at that edge and idle was set from its old,
  low value, so the packet was applied in the next cycle while a beat with
  ``pix_first`` was taken. A packet is now applied only while ``pix_ready``
  is also low (06c9e7c).
- One-beat groups. A start loaded ``next_free`` with the second free slot
  of the busy bits before the edge, which is ``next_free`` itself when a
  lower slot was freed at the edge before. The slot after a start is now
  the lowest free one other than ``next_free`` (d4ebc83).
- Assertions in scan shift. ``scan_en`` opens every clock gate, and the
  output staging's written flags then load every cycle. Each unit now holds
  its checks off while ``scan_en`` is high and until its reset has acted
  (5453a52).
- Skew bound. The tree builder was bounded at 50 ps while the constraints
  add 39 ps before the tree and the check failed only above 60 ps. The
  bound now comes from ``skew_target`` in flow/settings_back.tcl, the tree
  stage's stamp holds the builder's options, and ``make check-clock``
  fails above the target at SS (d3ab38b, 18111fa).

The layout
----------

``make gds`` at eight threads from the tree of 18111fa took about four
minutes from synthesis to GDS. The stages against release 3.0's layout,
rebuilt the same day from 2f3dfbc:

.. list-table::
   :header-rows: 1

   * - figure
     - 3.0 (2f3dfbc)
     - 3.1 (18111fa)
   * - synthesis estimate (the synthesis tool's cell count)
     - 78,822 cells, 23,995 um2
     - 79,225 cells, 24,018 um2
   * - after the tree's repair, setup / hold at the flow's estimate
     - +23.6 / -34.2 ps
     - +32.5 / -34.6 ps
   * - routed, before the ECO: setup / hold
     - +19.3 / +2.7 ps
     - +18.2 / +4.8 ps
   * - threshold recovery after the ECO
     - 11,104 swaps, 2,480 SLVT left; setup 5.0 ps
     - 13,264 swaps, 3,401 SLVT left; setup 5.0 ps
   * - router violations
     - 0
     - 0

The tree builder reported 20.4 ps of skew with up to 20.8 ps that routing
may add, within its bound of 39 ps. On the routed database (``make
check-clock``, ``make clock-corners``):

.. code-block:: text

   CLOCK flops 17243, 278.1 to 312.7 ps
   CLOCK macros 17, 282.6 to 297.5 ps
   FIGURE clock_skew_ps 34.6
   PASS clock_insertion: 17243 flops and 17 macro clock pins within 380 ps
   and the tree's target of 39 ps of skew (limit 60 ps)

At TT 236.0 / 29.7 ps and at FF 194.7 / 29.1 ps. ``make clock-census``
counts 818 tree buffers, 792 of them the builder's on 633 leaves, and 13
leaf and 13 drive buffers at the macros, the leaf buffers 2.5 to 3.9 um
from their pins (runs/r35_clock_levels.png). The bad input of the target,
two buffers nearest the latest flop turned to RVT with the limit out of
reach:

.. code-block:: text

   2 clock buffers turned to RVT on the path to u_out.g_entry[3].g_comp[3].value[0]$_DFF_P_
   FIGURE clock_skew_ps 62.2
   FAIL clock_insertion: skew 62.2 ps over the tree's target of 39 ps

On release 3.0's tree the same edit gave 55.4 ps, inside the limit and
over the target, and failed likewise.

The project's own checks on the layout all passed, each bad input failing
as it must: views within 0.93 / 0.61 / 0.52 ps at SS / TT / FF over 641
ports at both grades; stacked chains +61.9 ps setup at 800 ps and
+112.9 ps at 851 ps, +99.8 ps hold; floorplan 64.00% with halos from the
synthesized cells, 68.20% placed (67.89% without spares); SLVT 3.7%
(3.8% without spares); scan flush of the 16 chains; the four-state reset
run; the chain simulation; the routed netlist with its spares EQUIVALENT
to the RTL. Idle power at TT is 2.6433 mW at 800 ps and 2.4889 mW at
851 ps (``make power-idle``), leakage at SS 0.4660 mW.

RTL against 2.1
---------------

``make rtl-equivalence`` compared the seven units that differ from 2.1
only in their assertions (the input buffer and the top changed on purpose
and are left out). In the settled mode meant for the multiply-add the
issue pipeline and the sequencer found no relation; from their reset the
issue pipeline was proved in 2 s, but the sequencer stayed undecided
after 782 s (its program store has no reset). Each of the seven
synthesizes to the same netlist as its 2.1 version, byte for byte, and
the check now accepts that, which takes 11 s. The planted multiply-add
faults still end NOT-EQUIVALENT.

Sign-off
--------

Both whole runs on this layout, with 3.0's bench, before the bench's new
cases were added (``-j 8``, scratch output folders):

.. code-block:: text

   signoff run signoff/helike_sc_1250.toml   21:39
   SIGNOFF PASS helike_sc_1250: 29 passed
   figures: ... synth_cells=79212 ... power_mw=119.64 period_ns=0.8
   setup_slack_ns=0.010862 hold_slack_ns=0.008065

   signoff run signoff/helike_sc.toml   20:35
   SIGNOFF PASS helike_sc: 29 passed
   figures: ... power_mw=112.39 period_ns=0.851 setup_slack_ns=0.061862

Coverage fell to 97.27% of lines and 96.10% of branches on that bench,
since the flops that hold the checks off in shift are never set by it.
The figures with the new bench are in r36.

.. list-table::
   :header-rows: 1

   * - figure
     - 3.1 at 851 ps
     - 3.1 at 800 ps
   * - setup, func: SS / TT / FF
     - +61.9 / +176.0 / +221.8 ps
     - +10.9 / +125.0 / +170.8 ps
   * - hold, func and shift: SS / TT / FF
     - +30.6 / +19.4 / +8.1 ps
     - +30.6 / +19.4 / +8.1 ps
   * - IR drop VDD / VSS
     - 2.03% / 1.66%
     - 2.16% / 1.77%
   * - standard cells, workload at TT (``make power-breakdown``)
     - 40.80 mW
     - 43.45 mW
   * - clock tree buffers, workload
     - 5.75 mW
     - 6.12 mW

The worst setup path at SS runs from ``g_lane[3].u_lane.a_m1[8]`` into the
multiply-add's M2 rows, and the worst hold at FF (+8.1 ps) from
``g_lane[4].u_lane.result[25]`` into ``u_rf.u_bank1_b``'s write data,
which rests on the macro's typical-only view.

Not run here: the release bars (r36).
