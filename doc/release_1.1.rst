Release 1.1
===========

Release 1.1 of Dormagen-WLS is commit ``1f98456``: the write-log shipping engine ``wls_top``
with its eight hardened index slices ``wls_slice``, on ASAP7 at 1.06 GHz, signed off at
both levels. It rewrites the release tracker's watermark to recover area, at the same
targets, and lays the top out again. The slice is untouched: its final DEF and GDS have
release 1.0.2's checksums (``04787966`` and ``668dac62``), its views in ``views/`` did not
change, and the top is built with them. The top's final DEF and GDS have the md5 sums
``3f1fa4a2`` and ``75c00d01``.

What changed since release 1.0.2
--------------------------------

The watermark took each of its 35 inputs as an offset from a registered copy of the
watermark and added the copy back to the least offset, at 8.3 synthesized cells a
flip-flop. It now orders its inputs by the sign of their 20-bit difference, as the head
stages do, and carries a valid bit through the segment table's side of the minimum
(specification, section Watermark and completions). Its ports, its five stages and its
six-cycle delay are those of release 1.0.2, and inside the inputs' window, every valid
input less than 2^17 above the watermark, it gives the same watermark in every cycle.

========================================= ============== ============== =====================
Figure                                    Release 1.0.2  Release 1.1    Source
========================================= ============== ============== =====================
watermark, synthesized cells (flip-flops) 6,331 (765)    3,710 (629)    ``make top-units``
watermark, placed cells                   6,762          3,944          ``make top-units``
top, synthesized cells                    33,927         31,831         size check
top, placed cells without taps and fill   44,381         39,941         ``make level-checks``
top, standard-cell area                   6,888.7 um2    6,241.9 um2    placement check
top, own power at TT (bench workload)     14.9 mW        13.8 mW        power check
top, setup slack at SS                    +46.3 ps       +26.9 ps       slack check
top, hold slack at FF                     +9.4 ps        +8.6 ps        slack check
flat hierarchy, setup SS and hold FF      +21.9, +9.0 ps +21.9, +8.6 ps ``make hier-timing``
skew through the hierarchy, SS and FF     21.4, 23.9 ps  30.6, 25.1 ps  ``make hier-timing``
top static IR drop, VDD and VSS           1.80%, 1.94%   1.80%, 1.94%   ir check
========================================= ============== ============== =====================

The release 1.1 figures come from top run 10 and the own checks of the clean
``make signoff`` below, and from ``make top-units`` on the same layout; those of release
1.0.2 from top run 9 and its own checks, and from ``make top-units`` on its layout. The
saving in the watermark, 2,621 synthesized and 2,818 placed cells, is 87% and 94% of the
3,000 cells estimated from the head stages' rate. The new unit needs 5.9 cells a flip-flop
against the head stages' 4.3, with about as many compares per flip-flop, so each compare
costs more; the specification (section Size of the top) gives the split by unit and the
likely reason, which was not traced further.

Other changes:

* The interface description's outcome for an acknowledgment offered in the cycle of its
  segment's transfer was wrong. The tracker takes it as good, as it always has, and the
  table now says so (review row W2). ``make tracker-ack`` tests the tracker alone around
  the transfer cycle.
* New checks, each with a broken copy that must fail: ``make watermark-compare``, the
  new watermark against the frozen unit of release 1.0.2 in the same cycle, over three
  seeds of about 318,000 cycles of random inputs in the window; ``make watermark-window``,
  a checker bound into the watermark that tests the window in the twelve runs of the
  testbench; ``make tracker-ack``. The comparison and the tracker test run in CI.
* The testbench is release 1.0.2's and is now locked. It passed unchanged.

How it was signed off
---------------------

All runs were made one after another on a clean checkout of commit ``1f98456``, with
``build/`` linked to an empty folder, every run pinned to its cores and thread count, and
the locked limits and testbench beside the checkout, so that the lock check compared them
in every run.

======================================== ==================================================
Run                                      Verdict
======================================== ==================================================
``make signoff``                         "every level and check passed" after 114
                                         minutes
slice whole run 11, in ``make signoff``  SIGNOFF PASS, 29 checks passed, the lock check
                                         among them
top whole run 10, in ``make signoff``    SIGNOFF PASS, 30 checks passed, the lock check
                                         among them
slice ``--release`` run                  SIGNOFF PASS, 30 checks passed, the lock
                                         and record checks among them
top ``--release`` run                    SIGNOFF PASS, 31 checks passed, the lock
                                         and record checks among them
``make handoff``                         the manifest in
                                         ``runs/handoff_manifest_1f98456.txt``
======================================== ==================================================

The top's whole run renewed one figure of ``runs/signoff.csv``, its power with the slices,
from 199.745 to 198.674 mW: the checks that renewed the other figures on the working tree
left out the slices' power, which only a run with the levels check adds. The release runs
were made with the committed file restored, and their record checks compared against it,
0.5% off; the records commit holds the renewed file. The slice's whole run wrote its
figures unchanged.

The top's whole run drew the default mutants: 29 of 30, control 20 of 20. The review draws at seeds 3 to 6
caught 26, 26, 27 and 25 of 30 (15, 16, 17 and 16 of 20 in control logic). The draw at
seed 6 is under the 85% bar; its five survivors are outside the watermark, and every
mutant that the draws placed in the watermark was caught (``runs/watermark_1.1.rst``).

The commit after ``1f98456`` holds only the records that name it: this note, the README, the
integration notes, the specification's Verification section, the run records and the run
excerpts in ``runs/``.

Contents
--------

As release 1.0.1 (its release note, section Contents), with the watermark's and the
tracker's tests in ``tests/watermark/`` and ``tests/tracker/``. The testbench is ``tb/`` at
commit ``d0d4044``, unchanged since.

What is not checked
-------------------

As release 1.0.2. The equivalence checker does not compare the new watermark with the
frozen one, because their registers do not correspond; the cycle-by-cycle comparison
stands in for it, over random inputs inside the window only. Outside the window the two
units differ, and the window rests on the specification's argument and on the twelve
runs of the testbench, in which the bound checker saw no input outside it.

Open items
----------

* The top's review draw at seed 6 is under the 85% bar (25 of 30), with five survivors
  outside the watermark that the locked testbench does not catch.
* As release 1.0.2: reachable survivors outside the watermark, the release tracker and the
  completion unit without a test, the bench's time over the 40 s guide, ``make ci`` over
  its 20-minute aim, the models' progress check at one slice only, the scoreboard's
  256-cycle margin, the chip route trial's miss on the last reserved M7 track, the DRC
  windows not drawn, the SRAM's typical-only views and the M9 straps' offset.
