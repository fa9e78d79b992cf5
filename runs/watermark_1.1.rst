Watermark rewrite, release 1.1
==============================

The specification's size of the top by unit showed the release tracker's watermark at 8.3
synthesized cells a flip-flop, against 4.3 in the head stages, which take the same kind of
minimum. The frozen unit took each of its 35 inputs as an offset from a registered copy of
the watermark and added the copy back to the least offset. Release 1.1 orders the inputs
by the sign of their 20-bit difference instead, with a valid bit through the segment
table's side of the tree (commit ``1e25624``). The five stages, the watermark register and
the six-cycle delay stay. No other RTL file, constraint, floorplan or layout setting
changed, and the testbench is the locked one of release 1.0.2.

Equal to the frozen unit
------------------------

The registers of the two units do not correspond (the copies and the offsets are gone),
so the equivalence checker cannot pair them. ``make watermark-compare`` runs both units
side by side, the frozen one as committed at release 1.0.2 with its module renamed
(``tests/watermark/frozen.sh``), and stops at the first cycle in which the watermarks
differ. The inputs are random inside the specification's window, every valid input less
than 2^17 above the watermark, and are driven from the current watermark in each cycle.
Both units have the same delay, so they are compared in the same cycle::

   watermark: PASS seed 1, 318621 cycles with equal watermarks, advance of 1679102876 by progress with 2209 wraps of 2^20
   watermark: PASS seed 2, 318725 cycles with equal watermarks, advance of 1648748480 by progress with 2164 wraps of 2^20
   watermark: PASS seed 3, 318070 cycles with equal watermarks, advance of 1631338605 by progress with 2155 wraps of 2^20

Seed 1 counted 8,457 cycles with inputs on both sides of the 2^20 wrap, 53,177 with the
floor alone and 48,443 with only the head and the floor, 99,243 in which two or more
inputs held the least value, 3,164 base loads (1,583 with the pipeline full, 999 back to
back) and 603 resets of 2 to 20 cycles. ``make watermark-compare-broken`` runs the same
bench on a copy whose first stage drops the valid bit of the odd entry of each pair; it
stops at cycle 14 (``wls_watermark 00011, wls_watermark_frozen 00007``).

The first run of the comparison used resets of 1 to 20 cycles and failed at seed 2 after a
one-cycle reset: the frozen unit's copies of the watermark have no reset and kept
0x19BF7, so it read the floor at 0 as a large offset and moved to a segment at 0x1FFFF.
The new unit stayed at 0. The tracker's reset lasts at least two cycles (sixteen at the
minimum length of the core reset), so the bench now draws resets of 2 to 20 cycles, and
no port of the engine can show the difference.

The window
----------

The ordering is exact only inside the window, so ``make watermark-window`` binds a
checker into the unit and runs the twelve runs of the locked testbench with it. The
checker judges every valid input in every cycle once a reset has acted, outside the cycle
of a base load. No input left the window. The farthest input above the watermark in each
run:

===================== ========= ========= ===================== ========= =========
Run                   Cycles    Farthest  Run                   Cycles    Farthest
===================== ========= ========= ===================== ========= =========
workload_spread       9,853     0x00050   registers             6,548     0x0002C
hot                   7,996     0x000EB   acks                  13,158    0x000B7
index                 35,577    0x082C0   seal                  78,468    0x00028
release               50,586    0x00070   backpressure          96,156    0x000EF
crossing              809,209   0x01001   resets                19,629    0x000C6
latency               3,086     0x00001   reset_transfer        17,754    0x00027
===================== ========= ========= ===================== ========= =========

With the window narrowed to 256 (``make watermark-window-broken``), ``test=index`` and
``test=crossing`` stop (``window: floor 00100 lies 00100 above the watermark 00000,
outside the window of 00100``).

The window was first asserted inside the RTL. The sign-off command's bench check then
failed ``test=index`` and ``test=resets``, the two runs from a random start, at time 0:
the assertion judged the random state before the reset had reached the unit. The check
moved out of the RTL into the bound checker, which needs a register of its own to know
that a reset has acted.

Review
------

The rewrite was reviewed from the statement of work, the specification and the new RTL
(rows W1 to W5 of the design review). W1 was the assertion above. W2 found that the
interface description gave the wrong outcome for an acknowledgment in the cycle of its
segment's transfer, which the tracker takes as good; the description now gives the RTL's
outcome, and ``make tracker-ack`` tests the tracker alone through acknowledgments one
cycle before, in and after the transfer cycle, and fails on a copy that drops the one in
the transfer cycle. W3 to W5 corrected the specification's text.

