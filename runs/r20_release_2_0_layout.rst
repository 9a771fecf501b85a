r20: layout of release 2.0
==========================

Run r20 is the first layout of release 2.0, from synthesis on, in the frozen
outline (commit ed0f960; the bench changes merged after it touch no RTL or
script). The RTL carries the reserved-index fix (F1), the
clamped stage results with the lanes' parallel export saturate (F2, V2) and
the slot search (F3). The place stage adds the spare cells of run r19, and
the tree stage hangs every macro clock pin on a leaf buffer beside it (R2).

Macro clock taps
----------------

In release 1.1 the B macros took their clock from taps in the spine, 95 to
142 um away, and ``u_rf.u_bank1_b`` sat behind a BUFx8 with 54 ps of input
slew, at 325.3 ps, while ``u_rf.u_bank3_a`` took a tap from the north
branch and arrived at 274.2 ps. Those two set the 51.1 ps of skew.

``flow/cts.tcl`` now puts a leaf buffer 2.6 to 3.4 um from each macro clock
pin and feeds it from a tap net that lies in the macro's own half (either
half for the spine macros), with a drive buffer at the tap when the tap is
more than 20 um away. Taps are chosen by estimated arrival and then by
measured arrival. A tap moves a macro by about one buffer stage (37 ps),
more than the flops' own spread, so a last step sizes each macro's leaf and
drive buffers from the clock buffers to the pair whose measured arrival
lies nearest the middle of the flops' window, with the pin's slew held
under 45 ps at SS. The gates of the register file were also tried beside
the macro buffers: the tree builder then moved them back, and held there
they made the whole tree 37 ps later and the skew 82.7 ps, so they stay
where placement puts them.

.. list-table:: ``make check-clock clock-corners`` on the routed block
   :header-rows: 1

   * - step
     - SS insertion, skew
     - TT
     - FF
   * - 1.1's tap rule on the 2.0 placement
     - 333.1, 65.2 ps
     - 249.1, 49.0 ps
     - 202.4, 40.0 ps
   * - own-half taps with drive buffers
     - 303.8, 41.4 ps
     - 228.5, 28.0 ps
     - 186.0, 22.1 ps
   * - and the buffers sized per macro (r20)
     - 298.8, 30.5 ps
     - 227.5, 24.7 ps
     - 189.8, 24.0 ps

At SS the flops arrive at 268.3 to 298.8 ps and the 17 macro pins at 274.9
to 294.7 ps, so the flops' own spread now sets the skew::

    CLOCK spare flops 80, off the tree and not counted
    CLOCK flops 16987, 268.3 to 298.8 ps
    CLOCK macros 17, 274.9 to 294.7 ps
    FIGURE clock_skew_ps 30.5

The first step's figures come from runs of the same scripts on the
placement of an intermediate merge; the 1.1 rule's figures from a run on the
placement of commit 8d5af2d.

Placed timing
-------------

The write-back stage, which now holds the export saturate again, keeps
+15.9 ps at placement (SS, with the 85 ps of uncertainty that carries the
skew allowance), and the search loop +31.9 ps (``make stage-report``)::

    STAGE M2   slack      3.8 ps  ...product_rows_m2[2][9] -> ...magnitude_m3[25]
    STAGE WB   slack     15.9 ps  g_lane[5].u_lane.alpha_pipe[164] -> g_lane[5].u_lane.alpha_pass
    STAGE seq  slack     31.9 ps  u_seq.position[2] -> u_seq.first_slot[0]

Flow and checks
---------------

Global route left 12 gcell edges one track over and detailed routing none.
The ECO stage repaired hold from -10.5 ps after detailed routing and
passed its new slack gate::

    SLACK slow max 18.6 ps
    SLACK slow min 30.7 ps
    SLACK fast max 217.1 ps
    SLACK fast min 12.2 ps

The gate was seen to fail once, on a copy of the stage with its limit
raised to 1,000 ps, run on release 1.2's routed database: "negative slack
after the ECO: max at slow (22.1 ps), ...", exit 1, and no ``eco.odb``.

Sign-off's ``--only slack,electrical,clocks`` on this layout passed 36 of 36
slack items, 13 of 13 electrical items (a buffer at every port, including
``pix_first``, which failed in r19) and 10 of 10 clock items.

.. list-table:: Release 1.1 (r14) against 2.0 (r20)
   :header-rows: 1

   * - figure
     - 1.1
     - 2.0
   * - synthesized cells (synthesis log)
     - 80,032
     - 81,830
   * - routed cells, without taps and fill
     - 89,952
     - 92,342 and 1,360 spares
   * - setup, hold (sign-off, SS and FF)
     - +25.9, +11.9 ps
     - +27.3, +11.7 ps
   * - insertion, skew at SS
     - 325.3, 51.1 ps
     - 298.8, 30.5 ps
   * - SLVT share (``make check-vt``)
     - 6.9%
     - 7.3%, 7.4% without spares

The placed standard cells fill 68.61% of the die with macro halos, 68.30%
without the spares (floorplan check). The layout pictures are r20_units.png (units), r20_clock.png (clock nets,
with the macro drive wires) and r20_spares.png (the 80 spare clusters).
