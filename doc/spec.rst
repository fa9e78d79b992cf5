Dormagen-WLS specification
==========================

The write-log shipping engine sits between the host-write front end and the replication
link of a synchronous-replication storage controller. For every host write it stamps a
sequence number, finds the newest earlier write that overlaps it, packs that result into a
log segment for the link, and completes writes to the host in sequence order once the
link has acknowledged them. It is built on ASAP7 at 1.06 GHz as a top level, ``wls_top``,
holding eight copies of one hardened partition, the index slice ``wls_slice``.

Ports, formats and registers are given in the interface description. This document
explains how the engine works, and derives its sizes, budgets and margins.

Operation
---------

A descriptor enters at the west end, where the sequencer stamps it. The dispatch sends it
along the spine to one of eight slices, chosen by a hash of its granule. The slice looks
up the bucket that the hash selects, reports the newest older write that overlaps the new
block range, and records the new write in the bucket. The result (a record) goes back onto
the spine, where the return chain merges the eight slices' records into one stream for the
sealer at the east end. The sealer packs records into segments and sends each segment
descriptor to the link. The release tracker holds the open segments, takes the link's
acknowledgments and computes the watermark, the lowest sequence number not yet
acknowledged. The watermark drives completions to the host and frees index entries in the
slices.

=================== =========== ====================================================
Unit                Place       Function
=================== =========== ====================================================
sequencer           west end    accepts one descriptor a cycle, stamps the sequence
                                number, computes slice and bucket, marks malformed
                                descriptors
dispatch            west end    sends each descriptor to its slice on credits, keeps
                                the dispatch floor
index slice (x8)    partition   input queue, lookup and update, bucket ages, output
                                on credits, head report
return chain        spine       a return buffer per slice and one merge point per
                                column, into the sealer at one record a cycle
head chain          spine       minimum of the slice heads, column by column
sealer              east end    CRC-32, seal on count or timeout, segment queue
release tracker     east end    segment table, acknowledgments, watermark
completion unit     west end    range completions to the host
register block      centre      AHB-Lite slave on ``ahb_clk``, core registers and
                                counters behind a request and acknowledge
=================== =========== ====================================================

Hash and index entries
----------------------

The key is ``{volume, granule}`` (40 bits). It is folded into an 11-bit index::

  index = key[10:0] ^ key[21:11] ^ key[32:22] ^ key[39:33]

The low three bits of the index select the slice and the high eight the bucket, so
consecutive granules rotate over the eight slices. The tag is ``key[39:11]`` (29 bits).
Tag and index together give the key back, so a tag match within a bucket is exact.

An index entry is 64 bits: valid (bit 63), tag (62:34), first block (33:27), last block
(26:20) and sequence number (19:0). A bucket row holds eight ways, way *w* at bits
64w+63 to 64w, striped over four 256 x 128 SRAMs. SRAM *k* holds ways 2k and 2k+1.

A **wildcard** entry is valid with its first block above its last block (written as first
127, last 0, tag 0). It matches every tag and every block, so any later write to the
bucket takes it as a dependency. A malformed descriptor never creates an entry, so a valid
entry with first above last is always a wildcard.

A dependency *d* on a record means that the replica must apply the write only after every
earlier write up to *d* that overlaps it. A dependency newer than the exact one is still
safe, so the index may merge entries conservatively.

Index slice
-----------

Pipeline
~~~~~~~~

Each slice runs one lookup and update in a two-cycle slot. The SRAMs are single-port, so
reads are issued on even cycles and writes on odd cycles of a free-running slot toggle.

======= ======= ==========================================================================
Stage   Cycle   Work
======= ======= ==========================================================================
Q               eight-entry input queue behind the registered input port
RD      r       read of the bucket row issued from the queue head
RR      r+1     row captured into the row register R, from the SRAM or from U;
                per-way flags (live, wildcard, hit, covered, mergeable) computed
UP      r+2     way choice, updated row built into U, pairwise newest-hit winners
                registered
WR      r+3     U written to the SRAMs whose ways changed; newest hit selected from
                the registered pair winners
OUT     r+4     record into the output FIFO
======= ======= ==========================================================================

An operation is issued only when the output FIFO (four entries) has room for it, counting
the operations already in flight, and when the list of unreleased sequence numbers has
room (below). Once issued, an operation never stalls. The queue frees its entry at issue
and returns the input credit then.

The next operation reads its row at r+2, before U is written at r+3. U is already
registered at the end of r+2, so when the next operation's bucket equals the bucket of the
operation in the slot just before it, R captures U instead of the SRAM word at r+3. That
forwarding is the loop of the plan, but it spans two cycles: U, a 2:1 row multiplexer and
the way compares into R and the flag registers, then the way choice and the row
multiplexer back into U. An operation two slots later reads the SRAM after the write and
needs no forwarding; so does one behind a malformed descriptor, which builds no U.

Liveness and lookup
~~~~~~~~~~~~~~~~~~~

A way is **live** when it is valid, its bucket's age is below 2, and bit 19 of its
sequence number minus the watermark is 0. The liveness is computed in RR, against the
watermark of that cycle, and a step of the ages that happens in that same cycle already
counts (the age register shows it only one cycle later). A liveness bit that is one cycle
old can only keep an entry that has just been acknowledged, which is safe. Every way that
is not live is written back invalid, whether or not it was valid, so a bucket never keeps
an unwritten word.

A way **hits** when it is live and it is a wildcard or its tag matches and its range
overlaps the new one (entry first at most new last, and new first at most entry last).
The result is the hit nearest below the operation's own sequence number, that is the
smallest ``(own - entry) mod 2^20``. The select is split: UP registers the winner of each
pair of ways, and WR picks among the four pair winners, off the loop. When there is no hit
the dependency field is 0.

Placement
~~~~~~~~~

The new entry (valid, tag, range, own sequence number) takes, in order of preference:

1. the lowest way whose live, same-tag range that is not a wildcard lies inside the new
   range (dropping it loses nothing, because any later write that overlaps it also
   overlaps the new entry);
2. else the lowest way that is not live;
3. else the lowest live way of the same tag or a wildcard: a same-tag entry becomes the
   hull of both ranges with the new sequence number, and a wildcard stays a wildcard
   with the new sequence number;
4. else (every way live, all of other tags) way 0 becomes a wildcard with the new
   sequence number.

Other ways with a live, same-tag range that is not a wildcard and lies inside the new
range, and every way that is not live, are written back invalid. The rest are unchanged.
Rule 4 replaces the stall of the original plan. With it a bucket never stalls, so the
rate on one hot bucket does not depend on the number of ways or on how quickly the link
acknowledges. For example, nine
granules that fold to one bucket (volume 0, granules 2049k for k = 1 to 9, since
``key[10:0]`` and ``key[21:11]`` are both *k*) written in rotation turn way 0 into a
wildcard at the ninth write, and every later write merges into it.