The locked testbench
--------------------

``signoff run signoff/wls_top.toml --only lock,design,bench`` on commit ``1e25624``'s RTL
passed its 16 items, with the runs at 63 s together::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 600 s
   figures: bench_spread_desc_per_kcycle=1000 bench_hot_desc_per_kcycle=500 bench_result_latency_cycles=13

Mutation draws
--------------

The top's mutation check ran on the RTL of commit ``1e25624``, at the default seed and at seeds 3 to 6, each with its own ``--out``::

   signoff run signoff/wls_top.toml --only mutants [--seed N] -j 3 --out build/draws/top_mut_N_110

The default draw ran with ``-j 8``. The draws were started one after another so that no
two of them prepared their proofs at once. They shared the machine with the top's checks
on the working tree and with the first part of the clean ``make signoff``, and the memory
in use peaked at 40 of 47 GB. Each draw's own equivalence step ran, and none was cut short
for memory: the reports carry no note of it, and the default draw and those at seeds 3, 4
and 6 each proved at least one mutant equivalent.

========== ======================= ======================= ====================================
Draw       All modules (bar 85%)   Control (bar 70%)       Survivors
========== ======================= ======================= ====================================
default    29 of 30                20 of 20                19, the reset of a head stage's
                                                           register (listed in the
                                                           specification)
seed 3     26 of 30                15 of 20                see below
seed 4     26 of 30                16 of 20                see below
seed 5     27 of 30                17 of 20                see below
seed 6     **25 of 30, under the   16 of 20                see below
           bar**
========== ======================= ======================= ====================================

Every mutant that the draws placed in the new watermark was caught:

========== ===== ======================================================================= ==============
Draw       No.   Mutation                                                                Verdict
========== ===== ======================================================================= ==============
default    10    bit 19 of a quarter's value held at 0 in the sign compare               caught, acks
seed 3     1     ``filling_first_valid`` held at 1                                       caught, latency
seed 4     12    bit 4 of the fourth stage's edge value held at 0 in the low compare     caught, latency
seed 5     13    ``pair_valid[0]`` held at 0 in ``!a_valid``                             caught, hot
seed 5     107   the watermark's load condition inverted                                 caught, latency
seed 5     109   ``a[19] ^ b[19]`` held at 0 in the sign compare                         caught, registers
seed 6     7     ``!a_valid || older(b, a)`` inverted                                    caught, registers
========== ===== ======================================================================= ==============

The survivors lie outside the watermark, in kinds that earlier draws met
(``runs/testbench_1.0.2.rst``):

* seed 3: a bit of the north head's reset mux in a head stage (a late head only delays the
  watermark), a wildcard bit of way 7, the clock of an unreleased-list entry's gate held at
  0, the first stage of the core reset synchronizer never reset, bit 4 of an
  unreleased list's read index, ``free_id == i`` held at 0 in the tracker (listed), two
  turn mutants of merge points 2 and 3, the reset of the core counters held off;
* seed 4: a write-way bit held at 1 and an SRAM chip enable (listed kinds), an inverted
  clock at an output-FIFO entry's gate, the core reset synchronizer's bypass input held at
  1, an unreleased-list entry's gate enable, three turn mutants of merge points 0, 1 and 3;
* seed 5: an inverted clock at a slice's update gate, an unreleased-list write index bit
  and two unreleased-list gate enables, the test-mode select of the reset synchronizer, a
  turn mutant of merge point 3;
* seed 6: a read-data constant of the AHB slave in its error state, ``!live[w]`` held at
  0 in the placement's changed bits (listed kind), the push term of an unreleased-list
  entry's gate inverted, an unreleased-list entry's gate enable held at 0, a turn bit of
  merge point 3, two unreleased-list gate enables, a tracker row's gate enabled by
  ``seal`` alone (listed), a turn mutant of merge point 2.

Seed 6 misses the 85% bar for all modules, with 25 of 30. None of its five survivors in
that draw is in the watermark, and the testbench is locked, so none gets a test in this
release. Two of them are entries of a slice's unreleased list that load at the wrong
time: the head that such an entry reports is the only cover of its record only between
the dispatch floor's lapse and the record's count at the sealer, a window that the bench
rarely makes decisive. The sign-off's own draw, at the default seed, passes both bars.

Layout of the top
-----------------

