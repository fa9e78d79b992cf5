Integration notes
=================

``wls_top`` is a hard block with two clocks, two resets, three data interfaces and a test
port. This page lists what the chip around it must provide and what software must do. The
ports and registers are described in the interface description, and the behaviour behind
them in the specification.

Clocks and resets
-----------------

========================== ============================================================
Item                       Requirement
========================== ============================================================
``core_clk``               943 ps, from the south edge in the centre channel
``ahb_clk``                2.5 ns, asynchronous to ``core_clk``
``core_rst_n``             active low, may be asserted at any time; at least 16
                           ``core_clk`` and 4 ``ahb_clk`` cycles long
``ahb_rst_n``              active low, may be asserted at any time; at least 4
                           ``ahb_clk`` and 4 ``core_clk`` cycles long
``scan_en``, ``test_mode`` 0 in functional mode; 1 during scan shift, with both clocks
                           at 10 ns
========================== ============================================================

Both resets are synchronized inside the block, so they may come from any source. Their
release is not timed against the clocks.

Bring-up sequence
-----------------

After a core reset the engine accepts no descriptor until software writes EPOCH. A
typical sequence is:

1. Release ``ahb_rst_n`` and ``core_rst_n``.
2. Poll STATUS until bit 0 reads 0 (core domain out of reset).
3. Write SEAL_COUNT and SEAL_TIMEOUT if the reset values (16 records, 1,024 cycles) do not
   suit the link.
4. Optionally write SEQ_BASE, which is taken only while the engine is idle.
5. Write EPOCH with a value that no acknowledgment still in the link can carry. Software
   keeps its own copy and steps it at every core reset. The engine then raises
   ``host_desc_ready``.

A fabric reset alone needs no new sequence: the core keeps its settings and keeps running.

Link partner
------------

The link must return one acknowledgment for every segment descriptor it takes, carrying
the segment's id, generation and epoch, and repeat a negative acknowledgment's segment
until it can return a good one. The replica applies a segment only after every segment
sent before it whose lowest sequence number is at or below the new segment's dependency
bound, and applies the records of a segment in packed order. The rates of the
specification hold when every segment is acknowledged within 1,000 cycles and the seal
count is at least 32.

Timing at the ports
-------------------

================= ========== =========================================================
Interface         Edge       Delay outside the block
================= ========== =========================================================
host ports        west       40% of the ``core_clk`` period, inputs and outputs
link ports        east       55% of the ``core_clk`` period, inputs and outputs
AHB-Lite          south      45% of the ``ahb_clk`` period, inputs and outputs
================= ========== =========================================================

Each port is assumed to be driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF. Port
delays count from the mean clock arrival at the block's registers.

Physical
--------

The block uses M1 to M7 for signals and M8 and M9 for supply, fed from a C4 bump array on
M9 with each rail on a 50 um grid and the two rails half a pitch apart. One track in three
on M7 is kept free across the whole block for the chip's own routes. The static drop
budget inside the block is 2.5% at the top level plus 0.5% inside each slice, assuming
5 mW per SRAM.
