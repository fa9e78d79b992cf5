Release 1.0.2
=============

Release 1.0.2 of Dormagen-WLS is commit ``8996ffb``: the write-log shipping engine
``wls_top`` with its eight hardened index slices ``wls_slice``, on ASAP7 at 1.06 GHz,
signed off at both levels. The RTL, constraints, floorplan and layout settings are those
of release 1.0.1. The final DEFs of both levels have the checksums of release 1.0.1's
build (slice ``04787966``, top ``8156c15d``), and so do both GDS (slice ``668dac62``, top
``c6de8181``). What changed is the testbench, which is to be held fixed through the next
changes of the RTL, the specification's account of the backpressure depth, and a progress
check of the protocol models.

How it was signed off
---------------------

All runs were made one after another on a clean checkout of commit ``8996ffb``, with
``build/`` linked to an empty folder and every run pinned to its cores and thread count.

======================================== ==================================================
Run                                      Verdict
======================================== ==================================================
``make signoff``                         "every level and check passed" after 115
                                         minutes
slice whole run 10, in ``make signoff``  SIGNOFF PASS, 28 checks passed; lock not
                                         applicable
top whole run 9, in ``make signoff``     SIGNOFF PASS, 29 checks passed; lock not
                                         applicable
slice ``--release`` run                  SIGNOFF PASS, 30 checks passed, the lock
                                         and record checks among them
top ``--release`` run                    SIGNOFF PASS, 31 checks passed, the lock
                                         and record checks among them
``make handoff``                         the manifest in
                                         ``runs/handoff_manifest_8996ffb.txt``,
                                         every file as in release 1.0.1
======================================== ==================================================

The locked limits that the lock check compares against were not beside the checkout
during ``make signoff``, so the whole runs found nothing to compare and called the check
not applicable. The limits were then put beside it, and both ``--release`` runs compared
them and passed the lock check, with every other check of a whole run and the record
check. The whole runs rewrote ``runs/signoff.csv`` unchanged, and the own checks and
audits printed the lines of release 1.0.1's. The top's whole run drew the default mutants:
29 of 30 (mutant 9 proved equivalent, 22 set aside by rule, survivor 19 the reset of a
head stage's register) and 20 of 20 in control logic, where release 1.0.1's run 8 caught
19; the slice's 30 of 30 and 18 of 20, as before.

The bench's runs took 68 s together in the top's whole run and 75 s in the slice's, and
62 s and 63 s in the top's and the slice's release runs, each beside that run's other
checks, against the sign-off command's guide of 40 s (52 s and 42 s in release 1.0.1's
whole runs). The crossing run sets the figure. The top's gate-level check ended 2,738 s
into its whole run (2,565 s in release 1.0.1's) and its mutation check 4,326 s into it;
the step times are in ``runs/make_signoff_8996ffb.txt``.

The commit after ``8996ffb`` holds only the records that name it: this note, the README,
the integration notes, the review table, the specification's Verification section, the
run records and the run excerpts in ``runs/``.

What changed since release 1.0.1
--------------------------------

The testbench (commit ``d0d4044``, recorded in ``runs/testbench_1.0.2.rst``):

* Both long-age checks in every bucket. ``test=crossing`` runs three steps of the ages
  after its last base write, so every bucket is looked up both 2^19 sequence numbers after
  a write and four steps after one. The three age mutants that survived release 1.0.1's
  bench (27 and 98 of the top's seed-2 draw, control mutant 107 of the default draw) are
  caught. The run grew from 541,000 to 809,222 cycles.
* The backpressure depth. The specification, section Backpressure depth, gives the
  descriptors that the engine accepts for one slice behind a stalled link, 23 + 3 x
  (3 - column), and ``test=backpressure`` checks that number exactly for all eight slices
  (32, 32, 29, 29, 26, 26, 23, 23). The mutant that holds bit 1 of a dispatch credit
  counter at 0 takes two fewer.
* A waiting completion that ends at 0xF00FF, with bits 16 to 19 of its last number set;
  completion mutant 24 of the top's seed-4 draw is caught by it.
* A scoreboard whose checks rest only on what the specification fixes: held writes sent
  alone, the liveness round waiting on the watermark, and a record that the model cannot
  predict taking every earlier write of its bucket as a candidate, picked out by the
  segment's CRC. Scratch copies of the RTL with the watermark one and two cycles later at
  the slices and with one more sealer output stage pass every run.

The protocol models have a progress check (``make -C model progress``): every stamped
write completes and no state is a deadlock, at one slice and one epoch.

Contents
--------

As release 1.0.1 (its release note, section Contents). The testbench is ``tb/`` at commit
``d0d4044``, unchanged since.

What is not checked
-------------------

As release 1.0.1, less one item: a progress check of the protocol models now runs, at
one slice and one epoch. At two slices it was not run, since the search alone takes longer
than the models' five-minute limit.

Open items
----------

* Reachable survivors outside the watermark, the release tracker and the completion unit
  are not answered with a test: turn mutants of the merge points, a swap of the two slices
  of every column by a bit of the sequencer's hash, state constants of the AHB slave,
  inverted clocks at clock gates and reset-synchronizer mutants. The bench accepts every
  interleaving of different slices' records, since their arrival at the merge points
  moves with the engine's timing (specification, section Verification).
* The bench's runs take longer together than the sign-off command's 40 s guide, as above.
* ``make ci`` took 2,246 s (37.4 minutes) on a clean clone of this commit, over its
  20-minute aim. The top's mutation check, which repeats the bench's runs for each of 50
  mutants, takes 1,515 s of it.
* The protocol models' progress check runs at one slice and one epoch only.
* The scoreboard's 256-cycle margin for an entry that the watermark has just passed covers
  a watermark up to about 250 cycles late at the slices.
* As release 1.0.1: the chip route trial's miss on the last reserved M7 track, the DRC
  windows not drawn, the watermark's size, the SRAM's typical-only views and the M9 straps'
  offset.