A malformed descriptor takes its slot in order without any SRAM access, leaves U, the
forwarding state and the ages alone, and returns a record without a dependency.

Bucket ages
~~~~~~~~~~~

Stale entries are handled by a two-bit age per bucket (256 buckets, 512 flip-flops per
slice) instead of a scrubber, so no SRAM slot is ever taken from traffic. Every age steps
up, saturating at 2, each time the watermark crosses a multiple of 2^18. A write of the
bucket sets its age to 0, or to 1 when the watermark crossed a multiple between the cycle
whose watermark gave the liveness and the write. Reset and a sequence-base write set every
age to 2, so the SRAMs need no clearing sweep. The ages are clocked from an ungated
branch, so an idle slice keeps ageing.

The sequencer accepts a descriptor that will take sequence number *s* only while *s*
minus the oldest sequence number not yet completed to the host, as it stood two cycles
earlier, is below 2^16. The oldest value never decreases, so at most 2^16 numbers are ever
outstanding; ``host_desc_ready`` can rise at the second edge after the one that takes the
completion. Every entry therefore lies less than 2^16 above the watermark at the moment
its bucket is written. After two crossings the watermark has
moved at least 2^18 further, so at age 2 every entry of the bucket is below it. With at
most one crossing it has moved less than 2^19, so bit 19 of the difference still tells
live from dead entries correctly.

Output and head
~~~~~~~~~~~~~~~

Records leave in operation order. The slice holds three return credits and sends a record
(a one-cycle ``out_valid``) only with a credit.

The slice keeps a list of 32 unreleased sequence numbers. An entry is added when a
descriptor arrives and removed by ``out_release``. The head report is the oldest entry,
with a valid bit. An operation is issued only when the list holds fewer than 24 entries
beyond those still in the queue, so the eight input credits can never overflow it.

Return chain and release
------------------------

Column *c* (0 to 3, west to east) holds slice 2c below the spine and slice 2c+1 above it.
Each slice has a three-entry return buffer at its column, filled by ``out_valid``. When a
record leaves the buffer into the chain, the buffer returns the credit to its slice at
once. Merge point *c* chooses one record per cycle among its through FIFO (records from
the columns west of it) and its two return buffers, and writes it into the next merge
point's through FIFO, or after column 3 into the sealer's input FIFO. Every FIFO is three
deep, with credits back to the merge point that feeds it.

Merge point *c* grants in a repeating order of 2c + 2 turns: 2c turns for the through
FIFO, then one for slice 2c and one for slice 2c + 1. A turn whose source is empty passes
to the next source in that order that has a record. Under full load every slice so gets
one eighth of the sealer's cycles. Records of one slice stay in order.

The sealer counts a record into the filling segment's lowest in the cycle it takes it,
and then sends a release strobe to the record's slice along the spine. The slice removes
the record from its unreleased list, which moves its head on. The release is the only
strobe that waits for the sealer; the return credit is local, so a slice at the far end of
the chain keeps its rate.

Sealer and segments
-------------------

The sealer takes one record per cycle. Only one segment fills at a time. The first record
of a segment takes the segment id at the head of the free list. Each record updates the
count, the lowest and highest sequence number, the dependency bound (the newest
dependency among the records) and the CRC-32. A segment is sealed when its count is at
least SEAL_COUNT, or when the cycles since its first record (1 in the cycle after the
first record is taken) are at least SEAL_TIMEOUT.
Both compares are made in every cycle, and the timeout has no off value, so a filling
segment always seals. The descriptor then goes to a two-entry queue for the link.

The sealer stops taking records when it needs a new segment and none of the 32 is free,
or when the filling segment has reached its count and the link queue is full. Its input FIFO then fills, the
return chain stops, the slices' output ports and queues fill, and the host sees
``host_desc_ready`` fall.

The sealer's fixed delay is D = 3: a record written into the sealer input FIFO at the
edge that ends cycle T, which seals its segment at a count of 1 with the link queue empty,
gives ``link_seg_valid`` high in cycle T + 3.

The link applies a segment after every segment sent before it whose lowest sequence number
is at or below the new segment's dependency bound, and applies the records of a segment
in packed order. Every true dependency of a record is an earlier write to the same bucket,
hence the same slice, and the return chain keeps a slice's records in order. The
dependency is therefore in the same segment ahead of the record, or in a segment sealed
and sent earlier, so the link's rule never waits for a later segment. (Waiting for every
segment that holds any sequence number up to the bound would deadlock: at a seal count
of 4, with records of two slices interleaved, two segments can each hold a write that the
other's bound names.)

Release tracker
---------------

The tracker holds 32 segments, each free, filling, queued (sealed and waiting in the
link queue) or sent, with an 8-bit generation and its lowest sequence number, and a
first-in first-out free list of ids (0 to 31 after reset). A segment becomes sent when
its descriptor is transferred on the link. An acknowledgment is taken only for a sent
segment whose generation and epoch match. A good one frees the segment, steps its
generation and puts its id at the tail of the free list. A negative one is counted and
leaves the segment sent. Any other acknowledgment is dropped and counted, which covers
early ones (the segment is filling or waiting), duplicates, stale ones (an old
generation) and those from before a core reset (another epoch). The table is updated in
one cycle, so an acknowledgment in the next cycle already sees the change.

The epoch in use is a core register written by software. It is not changed by hardware
and not touched by a fabric reset, and after each core reset the engine stays disabled
until it is written. Software chooses a value that no acknowledgment still in the link
can carry. A hardware epoch stepped at each core reset would not be enough: a reset of
both domains together returns it to its reset value, and an old acknowledgment for
segment 0, generation 0 would then free the first segment after the reset.

Watermark and completions
-------------------------

The watermark is the lowest sequence number not yet acknowledged. The tracker takes a
minimum over three kinds of input:

* the lowest sequence number of every open segment (filling, waiting or sent);
* the slice heads, reduced along the spine column by column into one head;
* the dispatch floor.

In every cycle each stamped sequence number that is not yet acknowledged must be covered
by at least one input, as the tracker sees it. The hand-overs keep that true. The dispatch
floor covers a descriptor from stamping until its slice's head report of it has reached
the tracker. The slice's head covers it until the release, and the sealer releases a
record only after it is counted in an open segment's lowest. The segment covers it until
the good acknowledgment. When nothing is pending the floor is the next sequence number,
so an idle engine completes its last write.

