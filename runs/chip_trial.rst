Chip route trial on the top's abstract
======================================

A chip that places ``wls_top`` as a hard block sees the top only through its hand-off
abstract. The integration notes (Reserved routing tracks) promise two things to such a
chip. Its routes can cross the top from south to north on the reserved M7 tracks, one in
three, and its router can reach the top's pins on the west, east and south edges. The
trial builds a small chip around the abstract and routes it to see whether both hold.

The chip is 645.504 x 393.972 um with ``wls_top`` fixed at (60.096, 60.096) um, a whole
number of 0.192 um steps, so that the top's pins and reserved M7 tracks fall on the chip's
own tracks. It has 40 nets and no cells:

============================ ===== ====================================================
Nets                         Count Ports
============================ ===== ====================================================
over the top, south to north 16    M7 at the south and north die edges, on reserved
                                   tracks, one or two pitches off them, or 10 um apart
to west pins (M4)            6     M4 at the west die edge, 0 to 20 um off the pin
to east pins (M4)            6     M4 at the east die edge
to south pins (M5)           6     M5 at the south die edge
to south pins (M7)           6     M7 at the south die edge
============================ ===== ====================================================

Four crossing nets have their ports beside four adjacent reserved tracks near x = 300 um,
and three pass between the top's M7 pins in the centre channel. Routing is allowed on M2 to
M7 only, because M8 and M9 carry the top's supply, as they would on the chip. The script
``tests/chip_trial/chip_trial.tcl`` (with ``chip_trial.v``) builds the chip, runs global
and detailed routing and writes ``chip_trial.rpt``. It fails when the global route
overflows, when the router leaves any marker, when a crossing net lacks a continuous M7
wire across the top or runs on one of the top's own M7 tracks, when a net has wire below M7
more than 0.2 um inside the top, or when a pin of the top is not reached. ``make chip-trial`` runs it on the hand-off abstract with four threads;
``CHIP_TRIAL_LEF`` names another abstract and ``CHIP_TRIAL_OUT`` the output folder
(default ``build/chip_trial``). The runs below took three threads on cores 12 to 14 and
under two minutes each.

=============================== ==========================================================
Run                             Abstract
=============================== ==========================================================
``open``                        ``build/handoff/lef/wls_top.lef`` as first written
``raw_run``                     the raw abstract of the routed top, written again by
                                ``write_abstract_lef -bloat_factor 10``
``lower_closed``                copy A (below)
``lower_closed_m7_rule_width``  copy B (below)
``fixed``                       ``build/handoff/lef/wls_top.lef`` from the corrected view
                                stage
=============================== ==========================================================

The first abstract is ``build/handoff/lef/wls_top.lef`` as listed in the hand-off manifest
(MD5 ``25b9db18``, views built at commit ``40cbd8b`` with the view stage of commit
``0c7e5e0``). The corrected one comes from the view stage of the commit that adds this
record, on the same routed top.

Result
------

The trial failed on the first hand-off abstract (run ``open``). Every pin was reached, but no net
crossed the top on M7. The router took the crossing nets through the top on M2 to M6
instead::

   global route: 44 gcell edges over capacity, overflow 68
   router markers: 142
   cross_0   19.984                               M6 15.608, M5 273.760, M4 0.500
   cross_4   140.048                              M5 273.380
   cross_8   263.504                              M6 13.112, M5 176.100, M4 5.792, M3 98.728, M2 4.476

Of the 142 markers, 110 are shorts on M2 to M6 and the rest spacing and end-of-line rules
on M3 to M6 and the vias between them. All of them lie between a crossing net and the top's
obstructions or between two crossing nets. The 24 nets to the top's pins have none.

Two faults of the abstract cause this. Each was shown with a copy of the abstract, edited
for the trial only and not kept. Copy A closes M1, M2, M3 and
M6 over the whole top, and M4 and M5 up to 0.2 um from its edges, so that the pins stay
open. Copy B is copy A with ``DESIGNRULEWIDTH 0.032`` on the M7 obstruction.

The reserved M7 tracks could not be used. The M7 obstruction is drawn as stripes 0.096 um
wide, each over two of the top's own tracks, and the kit's technology LEF sets
``USEMINSPACING OBS OFF``. The router therefore gives every stripe the spacing of a wide
wire, 0.072 um by the M7 spacing table, while a wire on a reserved track lies only 0.032 um
from the stripe on each side. With the lower layers closed (copy A), the global route
had no M7 capacity over the top, seven crossing nets were forced onto the top's own tracks
with shorts, and the others did not cross it (``cross_0``, for example, detoured along its
west edge). The design rule width of copy B cleared everything. That width is true to the
layout: on the routed top, all 544 M7 supply wires and every M7 via pad are
0.032 um wide, and no net has a non-default rule, so no M7 metal of the top beside a
reserved track is wider than a minimum wire.

