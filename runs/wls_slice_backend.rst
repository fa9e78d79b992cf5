Slice back end: clock tree to sign-off
======================================

The slice was taken from its placed database through the clock tree, routing, fill and
the GDS merge, and then through the whole sign-off four times. Each stage runs in about
ten seconds on eight cores, and a whole sign-off takes about thirteen minutes. The first
sign-off read a layout that was rebuilt while it ran, so only its early checks count.

Stages
------

The figures are the flow's own, on estimated wires up to global route and on its own
extraction after routing. Cells include taps and exclude the SRAMs and fill.
Utilization is taken as the plan defines it, over the core less the SRAMs.

========== ======= ========= ====== ============ =========== ========== =========
Stage      Cells   Area um2  Util.  Setup slow   Hold fast   Overflow   DRC
========== ======= ========= ====== ============ =========== ========== =========
placed     16,652  2,763.0   44.7%  +9.8 ps      (ideal)
clock tree 20,464  3,120.6   50.5%  +25.7 ps     +6.1 ps
global     21,288  3,197.1   51.8%  +4.8 ps      +10.0 ps    0
routed     21,288  3,197.1   51.8%  +15.7 ps     +9.2 ps                0
========== ======= ========= ====== ============ =========== ========== =========

No setup or hold path fails at either corner at any stage, so WNS and TNS are 0
throughout. Hold repair adds about 4,000 buffers at a margin of 10 ps, mostly on the
552 SRAM inputs and on the scan chain hops. The kit has no antenna rules.

What the runs found
-------------------

Pins beside the strap ends. Detailed routing first left 11 spacing markers on M5, all
at the north edge between a pin and the end of an M5 strap 0.056 um below it. The route
stage now moves such pins along the edge to the nearest M5 track clear of the straps
(15 pins, by one to three tracks), and the route closes with no marker.

Clock trunks below M5. The layer range for clock nets left the short trunks from a
clock gate into the root buffer beside it on M2 and M3 (119 shapes longer than 0.3 um
on 142 trunk nets). The route stage lists every trunk and holds it to M5 and M6, and
the audit now finds only the ways into pins below M5 (the longest 0.3 um).

Scan enable slew. Sign-off read 344 ps of slew (limit 320) on 70 pins of the scan
enable buffers that placement had left in chains, because case analysis holds scan_en
in both modes and repair skipped it. The clock tree stage removes those buffers and
repairs the net with its case lifted; electrical has passed since.

SRAM clocks on gated leaves. The first version hung three SRAM clock pins on the
nearest register leaf, which was behind a clock gate. equiv and rtl failed on exactly
those pins::

  fail macros: 3 of 556 macro inputs differ from the synthesised netlist:
  u_sram3.u_macro/clk, u_sram1.u_macro/clk, u_sram0.u_macro/clk

Only leaves behind buffers of the root's own tree are taken now.

Clock slew at the SRAM leaf. The leaf that took SRAM 3, 21 um away, gave its registers
76 ps of clock slew at the typical corner (limit 60). The leaf buffer that takes an
SRAM is now the tree's largest, and clocks passes.

Static drop at the north edge. The drop was 1.34% on VDD and 0.98% on VSS (limit 0.5%),
all of it on the supply rails of the top two rows, which the M5 straps do not reach.
Elsewhere it stayed under 2.5 mV. The clock tree stage keeps those two rows free of
cells, and ir passes.

Sign-off
--------

======================== ============== ==============
Figure                   Run 2          Run 4
======================== ============== ==============
setup slack (slow)       49.7 ps        27.1 ps
hold slack (fast)        9.5 ps         9.0 ps
cell area                3,155 um2      3,154 um2
power                    23.16 mW       23.11 mW
static drop              1.34% (VDD)    0.36%
clock slew at typical    76.4 ps        42.7 ps
clock skew                              16.4 ps
router and DRC markers   0              0
verdict                  FAIL           OPEN
======================== ============== ==============

Run 3 read the same layout as run 4 and failed only on the four open items, which
signoff/pending did not list yet. The DRC deck ran on 36 of the die's 120 windows.

Coverage, mutants and gate-level simulation fail on the function side and stand in
signoff/pending with their causes. The run was not recorded, because the RTL and its
netlist still change. The report excerpts are in wls_slice_signoff.txt.