All inputs are sampled in the same cycle, because coverage passes between them. A record
enters the filling segment's lowest in the cycle it is taken, several cycles before its
release strobe clears it from the slice head, and a segment's lowest moves into the table
at the same edge that it seals. The filling segment's lowest is kept in the sealer and
enters the minimum directly. A snapshot of the inputs is still a lower bound when the
pipeline delivers it, because the set of unacknowledged sequence numbers only loses
members, apart from new ones above every input.

Ordering
~~~~~~~~

Sequence numbers are 20 bits and wrap, so the minimum orders them by the sign of their
difference, as the head chain does: *a* is older than *b* when bit 19 of *a* - *b*
(modulo 2^20) is set. Equal values are neither older than the other. This order is exact
for any set of values that lie in one interval shorter than 2^19, counted modulo 2^20.
Values merely within 2^19 of each other pairwise are not enough: 0x00000, 0x60000 and
0xC0000 order in a circle. The inputs lie in a much narrower window:

   Every valid input lies at or above the watermark, and less than 2^17 above it.

The lower edge holds because the watermark is the minimum of an earlier snapshot, which
held every number that the inputs report now or a smaller input that covered it. A segment
lowest or the floor is an unacknowledged sequence number, or the next one. The head can
lag: with SEAL_COUNT at 1 and an acknowledgment in the cycle of the segment's transfer, the
segment is freed two cycles after its transfer, but the slice's new head reaches the
tracker only five cycles after that, so the head reports an acknowledged number for up to
five cycles. Every snapshot in that time still holds that number, so the watermark cannot pass
it, and each slice's view in the head chain only moves up. The upper edge holds because the sequencer stamps no number 2^16 or more
above the oldest one not yet completed, which is at or below the watermark, and the head
chain and the spine add only a few cycles. For example, with the watermark at 0xFFF80 a
segment whose lowest is 0x00010 is 0x90 above it and orders after a head at 0xFFFA0. A
checker bound into the unit (``make watermark-window``) tests the window on every valid
input in every cycle of the testbench's twelve runs, once a reset has acted and outside
the cycle of a base load.

Each partial minimum of the segment table carries a valid bit, which is the OR of its
inputs' valid bits. A valid value always wins over an empty one, and between two valid
values the older wins. The floor is always valid, so the minimum of the head and the floor,
and everything that follows it, is valid. An empty table, with no filling segment and no
valid head, gives the floor.

Stages
~~~~~~

The minimum is pipelined over five stages and the watermark register, so an input reaches
the watermark six cycles after it is sampled:

===== ====================================================================================
Stage Work
===== ====================================================================================
1     samples every input; the 32 table entries are reduced to 16 pairs, and the head
      and the floor to one edge value
2     pairs to four quarters (two levels); the filling segment joins the edge value
3     quarters to two halves; edge value carried
4     halves to the whole table; edge value carried
5     candidate, the older of the table and the edge value
WM    the watermark takes the candidate unless the candidate is older than it
===== ====================================================================================

The watermark never decreases: a candidate older than the watermark is ignored. A valid
bit for each stage is cleared by reset and by a sequence base load, so the candidates of
the five cycles after either are ignored, and the watermark holds the base (or 0 after
reset) until the first snapshot taken after it arrives. The data registers of the stages
have no reset. The watermark reaches the slices and the completion unit through
registers on the spine. In every cycle t, the watermark against which a slice computes
liveness is at or above the lowest sequence number not acknowledged at the link port in
cycle t - 15 (slices 0 to 3, behind the spine register) or t - 14 (slices 4 to 7), and
never above that of cycle t. Ten of these cycles are the acknowledgment register, the
table update, the five stages, the watermark register, the spine register and the slice's
input register. The other five are the time by which a column-0 slice head can outlast
its freed segment when the acknowledgment comes in the transfer cycle (section Ordering).
An entry below the lowest unacknowledged number of cycle t - 15 is dead, one between that
and the number of cycle t may be found live or dead, and a late watermark only frees
entries later. ``make watermark-lag`` checks the bound in every cycle of the testbench's
twelve runs. The testbench leaves the delay free up to 256 cycles, treating an entry
that the watermark has just passed as either live or dead.

The frozen watermark of release 1.0.2 took each input as an offset from a copy of the
watermark and added the copy back to the least offset. Inside the window above, both give
the same watermark in every cycle, with the same six-cycle delay. A cycle-by-cycle
comparison of the two units (``make watermark-compare``) shows this over random inputs in
the window, with the 2^20 wrap, an empty table, base loads and ties among them.

Completions
~~~~~~~~~~~

Each advance of the watermark from w0 to w1, as seen at the west end, produces a
completion of w0 to w1 - 1. The completion unit shows one completion on the host port and
keeps it stable while it waits. Later advances merge into a second register by extending
its last sequence number. The oldest sequence number not yet completed to the host is the
first of the shown completion, else the first of the waiting one, else the watermark. The
2^16 window is counted from it, so completions cannot alias however long the host holds
``host_cpl_ready`` low.

Sequence base
~~~~~~~~~~~~~

A SEQ_BASE write is taken only when the engine is idle: the watermark equals the next
sequence number, no completion is shown or waiting, and the sequencer holds nothing. The
register block first holds ``host_desc_ready`` low and waits for the sequencer to drain,
then checks idle, and only then sets the next sequence number and the watermark to the
base and every bucket age to 2. Otherwise the write gets ERROR and nothing changes. A write
during traffic would otherwise free live entries and complete sequence numbers that were
never issued.

Latency
-------

=========== ===========================================================
Cycle       Point
=========== ===========================================================
0           descriptor accepted at the host port
1           sequence number stamped
2           dispatch stage on the spine
3           slice input register and queue
4 or 5      read issued (waits for an even cycle)
6 or 7      UP
7 or 8      WR, newest hit selected
8 or 9      slice output port
9 or 10     return buffer of column 3
10 or 11    written into the sealer input FIFO, from column 3
12 or 13    written into the sealer input FIFO, from column 0
=========== ===========================================================

"Result back at the top" is the record written into the sealer input FIFO. The
descriptor bus reaches columns 0 and 1 straight from the dispatch register and columns 2
and 3 through one spine register at the centre, so the east slices start one cycle later
and the west slices' records pass more merge points. The worst case is column 0 at 13
cycles, one cycle inside the limit of 14. The testbench measures it at the ports with SEAL_COUNT at 1
as the cycle in which ``link_seg_valid`` rises, less the acceptance cycle and the sealer's
fixed delay D = 3.

Rates
-----

The sustained rate is one descriptor a cycle when writes are spread over the slices, and
one every two cycles on one hot bucket. The rates are claimed for a link that acknowledges
every segment within 1,000 cycles of its transfer. With the 32 segments, a seal count of at
least 33 keeps every segment busy for that round trip (each segment is held for its fill of
S cycles as well, so 32 S must cover S + 1,000).
The testbench measures both rates at that point (section Verification).

