Interface
=========

This page gives everything that can be seen at the ports of ``wls_top`` and of the
hardened slice ``wls_slice``, and every register on the AHB-Lite port. It is written so
that a testbench can be built from it alone. Behaviour behind the ports (the index, the
sealer, the watermark) is explained in the specification; where it decides an outcome
at the ports, the rule is repeated here in one line.

Conventions
-----------

Every valid/ready port transfers on a rising clock edge at which both are high. The
block's outputs keep valid high and data stable from the cycle valid rises until the transfer.
Inputs are expected to follow the same rule. All sequence numbers are 20 bits and wrap;
"lower" and "newer" are meant in wrap order relative to the watermark.

Clocks and resets
-----------------

============== ===== =========================================================
Port           Dir   Description
============== ===== =========================================================
``core_clk``   in    Core clock, 943 ps (1.06 GHz)
``ahb_clk``    in    Fabric clock, 2.5 ns, asynchronous to ``core_clk``, at any ratio
                     to it; timing is closed at the rated periods
``core_rst_n`` in    Core reset, active low, asserted asynchronously
``ahb_rst_n``  in    Fabric reset, active low, asserted asynchronously
``scan_en``    in    Scan shift enable
``test_mode``  in    Test mode: bypasses the reset synchronizers
``scan_in``    in    20 scan chain inputs
``scan_out``   out   20 scan chain outputs
============== ===== =========================================================

Each reset can be asserted alone or together with the other, at any time.

================ ======================================================
Reset            Minimum length
================ ======================================================
``core_rst_n``   16 cycles of ``core_clk`` and 4 cycles of ``ahb_clk``
``ahb_rst_n``    4 cycles of ``ahb_clk`` and 4 cycles of ``core_clk``
================ ======================================================

While the core domain is in reset, ``host_desc_ready``, ``link_ack_ready``,
``host_cpl_valid`` and ``link_seg_valid`` are low. They fall in the same cycle in which
``core_rst_n`` falls, because the internal reset is applied to them asynchronously, so no
port takes a transfer in the cycle in which reset asserts. After a core reset the engine
stays disabled (``host_desc_ready`` low) until the EPOCH register is written.

While the fabric domain is in reset, ``ahb_hreadyout`` is high and no transfer is
performed. A transfer offered while the internal fabric reset is still asserted, which
lasts two ``ahb_clk`` edges beyond ``ahb_rst_n``, gets the two-cycle ERROR response, even
where that response runs past the end of the reset. A fabric reset alone leaves the core running with the
thresholds, epoch and counters it holds.

Host front end (west edge)
--------------------------

======================= ===== ===== ==============================================
Port                    Dir   Bits  Description
======================= ===== ===== ==============================================
``host_desc_valid``     in    1     Descriptor offered
``host_desc_ready``     out   1     Descriptor accepted when high with valid
``host_desc_data``      in    96    Write descriptor
``host_cpl_valid``      out   1     Completion offered
``host_cpl_ready``      in    1     Completion taken when high with valid
``host_cpl_data``       out   48    Completion
======================= ===== ===== ==============================================

``host_desc_ready`` is low while the engine is disabled, while a sequence-base write
takes effect, and while the sequence number that the next descriptor would take, minus the
oldest sequence number not yet completed to the host as it stood two cycles earlier, has
reached 2^16. At most 2^16 writes are therefore outstanding at any time.

Write descriptor (96 bits):

======== =================== ===========================================
Bits     Field               Notes
======== =================== ===========================================
95:88    volume              
87:56    granule             64 KiB granule number
55:49    first block         512-byte block within the granule, 0 to 127
48:42    last block          inclusive
41:26    host tag            carried, not interpreted
25:2     buffer handle       carried, not interpreted
1:0      flags               carried, not interpreted
======== =================== ===========================================

A descriptor whose last block is below its first block is malformed. It is stamped and
returns a record without a dependency, like any other, and is counted in CNT_MALFORMED.

Completion (48 bits):

======== ================= ==============================================
Bits     Field             Notes
======== ================= ==============================================
19:0     first             first sequence number of the completed range
39:20    last              last sequence number of the range, inclusive
43:40    epoch             epoch in use when the range was completed
47:44    zero
======== ================= ==============================================

Completions come in sequence order and are contiguous: the first of each completion is
one above the last of the previous one (the first after reset or a sequence-base write
starts at the base, 0 after reset). A completion covers only sequence numbers whose
segments have been acknowledged. While ``host_cpl_valid`` is high and ``host_cpl_ready``
low, ``host_cpl_data`` does not change; later progress is merged into the next
completion.

Replication link (east edge)
----------------------------

======================= ===== ===== ==============================================
Port                    Dir   Bits  Description
======================= ===== ===== ==============================================
``link_seg_valid``      out   1     Segment descriptor offered
``link_seg_ready``      in    1     Segment descriptor taken when high with valid
``link_seg_data``       out   128   Segment descriptor
``link_ack_valid``      in    1     Acknowledgment offered
``link_ack_ready``      out   1     Acknowledgment taken when high with valid
``link_ack_data``       in    32    Acknowledgment
======================= ===== ===== ==============================================

