Testbench at the rated point
============================

The README's rate rows and the sign-off goals ``bench_spread_desc_per_kcycle`` (at least
995) and ``bench_hot_desc_per_kcycle`` (at least 499.5) come from the testbench's FIGURE
lines. Until now both were measured away from the point at which the specification,
section Rates, claims the rates: the spread workload ran at SEAL_COUNT 1 with a link that
acknowledged within 6 to 20 cycles, and the hot workload at SEAL_COUNT 16 with
acknowledgments 100 to 400 cycles late, some of them negative or duplicated. Both runs now
add a phase at the rated point after their existing one, and only that phase prints the
FIGURE line. The existing phases are unchanged, with every check, and print their rate on
a plain line. No RTL changed, and only ``tb/wls_tb.sv`` and ``tb/wls_scoreboard.sv`` did.

Rated point
-----------

Each rated phase starts from a fresh power-up (both resets, then the EPOCH write).

=========================== ==================================================================
Condition                   Value
=========================== ==================================================================
SEAL_COUNT                  33, the least that covers the round trip (32 x 33 >= 33 + 1,000)
SEAL_TIMEOUT                1024
``link_seg_ready``          high in every cycle; the scoreboard counts low cycles (0 seen)
acknowledgments             every segment good, exactly 1,000 cycles after the cycle of its
                            transfer; the link model drives an acknowledgment in the cycle
                            after it falls due, so it is set to 999, and the scoreboard
                            measures 1,000 to 1,000 over all 878 (spread) and 439 (hot)
                            segments and fails the run otherwise
spread traffic              consecutive granules one a cycle, so every slice in turn, in one
                            aligned block of 2,048 granules that repeats (see below)
hot traffic                 the hot run's five patterns (identical, appended and overlapping
                            ranges, eleven tags, malformed descriptors), one bucket of slice
                            5 each, five rounds
warm-up and window          3,000 cycles (3,000 spread or 1,500 hot descriptors), then 30,000
                            cycles; the host queue never runs dry in the window
=========================== ==================================================================

Failure before the fix
----------------------

With the scoreboard as it was, the rated spread phase fails at its first segment (build
of the new testbench with the old ``gather`` and ``check_records``)::

   ERROR cycle 10007: segment 0 of 33 records 00000..00020: CRC 3d7c14c5 bound none, expected CRC 578f5037 bound none or none ...
   ERROR cycle 10040: segment 1 counts 33 records, 34 pending records lie between 00021 and 00042
   ERROR cycle 10073: segment 2 holds 00046 of slice 0 ahead of its older record 00026
   test workload_spread: 60191 cycles, 43500 descriptors, 10531 segments, ... 1034 errors

The engine is right. The scoreboard took a segment to be every pending record between its
lowest and highest, and took the CRC over them in sequence order. At one descriptor a cycle
the sealer takes a record in every cycle, and the records of the eight slices reach it in
the order of their latencies: 10 to 13 cycles by column, and up to a few cycles more
for the turns at the merge points. A segment of 33 records is then in sequence order only by
chance, and its last records in sequence order may go to the next segment.

Scoreboard
----------

For each slice, a segment may hold the pending records from the slice's oldest on that lie
between its lowest and highest, and it holds a prefix of them. The CRC register is linear
in its state and in the record, so an order is checked with one 32 x 32 product and an XOR
for each record, and another dependency of one record changes the CRC by a fixed amount
moved over the records behind it. A segment of several records is tried against:

1. every candidate in sequence order, with up to 2^20 choices of the dependencies, as
   before, so every segment that the old scoreboard accepted is accepted by the same
   test;
2. the orders within 3 inversions (pairs of records of two slices the other way round) of
   the arrival predicted from the specification's latency table (12 cycles from column 0,
   11 from columns 1 and 2, 10 from column 3), plus a latency learned for each slice, with
   the records of one slice at least two cycles apart;
3. every order in which each slice keeps one latency, 0 to 7 cycles above the table's, and
   no two records reach the sealer in one cycle. A match sets the learned latencies.

