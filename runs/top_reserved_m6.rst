Reserved M6 tracks over the slices on the top's grid
====================================================

Each slice blocks every third of its own M6 tracks for the chip's global routes, the first
at y = 0.016 um in the slice's coordinates, and the top's hand-off abstract leaves those
tracks open over each slice. The kit's M6 tracks are horizontal at y = 0.016 + 0.064 k um
in the slice and in the top alike. The top floorplan rounded the slice rows to the
0.432 um grid that suits sites and the M3 and M5 tracks in x, which is 6.75 M6 pitches in
y, so in the top's coordinates none of the reserved tracks lay on the kit's grid.

Cause
-----

With the lower row at y = 15.120 um and the mirrored upper row at y = 159.408 um, the
reserved tracks lay at 15.136 + 0.192 k um over the lower row (0.032 mod 0.064) and at
258.752 - 0.192 k um over the upper row (0.000 mod 0.064), each a quarter pitch off the
grid on opposite sides. A minimum-width wire on a kit track in such a slot lies 0.016 um
from the abstract's M6 obstruction, against a minimum spacing of 0.032 um, and because the
rows are half a pitch apart no placement of the top in a chip serves both.

The new level check (``make level-checks``, top) reads the reserved tracks from the
routed slice's DEF, places them with each slice's transform and compares them with the
top's M6 tracks. On the floorplan of release 1.1 (the floorplan stage's DEF, built again
with the scripts of commit ``7fb41c1``) it fails::

   level_checks: MISS 518 of the 518 reserved M6 tracks over u_slice0 lie off the top's M6 grid, the first at y 15.136 um
   level_checks: MISS 518 of the 518 reserved M6 tracks over u_slice1 lie off the top's M6 grid, the first at y 258.752 um
   ...
   level_checks: top: 8 misses

Fix
---

The floorplan now rounds the slice rows to 0.192 um in y, three M6 and four M4 pitches.
The slice's height less twice the M6 track offset (99.360 - 0.032 um) is 1,552 M6
pitches, so the mirrored row lands on the grid too. The lower row moves to y = 14.976 um
and the upper one to y = 159.360 um. The die, the columns in x and the slices are
unchanged. The spine grows from 44.928 to 45.024 um and keeps its 162 rows of cells, and
the host and link pins move 0.096 um south with the spine's middle. The reserved tracks now
lie at 14.992 + 0.192 k um and 258.704 - 0.192 k um, and the level check passes::

   level_checks: 4144 reserved M6 tracks of the slices checked against the top's M6 grid
   level top reserved_m6_tracks_per_slice 518
   level top reserved_m6_tracks_off_grid 0

The top was laid out again with the same scripts from the same netlist (four threads on
cores 8 to 11, 95 s from floorplan to GDS), its views were renewed, and the chip route
trial routes a net east and west on a reserved M6 track over a slice of each row
(``chip_trial.rst``).

========================================= ================ =================
Figure                                    Release 1.1      Slices on 0.192
========================================= ================ =================
reserved M6 tracks off the top's grid     4,144 of 4,144   0 of 4,144
spine                                     44.928 um        45.024 um
placed cells (without taps and fill)      39,941           40,326
cell area                                 6,241.9 um2      6,289.4 um2
wire length                               446,142 um       451,235 um
setup slack at SS                         +26.9 ps         +55.3 ps
hold slack at FF                          +8.6 ps          +5.8 ps
router markers after detailed routing     0                0
chip trial, east-west nets over a slice   not tried        2 of 2
========================================= ================ =================

The setup and hold figures of the new layout are from a sign-off run of the layout and
timing checks alone (``--only``, 14 checks passed) on commit ``aa70be1``, and its DRC,
LVS, equivalence, RTL and crossing checks passed in a second such run. The top's whole
run 11 on commit ``2da457c``, with the new testbench, ended SIGNOFF PASS with the same
slack. The worst hold path at FF is a scan input
(``scan_in[17]``) into a return buffer, and the worst setup path at SS runs from the
tracker's free-list head to the sealer's filling generation. The 385 more placed
cells are repair and hold buffers: placement moved with the pins and the spine's rows, and
no stage was tuned for it.

