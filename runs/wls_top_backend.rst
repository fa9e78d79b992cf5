Top back end: scan, clock trees, routing and the first whole sign-off
======================================================================

The top was taken from its placement through scan stitching, the clock trees, routing,
fill and the GDS merge with the routed slice, and then through the whole sign-off. The
slice views are those of the slice's run 4 (build/wls_slice/final), and the top's RTL is
that of commit b34ceda. Each layout stage runs in under a minute on seven cores, and the
rebuild from synthesis to the audited GDS takes 104 s.

Stages
------

Cells are the top's own standard cells, without taps (10,642), fill and the slices. Setup
is at SS and hold at FF, with 5% derates. Up to the clock tree the clocks are ideal, and
the figures are the layout tool's own, on estimated wires up to global route and on its
own extraction after routing.

============== ======= ========= ============ ============ ========== ========== ==========
Stage          Cells   Area um2  WNS SS (ps)  TNS SS (ps)  Hold FF    Overflow   DRC
============== ======= ========= ============ ============ ========== ========== ==========
placed, scan   36,879  6,289     -74.7        -15,327      (ideal)
stitched,      36,879  6,289     -90.4        -25,800                 6
global route
clock tree     39,170  6,376     -135.1       -11,110      +10.1 ps
global route   43,139  6,718     -111.8       -8,624       +9.1 ps    6
routed, final  43,139  6,718     -78.0        -5,990       +10.2 ps              72 (router)
============== ======= ========= ============ ============ ========== ========== ==========

The worst setup paths from the clock tree on are all the same kind: scan_en into the 84
fabric-domain scan enables (see below). Hold repair adds about 1,400 buffers after the
clock tree and 2,900 on the global routes. The router's markers are discussed below.

Scan
----

The top's 8,797 flip-flops become scan flip-flops after the floorplan. The four
asynchronous flip-flops of the reset synchronizers have no scan twin and stay out. After
placement the chains are stitched by location, snaking up and down 8 um columns of the
spine: chains 16 to 18 take the core-domain flip-flops in thirds from west to east, 2,905
each, and chain 19 the 82 fabric-domain ones. No chain ends on a synchronizer's first
stage. ``make scan-top`` traces all 20 chains
(2,273 and 2,274 flip-flops through each slice) and shifts a pattern through them, on the
stitched netlist and on the final one.

What the runs found
-------------------

Scan enable. Placement had left scan_en as a chain of up to thirteen buffers, 109 ps late
at the scan enables, since the functional constraints time it at 40% of the core period.
The clock tree stage takes those buffers out (269 in the last run) and builds three trees from the port by
halving their loads by place: one buffer for the fabric-domain scan enables, two levels
for the 52 clock gates, and four levels (leaves of 32) for the other 8,723 loads. The
core-domain scan enables then meet at sign-off.

The fabric-domain scan enables cannot meet. The constraints bound every path from core_clk
to ahb_clk to one core period with clock latency ignored, but the input delay of scan_en
counts from the mean arrival of the core tree, which stays in the data arrival::

  0.4194 ^ u_seal_track.u_sealer.head_entry[78]$_DFF_P_/CLK
  0.3772    0.7966 ^ input external delay
  ...
            0.9535   data arrival time
  0.9430    0.9430   max_delay
 -0.0762    0.8668   library setup time
           -0.0867   slack (VIOLATED)

Only 70 ps are left for the port and the tree. This belongs to the constraints, and is
listed in signoff/pending.

Repair against crosstalk. The first routed run put 14,321 buffers into the spine during
repair on the global route ("nets into or over blocks that need sharper edges"), which
left 2,210 gcell edges over capacity and -1,253 ps of setup at SS. The layout tool buffers
nets over hardened blocks for sharper edges that no limit asks for. With that repair
turned off (a hook in tools/), the same stage adds 15 buffers and the global route ends
with 25 edges over.

Mirrored slices in the GDS. The first whole sign-off failed lvs: the four mirrored slices
stood a slice height below their places. The DEF reader had not found the slice's LEF,
whose path was relative, so it mirrored an empty cell about its origin. The LEF paths are
now absolute, and the merge puts the slice's own GDS in place of the abstract.

