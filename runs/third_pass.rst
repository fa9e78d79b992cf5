Third pass: the top's supply, the slice clock feed, pin access and a clean rebuild
==================================================================================

This pass closed the two rows that the top's run 5 left open, took the router's markers
at the slice pins away, reached the last surviving mutants with short runs, and ended
with one ``make signoff`` from a clean checkout of commit ``4435d96``: build/ linked to an
empty folder, every level rebuilt from its sources and both whole runs made with the
threads pinned as the make files set them.

The top's supply
----------------

Two grids had been tried, with an M7 strap pair every 90 tracks (7.49% on VDD in the
sign-off command's drop analysis) and every 30 tracks (4.58%). Both fed every slice only
through 32 nm M7 straps, and the M8 straps that collect them stood 25 um apart, so where
the command puts a slice's current, on its centre line, two thin straps carried 14 mA
for up to 12 um. The third grid (commit ``647bbb4``) keeps the M7 straps and puts the
M8 straps as close as the deck allows over the whole die: 1.6 um wide with 1.1 um
between VDD and VSS (M8.S.8 wants 1 um beside any long M8 edge), every 5.4 um. M8 carries
no signal at the top. Every M7 strap now reaches an M8 strap of its net within 2 um, with
V7 cuts at each crossing.

The M7 straps could not be made wider. The layer's width table allows 32 nm or 160 nm
and more, a 160 nm wire needs 72 nm to a wire on the blocked track (only 160 nm lie
between the edges of two blocked-track wires), and the deck wants each V6 cut exactly as
wide as the M7 above it (V6.M7.AUX.2).

=========================== ============== ============== ==============
Grid                        Command, VDD   Command, VSS   make top-ir
=========================== ============== ============== ==============
M7 pairs every 90 tracks    7.49%          7.39%          3.01% / 2.93%
M7 pairs every 30 tracks    4.58%          4.76%          1.11% / 1.31%
M8 every 5.4 um             1.80%          1.94%          0.67% / 0.67%
=========================== ============== ============== ==============

The third row's command figures come from ``signoff run --only ir`` on the grid with run
5's clock tree; the clean rebuild's whole run reads the same, 1.80% and 1.94%, and ``make top-ir``
0.80% and 0.89% on its layout. The analysis now takes
21 minutes instead of 8, with 1.72 million resistors a rail. Routing and timing of the
top did not change in kind: the router ended with the same markers, and the flow's final
slack was +24.3 ps setup and +6.9 ps hold. The ``wls_top:ir`` row is removed.

The slice clock feed
--------------------

The tree builder balanced the slices' clock pins against each other only, and the old
correction step compared them with each other too, so on run 5's layout slices 0 to 3
sat 20.0 to 29.9 ps after the top's registers at FF. The leaf buffers of the slices stood
56 um west of the pins they drove, fed by up to 256 um of clock wire from the centre.

The clock tree stage now builds the slices' feed itself (commit ``8411ca6``). Each column
of two slices gets a leaf buffer midway between their clock pins, a binary trunk along the
spine feeds the four leaves with branches equal by construction, and the trunk's root is
fed from the last net that every slice's clock shared. A delay chain ahead of the root,
and then the root's size, set the common arrival. The target is a slice's register
arrival, its pin's arrival plus the mean of the earliest and latest insertion delays of
its timing view at the pin's slew, against the mean arrival at the top's registers, both
without the derates; the feed is centred between the FF and SS offsets. The stage sets it
on placement estimates, and the route stage sets it again on the global routes, because
the placement's estimate of the long clock wires was up to 25 ps late against the routed
top, where the global routes were within 6 ps. In the clean rebuild the route stage
measured a centre of -8.0 ps with the tree stage's chain, +16.4 ps with one more delay
buffer, and +3.0 ps with a BUFx10 root instead of BUFx16f, which it kept.

``make hier-timing`` now fails when a slice is more than 20 ps from the top's registers
at either corner (commit ``f8b81a6``). It was seen to fail on the top with the old step,
where u_slice6 stood 21.3 ps early at SS.

Flat timing of the two tops, each on the sign-off parasitics of its own whole run (run 5
on commit ``6feae53`` before, run 6 of the clean rebuild after), offsets in ps from the
mean arrival at the top's registers:

============ ======= ======= ======= ======= ======= ======= ======= ======= ======
Corner       s0      s1      s2      s3      s4      s5      s6      s7      skew
============ ======= ======= ======= ======= ======= ======= ======= ======= ======
SS, before   +5.3    +8.3    +24.9   +28.4   -0.4    +3.0    -5.9    -2.6    51.3
SS, after    -3.2    -3.2    -1.9    -2.0    +0.2    0.0     -2.2    -2.3    21.4
FF, before   +20.0   +23.1   +26.5   +29.9   +1.4    +4.4    -3.3    -0.2    56.2
FF, after    +0.6    +0.6    +1.5    +1.5    +2.2    +2.0    +0.4    +0.3    23.9
============ ======= ======= ======= ======= ======= ======= ======= ======= ======

Hold across the boundary at FF is +19.4 ps out of a slice (was +25.8) and +49.5 ps into
one (was +50.5). Flat setup at SS rose from +10.1 to +21.9 ps and flat hold at FF from
+7.6 to +9.0 ps. The ``tree_alignment`` row is removed.

Pin access at the slice edge
----------------------------

The abstract merged the slice's north pin band into one M5 obstruction, which left the
top's router 72 spacing markers. The abstract now keeps the shapes drawn in the band
(commit ``79a53ba``), and the top's detailed route ends with no marker. The record is
``top_pin_access.rst``.

The clean rebuild
-----------------

The first top built from the clean checkout met timing in the flow except one path, and
``signoff run --only slack`` failed it by 23.3 ps: ``scan_in[19]`` to the SI pin of
``u_register_block.u_ahb_slave.transfer_address[2]`` at SS. Chain 19 holds the
fabric-domain flip-flops, but its input was budgeted in core time, so the path was held to
the one-period bound between the clocks counted from the core tree's mean arrival, 494
ps in. The constraints now budget that input in AHB time with the same 40% share (commit
``bb7d714``); the path then has 1.3 ns to spare. No other path changed.

``make signoff`` then ran every step on commit ``4435d96`` in 70 minutes after the
layouts (the slice to GDS in under a minute, the top in about three) and printed "every
level and check passed":

================= ============================================================================
Step              Result
================= ============================================================================
slice, run 7      SIGNOFF PASS, 28 checks: setup +27.1 ps, hold +9.0 ps, drop 0.31% and 0.36%
top, run 6        SIGNOFF PASS, 29 checks: setup +46.3 ps, hold +9.4 ps, drop 1.80% and 1.94%,
                  drc, lvs, routing, 24 of 24 gate-level runs, mutants 29 of 30
hier-timing       setup +21.9 ps (SS), hold +9.0 ps (FF), skew 21.4 and 23.9 ps, every slice
                  within 3.2 ps of the top's registers
level-checks      SLVT 0%, slice utilization 51.77%, channels 10.04 um, no pin off its side;
                  top 44,381 cells, slice 19,812
top-ir            0.80% on VDD, 0.89% on VSS
xcheck, scan      pass at both levels; 20 chains at the top, the longest 2,905 flip-flops
================= ============================================================================

Both whole runs wrote their figures to ``runs/signoff.csv`` (``--record``). Their report
lines are in ``wls_slice_signoff_run7.txt`` and ``wls_top_signoff_run6.txt``. The
top's router ended with no marker.

Tests and mutants
-----------------

``test=seal`` now holds a segment open for 65,600 cycles behind a full link queue, and
``test=crossing`` goes on for 2^19 sequence numbers without a base write, so the sealer's
age saturation, both steps of the bucket ages and the liveness window's bit 19 show at
the ports. The whole runs caught 30 of 30 mutants at the slice (control 18 of 20)
and 29 of 30 at the top (control 20 of 20). The three survivors reach no output: dropping
the reset term of the slice's write-stage clock gate, dropping the reset of its
``write_valid`` (which shows only with a one-cycle slice reset, while the synchronizer and
the spine hold it for at least two), and dropping the reset of a head stage's register.
The bench's runs now take 41 s together, over the sign-off command's 40 s guide, which the
bench check notes and which makes gatesim and mutants slower.

Size of the top
---------------

``make top-units`` splits the top's cells by unit, synthesized and placed; the table and
the corrected planned size (about 34,000 synthesized and 44,000 placed cells) are in the
specification, section Size. It shows the watermark at 8.3 synthesized cells a flip-flop,
against 4.3 in the head stages, because it takes each of its 35 inputs as an offset from a
copy of the watermark. A rewrite that orders by the sign of the difference would save an
estimated 3,000 cells; it is not made, and the RTL stays as frozen.

CI
--

``make ci`` took 30.4 minutes on the last landing, one step after another. It now runs
the two levels' function checks beside the layout chain. The layout chain itself (the
slice's flow and equivalence, both early sign-offs, top synthesis, the reset and scan
checks) takes under five minutes. The function checks take the rest, and both are bound
by the simulator's build of the bench, in which the testbench module compiles as one
C++ file on one core; the longer bench of this pass made that build longer.

================================== ==================================================
Run                                Result
================================== ==================================================
beside the whole sign-off           8 of 8 passed in 57.6 minutes (commit ``4435d96``)
quiet, top on 11 cores, slice on 4  top's function checks 1,612 s; the slice's had not
                                    ended after 34 minutes and the run was stopped
                                    (commit ``683d718``)
quiet, slice on 7, top on 8 cores   8 of 8 passed in 38.6 minutes: slice's function
                                    checks 1,460 s, top's 2,318 s (commit ``47efe4d``)
================================== ==================================================

The aim of 20 minutes is not met, though CI is well inside its 180-minute limit. The
top's checks, the longest step, ran 12 minutes faster on eleven cores than on eight, so
the split of the cores is not yet the best one. Splitting the testbench module, so that
its build spreads over the cores, is the next step.

Not checked
-----------

No chip-level route to the new abstract was tried. The drop figures assume the command's
model of each slice's current; the project's own analysis spreads it over the slice's
supply pins.
