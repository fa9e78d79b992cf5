Second pass: gate-level start, strap ends, flat timing and tree alignment
=======================================================================

This pass closed the misses that the first whole runs of both levels left, ran the flat
timing of the hierarchy for the first time and acted on what it showed. Every layout
figure here comes from the flow as committed at the commit that each section names.

Random start in the gate-level runs
-----------------------------------

The slice's whole run on commit ``dcfd12e`` failed one gate-level run:
``test=registers`` from the random start seed 2 read CNT_ACK_DROP as 1 at cycle 289. The
same start failed on the RTL, so the netlist was not the cause. A trace of the release
tracker showed an acknowledgment offered 20 cycles after time zero, before any segment
had been sent. From a random start the core reset synchronizer's output can read high on
the first clock edge, before the reset has acted, and the link model of the testbench
took the segment that the engine showed there, and acknowledged it later. The engine
counted that acknowledgment as dropped, while the scoreboard, which ignores every output
until it has seen a reset edge, did not.

The link model now follows the scoreboard's rule (commit ``205d4bd``). All twelve runs
pass on the RTL from the random starts 1 to 3 and from all ones. The slice's next whole
run passed gatesim, 25 of 25 items.

M7 strap ends at the top
------------------------

The top's run 3 had 32 markers of V7.M7.EN.1 (11 nm of M7 beyond a V7 cut on two opposite
sides) at the south ends of the M7 supply straps. The grid ended each strap flush with the
edge of the outermost M8 strap, and the strap is only as wide as the cut. The grid stage
now lengthens every strap end that lies on an M8 strap's edge by 54 nm, 182 ends in all
(commit ``fa4de39``). The router's result is unchanged: the 72 known M5 spacing markers
against the slice abstract's pin-band obstruction, which the sign-off routing check does
not report.

Flat timing and the tree's alignment
------------------------------------

``make hier-timing`` reads both routed netlists, the top's parasitics and each slice
copy's, at one corner a session. On the top rebuilt with the new grid (flow parasitics of
the top, sign-off parasitics of the slice) it found setup and hold met, but slices 4 and 5
later at FF than the top's registers by 23.5 and 26.2 ps, beyond the 20 ps alignment that
the specification asks for across the boundary:

============ ========= ========= ========= =========
Slice        0 to 3    4, 5      6, 7      skew
============ ========= ========= ========= =========
SS, before   -0.5..+3  +27, +30  +17, +20  52.7 ps
FF, before   +3.5..+7  +23.5..26 +14, +17  44.1 ps
SS, after    -0.6..+4  +12, +16  -16, -12  47.8 ps
FF, after    +2..+6.4  +5.7, 8.9 -3.4, 0   28.3 ps
============ ========= ========= ========= =========

The offsets are the slices' mean register arrival less the mean of the top's registers.
The tree builder had fed the leaf buffer of slices 4 and 5, which stands at the centre
channel, from the east branch, 91 um away, and that branch also carries the east end's
registers. After the tree, the clock tree stage now drives every leaf buffer whose slice
pins arrive more than 12 ps after the earliest leaf's from one level higher, and adds
delay buffers beside it until it is within 6 ps of the earliest (commit ``5a1502f``). On
this layout that moved two leaves, one of them with three delay buffers. Setup inside the
slices (+21.9 ps at SS) and hold (+8.9 ps at FF) did not change.

The skew is the spread of the clock arrival over all 45,125 register and SRAM clock pins
of both levels, each arrival taken midway between its early and late values so that the
5% derates do not count as skew. The span from the earliest early to the latest late
arrival, derates included, is 109.4 ps at SS and 62.9 ps at FF, and is reported beside it.
That span also derates the tree's common trunk from the port to the first branch, which
no pair of sinks sees as skew, so it is not held to the limit.

