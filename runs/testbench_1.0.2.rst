Testbench for the area and speed work
=====================================

The next changes to the RTL make the release tracker's watermark smaller and then the core
clock faster, and the testbench of the release before each change is held fixed through
it. The testbench was therefore changed so that it catches what those changes can break
and passes a correct design whose timing moves where the specification leaves it free.
No RTL, constraint, floorplan or layout setting changed. The testbench is that of commit
``d0d4044``, and every figure below comes from that commit unless a run says otherwise.

Ages in every bucket
--------------------

Three reachable mutants of a bucket age survived the bench of release 1.0.1 (27 and 98 of
the top's seed-2 draw, control mutant 107 of the top's default draw). Each keeps one
bucket's age below 2 (a write condition held at 1, a step condition inverted, a step
that writes 0). They show only when a bucket is looked up 2^19 after its last write,
which release 1.0.1 gave to half of each slice's buckets; the other half got the check
for an age that steps on from 2, which shows only when a bucket stands at 2 without a
write for two steps.

The two checks cannot share a bucket in less than 3 x 2^18 sequence numbers, because
every write ends the first and starts the second, so different ways of one bucket do not
help: the age belongs to the bucket. ``test=crossing`` now runs three steps after its
last base write (0x3F000 to past 0x00A00) in one pass:

================================= ============================= =============================
Buckets                           First look-up                 Second look-up
================================= ============================= =============================
lowest bit equal to the slice's   0x80100, words from before    0x00A00, 2^19 after the first
                                  the base write, two steps     look-up wrote them
                                  after it
lowest bit different              none before 0x00A00           0x00A00, four steps after
                                                                their write at 0x3F000: dead
                                                                only if the age reached 2 and
                                                                stayed there
bucket k of slice k, eight ways   0x7F800, one step after the   0x00A00, 2^19 after the first
                                  write (bit 19 alone)          look-up wrote them
================================= ============================= =============================

The run grew from 541,000 to 809,222 cycles.

Backpressure depth
------------------

The specification now gives, in its section Backpressure depth, the number of
descriptors that the engine accepts for one slice behind a stalled link (SEAL_COUNT 1,
empty engine): 23 + 3 x (3 - column). ``test=backpressure`` sends 64 descriptors to each
slice in turn with the link's ready held low and counts those taken until
``host_desc_ready`` has stayed low for 64 cycles::

   slice 0: 32 descriptors taken behind the stalled link
   slice 1: 32 descriptors taken behind the stalled link
   slice 2: 29 descriptors taken behind the stalled link
   slice 3: 29 descriptors taken behind the stalled link
   slice 4: 26 descriptors taken behind the stalled link
   slice 5: 26 descriptors taken behind the stalled link
   slice 6: 23 descriptors taken behind the stalled link
   slice 7: 23 descriptors taken behind the stalled link

The mutant that holds bit 1 of a dispatch credit counter at 0 takes two fewer for its
slice, so the count catches it in every slice.

Timing moved where the specification leaves it free
----------------------------------------------------

Three uncommitted copies of the RTL moved the engine's timing: the watermark reaching every
slice one cycle later (copy a) and two cycles later (copy b), the clear of the ages
delayed with it, and one more full-rate register stage between the sealer and the link
segment port (copy c). Each was run with the bench of release 1.0.1 and with the new one,
and the unchanged RTL with the new one:

=================== ========== ========== ========== ========== ========== ========== ==========
Run                 1.0.1, a   1.0.1, b   1.0.1, c   new, RTL   new, a     new, b     new, c
=================== ========== ========== ========== ========== ========== ========== ==========
workload_spread     1000.0     1000.0     1000.0     1000.0     1000.0     1000.0     1000.0
hot                 500.0      500.0      500.0      500.0      500.0      500.0      500.0
index               pass       pass       **fail**   pass       pass       pass       pass
latency             13         13         14         13         13         13         14
the other eight     pass       pass       pass       pass       pass       pass       pass
=================== ========== ========== ========== ========== ========== ========== ==========

The failure of copy c with the 1.0.1 bench was ``register 020 reads 00000041, expected
00000040`` in the liveness round of ``test=index``: that round held back the
acknowledgment of the first segment to reach the link and expected it to hold the lowest
word, which was true only for the present order in which segments leave. The new bench
sends each held word alone and waits for its segment first. Other changes of the same
kind:

* The first write of ``test=index`` and the first held descriptor of each crossing round
  are sent alone and waited for, for the same reason.
* The liveness round waits until the acknowledged watermark has passed its target by more
  than the scoreboard's 256-cycle margin, instead of a fixed 300 cycles.
* A record in a segment of several records whose dependency the model cannot narrow down
  (more candidate rows than the model keeps, or an entry that the watermark passed
  within the margin) used to fail the run. It now takes every earlier write of its bucket
  as a candidate, and the segment's CRC and dependency bound must pick one out. The CRC is
  affine in the record bits, so each candidate's change of the CRC is computed once and a
  combination is checked by XOR; up to 2^20 combinations are tried.

A copy in which every slice's watermark is held at 0 failed eight runs of the new bench,
among them ``record 00080 (slice 0 bucket 60): dependency 00000, expected none`` in the
liveness round and, through the new combination search, ``segment 4 of 4 records
ffffc..fffff: CRC e7c679ba ... expected CRC 003d6117`` in ``test=registers``.

Latency moves to 14 cycles in copy c, still inside the limit, since the specification
fixes the sealer's delay D = 3 that the measurement takes off. The 256-cycle margin for an
entry that the watermark has just passed remains; it covers a watermark up to about 250
cycles late at the slices.

Mutation draws at further seeds
-------------------------------

The top's mutation check ran at seeds 3 to 6 with the bench of release 1.0.1 (commit
``0f2bcd3``), each with its own ``--out``::

   signoff run signoff/wls_top.toml --only mutants --seed N -j 2 --out build/draws/top_mut_sN_101

==== ========================== ============================
Seed All modules (bar 85%)      Control logic (bar 70%)
==== ========================== ============================
3    26 of 30                   15 of 20
4    23 of 30 (fails the bar)   17 of 20
5    27 of 30                   19 of 20
6    27 of 30                   17 of 20
==== ========================== ============================

Every mutant that these draws placed in the watermark, the release tracker or the
completion unit, with its verdict:

==== ===== ==================================================================== ================
Seed No.   Mutation                                                             Verdict
==== ===== ==================================================================== ================
3    13    completion: ``watermark[17]`` inverted                               hung (caught)
3    15    watermark: bit 19 of a segment's offset held at 0                    survived, no
                                                                                port can show it
3    16    tracker: a constant bit of ``seal_id == i`` inverted                 caught
3    92    tracker: reset of the generations inverted                           caught
3    100   tracker: ``free_id == i`` held at 0 (no filling state)               survived, no
                                                                                port can show it
3    103   tracker: ``ack_id == i`` held at 0                                   caught
4    12    watermark: ``a < b`` inverted in a quarter's minimum                 caught
4    15    tracker: free list reset value inverted                              caught
4    24    completion: bit 16 of the waiting completion's last held at 0        survived; new
                                                                                case
4    109   tracker: ``!ack_match`` inverted in the drop count                   caught
5    10    tracker: ``transfer_id == i`` held at 1                              caught
5    17    watermark: bit 8 of the edge inputs' second stage held at 1          hung (caught)
5    21    completion: ``shown_free`` inverted                                  caught
5    96    watermark: ``!behind`` held at 0                                     caught
5    103   watermark: the load condition of the watermark inverted              caught
6    9     watermark: bit 5 of the fourth stage's base held at 0                caught
6    13    tracker: ``ack_valid`` inverted                                      caught
6    23    completion: ``pending_valid`` held at 0 in the shown register        caught
6    99    tracker: a row's clock gate enabled by ``seal_id`` alone             survived, no
                                                                                port can show it
6    102   tracker: the transfer condition held at 1                            caught
==== ===== ==================================================================== ================

The waiting completion held a last number of at most 0x0FFFE in every run, so bit 16 of
it was never 1. ``test=backpressure`` now holds the host's completion ready low while 512
writes from base 0xEFF00 are acknowledged, so the waiting completion ends at 0xF00FF with
bits 16 to 19 set. The three survivors that no port can show are listed with their
reasons in the specification, section Verification; the reasons rest on reading the RTL.
The mutation check's own equivalence attempt did not run in these draws (its synthesis
was killed for memory beside the other runs).

The other survivors of these draws are outside those three units:

* seed 3: a wildcard bit of way 7 held at 0 (slice 1), the first stage of the core reset
  synchronizer never reset, the reset of ``in_valid_q`` (listed), two turn mutants of merge
  points 2 and 3, the reset of the core counters held off;