Router markers at the slice pins. The router leaves 72 spacing markers on M5, nine at the
same north-edge pins of every slice. Each lies between a wire on the pin and the M5
obstruction that the slice's abstract draws over its whole pin band (24.144 to 92.16 um,
99.157 to 99.36 um), whose width brings the wide-metal spacing of 0.072 um. The sign-off
routing check does not report them, and the slice's abstract is a question for its views.
Beside one such pin the first route also left two end-of-line markers, which sign-off did
report; the route stage now routes the nets of any other marker a second time.

Clocks
------

The tree builder takes the slices' clock pins as sinks with their own insertion delay
from the timing views, so it reaches them early by the slice's latency. Arrivals at the
final stage, on the layout tool's extraction with derates:

================================== ================ ================
Point                              SS (late)        FF (early)
================================== ================ ================
slice clock pins                   155 to 189 ps    79 to 107 ps
slice registers (pin + view)       366 to 404 ps    187 to 217 ps
top core registers, mean           407 ps           211 ps
top core registers, range                           202 to 223 ps
skew with the slices' latency      103 ps           65 ps
================================== ================ ================

At FF the slices' registers sit between 6 ps behind and 24 ps ahead of the mean of the
top's (slice 4, nearest the root, is the earliest), which keeps hold across the boundary. The skew through
the hierarchy includes the 5% derate between early and late; the flat timing script gives
the figure against the limit of 100 ps. The ahb_clk tree has 84 sinks and 21 ps of skew at FF
(33 ps at SS).

Sign-off
--------

The first whole run read a GDS with the mirrored slices misplaced, and the second a layout
older than the RTL of commit b34ceda, so both were stopped. The third read the layout
rebuilt from that RTL and took 46 minutes:

======================== ============================================================
Check                    Result
======================== ============================================================
24 checks                pass, among them lvs, rtl, equiv, gatesim, electrical, clocks,
                         power, ir and crossings
slack                    -86.7 ps at SS on the 83 fabric-domain scan enables only;
                         core_clk +34 ps, hold +9.0 ps at FF (after the second route
                         of one net: -90.9 ps and +7.5 ps)
routing                  3 end-of-line markers on M5 on one net beside a slice pin
drc                      32 markers of V7.M7.EN.1 at the M7 supply strap ends along the
                         die's south and north edges (297 of 1,484 windows checked)
levels                   the slice has no whole run on its current GDS
mutants                  20 of 30 caught (at least 85%)
record                   no row in runs/signoff.csv
======================== ============================================================

Its figures: 33,927 synthesized cells, 6,718 um2 of top cell area, 14.5 mW, 481 mm of
wire, spread rate 1,000 and hot rate 500 per kcycle, result latency 13 cycles.

The route stage now routes again every net with a marker other than the slice-pin spacing
markers, which cleared the end-of-line markers (net20623, beside u_slice3's in_data[84]).
A partial run on that layout passed routing, lvs, electrical and clocks, with slack open
on the same 83 scan enables only (runs/wls_top_signoff.txt).
The supply strap ends belong to the grid stage, and the fabric-domain scan enables to the
constraints; both stand in signoff/pending with the slice's whole run, the mutants and the
record.

Not done
--------

Flat timing across the hierarchy was not run here. The alignment above rests on the
slice's timing views. The slice's own whole run under build/signoff/wls_slice, which the
check ``levels`` needs, was overwritten by a partial slice run while this one ran.

Scan enable held in functional mode
-----------------------------------

The only setup miss of whole run 3, the 83 fabric-domain scan enables (-86.7 ps), came
from the constraints: scan_en's input delay counts from the core tree's mean arrival, and
that arrival stayed in the path that the one-period bound into the fabric domain judges.
Functional mode now holds scan_en at 0, as the slice's constraints do, and shift mode
times the scan paths at 10 ns. The first rebuild then broke the slew limit on 9 scan enable
pins (423 ps against 320 ps), because case analysis kept the scan enable trees out of
repair; the route stage now lifts the case for its slew repair and reads the constraints
again. A partial sign-off (slack, electrical, clocks, sdc, constrained, exceptions) of the
rebuilt layout passed all of them; the flow's own figures are +49.4 ps setup at SS and
+7.7 ps hold at FF. No whole run has judged this layout yet.