The obstructions on M1 to M6 were not closed. The abstract is written with a bloat factor
of 10, which merges the top's shapes but leaves open wherever the top has no metal. On M5,
for example, nothing is drawn along the whole height of the top at x = 12.108 um, or over
most of the bands below 15.12 um and above 258.77 um at x = 200 um. The router found these
channels, and since they are cheaper than M7, it used them even while they ended in
obstructions. The raw abstract, whose M7 obstruction is closed over the whole top, gave
the same picture, so the check fails on it as it should. Of the four first runs it passed only on copy B.

================================ =========== ======= ============ ============ =======
Run                              Overflow    Markers Crossings on Nets with    Pins
                                                     reserved     wire below   reached
                                                     tracks       M7 inside
================================ =========== ======= ============ ============ =======
``open`` (hand-off abstract)     68          142     0 of 16      16 of 16     24 of 24
``raw_run`` (M7 closed)          68          134     0 of 16      16 of 16     24 of 24
``lower_closed`` (copy A)        3,840       36      0 of 16      0 of 16      24 of 24
``lower_closed_m7_rule_width``   0           0       16 of 16     0 of 16      24 of 24
(copy B)
================================ =========== ======= ============ ============ =======

With copy B every crossing net ran on one reserved track from below the top to above it,
including the four ported beside adjacent tracks near 300 um (they took 299.920, 300.496,
300.688 and 300.880 um), the three
between the M7 pins (260.176, 261.136 and 263.632 um) and the last reserved track at
525.136 um. The nets whose ports were off a reserved track moved onto one outside the top.
The chip needed nothing above M7.

Fix
---

The view stage now closes M1 to M6 over the whole top, except for a slot at each pin that
is one pitch wider than the pin on each side and 0.3 um deep, and it draws every closed
layer and the M7 stripes with the design rule width of a minimum wire. It stops if a shape
of the top wider than a wire lies within 0.4 um of an edge, or if a net has a non-default
rule, because the minimum-width rules would then not hold. On the routed top the nearest
wide shapes, the M5 and M6 straps, start at the core edge 1.08 um inside the die.

================================ =========== ======= ============ ============ =======
Run                              Overflow    Markers Crossings on Nets with    Pins
                                                     reserved     wire below   reached
                                                     tracks       M7 inside
================================ =========== ======= ============ ============ =======
``open`` (first abstract)        68          142     0 of 16      16 of 16     24 of 24
``fixed`` (corrected abstract)   0           0       15 of 16     0 of 16      24 of 24
================================ =========== ======= ============ ============ =======

The trial still fails on one net, and this stays a listed miss. ``cross_15`` is ported on
the last reserved track, 0.176 um inside the top's east edge, and the global route sent it
round the top's east corner on M3 to M6 instead of up that track::

   cross_15  525.136                              none
   FAIL
     cross_15 has no M7 wire across the top

The last reserved track
-----------------------

