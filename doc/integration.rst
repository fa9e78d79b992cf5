Integration notes
=================

``wls_top`` is a hard block on ASAP7. It holds eight copies of the hardened index slice
``wls_slice`` in two rows of four, with the top's own logic in a spine between the rows.
The core clock ``core_clk`` runs at 943 ps (1.06 GHz) and the fabric clock ``ahb_clk`` at
2.5 ns, asynchronous to it. Both levels passed their whole sign-off and their release
runs on commit ``1f98456``, release 1.1, in one clean ``make signoff`` (slice run 11 and
top run 10) and the two ``--release`` runs that followed it. The top was then laid out
again with the slices on a 0.192 um grid in y, and its whole run 11 passed on commit
``2da457c``; run 12 passed on commit ``c9d089e``, whose hand-off abstract opens the
reserved M6 tracks' corridors in full, on the same layout. A clean ``make signoff`` of
commit ``3900e9e`` rebuilt and passed both levels again (slice run 14, top run 13) with the
same layouts. The ports and registers are
described in the interface description, and the behaviour behind them in the
specification.

Each figure below names the run that produced it. The top's come from its whole runs 11
to 13, whose timing and size figures are equal, and the own checks on commits
``2da457c``, ``c9d089e`` and ``3900e9e`` (``runs/own_checks_*.txt``), the slice's from its
whole runs 12 to 14, whose layout is release 1.1's. Power figures of runs 12 and before
count 23.11 mW a slice, those of the slice's run 13 and after 22.93 mW, on the workload
with its rated phase.
A figure marked
*estimate* rests on the SRAM's timing and power views, which exist for the typical corner
only, or on the slices' Liberty views standing in for their netlists.

Outline and pins
----------------

The origin is the die's lower left corner, and coordinates are in um.

================ ===========================================================================
Item             Value
================ ===========================================================================
die              525.312 x 273.780 (143,820 um2), core inset by 1.08 on each side
slices           118.692 x 99.360 each, in columns at x = 10.368, 139.104, 267.840 and
                 396.576
lower row        ``u_slice0``, ``u_slice2``, ``u_slice4`` and ``u_slice6`` at y = 14.976,
                 unmirrored
upper row        ``u_slice1``, ``u_slice3``, ``u_slice5`` and ``u_slice7`` at y = 159.360,
                 mirrored about the x axis
spine            y = 114.336 to 159.360
centre channel   x = 257.796 to 267.840, between the second and third columns of slices
layers           signals on M1 to M7 (M1 to M6 inside the slices), supply on M8 and M9
================ ===========================================================================

The outline, the channels and the places are those of the top's layout of commit
``2da457c``, where ``make level-checks`` measured them.

The pins sit on three edges, and the north edge has none.

======== =================== ===== ===== ========================== ================
Edge     Interface           Pins  Layer Span                       Pitch
======== =================== ===== ===== ========================== ================
west     host front end      148   M4    y = 122.748 to 150.972     0.192
east     replication link    164   M4    y = 121.212 to 152.508     0.192
south    AHB-Lite            86    M5    x = 258.732 to 266.892     0.096
south    test, clocks and    46    M7    x = 260.624 to 264.912     free M7 tracks
         resets
======== =================== ===== ===== ========================== ================

The host and link pins are centred on the spine. Along the west edge they run from south
to north as ``host_desc_valid``, ``host_desc_ready``, ``host_desc_data[0]`` to ``[95]``,
``host_cpl_valid``, ``host_cpl_ready`` and ``host_cpl_data[0]`` to ``[47]``. The east edge
holds the link ports in the same order, ``link_seg_*`` first and then ``link_ack_*``. The
south pins are centred on the mouth of the centre channel. From west to east the M5 pins
are ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``,
``ahb_hwdata``, ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hrdata`` and ``ahb_hresp``. The M7
pins are ``ahb_rst_n``, ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[0]`` to
``[19]``, ``scan_out[0]`` to ``[19]``, ``core_clk`` and ``ahb_clk``, each on a track that
is not reserved (see Reserved routing tracks).

