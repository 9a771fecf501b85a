r26: the clock tree, attempts on its causes
===========================================

Run r24 found two causes of the 2.0 tree's size: the tree builder eases its
leaves' slew aim of 37.5 ps only where the rows lack room, which 1.1's
placement did and 2.0's did not, and 2.0's placement spread the gated groups.
A third part is R2's own: 15 drive buffers and 1,062 um of wire for the
macro taps. The layouts are named as in run r28's table, which lists what
each holds. Each attempt was judged with ``make power-workload`` at global
route and at the final stage and with ``make power-idle``, all at TT, on a
layout built from synthesis with the same scripts otherwise. Skew and
insertion are ``make check-clock`` at SS (target 39.0 ps and 380 ps).

Attempt T1: a fixed leaf slew aim of 45 ps
------------------------------------------

Cause: with the aim eased or held by where the rows have room, the tree's
size follows the placement. 1.1's tree ran at 45 ps at the worst register.

Change: the tree builder's leaf slew aim is set to 45 ps at SS
(``CTS_ARGS`` in tools/tools.mk, commit fb435d0). Sign-off bounds clock slew
at 60 ps at TT.

.. list-table::
   :header-rows: 1

   * - placement
     - builder's buffers, aim eased or held
     - with the aim at 45 ps
   * - 2.0 (RTL of 2.0)
     - 967
     - 887
   * - with the export operand (r25, L1)
     - 808 (eased: 46.1 ps at the worst register)
     - 835
   * - with L1 and the output staging's mask gates (r27, O1)
     - 989
     - 818

On 2.0's own layout T1 alone was neutral on the workload (final, whole run
42.80 against 42.81 mW, global route 46.31 against 46.29 mW) and saved 0.019
mW idle (2.9336 mW), half of it in leakage. The sharper leaves of a tree held
at 37.5 ps cost buffer power but save it at the registers' clock pins, and
the two nearly cancel. What T1 gives is a tree of the same size whatever the
placement: on the placement of layouts c2 and c3 it made 818 buffers where
the eased aim made 989, and c3's tree draws 6.07 mW on the workload against
c2's 6.66 mW. Its cost is skew: the registers'
spread at SS rose from 24 to 29 ps to 30 to 36 ps over the layouts tried.

Attempt M: one leaf buffer for both clocks of an input buffer macro
-------------------------------------------------------------------

Cause: each input buffer macro has a write and a read clock pin side by side,
and each had its own leaf buffer and, at a far tap, its own drive buffer and
long wire to the same tap.

Change (commit 4317f80): the clock pins of one macro that lie within 2 um of
each other share their leaf buffer and its drive buffer; each pin still has
its leaf buffer beside it. 17 pins hang on 13 leaf buffers.

On the L1 placement (same tree, only the taps differ): idle 3.0248 to 2.9442
mW (the ungated tree 1.973 to 1.888 mW), workload at the final stage within
0.03 mW (45.36 and 45.39 mW), skew 28.9 to 23.9 ps.

Attempt S: taps across the spine, and a last search
---------------------------------------------------

Cause: on c3's placement (with T1) the north half's ungated nets came
late, so the B macros, held to north-half taps, arrived at 335 to 385 ps,
75 to 85 ps after the latest register: skew 107.5 ps and insertion 384.9 ps
(both failed). The rounds that correct a macro's tap by its measured error
also went on moving 2 to 8 macros each round without settling, and left the
input buffer slice 3 18 ps early, which its shared leaf buffer, with 50 fF
on it, could not be sized away within the 45 ps slew limit at its pins.

Change (commit 96c637c): an A or B macro may also take a net that is not
wholly in one half (the trunk and the nets across the spine), never one
wholly in the other half; and a macro that the rounds leave outside the 6 ps
tolerance is measured on every tap whose foretold arrival lies within 40 ps
of the target, and kept on the one measured nearest.

.. list-table:: On c3's placement, with T1 (layouts c3, c5, c7)
   :header-rows: 1

   * - tap rule
     - macros at SS
     - registers at SS
     - skew, insertion
   * - own half only
     - 277.4 to 384.9 ps
     - 279.5 to 311.6 ps
     - 107.5 ps, 384.9 ps: failed
   * - and nets across the spine
     - 271.6 to 298.8 ps
     - 281.9 to 311.4 ps
     - 39.8 ps (over the 39.0 target), 311.4 ps
   * - and the last search (c7)
     - 279.1 to 295.1 ps
     - 279.9 to 315.6 ps
     - 36.5 ps, 315.6 ps

The last search moved nine of the 13 leaf buffers and left each within 5.1
ps of the target by the placement's estimate. It also lengthened the taps:
in c7 all 13 leaf buffers are fed through a drive buffer, from taps 33 to
231 um away, ten of them over 85 um (2.0: 15 of 17 pins driven, 8 to 93
um). On the release layout 12 of the 13 are driven, from taps 37 to 152 um
away, nine of them over 85 um, and the leaf buffers stand 2.7 to 3.8 um from
their pins (2.0: 2.6 to 3.4 um).
Those wires are listed as a weakness of 2.1: they cost clock power on every
cycle, and a tap nearer in time and place would need the tree builder to
leave one, which it is not asked to do.

What the tree came to
---------------------

Layout c7 held every change so far; the release layout (r28) differs from it
in the coding of the output staging's mask flops and in synthesis at high
effort, which gave another netlist and placement. There the builder made 810
buffers with 680 leaves (c7: 818 and 701; 2.0: 967 and 823; 1.1: 694 and
603), and the macro taps 13 leaf and 12 drive buffers (2.0: 17 and 15).
Run r28 gives the tree's power. The buffer
count stays over 1.1's: the spread of the output staging's 32 gated groups
along the east edge, which r24 found as the larger cause, was not changed,
since it follows from the pins and the placement.