* seed 4: a write-way bit held at 1 and two SRAM chip-enable mutants (listed classes), an
  inverted clock at one output-FIFO entry's gate, a state constant of the AHB slave in
  its wait for the core's answer, the core reset synchronizer's bypass input held at 1,
  three turn mutants of merge points 0, 1 and 3;
* seed 5: an inverted clock at a slice's update gate, a bit of the unreleased list's
  write index in one entry's gate, the test-mode select of the reset synchronizer, a turn
  mutant of merge point 3;
* seed 6: a read-data constant of the AHB slave, ``!live[w]`` held at 0 in the placement's
  changed bits (listed class), a turn bit of merge point 3, an age that steps on from 2
  in slice 0.

The same check then ran with the testbench of ``d0d4044``, at the default seed that a
whole run draws, at seed 2 and at seeds 3, 4 and 6, each with its own ``--out``
(``build/draws/top_mut_N_102``), and the slice's at its default seed::

   signoff run signoff/wls_top.toml --only mutants [--seed N] -j 2 --out build/draws/top_mut_N_102

========== ============================ ================== ==========================================
Draw       All modules (bar 85%)        Control (bar 70%)  What changed
========== ============================ ================== ==========================================
top,       27 of 30                     20 of 20           control 107 (an age step that writes 0)
default                                                    caught by ``test=crossing``; 9 and 22,
                                                           proved equivalent and set aside in whole
                                                           run 8, count as survivors here (below)
top, 2     28 of 30                     20 of 20           27 and 98 caught by ``test=crossing``;
                                                           survivors 17 (``north_pop``, listed) and 22
                                                           (a head stage's reset, listed)
top, 4     26 of 30                     17 of 20           24 caught by ``test=backpressure``; the
                                                           SRAM chip-enable mutants 18 and 26 set
                                                           aside by rule; new draw 32 (below)
top, 3     26 of 30                     15 of 20           the same survivors as with the bench of
                                                           release 1.0.1
top, 6     27 of 30                     18 of 20           control 94 (an age of slice 0 that steps
                                                           on from 2, in a bucket that release
                                                           1.0.1 checked only for the other fault)
                                                           caught by ``test=crossing``
slice,     30 of 30                     18 of 20           as whole run 9
default
========== ============================ ================== ==========================================

In the top's default draw the check's own equivalence proof and its search for
differences that no output uses did not run (``yosys exited with -9``), because several
mutation checks shared the machine's memory. Mutant 9 (the reset value of the credit
counters) had been proved equivalent and mutant 22 (an SRAM's chip enable) set aside in
whole run 8 of the same draw, so the 27 of 30 here understates that draw; run 8 counted
29 of 30. The bars hold either way. The same happened in the draws at seeds 2, 3 and 4.

Seed 4's new draw 32 inverts bit 0 of the slice that the sequencer's hash picks, which
swaps the two slices of every column. It survives: every key still goes to one slice,
and the two slices of a column have the same depth and latency. By reading the
specification (Return chain and release) and the RTL, a port could show it only through the
merge point's turn order, which serves slice 2c before slice 2c + 1: with the swap, the
records of one column interleave differently on the way to the sealer, and so do the
segments they are packed into. The scoreboard accepts every interleaving of different
slices' records that keeps each slice's own in order, because the arrival of a record at a
merge point moves with the engine's timing, which the specification leaves free. No test
checks the turn order; the turn mutants of the merge points survive for the same reason.

The top's whole run 9 in the clean ``make signoff`` of release 1.0.2 (commit ``8996ffb``)
drew the default seed again with the machine's memory to itself: 29 of 30 (mutant 9
proved equivalent, 22 set aside by rule, survivor 19 the reset of a head stage's
register) and 20 of 20 in control logic, control mutant 107 caught. The slice's whole run
10 drew 30 of 30 and 18 of 20, as run 9.


Progress check of the protocol models
-------------------------------------

``make -C model progress`` runs the message model with rumur's liveness property (from
every reachable state, a state with every stamped write completed can be reached) and its
stuttering deadlock detection, at one slice and one epoch, with resets left out and the
SEAL_COUNT write allowed only before the engine is enabled. The link keeps every segment
that it took until it has sent a good acknowledgment for it. Result on two threads: no
error found, 1,151,112 states and 6,768,280 rules in 44 s. Two broken variants fail it:
variant 9, which sends no release strobe for the first record of a segment (deadlock,
1,186 states), and variant 10, which loses a segment when the link queue is full
(``liveness property "every stamped write completes" violated``, 1,352,008 states).