Each pin is a rectangle at the die edge, 0.084 x 0.024 um on M4, 0.024 x 0.084 um on M5
and 0.032 x 0.070 um on M7. Both clock pins are on M7 at the south edge, ``core_clk``
centred at x = 264.848 and ``ahb_clk`` at x = 264.912. The pin report of the hand-off
lists each pin with its place.

Supply
------

The block is fed from a C4 bump array on M9. Each rail has its bumps on a 50 um square
grid, and the VSS grid is offset from the VDD grid by half a pitch in both directions, so
the bumps form a 25 um checkerboard. Each pad is 16 um square.

====== ===== ======================================= =========================================
Rail   Bumps Bump centres                            M9 pins under them
====== ===== ======================================= =========================================
VDD    66    x = 12.656 + 50 i for i = 0 to 10,      33 straps centred at x = 5.856, 11.856
             y = 11.890 + 50 j for j = 0 to 5        and 17.856 + 50 i
VSS    50    x = 37.656 + 50 i for i = 0 to 9,       30 straps centred at x = 30.856, 36.856
             y = 36.890 + 50 j for j = 0 to 4        and 42.856 + 50 i
====== ===== ======================================= =========================================

The bump centres are those of the sign-off configuration's feed points, which top run 11
read as 990 points on VDD and 750 on VSS, 15 on each pad. The M9 straps are those of the
top's layout of commit ``2da457c``. Each is 1.6 um wide over the
core height (y = 1.071 to 272.709 on VDD, to 272.880 on VSS), and three of them, 6 um
apart, stand under each column of pads. Note that they stand 0.8 um west of the places
that the grid script aims at, so the feed points lie on their east edges, but all three
lie inside the pads. In the hand-off abstract the pins of each rail are the strap pieces
under its pads, 16 um long, one port to a bump, and the rest of the straps is an
obstruction. Below them M8 carries only supply, in VDD and VSS straps 1.6 um wide with a
pair every 5.4 um over the whole die.

The static drop is limited to 3% of the supply on each rail. Because the drops of the two
levels add, 2.5% is given to the top and 0.5% to the slice.

========== =================== ====================== ========================= ====== ======
Level      Analysis            Sources                Current                   VDD    VSS
========== =================== ====================== ========================= ====== ======
slice      sign-off ir, slice  ideal, over the        the slice's workload      0.30%  0.35%
           run 14              slice's 37 VDD and 36  power of 22.93 mW
                               VSS stripes on M6      (estimate)
top        sign-off ir, top    ideal, at the 990 and  the top's workload        1.79%  1.94%
           run 13              750 points on the M9   power, with each slice
                               straps under the pads  drawing 22.93 mW at the
                                                      middles of its M6
                                                      stripes (estimate)
top        ``make top-ir`` on  the same points, at    each slice's 22.93 mW     0.65%  0.64%
           commit ``3900e9e``  0.7 V                  spread over its supply
                                                      pins, and the top's
                                                      cells sharing the other
                                                      12.6 mW alike
========== =================== ====================== ========================= ====== ======

The sign-off figures are the ones held to the limits, and together they come to 2.12% on
VDD and 2.32% on VSS. Each analysis takes the feed points as ideal supplies, so the drop
in the bumps, the package and the chip's own grid is not included and must be budgeted by
the chip. All drop figures are estimates, because each SRAM is taken to draw 5 mW, its
Liberty power at the core period plus 2.0 mW added.

Reserved routing tracks
-----------------------

One routing track in three is kept free of the block's own metal, supply included, on M6
inside each slice and on M7 over the whole top. Each reserved track is an obstruction of
track width in the layout, given the spacing rules of a minimum-width wire, so a route
placed on one must be a minimum-width wire.

======= =========== ============================== ================== ========= ==========
Level   Layer       Tracks                         Reserved           Count     Audit
======= =========== ============================== ================== ========= ==========
slice   M6,         y = 0.016 + 0.064 k in the     k = 0, 3, 6 and    518 of    clean
        horizontal  slice's own coordinates        so on, the first   1,553
                                                   at y = 0.016
top     M7,         x = 0.016 + 0.064 k from the   k = 0, 3, 6 and    2,736 of  clean
        vertical    die's west edge                so on, the first   8,208
                                                   at x = 0.016
======= =========== ============================== ================== ========= ==========