Backpressure depth
------------------

The dispatch holds 8 input credits for each slice. When the link stops taking segments,
the engine goes on accepting descriptors until its buffers on the way to the link are
full, and only then does ``host_desc_ready`` fall. With SEAL_COUNT at 1 and an empty
engine, a run of descriptors that all go to one slice of column *c* is accepted up to
exactly 23 + 3 x (3 - c) descriptors: 32 for slices 0 and 1, 29 for slices 2 and 3, 26
for slices 4 and 5 and 23 for slices 6 and 7. The records fill, from the link back:

* the sealer, with a segment on the link port, one in the link queue and the filling
  segment at its count (3);
* the sealer's input FIFO and the through FIFO of every merge point east of the column
  (3 each);
* the slice's return buffer (3) and output FIFO (4);
* the slice's input queue, which its 8 credits fill.

The last two descriptors wait in the sequencer and in the dispatch, which holds the one
that found no credit. A design that changes any of these depths changes this number, and
the testbench checks it for every slice.

Clocks, resets and test
-----------------------

``core_clk`` enters at the south centre, runs up the centre channel to the spine and is
distributed by a trunk along the spine to the eight slice clock pins and the top's
registers. ``ahb_clk`` clocks only the register block and the synchronizers beside it.

Each reset passes a two-flip-flop synchronizer behind a wrapper with a ``test_mode``
bypass. The internal core reset is applied asynchronously to the host and link ready and
valid outputs. All other flip-flops use synchronous reset, because ASAP7's scan flip-flop
has no reset pin, and every clock gate is forced on while its domain is in reset. Each
slice gets its reset through a register stage on the spine.

A core reset alone clears every core register: segments, counters, sequence numbers and
watermark (to 0), configuration registers (to their reset values), and every bucket age
(to 2). The host and link ports stop as described in the interface description. A fabric
reset alone resets the AHB side only; the core keeps running with the thresholds, epoch
and counters it holds.

Register accesses reach the core through a four-phase request and acknowledge, idle on
both sides after reset. The AHB side holds address, direction and write data in registers
without reset and raises the request. The core side synchronizes it, takes the held data
on the synchronized rising request, performs the access in one cycle, holds the read data
and error flag, and raises the acknowledge. The AHB side completes the transfer on the
synchronized rising acknowledge and drops the request, and the core drops the acknowledge
when it sees the request low. Each side ends a transfer when it sees the other side's
synchronized reset; the AHB side then answers ERROR.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A core reset must reach every core flip-flop through the synchronous distribution (two
register stages to the slices, then the synchronous reset edge) and must be seen by the
AHB side, whose synchronizer needs two ``ahb_clk`` edges plus one to act. A core reset
must therefore last at least 16 ``core_clk`` cycles and at least 4 ``ahb_clk`` cycles. A fabric reset must
reset the AHB side (two edges of its synchronizer and one more) and be seen by the core
side's synchronizer (three ``core_clk`` edges), so it must last at least 4 ``ahb_clk``
cycles and 4 ``core_clk`` cycles.

Scan and clock gates
~~~~~~~~~~~~~~~~~~~~

Scan flip-flops are swapped in after the floorplan and stitched by location after the
first global placement. Each slice has two chains. The top has 20 chain ports: 0 to 15
pass through the slices (slice *k* on chains 2k and 2k+1), 16 to 18 hold core-domain top
registers and 19 the fabric-domain ones. Reset synchronizer flip-flops stay out of the
chains, and no chain ends on a synchronizer's first stage. Clock gates are ASAP7 ICG cells
behind a wrapper, with their test enable on ``scan_en``.

Floorplan
---------

.. figure:: images/wls_top.png
   :width: 100%

   The placed top, with the eight slices around the spine.

Slice
~~~~~

.. figure:: images/wls_slice.png
   :width: 60%

   The routed slice, spine edge at the top.

The slice's four SRAMs (16.72 x 84 um each) stand along the edge away from the spine in
two facing pairs: SRAM 0 (mirrored, pins to the east), a logic column, SRAM 1 and SRAM 2
back to back, a logic column, SRAM 3 (pins to the west). Each pin edge faces a logic
column. Queue, control, ages, newest select and the port registers are in a band along the
pin edge. The fakeram pins are on M4 along one edge and need about 50 ps of hold
buffering each, so the halos leave room for about five buffers per input.

The slice is sized for 52% utilization, defined as the standard-cell area, taps included
and fill and decap excluded, over the slice core less the SRAM footprints, on the routed
slice. The plan's first outline of about 135 x 105 um placed the trial netlist at only
36%, so the outline was derived again from the placed cells:

* Width: four SRAMs (4 x 16.72 = 66.88 um) and two logic columns of 25.9 um, rounded up
  to whole sites, 118.692 um.
* Height: the SRAM height (84 um) plus a 15.36 um band for the queue, control, ages and
  port registers, rounded up to the first whole number of rows (0.27 um) at which the M6
  tracks lie symmetric about the centre line, so that the supply stripes of a mirrored
  copy fall on the same nets: 368 rows, 99.36 um.

The trial placement fills 44.9% of the area outside the SRAMs (2,772 um2 of cells and taps
over 6,175 um2), which leaves about seven points for the clock tree, the hold buffers at
the SRAM inputs and repair before the 52% of the routed slice. The outline is fixed at RTL
freeze.

Top
~~~

The die follows from the slice outline: four slices (4 x 118.692 um) with three 10 um
channels and 10.7 um margins across, and two slices (2 x 99.36 um), a spine of 45.0 um and
margins of about 15 um up, 525.312 x 273.780 um (1.92:1). The spine runs across the middle
from y = 114.34 to 159.36 um. Four slices sit below it (R0, pins on their north edge) and
four above it (MX, pins facing south), with channels of 10.0 to 10.5 um; the centre
channel runs from x = 257.80 to 267.84 um. The slices' corners sit on a 0.432 um grid in x
(whole sites and M3 and M5 pitches) and on a 0.192 um grid in y (whole M4 and M6 pitches),
so that their pins and the M6 tracks that they reserve for the chip fall on the top's
tracks in both rows. The sequencer and completion unit sit at the west end, the sealer and
release tracker at the east end, and the register block in the spine above the centre
channel, which carries the AHB, test, clock and reset wires from the south edge on M5 and
M7. Channels hold no standard cells but buffers, with their taps placed by script.

The top has no east-west signal layer over the slices (M6 is the slices' own and M7 runs
north-south), so every east-west wire passes through the spine. The wire budget for the
cut between two columns:

============================================== ========
Wires                                          Count
============================================== ========
descriptor bus and its slice valids            125
input credits back to the dispatch             8
record bus with slice number and valid         141
merge credits                                  1
head bus                                       21
watermark and entry clear                      21
release strobes                                8
dispatch floor                                 20
register block (thresholds, epoch, base,       about 110
events, status)
**total**                                      about 455
============================================== ========

Against that the spine offers about 940 M4 tracks and 700 M6 tracks (45 um at pitches of
48 and 64 nm), of which roughly 1,000 remain usable beside the standard cells' own wiring.
The budget counts the buses that pass a cut. Units that straddle a cut add local wires of
their own, which the global route absorbs; the spine budget report of the top flow counts
both, and the global route must end without overflow.

Layers and rules
~~~~~~~~~~~~~~~~

============================================== ================ ==================
Use                                            Slice            Top
============================================== ================ ==================
signals                                        M1 to M6         M1 to M7
clock nets above the final buffer level        M5, M6           M6, M7
one track in three blocked for chip routes     M6               M7, whole die
power                                          M1/M2 rails,     M8/M9 grid over
                                               M5 straps, M6    its own M1 to M6
                                               stripes as pins  rails and straps
============================================== ================ ==================

The yield team's rule set is built by a script from the kit's LEF files: the padded cell
list (every cell with six or more signal pins gets one site on each side), the blocked
tracks as routing obstructions on every third track, and the clock layer ranges. Blocked
tracks carry no metal of ours, power included. The slice's M6 stripes are symmetric about
its horizontal centre line, so mirrored copies land on the same nets. The top joins them
through minimum-width M7 straps on free tracks, which the M8/M9 mesh feeds by via stacks.

Power and IR drop
~~~~~~~~~~~~~~~~~

Each SRAM is taken as 5 mW: its Liberty gives about 3.0 mW at the core period, and 2.0 mW
is added. A slice draws about 30 mW (20 mW of SRAM) and the die about 300 mW, or about
1.7 W/mm2. The top is fed from a C4 bump array on M9, each rail on a 50 um grid with the
two rails offset by half a pitch, each bump given as the points of its 16 um pad on the
M9 straps below it. The 3% static drop is shared out, 2.5% to the top and 0.5% to the
slice, since the drops of the levels add.

Timing budgets
--------------

At SS, 0.63 V and 100 C the period is 943 ps. Less 28 ps of setup uncertainty, about 40 ps
of 5% derate and 95 to 115 ps of scan flip-flop overhead, a stage has about 760 ps of logic
and wire. The SRAM Liberty is typical only, so it is derated by 10%: clock to output
240 ps and setup 55 ps. The UP loop is budgeted at 450 ps of logic plus 150 ps of wire.

