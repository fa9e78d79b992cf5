Review draws of release 1.0.1
=============================

A whole sign-off run draws samples where a full check would take too long. Its DRC runs
the kit's deck on a fifth of each level's 10 um windows, at least 36 (36 of 120 in the
slice, 297 of 1,484 at the top), and its mutation check draws 30 mutants over all modules
and 20 more in control logic. ``signoff run --seed N`` draws other windows and mutants.
The draws below ran on the release commit, ``833a58e``, or on a layout whose GDS has the same
checksum, each with its own ``--out`` folder under ``build/draws/``::

   signoff run signoff/wls_slice.toml --only drc --seed N -j 4 --out build/draws/wls_slice_drc_N
   signoff run signoff/wls_top.toml --only mutants --seed N -j 4 --out build/draws/top_mut_sN

The windows that a run drew are read from the clips in its ``drc/`` folder by
``flow/scripts/drc_windows.py``, which places each clip on the level's grid of windows and
counts the windows covered so far. Where two clips of one run land on the same window, one
of them is not counted, so the coverage can only be understated.

DRC
---

The slice's whole run 9 drew 36 of its 120 windows, and seeds 1 to 14 drew 36 each. None
found a marker outside the rules that stock blocks also break (between 12,675 and 16,861
such markers a draw, not judged). Together they covered 85 of the 120 windows::

   make signoff, slice run 9       36 windows, 36 new,  36 of 120 covered
   seed 1                          36 windows, 22 new,  58 of 120 covered
   seed 2                          36 windows,  8 new,  66 of 120 covered
   seed 3                          36 windows,  7 new,  73 of 120 covered
   seed 4                          36 windows,  3 new,  76 of 120 covered
   seed 5                          36 windows,  0 new,  76 of 120 covered
   seed 6                          36 windows,  3 new,  79 of 120 covered
   seed 7                          35 windows,  0 new,  79 of 120 covered (one clip not placed)
   seed 8                          36 windows,  1 new,  80 of 120 covered
   seed 9                          36 windows,  1 new,  81 of 120 covered
   seed 10                         36 windows,  2 new,  83 of 120 covered
   seed 11                         35 windows,  0 new,  83 of 120 covered (one clip not placed)
   seed 12                         36 windows,  1 new,  84 of 120 covered
   seed 13                         35 windows,  1 new,  85 of 120 covered (one clip not placed)
   seed 14                         36 windows,  0 new,  85 of 120 covered

The map shows the slice's windows by column (west to east) and row (north at the top);
``#`` is a window drawn at least once::

   .##########.
   .###########
   .####..####.
   .####..####.
   .####..####.
   .####..####.
   .####..####.
   .####..####.
   .####..###..
   .####..#####

The draws are not uniform. Of the 32 windows that lie wholly on an SRAM (columns 0, 5, 6
and 11 of rows 0 to 7), where the GDS holds only the SRAM's pins, one was drawn in 15
runs. Four more were never drawn: column 0 of rows 8 and 9 and column 11 of row 9, which
hold logic above SRAMs 0 and 3, and column 10 of row 1, which lies mostly on SRAM 3.
The draws were stopped after seed 14, since the last five seeds added two windows between
them.

The top's whole run 8 drew 297 of its 1,484 windows, and further seeds drew 297 each, each
taking 23 to 53 minutes on three to seven cores. None found a marker outside the rules
that stock blocks also break::

   make signoff, top run 8        296 windows, 296 new, 296 of 1,484 covered (one clip not placed)
   seed 1                         297 windows, 107 new, 403 of 1,484 covered
   seed 2                         297 windows,  82 new, 485 of 1,484 covered
   seed 3                         296 windows,  72 new, 557 of 1,484 covered (one clip not placed)

They covered 557 of the top's 1,484 windows (37.5%). As at the slice, a new seed adds far fewer
windows than a uniform draw would, so covering every window would take many more runs
than the release allowed. The draws were stopped there, and the rest of the top's windows
are not checked. Every slice's interior is the slice's own layout, whose windows the slice
draws above cover, so the windows not drawn at the top matter most in the spine and along
the slices' edges.

Mutants
-------

Each level drew its 30 mutants over all modules and 20 in control logic with seeds 1 and
2, first with the testbench of release 1.0 and then with the release commit's, which
adds the cases below. The bars are 85% of the first draw and 70% of the second. At the
slice the mutation applies to the module, in all eight slices at once; at the top it
applies to one instance.