The counts and the audits (``make slice-audit`` and ``make top-audit``) are those of the
slice's layout of release 1.1 and the top's of commit ``2da457c``. Each audit reads the
routed level and finds no wire of the level on a reserved track.

Both sets of reserved tracks are for the chip's global routes. The M7 tracks let a route
cross the block from south to north anywhere, and the M6 tracks let it run east and west
over a slice, joined to an M7 track by a via where the two cross. The hand-off abstract of
the top leaves all of them open. M7 is drawn as stripes between the 2,736 reserved tracks.
M6 is open along a corridor for each of the slices' 4,144 reserved tracks (518 a slice):
the track's centre +- 0.048 um, a minimum-width wire with its spacing on each side, over
the slice's whole width and 0.048 um past each of its west and east edges. Every other part
of M1 to M6 is closed, but for a slot at each signal pin one pitch wider than the pin on
each side and 0.3 um deep. The closed layers and the stripes carry the design rule width
of a minimum wire, which is what the top draws near its edges and beside the reserved
tracks. M8 and M9 over the block hold its supply grid.

The reserved M6 tracks are counted from each slice's own origin, so in the mirrored upper
row the first one lies 0.016 um below the slice's north edge. The slices sit on a 0.192 um
grid in y, so in the top's coordinates every reserved M6 track lies on the kit's M6 grid
(y = 0.016 + 0.064 k): at y = 14.992 + 0.192 k over the lower row and 258.704 - 0.192 k
over the upper one. The outermost track of each slice lies 0.016 um inside the slice's
outer edge (at 14.992 and 258.704 um), so its corridor reaches 0.032 um into the top's
margin, where the top has no M6 metal either. The top uses none of the reserved tracks,
because the slice abstract that it was built with covers the whole slice with one M6
obstruction. The slice's own hand-off abstract does the same, since it serves the level
that places the slice.

``make level-checks`` checks each of the 4,144 tracks against the top's M6 tracks, and
each corridor against the M6 obstruction of the top's hand-off abstract, over the slice and
at both ends; the hand-off step stops if any M6 shape of the top, supply or signal, lies in
a corridor.

A chip route trial (``make chip-trial``) places the top in a small chip on its hand-off
abstract and routes 16 nets over it on M7, four nets east and west over a slice on the
reserved M6 tracks, two over each row, and 24 nets to its pins on every edge. For two of
the east-west nets the chip closes M6 over the slice from the second reserved track
inwards, so that they must take the outermost one. The global route has no overflow and
the router leaves no marker, 15 of the 16 nets cross on reserved tracks (four of them with
jogs on reserved M6 tracks), the east-west nets run on reserved M6 tracks over their rows,
the two outer ones on y = 14.992 and 258.704 um, and every pin is reached. The net on the last
reserved track, 0.176 um inside the east edge, is routed round the corner instead, which
is a listed miss. Trials traced it to the chip's global router: the detour appears only
where the top's east edge lies a few tens of nanometres past a boundary of the router's
gcell grid (0.570 um in the trial), and with the top moved by one 0.192 um step the net
runs straight up its track. A chip that uses the last reserved track should place the top
so that its east edge does not fall just past a gcell boundary, or check that net's route.

Clocks
------

``core_clk`` enters at its pin on the south edge, runs up the centre channel to the spine
and is spread along the spine to the top's registers and to the eight slice clock pins.
Each column of two slices has a leaf buffer midway between their clock pins, fed by a
trunk whose branches are equal by construction. A delay ahead of the trunk puts the
slices' mean register arrival at the mean arrival of the top's registers. ``ahb_clk``
clocks only the register block and the synchronizers beside it.

============= ===== =================================================== ==================
Clock pin     Layer Place                                               Drives
============= ===== =================================================== ==================
``core_clk``  M7    south edge, x = 264.848                             top registers and
of the top                                                              slice clock pins
``ahb_clk``   M7    south edge, x = 264.912                             register block
of the top
``core_clk``  M5    x = 54.684 on the slice's spine edge, which puts    the slice's own
of a slice          the pins at x = 65.052, 193.788, 322.524 and        tree
                    451.260, at y = 114.336 (lower row) and 159.360
                    (upper row)
============= ===== =================================================== ==================

