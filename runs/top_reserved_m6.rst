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

Not checked
-----------

The routed top of release 1.1 was not rebuilt, so the level check saw only its floorplan;
the trial on its committed abstract shows the effect on routing. M2 and M4, which the slice abstract closes
whole, were not compared with the top's tracks, and the mirrored row's M4 tracks lie half
an M4 pitch off the top's, which no route can see.