Further trials separate the abstract from the chip's router. The track is open in the
abstract (the stripes end at 525.088 and start at 525.184 um) and lies on the chip's M7
grid. With ``global_route -infinite_cap``, the detailed router took ``cross_15`` straight
up it with no marker, so nothing in the abstract blocks it. The global router works on
gcells of 0.570 um. The track falls in column 1026, and in the trial's geometry the top's
east edge (585.408 um in the chip's frame) reaches 0.018 um into column 1027. The congestion
report gives column 1026 a capacity of 3 over the whole height of the top, not 0.

The detour follows the position of the top's edge in the gcell grid, not the net, its
track, its neighbours or the length of the detour. The same result came with the net
ported one reserved track further in (524.944 um, same column), with ``cross_15`` routed
alone, and with the die widened east of the top by 9.984 and by 120.192 um. A net on the
track before (524.176 um, column 1025) crossed. Moving the whole top by steps of 0.192 um
(``CHIP_TRIAL_MARGIN``, all other nets moving with it) decides it:

============ ======================= ======== ======= ===========
Margin (um)  East edge past a gcell  Overflow Markers ``cross_15``
             boundary (um)
============ ======================= ======== ======= ===========
59.520       0.012                   0        0       round the corner
59.712       0.204                   0        0       525.136
59.904       0.396                   0        0       525.136
60.096       0.018                   0        0       round the corner
60.288       0.210                   0        0       525.136
60.480       0.402                   0        0       525.136
60.672       0.024                   0        0       round the corner
============ ======================= ======== ======= ===========

Where the top's edge lies within a few tens of nanometres past a gcell boundary, the
global router leaves the last column before the edge for a route round the corner, although
that column has capacity. The router does not report the cost behind that choice, and
its cause inside the router was not found. The abstract is not changed. A chip that uses
the last reserved track should place the top so that its east edge does not fall just
past a gcell boundary of its global router, or check that net's route.

Copy B passed differently from what the first record says. Its global route also went
round the corner (on M5, which copy B leaves open 0.2 um from the edge), and the
detailed router straightened the net onto M7. Copy B's M7 in place of the corrected one
changes nothing, so the slots near x = 264 um play no part. Copy B also differs from the
corrected abstract on M1 to M6 (no pin slots, M4 and M5 open 0.2 um from the edges, M6
closed whole), not only on M7.

These trials showed a fault of the trial's own check. It counted an M7 wire whose centre
lay 0.016 um outside the top's east edge as a crossing, because the wire's width overlapped
the edge. A copy of the abstract with its last stripe narrowed to 0.096 um, for the trial
only, gave such a route, and the check passed it. The check now takes only M7 wires whose
centre lies inside the top, and it fails on that route (``cross_15 has no M7 wire across
the top``). The other runs gave the same result before and after the change. The trials
above ran with three threads on cores 12 to 14, each in a few seconds, on the hand-off
abstract of the routed top of commit ``7d5f5a5`` (top DEF MD5 ``8156c15d``), whose layout
the release 1.0.1 build reproduced.

The reserved M6 tracks over the slices
--------------------------------------

The trial now has two nets that run east and west over a slice, ``across_0`` with both
ports on the south die edge and ``across_1`` with both on the north edge, each on reserved
M7 tracks 19.2 um apart (tracks 200 and 300, and 1,700 and 1,800). The chip's margin
between each pair of ports is closed on M1 to M7 up to 1 um from each port, as a chip's
own cells and wires would close it, so the only route runs into the top on one reserved
M7 track, along a reserved M6 track over a slice of the row that the edge faces and out
on the other. A pass is an M6 run clear of the abstract's M6 obstruction, over the
intended row, that spans the closed part of the margin. A crossing net may now also jog
between reserved M7 tracks on an open M6 track, since those tracks are the chip's.

On release 1.1's abstract (``views/wls_top.lef`` of commit ``7fb41c1``) the reserved M6
tracks lie a quarter pitch off the kit's M6 grid, because the slices sat on a 0.432 um
grid in y (the top's level check fails all 4,144 of them, the first at y = 15.136 um over
``u_slice0`` and y = 258.752 um over ``u_slice1``). The trial fails there::

   global route: 61 gcell edges over capacity, overflow 61
   router markers: 2
     Short M6                                 2
   across_0  south  none                   0.000      none
   across_1  north  none                   0.000      none

With the slices on a 0.192 um grid in y (commit ``aa70be1``), the abstract of the new
routed top passes every net but ``cross_15``, which stays the listed miss above::

   global route: 0 gcell edges over capacity, overflow 0
   router markers: 0
   cross_0   19.984    19.216 19.792              M6 jog at y 113.488
   across_0  south  15.184 (south row)     18.188     none
   across_1  north  258.512 (north row)    18.572     none

``cross_0``, ``cross_1`` and ``cross_3`` now jog on a reserved M6 track near the spine
edge of the lower row, and each still crosses the top on reserved M7 tracks. Both runs
took four threads on cores 8 to 11, a few seconds each.

The outermost reserved M6 track
-------------------------------

The east-west nets above may take any reserved M6 track, and both took the second of
their row (15.184 and 258.512 um). Two more nets, ``across_2`` (south edge, reserved M7
tracks 790 and 890, over ``u_slice2``) and ``across_3`` (north edge, tracks 2,200 and 2,300,
over ``u_slice7``), are marked outer: the chip closes M6 over the top between their ports,
1 um past each, from the corridor of the second reserved track of the row inwards, so
that only the outermost track (14.992 and 258.704 um, given in the trial from the
integration notes) is left, and only the abstract bounds its corridor. The chip's closure
has the design rule width of a minimum wire, as the abstract's obstructions have. A pass
is an M6 run on that track that spans the closed part of the margin. The trial names the
track of each net in its report.

On the abstract of commit ``d774751`` (``views/wls_top.lef`` of ``762ff44``), whose outermost
corridors are 0.064 um wide, both fail::

   global route: 60 gcell edges over capacity, overflow 60
   router markers: 2
     Short M6                                 2
   across_2  south  outer  none                   0.000      none
   across_3  north  outer  none                   0.000      none

On the abstract of commit ``c9d089e`` both pass, and the trial fails on ``cross_15`` only::

   global route: 0 gcell edges over capacity, overflow 0
   router markers: 0
   across_0  south  any    15.184 (south row)     18.956     none
   across_1  north  any    258.512 (north row)    18.572     none
   across_2  south  outer  14.992 (south row)     17.804     none
   across_3  north  outer  258.704 (north row)    19.340     none

With the new nets, ``cross_10`` jogs five times on reserved M6 tracks between reserved M7
tracks (it crossed straight before) and still crosses on them; the trial allows it. A first
version of the chip's closure, without a design rule width and beginning at the
outermost corridor's edge, failed on the new abstract too (2 M6 shorts at the die edge, where the router gave
up). Taken as wide metal, an obstruction next to the corridor's edge wants 0.072 um of
spacing, so that version may have shut the track itself; which of its two differences
mattered was not tried. Both runs above took four threads on
cores 8 to 11, a few seconds each.

Not checked
-----------

Only 24 of the top's 444 signal pins were routed to, and 16 of the 2,736 reserved tracks
were used, and 4 of the 4,144 reserved M6 tracks over the slices (by the east-west nets,
besides the crossing nets' jogs). The M7 design rule
width alone, with M1 to M6 as first written, was not tried.
The supply pins on M9, timing, antennas and the kit's own rule deck were not checked. The
trial used one router; another may judge the slots and the design rule width
differently.