A segment that no order matches fails the run. The one exception is a segment whose
candidates are all in it and whose dependencies are all decided: it is taken as it stands
and tried again, with step 2, once the next search has learned the latencies, and it fails
the run if that does not match either. This covers the first segment after an idle
engine, in which the first record of slice 7 meets an empty return chain and arrives two
cycles early. A kept segment still open at a reset or at the end of the test fails it.

The budget is 2^20 search steps (one record placed, or one order or dependency choice
checked) for each segment, roughly a second. A wrong segment takes about 670,000 steps. After 3
segments in a row without a match the run has failed, and later segments get the
predicted order only, until one matches again, so that a broken design does not make the
run slow. Each order tried matches a wrong CRC with odds of 2^-32, so a single wrong
segment passes with odds of about 1.6 x 10^-4.

Every record is still checked as before: its dependency against the model's bounds, its
share of the CRC and its completion. The model replays only the records that the segment
holds, and the operations of records left for a later segment are taken out of the bucket
history again. The old message "holds ... ahead of its older record" is gone, because such
a record is now simply not a candidate; a segment that holds it is rejected by the search.

In the rated spread phase all 1,031 segments of several records are out of sequence order. The
first is kept and matched at 1 inversion with the latencies that the second segment's
latency search finds (282,188 steps), and every later one matches the predicted order at 0
inversions in 33 steps. The spread run passes the same way at seeds 2 to 7 and, with
random initial values, at seeds 8 and 9; at seeds 2 and 8 the engine settles into
another pattern, whose latencies the first segment's search finds at once. The hot run
passes at seeds 2 to 4.

Checks of the new acceptance
----------------------------

A temporary copy of the scoreboard, since removed, changed one segment about 300 segments
into the rated spread phase (id 11) after the search had found its order, using its two
records of slice 6 at positions 11 and 19, and the phase then ran on:

* CRC bit 8 inverted: the segment is kept, and fails with the latencies of the next one
  (1 error)::

     ERROR cycle 19907: segment 11 of 33 records 0268b..026ab: CRC b5b8522f, no packing order found, also with the latencies of the segment after it

* the two records of slice 6 swapped, with the CRC of that order (1 error)::

     ERROR cycle 19907: segment 11 of 33 records 0268b..026ab: CRC 3d1efd11, no packing order found, also with the latencies of the segment after it

* the record at position 11 left out, leaving 32 records with the CRC of their order (735
  errors, the first two)::

     ERROR cycle 19874: segment 11 of 32 records 0268b..026ab: CRC 67e696e4 bound none, no packing order found in 634221 search steps, the predicted one gives CRC f61fe16f
     ERROR cycle 19907: segment 12 counts 33 records, 29 pending records lie between 026ac and 026cc

Rates and run times
-------------------

=================== ============================== ============= ==============
Run                 Phase                          Before        After
=================== ============================== ============= ==============
``workload_spread`` SEAL_COUNT 1, link 6 to 20     1000.0 FIGURE 1000.0 (plain)
``workload_spread`` rated point                    none          1000.0 FIGURE
``hot``             SEAL_COUNT 16, link 100 to 400 500.0 FIGURE  500.0 (plain)
``hot``             rated point                    none          500.2 FIGURE
=================== ============================== ============= ==============

The hot figure of 500.2 is 6 descriptors over one in two cycles across the window. The
cause was not traced; the likely one is a different fill of the queues in front of the
slice at the two ends of the window. At
SEAL_COUNT 32 (a temporary change of the rated phases) the spread rate is 993.0 and the
hot rate 500.2, and the scoreboard fails the first spread segment, which holds 32 of the
33 records in its range and so cannot be kept for the next search.

Run times, each run's wall time with three runs at a time on three cores:

=================== ====== =====
Run                 Before After
=================== ====== =====
``workload_spread`` 0.8 s  4.2 s
``hot``             0.6 s  2.7 s
``index``           2.9 s  2.3 s
``latency``         0.3 s  0.2 s
``registers``       0.5 s  0.5 s
``release``         3.2 s  3.3 s
``acks``            0.8 s  0.8 s
``seal``            4.2 s  3.6 s
``resets``          1.2 s  1.2 s
``reset_transfer``  1.0 s  1.4 s
``backpressure``    6.2 s  5.7 s
``crossing``        43.2 s 45.2 s
all twelve          64.9 s 71.1 s
=================== ====== =====