The insertion delays and skews at SS and FF are from ``make hier-timing`` on commit
``2da457c``, after the top's whole run 11. It times both levels flat, each slice in its own
netlist and parasitics. An arrival is counted from the
``core_clk`` pin and taken midway between its early and late values, so that the 5%
derates do not count as skew. The skew is the spread over all 44,989 register and SRAM
clock pins of both levels. The TT column and the ``ahb_clk`` row are from the top's
sign-off, top run 11, which times the slices by their Liberty views.

================================================ ============ ============ ============
Figure                                           SS           TT           FF
================================================ ============ ============ ============
``core_clk``, mean arrival at the top's          453.8 ps     326.8 ps     257.2 ps
registers                                                     (estimate)
``core_clk``, mean arrival in each slice         444.0 to                  256.2 to
                                                 451.7 ps                  262.1 ps
largest offset of a slice from the top's mean    9.8 ps                    5.0 ps
skew through the hierarchy (limit 100 ps)        24.1 ps                   20.8 ps
``ahb_clk``, mean arrival at its registers       198.1 ps     137.4 ps     105.3 ps
                                                 (estimate)   (estimate)   (estimate)
================================================ ============ ============ ============

Hold across the slice boundary at FF is +18.3 ps out of a slice and +46.0 ps into one, in
the same ``make hier-timing`` run.

The layout with the slices on the 0.192 um grid brings the core clock to the top's
registers 50.5 ps later at SS, 22.6 ps at TT and 8.3 ps at FF than release 1.1 (403.3,
304.2 and 248.9 ps). A chip that clocks its interface registers by the pin arrival plus
this insertion delay must take the new figures, which the committed timing models
(``views/wls_top_*.lib``) carry.

The slice's own tree, from its clock pin to its registers, has a mean arrival of 212.1 ps
at SS, 155.5 ps at TT and 124.0 ps at FF, and a skew of 16.4 ps (slice run 12).

Port budgets
------------

Each interface is given a share of the period outside the block. The share is counted from
the mean clock arrival at the block's registers, which follows the clock pin by the
insertion delay given under Clocks. Each input is assumed to be driven by a
``BUFx2_ASAP7_75t_R`` and each output to drive 5 fF.

====================== ============ ======= ============ ============
Ports                  Clock        Share   Outside, max Outside, min
====================== ============ ======= ============ ============
``host_*``             ``core_clk`` 40%     377.2 ps     0
``link_*``             ``core_clk`` 55%     518.7 ps     0
``ahb_h*``             ``ahb_clk``  45%     1,125 ps     0
``scan_in[18:0]`` and  ``core_clk`` 40%     377.2 ps     0
``scan_out[19:0]``
``scan_in[19]``        ``ahb_clk``  40%     1,000 ps     0
all ports, in shift    10 ns        40%     4,000 ps     0
mode
====================== ============ ======= ============ ============

For an input, the chip's launch, logic and wire must bring the data to the pin within the
maximum after the mean register arrival, and must not change it before that arrival. For
an output, the chip's wire, logic and the setup time of its capturing register must fit in
the maximum, and that register's hold time must be covered by the chip's own delay from
the pin. The chip's registers on each interface must therefore be clocked at the block's
clock pin arrival plus the insertion delay, within the chip's own skew budget.

The reset pins have no share. Inside the block they are bounded by a maximum delay from
the pin of one core period (943 ps), of 2.5 ns to the AHB outputs and of 5 ns in shift
mode, with no hold check. The constraints hold ``test_mode`` at 0 and ``scan_en`` at 0 in
functional mode and both at 1 in shift mode, so a change of either is not timed and must
be made while the clocks are stopped.

Top run 11 met all budgets, with setup slack of +55.3 ps at SS and hold slack of +5.8 ps
at FF. Both are estimates, because that run times the slices by their Liberty views. The
worst setup path runs from the tracker's free list to the sealer, and the worst hold path
from ``scan_in[17]`` into a return buffer. The flat timing of ``make hier-timing`` gave
+21.9 ps setup at SS and +6.4 ps hold at FF on the same layout. Only its paths through an SRAM are estimates.

Resets and bring-up
-------------------