The first deadlock run found a fault in the model, not the RTL: the head report let the
dispatch floor go only for writes still on the unreleased list, so a write released before
its slice's head report kept the floor for ever. The RTL's floor lapses after eight cycles
(``FLOOR_CYCLES``), and the model now lets it go for every dispatched write of the slice.
The full safety model passes with that rule: no error in 11,985,672 states and
121,614,280 rules, 256 s on four threads. At two slices the liveness proof was not run:
the safety and deadlock search alone took 389 s there, over the models' five-minute
limit.

Bench time and CI
-----------------

The twelve runs of the bench at ``d0d4044``, built and run by ``tests/run_bench.sh`` on
one core while mutation checks used twelve others, passed with these wall times:

================== ====== ================== ======
Run                Time   Run                Time
================== ====== ================== ======
workload_spread    0.6 s  acks               1.0 s
hot                0.5 s  seal               4.2 s
index              2.2 s  backpressure       6.6 s
release            2.6 s  resets             1.3 s
crossing           50.4 s reset_transfer     1.3 s
latency            0.3 s  **total**          71.5 s
registers          0.6 s
================== ====== ================== ======

On an otherwise idle machine, the sign-off command's bench check on a clean clone of
commit ``11a7269`` (``signoff run signoff/wls_top.toml --only lock,design,bench -j 8``)
passed its 16 items and noted ``the runs took 58 s in all; over 40 s makes gatesim and
mutants slow``. Either figure is over the guide of 40 s, and the crossing run sets it. Its
length follows from the ages: two checks in each bucket need three steps of real
watermark progress, 3 x 2^18 sequence numbers at one a cycle, and the simulator runs the
engine at about 17,000 cycles a second. A sampling profile of the release 1.0.1 bench's
crossing run showed the slices' evaluation at the head of the list, each of the
testbench's functions under 2%. The scoreboard's
new search for records it cannot predict costs about 4 s of the crossing run, since it
builds its candidate lists for each of the run's 807,000 single-record segments too. The
bench of release 1.0.1 took 52 s in the top's whole run 8.

``make ci`` ran through ``.ci/run`` on a clean clone of commit ``8996ffb`` (the testbench of
``d0d4044``), with an empty HOME, ``build/`` linked to an empty folder and the machine
otherwise idle. It passed its 8 steps in 2,246 s (37.4 minutes), over its 20-minute aim::

   === ci-signoff-slice (1335 s)
   === ci-signoff-top (2246 s)
   === ci-slice-flow (22 s)
   === ci-early-slice (62 s)
   === ci-top-synth (23 s)
   === ci-early-top (55 s)
   === xcheck-slice (1 s)
   === scan-slice (4 s)

The top's function check sets the figure: its bench passed at 707 s (the bench's build and
one pass of its runs, which took 59 s), its coverage at 729 s, and its mutation check,
which repeats the runs for each of its 50 mutants, took the remaining 1,515 s. The
landing of the same commit passed in 2,145 s. The last figure before this testbench was
1,957 s, on the landing of commit ``0f2bcd3``.

Seed 5 with the new testbench
-----------------------------

The draw at seed 5 ran again with the testbench of release 1.0.2, on the machine alone
(``signoff run signoff/wls_top.toml --only mutants --seed 5 -j 8 --out
build/draws/top_mut_s5_102``, 1,376 s): 27 of 30 and 19 of 20 in control logic, as with
release 1.0.1's bench, with mutant 14 and control mutant 100 set aside by rule. The five
mutants that it places in the watermark, tracker and completion unit are caught as
before (10 by ``test=registers``, 17 hung, 21, 96 and 103 by ``test=latency``). Its
survivors are those listed above for seed 5: the inverted clock at a slice's update gate
(4), a bit of the unreleased list's write index in one entry's gate (6), the test-mode
select of the reset synchronizer (24) and a turn of merge point 3 (control 94).

Release
-------

Release 1.0.2 was made on commit ``8996ffb``, with this testbench unchanged since
``d0d4044`` (the release note). runs/signoff.csv is unchanged by it.

Not done
--------

* The turn mutants of the merge points, seed 4's draw 32, the AHB slave's wait-state and
  read-data constants, the inverted gate clocks and the reset-synchronizer mutants above
  were not answered with a test.
