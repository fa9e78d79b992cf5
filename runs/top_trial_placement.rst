Top trial placement
===================

The top (commit ab71537 RTL, 35,398 cells synthesized with the slice as a black box) was
placed on the derived die of 525.3 x 273.8 um with the placed slice's first abstract (no
clock tree yet, so the slice's clock latency reads 0). Timing is at SS with 5% derates and
ideal clocks.

===================================== ============= ======== ==========
Run                                   WNS (ps)      TNS (ps) Overflow
===================================== ============= ======== ==========
placeholder slice, no spine fence     -101          
placeholder slice, spine fence        -236
fence with repair buffers joining it  -75.7
real slice, density 0.55              -55.7
real slice, density 0.45              -64.3
real slice, density 0.35              -103.9
real slice, density 0.40              -36.9         -777.7
same, global route                    -48.0         -1,064   0
===================================== ============= ======== ==========

Cause and fix
-------------

With the spine fenced, legalization pushed every repair buffer that did not belong to the
fence into the channels, which stretched the spine's paths (-236 ps). New cells now join
the fence, and the placer no longer adds buffers of its own (-75.7 ps). Density 0.40 spread
the spine's logic enough for repair without stretching the buses; 0.35 spread it too far.
Two other seeds at 0.40 gave -44.8 and -58.3 ps, so the margin is thin.

The three worst paths are set by the RTL's logic depth rather than by wire:

* the watermark minimum of five values in one cycle, about 28 levels (-36.9 ps placed,
  -48.0 ps routed);
* the head chain, two 20-bit subtractions and two compare-and-selects after the slice's
  clock-to-output, about 27 levels (-5.6 to -16.5 ps);
* the core reset's assertion path from the south-centre pin to ``link_ack_ready`` at the
  east edge, about 400 um in 424 ps (-12.7 ps placed, +20.3 ps routed).

The first two are being split in the RTL; the watermark and the head report are pipelined
safely, because a late watermark only frees entries later.

Global route needed a hold-back of 20% instead of 25% to end with no overflow. The spine
budget report counted at most 276 wires of buses through any cut, against the budget of
455; counting local wires of units that straddle a cut, the worst cut holds 1,237 wires
against 1,600 free M4 and M6 tracks.

Not run here: scan at the top, clock trees, detailed routing and IR drop.
