Slice trial placement
=====================

The first full-size slice netlist (commit 7320a91, eight ways) was synthesized at the
slow corner and placed on the plan's first outline, then on an outline derived from the
result. Timing is at SS with 5% derates, 28 ps setup uncertainty and ideal clocks, with
scan flip-flops swapped in and both chains stitched.

=================== ============= ========= ============= ============ ==========
Run                 Outline (um)  Cells     Utilization   WNS / TNS    Worst slack
=================== ============= ========= ============= ============ ==========
plan outline        135 x 99.36   15,236    35.6%         0 / 0        +39 ps
derived outline     118.7 x 99.36 15,236    44.9%         0 / 0        +42 ps
=================== ============= ========= ============= ============ ==========

Utilization is the plan's figure: standard cells and taps over the area outside the SRAMs.

Cause and fix
-------------

The plan's outline of about 135 x 105 um assumed 25,000 cells, but the slice synthesized to
13,617 cells (4,547 flip-flops) and placed to 15,236 plus 1,476 taps. At 35.6% the
floorplan check failed on utilization. The logic columns were narrowed to 25.9 um, which
gives 118.692 um across, and the height was kept at the first whole number of rows above
the SRAMs and the pin band at which the M6 tracks are symmetric (99.36 um). The derived
outline leaves about seven points for the clock tree and the hold buffers at the SRAM
inputs before the 52% of the routed slice.

The worst path after placement runs from the operation register through the distance
subtraction of the newest-hit select into a pair-winner register, 24 stages, arriving at
840.5 ps against 882.5 ps required::

  Startpoint: operation[96]$_DFF_P_
  Endpoint: write_pair_distance[62]$_DFF_P_
  ...
     840.5   data arrival time
     882.5   data required time
      42.0   slack (MET)

Hold with ideal clocks at SS is +16.7 ps; shift mode meets setup. The floorplan check
(utilization, pin sides, macro orientation, routing layers, scan chains of 2,273 and 2,274
flip-flops) passes on the derived outline.

Not run here: clock tree, routing, and the hold buffers at the SRAM inputs.