Both resets are active low and may be asserted at any time, alone or together. Each
asserts asynchronously and is released through a two-flip-flop synchronizer on its own
clock, so its release need not be timed against either clock. Both clocks must run while a
reset is asserted, because the minimum lengths count cycles of both.

================ ==========================================================
Reset            Minimum length
================ ==========================================================
``core_rst_n``   16 cycles of ``core_clk`` and 4 cycles of ``ahb_clk``
``ahb_rst_n``    4 cycles of ``ahb_clk`` and 4 cycles of ``core_clk``
================ ==========================================================

While the core domain is in reset, ``host_desc_ready``, ``link_ack_ready``,
``host_cpl_valid`` and ``link_seg_valid`` are low, from the cycle in which ``core_rst_n``
falls. While the fabric domain is in reset, ``ahb_hreadyout`` is high and no transfer is
performed. With ``test_mode`` at 1 the synchronizers are bypassed and the reset pins act
directly, which is meant for scan only.

After a core reset the engine takes no descriptor until software writes EPOCH. The
bring-up sequence is:

1. Start both clocks, hold both resets for at least their minimum lengths, then release
   them.
2. Poll STATUS until bit 0 reads 0. The bit clears two or three ``ahb_clk`` cycles after
   the core's reset ends, and a core register access before that gets ERROR.
3. Write SEAL_COUNT and SEAL_TIMEOUT if the reset values (16 records and 1,024 cycles) do
   not suit the link.
4. Write SEQ_BASE if the sequence numbers must not start at 0. It is taken only while the
   engine is idle.
5. Write EPOCH with a value that no acknowledgment still in the link can carry, for
   example by stepping a software copy at every core reset. The engine then raises
   ``host_desc_ready``.

A core reset alone returns every core register to its reset value, so steps 2 to 5 must
be repeated after it. A fabric reset alone needs no new sequence, because the core keeps
running with the settings it holds.

Scan
----

The scan ports are ``scan_en``, ``test_mode``, ``scan_in[19:0]`` and ``scan_out[19:0]``,
all on the south edge. There are 20 chains, each from ``scan_in[c]`` to ``scan_out[c]``.
Each chain holds flip-flops of one clock domain only, so no chain crosses between
``core_clk`` and ``ahb_clk``.

======== ============================================ ============ ================
Chains   Flip-flops                                   Clock        Length
======== ============================================ ============ ================
0 to 15  slice *k*, its west half on chain 2k and its ``core_clk`` 2,273 on 2k and
         east half on chain 2k+1                                   2,274 on 2k+1
16       top, west third of the spine                 ``core_clk`` 2,860
17       top, middle third of the spine               ``core_clk`` 2,860
18       top, east third of the spine                 ``core_clk`` 2,859
19       register block, fabric side                  ``ahb_clk``  82
======== ============================================ ============ ================

The lengths are those that the stitching reported in the layouts of commit ``2da457c``
(the slice's is release 1.1's). The four flip-flops of the two reset synchronizers are in no chain, and no
chain ends on a synchronizer's first stage. Each flip-flop feeds the next from its
inverted output, so a chain may invert the pattern. ``make scan-top`` traces the length
and polarity of each chain from the netlist and shifts a pattern through all 20, and it
passed on the top of commit ``2da457c``.

Shift mode holds the test pins as follows.

=========================== ========= ========================================================
Pin                         Shift     Effect
=========================== ========= ========================================================
``scan_en``                 1         each scan flip-flop loads from its scan input, and the
                                      clock gates are open
``test_mode``               1         the reset synchronizers are bypassed
``core_rst_n``,             1         held inactive, as the scan check holds them
``ahb_rst_n``
``core_clk``, ``ahb_clk``   10 ns     100 MHz, both pins driven from one tester clock in the
                                      scan check
=========================== ========= ========================================================

The shift constraints give each port 40% of the 10 ns period outside the block. The
longest chain takes 2,905 shift cycles, or 29.05 us at 10 ns.

Power
-----

The power is that of the sign-off command's power check, on the final netlist with its
extracted parasitics, at the typical corner (TT, 0.7 V, 25 C) with ``core_clk`` at 943 ps.
The activity comes from the testbench's ``test=workload_spread`` run, with random and
sequential granules at one descriptor a cycle and the link acknowledging within 6 to 20
cycles, and its rated phase (SEAL_COUNT 33, every segment acknowledged 1,000 cycles after
its transfer). That run is simulated without cell delays, so glitch power is not counted.