Corridors in the hand-off abstract
----------------------------------

On the grid, a reserved track is usable by a chip only where the top's abstract leaves
its corridor free of M6 obstruction: the track's centre +- 0.048 um, a minimum-width wire
(0.032 um) with the M6 spacing (0.032 um) on each side. The view stage of commit
``d774751`` (``flow/scripts/handoff_views.tcl``) clipped each opening to the slice's box and
closed the margins outside the slices whole. Each slice's outermost reserved track lies
0.016 um inside its outer edge (y = 14.992 um over the lower row, 258.704 um over the upper
one), so its opening was 0.064 um: 14.976 to 15.040 um over each lower-row slice and
258.656 to 258.720 um over each upper-row one. A minimum-width wire on the track touched
the margin's obstruction. The stage's own check of the top's M6 shapes skipped every shape
outside a slice's box, and it read only the supply wires (40,072 shapes).

The view stage of commit ``c9d089e`` draws each corridor unclipped, over the slice's whole
width and 0.048 um past its west and east edges, and closes M6 in columns between the
corridors' ends, each less the corridors that span it. It checks every M6 shape of the
top against every corridor: supply and signal wires, and the vias that reach M6, 64,476
shapes on the routed top, none of them in a corridor. On a scratch copy of the routed top
with one M6 wire added at x = 50 to 52 um, y = 14.960 um (in the margin, inside the
outermost corridor of ``u_slice0``), the stage stops::

   Error: handoff_views.tcl, 462 probe_margin M6 wire at 49.984 14.944 52.016 14.976 lies in an open track of a slice

and the stage of commit ``d774751`` writes its abstract from the same copy without an error.

A new section of the level check, ``reserved_corridors``, reads the M6 obstruction of the
top's hand-off abstract and checks each of the 4,144 corridors over the slice and at its
two ends apart. On the abstract of commit ``d774751`` (``views/wls_top.lef`` as committed
in ``762ff44``)::

   level top reserved_m6_corridors 4144
   level top reserved_m6_corridors_closed_over_slice 8
   level top reserved_m6_corridors_closed_at_end 4136
   level_checks: MISS 1 reserved M6 corridors over u_slice0 are closed in the abstract, the first at y 14.992 um
   level_checks: MISS 517 more reserved M6 corridors over u_slice0 are closed in the abstract at an end of the slice, the first at y 15.184 um
   ...
   level_checks: top: 16 misses

The 8 closed over the slice are the outermost tracks; every other track was closed only
in the 0.048 um past the slice's west and east edges, where the old abstract closed the
margin whole. On the abstract of commit ``c9d089e``::

   level top reserved_m6_corridors 4144
   level top reserved_m6_corridors_closed_over_slice 0
   level top reserved_m6_corridors_closed_at_end 0
   level_checks: top meets its targets

The chip route trial has two more east-west nets that must take the outermost track of a
slice in each row (``chip_trial.rst``): both fail on the old abstract and pass on the new
one. The routed top was not changed: its DEF keeps the checksum ``ea8fb9fe``, and its
timing models were written again unchanged. All of these ran on the routed top of commit
``2da457c`` (layout inputs of ``aa70be1``), the level checks with three threads on cores
12 to 14, the view stage and the trials with four on cores 8 to 11, each within seconds.

Not checked
-----------

The routed top of release 1.1 was not rebuilt, so the level check saw only its floorplan;
the trial on its committed abstract shows the effect on routing. M2 and M4, which the slice abstract closes
whole, were not compared with the top's tracks, and the mirrored row's M4 tracks lie half
an M4 pitch off the top's, which no route can see.