=================== ============================= ===================================
Interface           Outside share of the period   Delay in the SDC
=================== ============================= ===================================
host (west)         40% of 943 ps                 377 ps
link (east)         55% of 943 ps                 519 ps
AHB-Lite (south)    45% of 2,500 ps               1,125 ps
slice ports         70% of 943 ps (the spine's)   660 ps, the slice keeping 283 ps
=================== ============================= ===================================

Every slice port is registered inside the slice by a flip-flop next to its pin. Hold
across the boundary leaves room for only about 20 ps of clock offset between the levels
at the fast corner, so the top tree is aligned to the slice's pin-to-register latency
within 20 ps there (and at the slow corner too), and the SRAM clock pins hang on the
register tree. The slices' clock pins get a feed of their own: a leaf buffer for each
column of two slices, a trunk along the spine with equal branches, and a delay set so
that a slice's mean register arrival, its pin's arrival plus the mean insertion delay of
its timing view, matches the mean arrival at the top's registers. The core clock skew
through the hierarchy must stay within 100 ps. The watermark and head paths are
pipelined, because a late watermark is safe.

The crossings between ``core_clk`` and ``ahb_clk`` are the register request and
acknowledge (through two-flip-flop synchronizers), their held data (stable while the
synchronized request or acknowledge is seen), and the two resets. Each is bounded in the
constraints by a maximum delay of one ``core_clk`` period with clock latency ignored.

Size
----

The plan estimated 25,000 cells per slice at eight ways and 16,000 at the top, and the
locked ceilings are twice these. WAYS may be set within 6 to 8 after the first synthesis so
that the placed count per slice, from the trial placement plus the expected clock-tree and
hold buffers (three to five on each of the 552 SRAM inputs), comes nearest 25,000. Ways set
capacity and precision, not the rate, because a full bucket merges.

Size of the slice
~~~~~~~~~~~~~~~~~

================================ ============= =============================================
Count                            Cells         Source
================================ ============= =============================================
slice, synthesized, 8 ways       13,617        first synthesis (4,547 flip-flops)
slice, synthesized, 7 and 6 ways 12,217 and    trial syntheses of the slice alone
                                 11,483
slice, placed, 8 ways            15,236        trial placement, plus 1,476 taps
slice, expected when routed      17,000 to     placed count plus 1,700 to 2,800 hold and
                                 18,000        clock-tree buffers
slice, routed, 8 ways            19,812        final layout, plus 1,476 taps
================================ ============= =============================================

Even at eight ways the slice comes out well below the estimate, so WAYS stays at 8, the
largest legal value, and the planned size is corrected to about 18,000 cells per slice
instead of padding the design.

Size of the top
~~~~~~~~~~~~~~~

The architecture plan gives the top as one figure, with no split by unit. Since release
1.1 the top synthesizes to 31,831 cells, 8,665 of them flip-flops. Its final layout, with
the slices on the 0.192 um grid in y, holds 40,326 cells without the slices, taps, row
ends and fill (39,941 in release 1.1). The synthesized count is
0.99 times the top's locked 32,000 cells, inside the sign-off's bar of 1.5 times.
Release 1.0.2 had 33,927 synthesized cells, 8,801 flip-flops and 44,381 placed cells.

The table below splits both counts by RTL instance. The synthesized column comes from a
second run of the same synthesis script with the modules kept. That run optimizes across
module borders as the flat run does and then puts each cell into the module it came from.
It ends at 31,703 cells, which differs from the flat run because synthesis builds some
logic with lower effort there. In the final layout only the flip-flops, the clock gates and two tie cells
carry their instance path in their names. Every other cell is counted in the one unit whose
flip-flops its fanout reaches, or else in the one unit that drives it, so the logic of the
``u_seal_track`` wrapper lands in the three units it joins. Buffers that feed only scan
inputs are counted with scan, and cells that reach several units both ways are counted as
shared. The added column holds the buffers that the layout inserted (hold, repair, port and
tree buffers). ``make top-units`` remakes the table from the final layout; the placed
figures here are from the top's final layout of commit ``aa70be1``, whose RTL is that of
release 1.1.

============================== ================================ ====== ===== ====== =====
Unit                           Instances                        Synth. Flops Placed Added
============================== ================================ ====== ===== ====== =====
sequencer                      ``u_sequencer``                  737    248   1,452  488
dispatch                       ``u_dispatch``                   608    189   785    55
completion unit                ``u_completion``                 429    126   588    89
spine registers, reset fan-out ``wls_top`` itself,              1,438  209   1,455  830
                               ``u_far_gate``
return buffers                 ``g_return[0:7].u_buffer``       10,096 3,344 12,916 2,752
merge points                   ``g_merge[0:3].u_stage``         178    20    225    10
through FIFOs                  ``g_through[1:3].u_buffer``      4,159  1,281 4,504  303
head stages                    ``g_head[0:3].*.u_stage``        1,047  252   1,227  183
sealer                         ``u_seal_track.u_sealer``        3,938  803   4,557  410
release tracker                ``u_seal_track.u_tracker``       3,229  1,159 3,746  174
watermark                      ``u_seal_track.u_watermark``     3,710  629   4,111  303
wrapper of the three above     ``u_seal_track`` itself          377    0     0      0
register block, core side      ``u_register_block.u_core_regs`` 1,560  323   1,733  82
                               and its four ``u_sync_*``
AHB slave                      ``u_register_block.u_ahb_slave`` 191    78    259    60
reset synchronizers            ``u_core_reset_sync``,           6      4     27     13
                               ``u_ahb_reset_sync``
scan enable, chains, outputs                                    0      0     2,047  2,044
clock trees                                                     0      0     456    456
shared between units                                            0      0     238    145
total                                                           31,703 8,665 40,326 8,397
============================== ================================ ====== ===== ====== =====

Most of the flip-flops are storage that this specification describes, and the rest are
pipeline registers for the period, on the spine, in the head chain and in the watermark.

========================= ===== ==========================================================
Unit                      Flops What they hold
========================= ===== ==========================================================
return buffers            3,344 three 137-bit records per slice (3,288), pointers and
                                counts
through FIFOs             1,281 three 140-bit records (with the slice number) at each of
                                merge points 1 to 3 (1,260), pointers and counts
release tracker           1,159 state, generation and lowest of 32 segments (960), free
                                list of 32 ids (160), acknowledgment register, pointers
sealer                    803   input FIFO of three records (420), link queue of two
                                120-bit descriptors (240), filling segment (131)
watermark                 629   five stages of the minimum (336 in the first, 24 valid
                                bits in all) and the watermark
register block, AHB slave 401   seven 32-bit counters (224), read data in both domains
                                (64), settings and sequence base (49), the access in both
                                domains (56), four synchronizers (8)
head stages               252   both slice heads and the chain value per column, 21 bits
                                each
sequencer                 248   two-entry skid buffer of descriptors with slice and
                                malformed mark (200), next sequence number and acceptance
                                count (40)
spine registers           209   descriptor bus for columns 2 and 3 (117), two watermark
                                copies (40), floor (20), valids, credits, release
                                strobes and resets
dispatch                  189   bus register (117), eight credit counters (32), floor
                                (20), recent sends (12)
completion unit           126   shown and pending completions (86), watermark copy and
                                oldest undelivered number (40)
merge points              20    turn and credits
reset synchronizers       4     two stages each
========================= ===== ==========================================================

The records alone come to 4,968 bits in three-entry buffers, and each bit costs a
flip-flop, an inverter and a read multiplexer cell, so one return buffer synthesizes to
1,262 cells for its 418 flip-flops. The inverters come from the flip-flops themselves.
Those that the flow uses have only an inverted output, and synthesis keeps the polarity of
every register so that the equivalence check can pair them. In the final layout 6,201 of the
8,665 flip-flops drive an inverter, and flip-flops and those 6,218 inverters alone make
14,883 cells, nearly the whole planned 16,000.

Up to release 1.0.2 the watermark was the largest unit after the return buffers, with
6,331 synthesized cells for 765 flip-flops (8.3 a flip-flop) against 4.3 in the head
stages, which take the same kind of minimum. It took each of its 35 inputs as an offset
from a copy of the watermark (35 subtractions of 20 bits) and added the copy back to the
result. Release 1.1 orders the inputs by the sign of their difference, as the head stages
do, with a valid bit through the table's minimum (section Watermark and completions). The
offsets, the adder and the 180 flip-flops of copies are gone, and 24 valid bits and a
fourth register of the edge value are new.

The estimate for that change was 3,000 cells, from the head stages' rate. The unit now
synthesizes to 3,710 cells for 629 flip-flops (5.9 a flip-flop) and placed as 3,944 in
release 1.1's layout (4,111 in the present one), so it saved 2,621 synthesized and 2,818
placed cells, 87% and 94% of the estimate. The estimate
took the head stages' 4.3 cells a flip-flop for the new unit, which needs 5.9. Both
compare and select 20-bit values at about the same rate per flip-flop (34 compares for
629 flip-flops here, 3 for 63 in a head stage), so the difference lies in the cells per
compare. The second stage holds two levels of compares in one cycle and is built for
speed, which is the likely reason; the cause was not traced further. The flat synthesis of the
whole top fell by less, from 33,927 to 31,831 cells, because the other units'
counts move by a few hundred cells from one synthesis run to the next (the through FIFOs,
whose RTL did not change, read 4,603 cells in release 1.0.2's run with the modules kept
and 4,159 in this one). The placed top of release 1.1 fell by 4,440 cells: 2,818 in the watermark, and
outside it the layout added 1,805 fewer buffers than before (repair buffers fell from
4,135 to 2,513 in all), most of them in the return buffers and on the spine.

The present layout adds 8,397 cells. Of its 4,428 hold buffers, 1,678 sit on scan chain
links, 2,212 in the return buffers and 352 behind the ``host_desc_data`` inputs, ahead of
the sequencer's skid buffer. With the 97 port buffers there, they make most of the
sequencer's growth. The 2,781 repair buffers are mostly in the top's own spine registers
(830), the return buffers (540), the through FIFOs (303) and the sealer (287).

No function is padded or cut. The planned size of the top is corrected to about 32,000
synthesized and 40,000 placed cells. With the eight routed slices of 19,812 cells each, the
engine holds 198,822 placed cells without taps and fill, against the 216,000 planned.

RTL freeze
----------

The RTL is frozen as it stands at commit ``b34ceda``. Both levels have been taken from it
to GDS and through a whole sign-off run. From the freeze on, a change to ``rtl/`` needs a
reason from a report, a review or a failing test, and its commit names that reason. The
testbench, the constraints and the layout scripts are not frozen. The landing checks
run the line and branch coverage of both levels from the freeze on.

One change has been made since the freeze. Release 1.1 (commit ``1e25624``) rewrote the
release tracker's watermark, because the size of the top by unit (section Size of the top)
showed it at 8.3 synthesized cells a flip-flop against 4.3 in the head stages. Its ports,
its six-cycle delay and its watermark inside the inputs' window are unchanged, and no
other RTL file changed. From release 1.1 on the testbench is held fixed as well, but for
its top module and scoreboard (``tb/wls_tb.sv`` and ``tb/wls_scoreboard.sv``), which
changed after release 1.1 so that a segment may pack its records in any order that keeps
each slice's own and the rates are measured at the rated link. A change of the RTL must
pass the testbench as it stands.

The outline is fixed with the RTL. It follows from the slice's 52% utilization, which
the level checks measure as 51.77% on the routed slice:

================================ ==================================================
Item                             Size
================================ ==================================================
slice outline                    118.692 x 99.360 um (11,793 um2)
channels between slices          10.044 um, all three in each row
spine                            45.024 um, from y = 114.336 to 159.360 um
margins                          10.368 um west, 10.044 um east, 14.976 um south,
                                 15.060 um north
die                              525.312 x 273.780 um, 143,820 um2 (1.92:1)
================================ ==================================================

Verification
------------

The reference model (``tb/wls_ref_pkg.sv``) mirrors the index rules above: hash,
liveness, placement with merges and the wildcard, and the newest-hit select. The
self-checking testbench drives only the top's ports and checks every segment descriptor,
completion, acknowledgment outcome and register access against it. Where the watermark
makes liveness depend on timing, the bench checks bounds instead of the exact dependency:
the reported dependency must name an earlier write to the same bucket, lie below the
record's own sequence number, and be at least the newest overlapping write of the same
key that was not yet acknowledged. The watermark's delay to the slices is not fixed, so
an entry that the watermark passed less than 256 cycles before a lookup counts as either
live or dead. A segment holds, for each slice, a prefix of that slice's pending records,
in any order that keeps each slice's own records in order. The scoreboard accepts it when
one such order gives its count, lowest, highest, dependency bound and CRC. It tries
sequence order first, then orders within three inversions (pairs of records of two slices
the other way round) of the arrival that the latency table predicts, then every order in
which each slice keeps one latency of up to seven cycles beyond the table's. The CRC is
linear in its state and in each record, so an order costs one product a record. The
budget is 2^20 search steps a segment, and a segment that no order matches within it
fails the run. In a segment of several records, a record whose dependency the model
cannot narrow down takes every earlier write of its bucket as a candidate, and the
segment's CRC and dependency bound pick the one reported. No check depends on the pipeline's depth
beyond what this specification states (the latency table, D = 3 and the backpressure
depth). The testbench of release 1.0.2 passed with the watermark reaching the slices one
and two cycles later than now, and with one more register stage on the link segment port,
whose latency figure then rises from 13 to 14 cycles; the present one was not run on
those copies.

============================ =============================================================
Run                          What it shows
============================ =============================================================
``test=workload_spread``     random and sequential granules at one descriptor a cycle,
                             seal count 1, link acknowledging within 6 to 20 cycles; then
                             the rated point: seal count 33, consecutive granules of one
                             block of 2,048, every segment acknowledged good exactly
                             1,000 cycles after its transfer, ``link_seg_ready`` high,
                             3,000 cycles of warm-up and a window of 30,000; the spread
                             rate
``test=hot``                 one bucket: identical, appended and overlapping ranges,
                             eleven tags in one bucket, malformed descriptors between,
                             seal count 16, link acknowledging within 100 to 400 cycles,
                             with negative and duplicate acknowledgments; then the same
                             at the rated point; the hot rate
``test=latency``             single descriptors to each slice at both slot parities, seal
                             count 1; the result latency
``test=registers``           every register, every ERROR case, sequence base while idle,
                             busy and with a completion waiting, the 2^20 wrap, a base
                             just below a multiple of 2^18 so that the ages step once,
                             back-to-back transfer pairs behind an ERROR
``test=acks``                acknowledgments out of order, early, duplicate (also back
                             to back), stale, from another epoch, negative; all 32
                             segments open with a late record behind them; each segment
                             id held alone at bases 0x5FC00 and 0xAFC00
``test=seal``                seal by count and by timeout, threshold and timeout changes
                             in each state of a filling segment, a malformed descriptor
                             between two operations on one bucket, a segment held open
                             for 65,600 cycles behind a full link queue, which must seal
                             by timeout as soon as the queue drains
``test=backpressure``        the backpressure depth of every slice behind a stalled link;
                             host ready held low through the 2^16 window, which starts at
                             0xFFFFF so that every bit of the oldest undelivered number is
                             set; a waiting completion whose last number has bits 16 to
                             19 set; link stalls
``test=resets``              each reset alone in mid-traffic, both together, at the
                             minimum lengths, from a random start, with an access in the
                             first cycle after each reset ends; every bucket written
                             before a core reset and looked up after it
``test=reset_transfer``      each reset alone and both in every cycle of a register
                             write and a counter read; a fabric reset at 48 points of a
                             sequence-base write, with the write data changed as it
                             asserts, after which the next sequence number is the written
                             base or the one that stood before the write
``test=index``               the first segment's acknowledgment held so that every
                             dependency is checked exactly: hits far apart in sequence
                             numbers, single-way overlaps and containments, a merge into
                             each of the eight ways of a full bucket that moves its last
                             block up or its first block down (buckets 40 to 55), two
                             hits one sequence number apart in ways k and k + 2 looked up
                             0x7FFF and 0x8001 later, so that every distance bit decides
                             the newest once (buckets 96 to 103), every other bucket of
                             every slice from a random start, random ranges; then
                             liveness at the watermark in all eight ways of two buckets
                             of every slice, 64 words just below it and 64 at and above
                             it, with the watermark at 0x00040 and at 0xFFFC0
``test=release``             every slice's head on each of the 32 unreleased-list entries
                             while segments are held, then released, and with the link
                             held so that only the head covers a record; each slice's
                             input queue full with its head on every entry in turn, while
                             the other slices' descriptors pass on the bus
``test=crossing``            the watermark crossing a multiple of 2^18 with live entries,
                             and words written before a sequence-base write staying dead,
                             in two rounds: buckets with an odd number of set bits are
                             written across 0x40000 and the others across the wrap at
                             2^20, so that a bucket whose number differs in one bit is
                             always at age 2; then three steps of the ages without a
                             base write, in which every bucket is checked twice: in each
                             slice the buckets whose lowest bit equals the slice's keep
                             words from before the base write, which must stay dead two
                             steps after it, and are looked up again 2^19 after that
                             lookup; the other half are written just after the base
                             write and looked up four steps later, after bit 19 of the
                             difference has wrapped; every way of bucket k of slice k
                             is dead one step after its write with the watermark 2^18 to
                             2^19 past it, and again 2^19 after its next write
============================ =============================================================

The crossing run is the longest of the bench (about 809,000 cycles). An age steps only
when the watermark that the slice sees crosses a multiple of 2^18, and a sequence-base
write sets every age to 2 in the same cycle in which the slices see the new watermark, so
only real progress of the watermark counts: two steps need 2^18 sequence numbers and the
wrap of bit 19 needs 2^19. The mutants of the ages and of the liveness compare sit in one
bucket or one way, which is why the run covers every bucket and every way. Each bucket
needs two checks. An age that steps on from 2 shows only in a bucket left unwritten for
two steps while it stands at 2, and an age that never reaches 2 shows only in a bucket
looked up 2^19 after its last write. Every write ends the first check, so in one bucket
the two take at least 3 x 2^18 sequence numbers one after the other. The run therefore
goes on for three steps after its last base write (0x3F000 to past 0x00A00) instead of
two, which costs about 268,000 cycles.

Holding bit 1 of a dispatch credit counter at 0 makes a slice with two credits left look
full, so the dispatch stops at six descriptors in flight to that slice instead of eight.
The rates and the uncontended latency do not change, since six credits still cover the
credit loop at one operation every two cycles, but the backpressure depth falls by two,
and ``test=backpressure`` checks that depth for every slice.

The bench does not check how the records of different slices interleave on their way to
the sealer. A record's arrival at a merge point moves with the engine's timing, which this
specification leaves free, so the scoreboard accepts every interleaving that keeps each
slice's own records in order, between segments and, within the search above, inside a
segment. The search follows the engine while its traffic keeps one pattern: with random
granules at the rated point the arrival lies about 40 inversions from the predicted
order, and a segment of 33 records of eight slices has about 10^25 orders, more than the
CRC can tell apart. The rated spread phase therefore repeats one block of granules, and
no run checks segments of several slices under random traffic. A change of the merge points' turn order, or of which slice
of a column a hash value picks, therefore passes the bench, though by reading the
RTL a port could show it under a stalled link; the mutation draws at seeds 3 to 6 met both kinds.

Some mutants cannot reach a port under any input. Those that the whole runs and the
review draws of the mutation check met are these:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutation
     - Why no port shows it
   * - Reset term dropped from the write stage's clock-gate enable
     - In reset the gate is enabled anyway, and outside reset those registers are used
       only while ``write_valid`` is high, which follows a cycle in which the gate was
       enabled.
   * - Reset of ``write_valid`` dropped
     - It shows only if the slice's reset lasts a single cycle. With two or more, the extra
       cycle of ``write_valid`` falls inside the reset, and the row that it writes belongs
       to a bucket of age 2, which is written back before any use. The reset synchronizer
       and the spine registers hold the slice in reset for at least two cycles (sixteen
       at the minimum length).
   * - Reset of a head stage's register dropped
     - The slice holds its own reset one cycle longer, so the register is cleared before
       any use once a reset has acted.
   * - Reset of ``in_valid_q`` dropped
     - ``in_valid`` is low in every cycle of the slice's own reset. The column registers
       that drive it are reset a cycle before the slice's ``reset_n`` falls and leave
       their reset a cycle before it rises, with nothing to send in that cycle.
   * - An SRAM's chip enable held at 1 (``ce`` of ``wls_sram``)
     - The SRAM also reads in every cycle in which it is not written. Its output is used
       only in the capture cycle that follows an issued read, and that read has just
       refreshed it. Reads are issued on even cycles and rows are written three cycles
       later, on odd ones, so no extra read falls between an issued read and its capture.
       The extra reads cost power only.
   * - A way's changed bit held at 1 (in the update stage, or in the write stage's
       register)
     - An SRAM is then also written when none of its ways changed. Such a way is live and
       neither chosen nor covered, and it is written back exactly as it was read (valid
       bit set, the rest of the word unchanged), so the write stores the word already
       there.
   * - Capture stage's clock gate enabled in more cycles (its reset term or
       ``capture_valid`` held at 1)
     - The capture registers are read only in the update cycle after their load and by
       the write stage's registers at its end, before any extra load. A malformed
       operation, whose capture the gate skips, writes no row, and its record carries no
       dependency.
   * - ``north_pop`` of a merge point held at 0 in a turn that falls to the through FIFO
     - That turn is taken only while no source has been found, and ``north_pop`` is set
       only together with ``found``, so it is already 0 there.
   * - Reset term dropped from the clock-gate enable of an entry of the unreleased list or
       of the output queue
     - The entry is not loaded in reset. An entry is read only once it has been pushed
       since the reset (the head and the output port take one only while the count is
       above zero), so its content from before the reset never shows.
   * - A tracker entry that skips the filling state (``free_id == i`` held at 0)
     - A filling entry and a free one look the same to every reader of the table: neither
       counts as sealed for the watermark, neither takes an acknowledgment, and the free
       list, not the table, gives out ids. The seal then moves the entry to queued as
       before.
   * - A tracker row's clock gate enabled by ``seal_id`` alone (``seal`` held at 1)
     - ``seal_id`` names the filling segment and keeps that id after its seal until the
       next record opens a new segment. In that time the sealer's lowest does not change,
       so the row reloads the value it already holds, and the row of a filling segment is
       read only after its seal writes it.

The mutation draws of release 1.1, at the default seed and at seeds 3 to 6, placed seven
mutants in the new watermark, and the testbench caught each of them. The frozen unit's
mutant that held bit 19 of a segment's offset at 0, which no port could show, has no
counterpart now that the offsets are gone. The draw at seed 6 caught 25 of 30, under the
85% bar; its survivors lie outside the watermark, two of them in entries of a slice's
unreleased list that load at the wrong time, whose head is the only cover of a record
only for a few cycles.

The protocol models (``make model``) check the message rules and the slice pipeline at
their smallest colliding sizes; ``model/README.rst`` lists what each leaves out. A
progress check runs the message model at one slice and one epoch, without resets, with a
link that keeps every segment it took until it has acknowledged it: from every reachable
state all stamped writes can still complete, and no state is a deadlock. It is not run at
two slices, where its proof did not end within the models' five-minute limit. The bucket
ages' second step (after the watermark has moved 2^18) is beyond the models' depth; the
bench reaches it in ``test=crossing``.
