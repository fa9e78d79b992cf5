Top timing closure at placement
===============================

Placed again against a newer abstract of the placed slice, the RTL of the first top
placement (-36.9 ps there) read -178.7 ps on core_clk. The worst paths were logic depth in the spine and east-end units, not
wire, so they were fixed in the RTL. Each step was placed with the same frozen slice
abstract, at SS with 5% derates and ideal clocks, on four pinned cores.

================================ ============== ============== =========================
Step                             WNS (ps)       TNS (ps)       Worst path after the step
================================ ============== ============== =========================
before (commit 188ee6a RTL)      -178.7         -20,861        head chain, watermark
watermark stage, head registers  -71.2          -2,150         completion to window
(commit 63fe801)
window and offset base registers -11.1          -11.1          core reset to
(commit 03e7b0e)                                               ``link_ack_ready``
routed slice views (a1b5f13)     -27.8          -67.9          core reset to
                                                               ``host_cpl_valid``
same, global route               0              0              (all met)
================================ ============== ============== =========================

Cause and fix
-------------

Watermark minimum. The minimum of five values was taken in one cycle, about 28 levels
(-114.4 ps). It now takes one more stage, and its first stage takes its offsets from
registered copies of the watermark, because one watermark fanned out into 35
subtractions (-46.3 ps). Offsets against a watermark one cycle older still order the
candidates, since every unacknowledged input lies at or above it and within 2^16.

Head chain. Each column took two 20-bit subtractions against the watermark and two
compare-and-selects after the slice's clock-to-output (-178.7 ps, ``u_slice4`` into
column 2). The column now registers its two slice heads first and orders candidates by
the sign of their difference, which is exact because every head lies less than 2^17
above the watermark. The head report reaches the tracker one cycle later; the dispatch
floor's K = 8 still leaves three cycles of margin.

Window. The sequencer subtracted a three-way select of the completion unit from the next
sequence number in one cycle (-71.2 ps). The oldest value is now a register, and the
window is applied at acceptance, which also fixed the bench's ``backpressure`` run (it
had seen 65,537 writes outstanding).

Reset to the handshake outputs. What remains at placement are the asynchronous paths
from the ``core_rst_n`` pin in the south-centre channel to the handshake outputs at the
west and east edges, about 400 um within 424 ps (link) and 566 ps (host). After global
route, with the routed wire estimates, they meet with 27 to 48 ps to spare::

  Endpoint: host_cpl_valid (output port clocked by core_clk)   27.4 slack (MET)
  Endpoint: link_ack_ready (output port clocked by core_clk)   28.8 slack (MET)
  Endpoint: host_desc_ready (output port clocked by core_clk)  38.1 slack (MET)

The global route of the last run ends with no overflow once 10% of M2 instead of 20% is
held back beside the slice pins.

Not run: clock tree, detailed routing and sign-off of the top.