========= ==== ================== ================== ==================================
Level     Seed Release 1.0 bench  Release commit     Survivors with the release commit
========= ==== ================== ================== ==================================
slice     1    25 of 30 (fail),   28 of 30,          3, 24 (listed)
               20 of 20           20 of 20
slice     2    25 of 30 (fail),   28 of 30,          7, 26, 93, 95, 102, 109 (listed)
               16 of 20           16 of 20
top       1    27 of 30, 19 of 20 29 of 30, 20 of 20 15 (credit count, listed)
top       2    27 of 30, 18 of 20 28 of 30, 19 of 20 17 (listed); 27 and 98, reachable
                                                     and missed (below)
========= ==== ================== ================== ==================================

A hung run counts as caught. Two of seed 2's top mutants were proved equivalent and
replaced, and one of seed 1's slice mutants.

Survivors of the first draws, and what became of each:

================================================= ==========================================
Survivor                                          Disposition
================================================= ==========================================
slice 1-0, 2-22: the merge hull of way 1 keeps    ``test=index``: a merge into each of the
the old last block or the old first block         eight ways at both ends, then lookups on
                                                  the added blocks alone
slice 1-23, 1-27, 2-3, 2-28; top 1-27: one        ``test=crossing``: two rounds, buckets of
bucket's age steps wrong, or reads another        odd and of even bit count written across a
bucket's age                                      step beside neighbours at age 2
top 1-8: a distance bit of way 3 in slice 4       ``test=index``: two hits one sequence
                                                  number apart in ways k and k + 2, so that
                                                  every distance bit decides once
top 2-1: a bit of the liveness compare of way 3   ``test=index``: 64 words just below and 64
in slice 3                                        at and above the watermark in every way,
                                                  at watermarks 0x00040 and 0xFFFC0
top 2-94: an age-2 bucket of slice 1 steps on     ``test=crossing``: words from before a base
                                                  write checked two steps later in every
                                                  slice (half of each slice's buckets)
top 2-97: an input-queue entry of slice 2         ``test=release``: each input queue full with
reloads without a push                            its head on every entry in turn
top 2-19: a bit of the oldest undelivered         ``test=backpressure``: the window starts at
number held at 0                                  0xFFFFF
top 1-109: an AHB request to the core side        ``test=reset_transfer``: a fabric reset at
starts without a captured transfer                48 points of a sequence-base write, with the
                                                  write data changed as it asserts
top 1-15: a credit counter's bit 1 held at 0      listed: changes only how many descriptors
                                                  the engine takes before ready falls, which
                                                  the interface does not fix
slice 1-3, 2-7, 2-102: an entry's clock-gate      listed: no port can show it (specification,
reset term; slice 1-24, 2-26: a changed bit held  section Verification)
at 1; slice 2-93, 2-109: the capture gate
enabled more often; slice 2-95: the reset of
``in_valid_q``; top 2-17: ``north_pop`` in a
turn that falls to the through FIFO
================================================= ==========================================

Mutants 27 and 98 of the top's seed-2 draw are reachable and were caught by release 1.0's
bench, in the run past 2^19 sequence numbers of ``test=crossing``: an age that never
reaches 2 (slice 2, bucket 222) and one that never steps from 0 or 1 (slice 5, bucket
93). The top's whole run 8 on the release commit met a third of the same kind, control
mutant 107 (slice 0, bucket 118, an age cleared to 0 instead of 2), which release 1.0's
run 7 had caught in the same place; run 8 still passes its bars (29 of 30 and 19 of 20). To catch mutant 94 of the same draw, the new bench gives each bucket of a slice one
of the two long-age cases (words from before a base write, or words looked up more than
2^19 after their write) instead of giving whole slices one each. Only the second case
shows these mutants, and their buckets now take the first. Each bucket would need both
cases, which takes a second pass of 2^19 sequence numbers with the halves swapped (about
270,000 more cycles). That is not done, and the three stay open.

Not checked
-----------

* Two seeds of the mutation check at each level were drawn. Other draws can show other
  survivors, and the new cases were proved only against the mutants above and hand-made
  copies of them in a few buckets, ways and slices each.
* The reasons given for the mutants that no port can show rest on reading the RTL, not on
  a proof. In the top's seed-2 run on the release commit, the sign-off command's own
  equivalence attempt on the survivors did not run, because its synthesis process ran
  out of memory beside the other runs of the machine (``survivors were not tried for
  equivalence: yosys exited with -9``).
* The DRC windows that no draw reached, listed above, were not checked.
* The draws of the release commit's top and of the slice's seeds ran in the development
  checkout at the release commit, whose GDS of both levels has the checksum of the clean
  checkout's.