The top was synthesized and laid out again from commit ``1e25624`` with the same
floorplan, scripts and thread counts; only the synthesized netlist differed. The slice was
not touched: its final DEF and GDS in the clean rebuild have release 1.0.2's checksums
(``04787966``, ``668dac62``), and the top was built with the committed slice views. The
rebuild in the clean ``make signoff`` gave the same top DEF (md5 ``3f1fa4a2``) and GDS
(``75c00d01``) as the working tree. The router ended with no marker, and the top's flow
reported +41.8 ps of setup at SS and +7.8 ps of hold at FF in its last stage (+35.9 and
+5.8 for release 1.0.2).

Before is release 1.0.2 (top run 9 and the own checks of its clean ``make signoff``,
``make top-units`` on its layout); after is release 1.1 (top run 10 and the own checks of
the clean ``make signoff`` of commit ``1f98456``, ``make top-units`` on the same layout):

=========================================== ================ ================ ===========
Figure                                      Release 1.0.2    Release 1.1      Change
=========================================== ================ ================ ===========
top, synthesized cells (size check)         33,927           31,831           -2,096
top, flip-flops                             8,801            8,665            -136
top, placed cells without taps and fill     44,381           39,941           -4,440
watermark, synthesized cells (modules kept) 6,331            3,710            -2,621
watermark, flip-flops                       765              629              -136
watermark, placed cells                     6,762            3,944            -2,818
top, standard-cell area                     6,888.7 um2      6,241.9 um2      -9.4%
top, wire length                            484,147 um       446,142 um       -7.9%
top, own power at TT (bench workload)       14.88 mW         13.81 mW         -7.2%
top with the slices, power at TT            199.7 mW         198.7 mW
top, setup slack at SS                      +46.3 ps         +26.9 ps
top, hold slack at FF                       +9.4 ps          +8.6 ps
flat hierarchy, setup at SS / hold at FF    +21.9 / +9.0 ps  +21.9 / +8.6 ps
skew through the hierarchy, SS / FF         21.4 / 23.9 ps   30.6 / 25.1 ps
largest slice offset from the top, SS / FF  3.2 / 2.2 ps     4.2 / 3.6 ps
core clock insertion at the top, SS / FF    460.5 / 261.4 ps 403.3 / 248.9 ps
top static IR drop, VDD / VSS (sign-off)    1.80 / 1.94%     1.80 / 1.94%
top static IR drop, VDD / VSS (own)         0.80 / 0.89%     0.65 / 0.67%
=========================================== ================ ================ ===========

The saving in the watermark is 87% of the 3,000 synthesized cells that the specification
estimated from the head stages' rate (94% placed). The estimate took the head stages'
4.3 cells a flip-flop; the new unit needs 5.9, with about the same number of compares per
flip-flop (34 for 629 here, 3 for 63 in a head stage), so each compare costs more cells.
Its second stage holds two levels of compares in one cycle and is built for speed, the
likely reason; the cause was not traced further. The flat count of the top
fell by 2,096 only, because the other units' counts move by a few hundred cells from one
synthesis run to the next. The placed top fell by more than the watermark, since the
layout added 1,805 fewer buffers outside the watermark (in the whole top, repair buffers
fell from 4,135 to 2,513, hold buffers from 4,616 to 4,330 and tree buffers from 1,210 to
842).

The top's worst setup path moved from +46.3 to +26.9 ps. It is a port path, from
``link_seg_ready`` with its 55% share of the period into the enable of the sealer's head
clock gate, and it moved with the placement, not with the watermark::

   0.5187    0.9549 v input external delay
   0.0169    0.9718 v link_seg_ready (in)
   ...
             1.0839 v u_seal_track.u_sealer.u_head_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
             1.1108   data required time
             0.0269   slack (MET)

The smaller tree (842 tree buffers against 1,210) brought the core clock to the top's
registers 57 ps earlier at SS, and the slice feed followed it, within 4.2 ps of the top's
registers. The skew through the hierarchy rose to 30.6 ps at SS, inside the 100 ps limit.
The sign-off drop is set by the slices' current (the worst points lie in slices 4 and 0),
so the top's smaller power changes only the own analysis, which spreads the top's own
power over its cells. Top run 10 renewed ``power_mw`` in ``runs/signoff.csv`` from 199.745
to 198.674 mW; the other figures of the top had been renewed by the working tree's checks
(commit ``1f98456``) and were written unchanged.

.. image:: ../doc/images/wls_top_routed.png
   :width: 600

What was not checked
--------------------

* The new and frozen watermarks were compared over random inputs inside the window, not
  proved equal; the equivalence checker cannot pair their registers.
* The window rests on the specification's argument and on the twelve runs of the
  testbench; no formal proof covers it.
* The draw at seed 6 is under the bar, and its survivors have no test while the testbench
  is locked.