Segment descriptor (128 bits):

========= ==================== ===============================================
Bits      Field                Notes
========= ==================== ===============================================
4:0       segment id           0 to 31
12:5      generation           steps each time the id is freed
16:13     epoch                the epoch in use
24:17     record count         1 to 255
44:25     lowest               lowest sequence number among the records
64:45     highest              highest sequence number among the records
84:65     dependency bound     newest dependency among the records, 0 if none
85        bound valid          at least one record has a dependency
117:86    CRC-32               over the records in packed order
119:118   seal reason          01 count, 10 timeout, 11 both in one cycle
127:120   zero
========= ==================== ===============================================

The CRC-32 is the IEEE 802.3 one (reflected polynomial 0xEDB88320, initial value
0xFFFFFFFF, final XOR 0xFFFFFFFF), taken over each record zero-extended to 144 bits and
sent as 18 bytes, byte *i* being bits 8i+7 to 8i. It equals the ordinary crc32 of the
concatenated bytes. The record (137 bits) is the descriptor in bits 95:0, its sequence
number in 115:96, the dependency valid bit in 116 and the dependency in 136:117.

Segment descriptors leave in the order they are sealed, which is not sequence order. At a
seal count of 1 each segment holds one record, so its lowest is the record's sequence
number and its bound is the record's dependency.

Acknowledgment (32 bits):

========= ================= ==================================================
Bits      Field             Notes
========= ================= ==================================================
4:0       segment id
12:5      generation
16:13     epoch
17        negative          1: the replica did not apply the segment
31:18     ignored
========= ================= ==================================================

An acknowledgment is taken only for a segment that has been transferred on the link and
not yet acknowledged, whose generation and epoch match. A good one frees the segment; a
negative one is counted and leaves it open, and the link must retry until it returns a
good one. Every other acknowledgment (early, duplicate, stale, from another epoch) is
dropped and counted. ``link_ack_ready`` is high whenever the core is out of reset, so the
link may send one acknowledgment per cycle. Two acknowledgments in consecutive cycles for
the same segment free it once; the second is dropped.

The slices' liveness follows the good acknowledgments at this port by at most 15 core
cycles (14 for slices 4 to 7). Within that time an entry whose sequence number, and every
number below it, has been acknowledged may still be found live.

A segment waits at the replica only for segments sent before it whose lowest sequence
number is at or below its dependency bound, and the records of a segment are applied in
packed order. The engine keeps every true dependency in the same segment ahead of its
record, or in a segment sent earlier.

AHB-Lite slave (south edge)
---------------------------

======================= ===== ===== ==============================================
Port                    Dir   Bits  Description
======================= ===== ===== ==============================================
``ahb_hsel``            in    1
``ahb_haddr``           in    12
``ahb_htrans``          in    2
``ahb_hwrite``          in    1
``ahb_hsize``           in    3
``ahb_hwdata``          in    32
``ahb_hready``          in    1
``ahb_hreadyout``       out   1
``ahb_hrdata``          out   32
``ahb_hresp``           out   1     0 OKAY, 1 ERROR
======================= ===== ===== ==============================================

Only word transfers are supported. A transfer with another size, an unaligned address, an
unmapped address or a write to a read-only register gets the two-cycle ERROR response.
IDLE and BUSY get a zero-wait OKAY. Registers marked *fabric* answer with no wait state.
Registers marked *core* are reached through a request and acknowledge between the clock
domains, and the transfer is held in wait states until the core answers. While the core is
in reset, and when a core reset cuts such a transfer short, the answer is ERROR.

========== ================ ====== ======== ===============================================
Address    Name             Access Domain   Content
========== ================ ====== ======== ===============================================
0x000      ID               RO     fabric   0x574C5301
0x004      STATUS           RO     fabric   bit 0: core domain in reset
0x010      SEAL_COUNT       RW     core     bits 7:0, 1 to 255, reset 16
0x014      SEAL_TIMEOUT     RW     core     bits 15:0 in core cycles, 1 to 65535, reset 1024
0x018      SEQ_BASE         RW     core     write: bits 19:0, the next sequence number;
                                            read: the number that the next stamped
                                            descriptor takes
0x01C      EPOCH            RW     core     bits 3:0 epoch; bit 8 (read only) enabled;
                                            reset 0, disabled
0x020      WATERMARK        RO     core     bits 19:0
0x024      OPEN_SEGMENTS    RO     core     bits 5:0, segments filling or not yet acknowledged
0x040      CNT_DESC         RO     core     descriptors stamped
0x044      CNT_MALFORMED    RO     core     malformed descriptors stamped
0x048      CNT_RECORD       RO     core     records counted into segments
0x04C      CNT_SEGMENT      RO     core     segment descriptors transferred on the link
0x050      CNT_ACK_GOOD     RO     core     good acknowledgments taken
0x054      CNT_ACK_NEG      RO     core     negative acknowledgments taken
0x058      CNT_ACK_DROP     RO     core     acknowledgments dropped
========== ================ ====== ======== ===============================================