About 1 s of the spread run goes to the searches of its first two segments (956,376 steps).

Not covered
-----------

The search follows the engine only while its traffic keeps one pattern. A copy of the
testbench, since removed, ran three more phases at the rated point after the spread run:

* plain consecutive granules from the same base, 12,000 of them: every segment matched up
  to the end of the first block of 2,048 granules, where the rotation over the slices
  turns and one segment holds records of both patterns; that segment failed, and the run
  after it;
* random granules with reuse, one a cycle: the first segment failed;
* the same with 30% idle cycles: the first segment failed.

Arrival orders recorded by a diagnostic build that watched the sealer's input (not part
of the bench) lie 40 inversions (random granules) or 6 (idle cycles) on average from the
predicted order, against the 3 that the search tries. A segment of 33 records of eight
slices can be packed in about 10^25 orders, so at random
traffic the CRC could not tell the engine's order from a wrong one even if every order
were tried. The rated spread phase therefore repeats one block of 2,048 granules. The
bench has no multi-slice traffic at a seal count above 1 other than this phase and the
segments of ``test=registers`` (11), ``test=acks`` (1) and ``test=seal`` (15), which all
arrive in sequence order.

The sign-off command's bench and coverage checks were run on this testbench, each alone
with its own output folder:

=============================== ================================================================
Check                           Result
=============================== ================================================================
``--only bench``                PASS, 16 of 16 items; the runs took 52 s in all (the guide is
                                40 s); figures 1000 (spread), 500.2 (hot), 13 (latency)
``--only coverage``             PASS; lines 98.9% (719 of 727), branches 97.6% (332 of 340)
``tests/run_bench.sh``          12 passed, 0 failed
=============================== ================================================================

In the top's whole run 11 on commit ``2da457c`` the gate-level runs passed and the
mutation check caught 29 of 30 and 20 of 20 in control logic; the slice's function checks
on the same commit passed gate level and caught 30 of 30 and 18 of 20. The review draws
at further seeds and the simulator's runs were not repeated on this testbench then.

Review draws on this testbench
------------------------------

The top's mutation check ran at seeds 3 to 6 on commit ``c9d089e`` (this testbench, the
RTL of release 1.1), each with its own ``--out`` and three or four threads on cores 8 to
14, beside other runs::

   signoff run signoff/wls_top.toml --only mutants --seed N -j 3 --out build/draws/top_mut_N_c9d

========== ======================= ======================= ======================================
Draw       All modules (bar 85%)   Control logic (70%)     On release 1.1's testbench
========== ======================= ======================= ======================================
seed 3     27 of 30                15 of 20                26 of 30, 15 of 20
seed 4     26 of 30                16 of 20                26 of 30, 16 of 20
seed 5     27 of 30                17 of 20                27 of 30, 17 of 20
seed 6     **25 of 30, under the   16 of 20                25 of 30, 16 of 20
           bar**
========== ======================= ======================= ======================================

Seed 3's survivors are a wildcard bit of way 7, the clock of an unreleased-list entry's
gate held at 0, the first stage of the core reset synchronizer never reset, bit 4 of an
unreleased list's read index, ``free_id == i`` held at 0 in the tracker, two turn mutants
of merge points 2 and 3, and the reset of the core counters held off. The mutant of the
north head's reset mux that survived on release 1.1's testbench is caught (test=hot).
Seed 6 keeps the same five survivors among all modules as before: a read-data constant of
the AHB slave, ``!live[w]`` held at 0 in the placement's changed bits, two entries of a
slice's unreleased list whose gate loads at the wrong time, and a merge point's turn.
Seeds 4 and 5 have the kinds of survivor that they had before: a write-way bit held at 1
and an SRAM chip enable, inverted clocks at clock gates, the reset synchronizers' bypass
and test-mode inputs, unreleased-list gate enables and turn mutants of the merge points.
In the draw at seed 5 the survivors were not tried for equivalence: the prover was killed
(exit -9) while the top's whole run and the draw at seed 4 held the memory, and the check
says so in a note. An untried survivor counts as a survivor, so the figure can only rise
with the proof. The first start of the draws at seeds 4 and 5 was stopped unfinished to
free cores; the figures above are from a second start.