On the layout with the denser supply straps below, the tree came out differently: the
step moved the leaf of slices 0 and 1, which gained nothing, and left that of slices 2
and 3 alone, 10.5 ps after the earliest leaf. Flat timing of that final layout, on the
sign-off parasitics of both levels, puts slices 0 to 3 20.0 to 29.9 ps after the top's
registers at FF and slices 4 to 7 within 4.4 ps, so the 20 ps alignment is missed again.
The step compares the slices' pins with each other, not with the top's registers, and
that is still open (the row ``tree_alignment`` in ``signoff/pending``). Hold across the
boundary is met (+25.8 ps out of a slice, +50.5 ps into one, +7.6 ps worst at FF), setup
is +10.1 ps at SS, and the skew through the hierarchy is 51.3 ps at SS and 56.2 ps at FF.

Whole runs and the top's supply
-------------------------------

The slice's run 5 failed only on its two stale pending rows (gatesim and record, both of
which now passed). Run 6 on commit ``9048e21`` ends SIGNOFF PASS, with 27 checks passed:
setup +27.1 ps at SS, hold +9.0 ps at FF, IR drop 0.36%, 25 of 25 gate-level runs,
mutants and coverage. Its figures are in ``runs/signoff.csv`` (``--record``).

The top's run 4 on commit ``3637c96`` (58 minutes) passed 27 checks, among them slack
(+29.7 ps setup, +11.1 ps hold), drc (no V7.M7.EN.1 marker left), levels and routing. It
failed ir at 7.49% on VDD and 7.39% on VSS, with the slices now drawing their own run's
23.1 mW each. The worst node is the middle of u_slice4. The drop analysis of the sign-off
command puts each slice's current at the middle of each of its 37 M6 supply stripes: all
33 mA of u_slice4 enter on the line x = 327.186 um, and the two M7 straps beside it carry
14 mA of them, while the top's own cells read 1.8%. The project's own analysis
(``make top-ir``), in which the layout tool spreads each slice's current over its supply
pins, still read 3.01% on VDD and 2.93% on VSS for that grid. The top's M7 straps, 32 nm
wide and one pair every 90 tracks, are the slices' only feed, so the grid stage now puts
a pair every 30 tracks (commit ``fda58f9``): 1.11% and 1.31% by the own analysis, and
4.58% on VDD by the command's, whose point feed still concentrates the current. The
layout routes with the same markers, and its final slack in the flow is +16.3 ps setup
and +8.0 ps hold. The ir check stays open as a ``tool:`` row, with ``make top-ir``
standing in.

The top's run 5 on commit ``6feae53`` (52 minutes) ends SIGNOFF OPEN: 27 checks pass,
among them slack (+17.4 ps setup at SS, +5.8 ps hold at FF), drc, lvs, routing, gatesim
and levels, and its figures are recorded. Two checks stand on pending rows. The ir check
reads 4.58% on VDD and 4.76% on VSS at the middle of u_slice4 and u_slice7, where the top's
own cells read 1.26% and 1.38%; ``make top-ir`` reads 1.11% and 1.31%. Mutants are 24 of
30 caught, against 26. The report's lines are in ``wls_top_signoff_run5.txt``, the
slice's run 6 in ``wls_slice_signoff_run6.txt``.

Mutants at the top
------------------

Run 5 caught 24 of the top's 30 mutants, against 26. The testbench of commit ``0a95516``
adds checks to five existing runs, each aimed at a survivor's reason: no address phase
had landed in the second cycle of an ERROR response, the watermark's high offset bits were
never set while one segment alone held it, no bucket was looked up after a core reset had
cleared it, the stay-dead check after a base write covered even buckets only, and the
release run opened the window in which only a slice's head covers a record for two slices
only. The mutants check alone on that testbench (same draw) caught 29 of 30, and 18 of 20
in control logic, in 1,396 s. The survivor drops the reset of a head stage's register,
which cannot reach an output once a reset has acted. The twelve runs take 14.9 s on the
RTL. The bench and gatesim checks alone on this testbench pass at both levels, 24 of 24
gate-level runs each. No whole top run has been made on it, and ``make ci`` on commit
``8aaf629`` passed 8 of 8 steps in 29 minutes on a clean clone.
