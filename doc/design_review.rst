Design review
=============

Two reviews of the plan were made before design work. The first (rows R1 to R33) was an
independent review of the plan against the statement of work, from those two documents
alone. The second (rows S1 to S5) followed it. A third (rows W1 to W5) reviewed the
rewritten watermark of release 1.1, from the statement of work, the specification and the
new RTL, before the top was laid out again. Each finding below has its failing case, its
severity (H high, M medium, L low), the change made and the test or run that covers it. Bench runs are
named by their plusarg. The model runs are those of ``make model``, and a variant number
refers to a deliberately broken model of ``make -C model broken``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 4 30 31

   * - Id
     - Failing case
     - Sev.
     - Fix or reason for none
     - Covered by
   * - R1
     - Appends or overlapping non-nested ranges on one key fill every way, and the ninth
       write waits for an acknowledgment.
     - H
     - A write with no covered or free way merges into the lowest live way of its key.
     - ``test=hot``, slice model cover "merge into the hull".
   * - R2
     - A forced scrub slot every 1,024 cycles caps the hot rate at 499.0 per kcycle.
     - M
     - The scrubber is replaced by a two-bit age per bucket in flip-flops.
     - ``test=hot``, slice model property "lookup missed an earlier overlapping write",
       ``test=crossing`` (in every bucket, an age that must reach 2 and one that must stay
       there).
   * - R3
     - Slice taken from index bits 10:8 puts 256 consecutive granules on one slice.
     - M
     - Slice from index bits 2:0, bucket from bits 10:3.
     - ``test=workload_spread`` (sequential stream).
   * - R4
     - A dequeue strobe that crosses the spine twice limits a slice to 333 records per kcycle.
     - H
     - Records are pushed on three credits into a return buffer per slice (see S5).
     - ``test=hot``, slice model rate check.
   * - R5
     - With all segments open, a record taken by the return but in no segment is covered by
       no input of the watermark.
     - H
     - The head is released only once the record is counted in an open segment's lowest.
     - Messages model property "every unacknowledged write covered" (fails on variant 8),
       ``test=acks``.
   * - R6
     - The newest-hit select in WR had no copy of a forwarded row.
     - H
     - Hit flags and sequence numbers are registered at the end of UP.
     - Slice model properties on the reported dependency, ``test=hot``.
   * - R7
     - The newest-hit select ranked hits against a watermark that had moved.
     - M
     - Hits are ranked by distance below the operation's own sequence number.
     - Slice model property "dependency not below the operation's own sequence number".
   * - R8
     - A stalled operation is overtaken by the next, already read.
     - H
     - No stall remains: a full bucket of other tags takes a wildcard (S4).
     - Slice model cover "full bucket of other tags becomes a wildcard".
   * - R9
     - An idle engine never completes its last write.
     - H
     - Heads carry a valid bit, and the floor is the next sequence number when nothing is pending.
     - Messages model progress check at one slice and one epoch (``make -C model progress``:
       every stamped write completes and no state deadlocks; fails on variants 9 and 10),
       ``test=latency``.
   * - R10
     - The dispatch floor let go before the head report reached the tracker.
     - H
     - The floor covers a write until its slice's head report reaches the tracker.
     - Messages model property "every unacknowledged write covered" (fails on variant 7).
   * - R11
     - Segment lowest and highest break across the 20-bit wrap.
     - H
     - Both are kept relative to the watermark.
     - ``test=registers``, messages model with sequence numbers modulo 4.
   * - R12
     - A malformed descriptor left U holding another bucket's row.
     - M
     - A malformed descriptor takes its slot with no SRAM access and leaves U alone.
     - Slice model (malformed input in every cycle), ``test=seal``.
   * - R13
     - Dependencies were visible only inside the CRC.
     - M
     - The segment descriptor carries a dependency bound.
     - ``test=latency`` (seal count 1).
   * - R14
     - The completion ready path crossed the die, and the latency table was one cycle high.
     - L
     - The completion unit sits at the west edge, and the table was corrected.
     - Top timing, ``test=latency``.
   * - R15
     - A pre-reset acknowledgment releases a post-reset segment.
     - H
     - Segments and acknowledgments carry a reset epoch (see S2).
     - Messages model assertion "acknowledgment from before the core reset taken" (fails on
       variants 2 and 3), ``test=resets``.
   * - R16
     - A negative acknowledgment had no outcome.
     - H
     - It is counted and the segment stays open until a good one.
     - Messages model cover "negative acknowledgment kept open", ``test=acks``.
   * - R17
     - An acknowledgment for a filling or unsent segment, a duplicate, or a wrapped generation
       releases the wrong segment.
     - M
     - Entry states free, filling and sent, a first-in first-out free list, and a check that
       sees the previous cycle's release.
     - Messages model (fails on variant 5), ``test=acks``.
   * - R18
     - Merged completions alias after 2^20, and the shown completion changed while valid.
     - H
     - The window runs from the oldest undelivered number, and the shown completion is held.
     - Messages model property "completions cover only acknowledged writes, in order",
       ``test=backpressure``.
   * - R19
     - A reset of one side breaks the register handshake.
     - M
     - Four-phase handshake, held data without reset, ERROR on the other side's reset.
     - ``test=resets`` and ``test=reset_transfer``.
   * - R20
     - Ports take a transfer in the cycle reset asserts.
     - M
     - The internal reset asserts asynchronously on ready and valid outputs.
     - ``test=resets``.
   * - R21
     - The sequence base had no defined moment.
     - M
     - It is taken only when idle, else ERROR (see S3).
     - Messages model (fails on variant 4), slice model (fails on variant 2),
       ``test=registers``.
   * - R22
     - An equality compare never fires after the threshold is lowered, and a timeout that can be
       off deadlocks.
     - M
     - Greater-or-equal compares, legal ranges, no off value.
     - Messages model (threshold written in every state), ``test=registers``.
   * - R23
     - Synchronous reset behind a gated clock does not happen, and an idle gated slice stops aging.
     - M
     - Every gate is forced on in reset, and the ages are on an ungated branch.
     - ``test=resets`` (random start state).
   * - R24
     - The slice outline was narrower than its contents.
     - M
     - The width is derived from SRAMs, columns and halos.
     - Floorplan check script.
   * - R25
     - The M6 width table and blocked tracks leave only minimum-width M6 stripes in the slice.
     - L
     - The slice's M6 stripes are minimum width on free tracks.
     - Slice IR check, layout audit.
   * - R26
     - The spread rate falls as acknowledgments slow.
     - L
     - Rates are claimed for acknowledgments within 1,000 cycles.
     - ``test=workload_spread``.
   * - R27
     - The top's IR share fails with the planned bumps and SRAM power.
     - H
     - Each SRAM is taken as 5 mW, bumps on a 50 um grid per rail, given as pad points.
     - Top IR check in sign-off.
   * - R28
     - The spine cannot carry eight record buses.
     - H
     - The merge and the head minimum are chained along the spine.
     - Top global routing with no overflow.
   * - R29
     - The flip-flop overhead was too small for a 25% slice port share.
     - M
     - Budgets re-derived, LVT port registers, a 30/70 split.
     - Slice, top and flat timing.
   * - R30
     - The 100 ps hierarchy skew cannot be spent at the slice boundary, and nothing measured it.
     - M
     - Top tree aligned to the slice within 20 ps at FF, skew reported by the flat-timing script.
     - The clock tree stage balances a slice clock feed against the top's registers at FF and
       SS, and the flat-timing script fails an offset over 20 ps at either corner. On the
       final top every slice is within 3.2 ps, and the skew is 21.4 ps at SS and 23.9 ps at FF.
   * - R31
     - The slice utilization definition differs from sign-off's figure.
     - L
     - The definition stays in the plan, and the project's floorplan check script measures it.
     - Floorplan check script.
   * - R32
     - A synthesized count of 25,000 places well above it.
     - L
     - WAYS is chosen on the estimated placed count.
     - Trial placement count.
   * - R33
     - 132 south pins do not fit a 10 um channel mouth on one layer, and channel rows get no taps.
     - L
     - M5 and M7 at the mouth, and only buffers with scripted taps in channels.
     - Floorplan check script, sign-off placement.
   * - S1
     - At a seal count of 4 with two slices interleaved, two segments' dependency bounds
       each name a write held in the other, so the replica can apply neither.
     - H
     - The link waits only for earlier-sent segments whose lowest is at or below the bound,
       and slice order is kept through the return chain.
     - Messages model assertion "record packed ahead of an earlier write of its slice"
       (fails on variant 1).
   * - S2
     - A hardware-stepped epoch cleared by an AHB reset repeats an epoch that old
       acknowledgments still carry.
     - H
     - The epoch is a core register written by software after every core reset, and an AHB
       reset leaves it alone.
     - Messages model (fails on variants 2 and 3), ``test=resets``.
   * - S3
     - A sequence base written while writes are outstanding completes unstamped numbers.
     - M
     - SEQ_BASE is taken only when idle, and it reloads every copy of the watermark.
     - Messages model (fails on variant 4), slice model (fails on variant 2),
       ``test=registers`` (base while busy and with a completion waiting).
   * - S4
     - Nine granules that fold to one bucket, written in rotation, stall every write after
       the eighth for a link round trip and block every slice at the dispatch.
     - H
     - Way 0 becomes a wildcard that matches every key, so there is no stall.
     - Slice model cover "full bucket of other tags becomes a wildcard", ``test=hot``
       (eleven tags in one bucket at 500 per kcycle), ``test=index``.
   * - S5
     - With two registers each way on the spine, a credit that waits for the sealer's count
       makes a nine-cycle loop, 333 records per kcycle on one hot bucket.
     - M
     - The return buffer returns its credit locally, and the release is a separate strobe.
     - Slice model rate check (fails on variant 1), ``test=hot``, ``test=release``,
       ``test=backpressure`` (the descriptors accepted for each slice behind a stalled
       link, which count every credit and buffer on the way).
   * - W1
     - The window of the watermark's inputs, first asserted inside the RTL, was judged
       from a random start before the reset reached the unit: ``test=index`` and
       ``test=resets`` (both from a random start) stopped at time 0 with "filling segment
       b4c92 outside the window of bbbfb".
     - H
     - The check left the RTL for a checker bound into the unit, which judges the inputs
       only once a reset has acted.
     - ``make watermark-window`` (the twelve runs pass, farthest input 0x082C0 above the
       watermark), ``make watermark-window-broken`` (a window of 256 stops two runs), the
       sign-off bench check (16 of 16).
   * - W2
     - An acknowledgment offered in the cycle in which its segment is transferred on the
       link is taken as good by the tracker, which checks it a cycle later, when the
       segment is sent. The interface description said it was dropped as early.
     - M
     - The RTL stays as signed off. The interface description now gives the RTL's
       outcome, and an acknowledgment one cycle earlier is dropped as early.
     - ``make tracker-ack`` (the tracker alone: acknowledgments one cycle before, in and
       after the transfer cycle, and a negative one in it).
   * - W3
     - The specification derived the window's lower edge from every input being an
       unacknowledged number. With SEAL_COUNT at 1 and an acknowledgment in the transfer
       cycle, the segment is freed two cycles after its transfer and the slice's new head
       reaches the tracker five cycles later, so the head reports an acknowledged number
       for five cycles.
     - L
     - The argument is restated: every snapshot in that time still holds that number, so
       the watermark cannot pass it. The window holds.
     - ``make watermark-window``.
   * - W4
     - The specification called the ordering exact for values pairwise within 2^19 of
       each other. 0x00000, 0x60000 and 0xC0000 are, and they order in a circle.
     - L
     - Restated as values in one interval shorter than 2^19.
     - None needed; the inputs lie within 2^17.
   * - W5
     - The size of the top, the repair buffers and the mutant list in Verification still
       described the frozen watermark, whose offsets are gone.
     - L
     - Updated from the new layout's ``make top-units`` and the new mutation draws.
     - ``make top-units``, the draws in ``runs/watermark_1.1.rst``.

The third review also worked these cases through the new and the frozen unit, cycle by
cycle, and found them equal: the 2^20 wrap (watermark 0xFFF80, segments 0xFFFF0 and
0x00010, head 0xFFFA0), an empty table with the head and the floor and with the floor
alone, a base load with five snapshots in flight, ties between segments, the filling
segment and the head, and the first five cycles after reset, in which the stage valid bits
hold the watermark at 0. A step of the minimum above 2^18 cannot happen, since the floor
lies at most 2^16 above the watermark. Outside the window the two units differ: with the
watermark at 0x50000, the floor at 0x50010 and a segment at 0xD0020, the new unit holds and
the frozen one moves to 0x50010. The window checker stops such a run. An input that the
watermark has just passed makes the new unit wait a cycle where the frozen one advances;
by W3 it cannot happen. The review measured the unit's worst path on the laid-out top at
+52.8 ps at SS, in the second stage, which has the tree's two-level compare.