Counters are 32 bits, wrap, and are cleared only by a core reset. Unused register bits
read as zero and are ignored on write.

Register rules
~~~~~~~~~~~~~~

* A write of 0 to SEAL_COUNT or SEAL_TIMEOUT gets ERROR and changes nothing.
* SEAL_COUNT is compared with greater-or-equal in every cycle, so lowering it below the
  count of the segment that is filling seals that segment at once. A new SEAL_TIMEOUT
  applies to the filling segment too, from the cycle after the write.
* A SEQ_BASE write is taken only when every stamped write has been completed to the host
  (watermark equal to the next sequence number, no completion waiting, nothing in the
  sequencer). It then sets the next sequence number and the watermark to the value and
  frees every index entry, and ``host_desc_ready`` is low while it takes effect. Otherwise
  it gets ERROR and changes nothing.
* An EPOCH write sets the epoch carried in segments, completions and expected in
  acknowledgments, and enables the engine. Software must choose an epoch that no
  acknowledgment still in the link can carry, for example by stepping its own copy at
  every core reset. An EPOCH write while the engine is already enabled gets ERROR and
  changes nothing, because the acknowledgments of segments already sent would then carry
  the old epoch and never free them.
* A counter read returns the value at the core cycle in which the request is taken, before
  any increment in that cycle. A register write takes effect in the cycle after it is
  taken.
* A counter counts its event within two core edges of its transfer at the port, and a
  descriptor when it is stamped. While the dispatch has no credit, up to two accepted
  descriptors wait unstamped in the sequencer.
* Transfers are serialized: a second AHB transfer is not started before the first one
  ends, so a write cannot meet a counter read in the core.

Where requests meet
~~~~~~~~~~~~~~~~~~~

================================================ ======================================
Case                                             Outcome
================================================ ======================================
Two descriptors for the same bucket, back to     The second sees the first: its lookup
back                                             includes the first's entry
A record reaches the sealer in the cycle in      A segment that reaches its count seals
which SEAL_COUNT is written                      by the old value in that cycle and by
                                                 the new one from the next
A seal and a record in the same cycle            The record goes to the next segment
An acknowledgment in the cycle its segment is    Taken: the tracker checks an
transferred on the link                          acknowledgment in the cycle after it
                                                 arrives, when the segment is sent.
                                                 One a cycle earlier is dropped as early
Two acknowledgments for one segment in           The first frees it, the second is
consecutive cycles                               dropped
A negative then a good acknowledgment            The first is counted, the second frees
                                                 the segment
A register write while a counter snapshot is     Cannot happen: AHB transfers are
in progress                                      serialized
Core reset during a core-register transfer       ERROR, unless the core's acknowledge
                                                 reached the AHB side first (then OKAY);
                                                 either way every core register is at
                                                 its reset value afterwards
Fabric reset during a core-register transfer     The AHB answer is lost. The core
                                                 performs the access if it took the
                                                 request before it saw the reset, and
                                                 not otherwise; the order is free
Fabric reset during a SEQ_BASE hold              The base is loaded if the hold ended
                                                 first, otherwise nothing changes
================================================ ======================================

A transfer to a core register offered while STATUS bit 0 is set gets
ERROR; that bit clears two or three ``ahb_clk`` cycles after the core's reset ends.

Slice ports (``wls_slice``)
---------------------------

The slice is hardened and placed eight times. All its ports face the spine. Every input
is captured, and every output driven, by a flip-flop beside its pin, so no combinational
path crosses the boundary.

==================== ===== ===== ==================================================
Port                 Dir   Bits  Description
==================== ===== ===== ==================================================
``core_clk``         in    1
``rst_n``            in    1     synchronous reset from the top
``in_valid``         in    1     one-cycle pulse: a descriptor for the input queue
``in_data``          in    117   descriptor (95:0), sequence number (115:96),
                                 malformed (116)
``in_credit``        out   1     one-cycle pulse: an input-queue entry was freed
``out_valid``        out   1     one-cycle pulse: a record for the return buffer
``out_data``         out   137   the record
``out_credit``       in    1     one-cycle pulse: a return-buffer entry was freed
``out_release``      in    1     one-cycle pulse: the oldest unreleased record is
                                 counted in an open segment
``wm_seq``           in    20    watermark
``wm_clear``         in    1     one-cycle pulse: free every entry (sequence base)
``head_valid``       out   1     the slice holds a sequence number not yet released;
                                 shows a descriptor two cycles after its
                                 ``in_valid`` pulse
``head_seq``         out   20    the oldest such sequence number
``scan_en``          in    1
``scan_in``          in    2
``scan_out``         out   2
==================== ===== ===== ==================================================

After reset the top holds 8 input credits for each slice and the slice holds 3 return
credits. The top sends a descriptor only with a credit, and the slice sends a record only
with a credit.