=========================== ========= ================================================
Item                        Power     Run
=========================== ========= ================================================
one slice                   22.93 mW  slice run 14
its four SRAMs              19.95 mW  slice run 14
whole block                 196.0 mW  top run 13, with each slice counted at 22.93 mW
eight slices                183.4 mW  eight times the slice's figure
the top's own cells         12.6 mW   whole block less the slices (13.8 mW in release
                                      1.1)
=========================== ========= ================================================

All figures here are estimates, because each SRAM is taken to draw 5 mW, its Liberty
power at the core period plus 2.0 mW added.

Open items
----------

* The chip route trial fails on one of its 16 nets over the top, the one on the last
  reserved M7 track beside the east edge, which the chip's global router takes round the
  corner where the top's edge lies just past a gcell boundary. The abstract is not the
  cause.
* Reachable mutants outside the watermark, release tracker and completion unit survive
  some of the mutation check's draws: turn mutants of the merge points, a swap of the two
  slices of each column by the sequencer's hash, state constants of the AHB slave,
  inverted clocks at clock gates, gate enables of the slices' unreleased-list entries and
  reset-synchronizer mutants (``runs/testbench_1.0.2.rst``, ``runs/watermark_1.1.rst``).
  The top's review draw at seed 6 of release 1.1 is under the 85% bar, with 25 of 30.
* The testbench's runs take 58 s together (on an otherwise idle machine), over the sign-off
  command's 40 s guide, which
  makes the gate-level and mutant checks slow. The crossing run alone is about 809,000
  cycles, since both age checks in every bucket need three steps of the ages.
* ``make ci`` took 35.1 minutes on a clean clone of commit ``e6ac31d``, over its 20-minute
  aim, bound by the top's function checks.
* The protocol models' progress check runs at one slice and one epoch only.

Hand-off views
--------------

``make handoff`` builds the views for chip integration into ``build/handoff/``. The
abstracts and timing models are also committed in ``views/``, and each level's whole run
checks that they equal the ones built from its layout. Both GDS are written without time
stamps, so a rebuild gives the same checksums.

========================================== =================================================
Files                                      Content
========================================== =================================================
``gds/wls_top.gds``                        the top's layout, merged with the slices' and
                                           the cells' layouts
``gds/wls_slice.gds``                      the slice's layout
``lef/wls_top.lef``                        the top's abstract, with its pins by edge and
                                           layer, VDD and VSS pins on M9 under the bumps,
                                           M1 to M6 closed but for the pin slots and the
                                           corridors of the slices' reserved M6 tracks,
                                           and M7 open on every reserved track
``lef/wls_slice.lef``                      the slice's abstract
``lib/wls_top_{ss,ff,tt}.lib``             timing models, each corner written in a session
``lib/wls_slice_{ss,ff,tt}.lib``           of its own, from constraints without the
                                           driving cells
``netlist/wls_top.v``,                     netlists of the logic cells only
``netlist/wls_slice.v``
``netlist/wls_top_physical.v``,            netlists with taps and fill
``netlist/wls_slice_physical.v``
``spef/wls_top.spef``,                     parasitics, one extraction for SS, FF and TT
``spef/wls_slice.spef``                    because the kit has one set of RC rules
``sdc/wls_top_func.sdc``,                  constraints of both levels in both modes, as
``sdc/wls_top_shift.sdc``,                 read on the final layout, so that they source
``sdc/wls_slice_func.sdc``,                no other script
``sdc/wls_slice_shift.sdc``
``reports/wls_top_pins.txt``,              the pins of each level by edge and layer
``reports/wls_slice_pins.txt``
``MANIFEST.tsv``                           every file with its size, checksum, the make
                                           target that made it and the commit
========================================== =================================================

Some of these views are estimates. The SRAM ``fakeram_256x128`` has a typical-corner
Liberty only, so the slice's SS and FF timing models, and every SS and FF figure on a path
through an SRAM, rest on it. The top's timing models and the top's own sign-off time the
slices by their Liberty views, an abstract of the slices.
