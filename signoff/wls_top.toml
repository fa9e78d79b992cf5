# Top level: eight hardened slices on a central spine
include = ["signoff/wls_top.limits.toml", "signoff/wls_top_bumps.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/wls_top/synth/wls_top.v"
def = "build/wls_top/final/wls_top.def"
gds = "build/wls_top/final/wls_top.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# The slice's committed release views, which its own whole run compares with its layout's
[[macro]]
name = "wls_slice"
lef = "views/wls_slice.lef"
gds = "build/wls_slice/final/wls_slice.gds"
lib = { slow = "views/wls_slice_ss.lib", fast = "views/wls_slice_ff.lib", typical = "views/wls_slice_tt.lib" }

# Release views of the top, as make handoff writes them
[[rebuilt]]
committed = "views/wls_top.lef"
built = "build/handoff/lef/wls_top.lef"

[[rebuilt]]
committed = "views/wls_top_*.lib"
built = "build/handoff/lib/wls_top_*.lib"

[[mode]]
name = "func"
sdc = ["flow/constraints/wls_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/wls_top_shift.sdc"]

# Scan ports in functional mode, with the host's share, as for an at-speed capture
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Clock and reset pins
[[timing.port]]
name = "*_clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Shift mode: every port at the host's share of the 10 ns shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# Reset synchronizers: each reset asserts at once and is released through two flip-flops
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "core reset pin into its two-flip-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ahb_rst_n"]
to = ["u_ahb_reset_sync.stage1", "u_ahb_reset_sync.stage2"]
reason = "fabric reset pin into its two-flip-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ahb_reset_sync.stage2", "u_core_reset_sync.stage2"]
reason = "synchronized resets, released on their own clock and applied as synchronous resets behind it"

# An asserted reset clears the synchronizer's second stage at once, and the registers
# behind it take that as a synchronous reset. The reset stays asserted for at least 16
# core and 4 fabric cycles, so a first sample that goes metastable is taken again.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["west_rst_n", "centre_rst_n", "east_rst_n", "column_rst_n", "slice_rst_n", "u_register_block.u_core_regs.*"]
reason = "assertion of the core reset through the cleared synchronizer into registers that take it as a synchronous reset"

[[crossing]]
scheme = "other"
from = ["ahb_rst_n"]
to = ["u_register_block.u_ahb_slave.*"]
reason = "assertion of the fabric reset through the cleared synchronizer into registers that take it as a synchronous reset"

# The last flip-flop of chain 19 drives scan_out[19], which is read only in shift mode,
# where one tester clock drives both clock pins.
[[crossing]]
scheme = "other"
from = ["u_register_block.u_ahb_slave.*"]
to = ["scan_out[19]"]
reason = "end of the fabric-domain scan chain, read by the tester in shift mode only"

# Register handshake between ahb_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_register_block.u_ahb_slave.request", "u_register_block.u_core_regs.acknowledge"]
reason = "four-phase request and acknowledge, each through a two-flip-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_register_block.u_sync_core_reset.stage1"]
reason = "the core reset, seen by the AHB side through its own synchronizer so that it ends a transfer with ERROR"

[[crossing]]
scheme = "synchroniser"
from = ["ahb_rst_n"]
to = ["u_register_block.u_sync_ahb_reset.stage1"]
reason = "the fabric reset, seen by the core side through its own synchronizer so that it drops the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_register_block.u_ahb_slave.held_address", "u_register_block.u_ahb_slave.held_wdata", "u_register_block.u_ahb_slave.held_write"]
reason = "held request data, stable from before the request rises until the acknowledge falls, taken by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_block.u_core_regs.answer_data", "u_register_block.u_core_regs.answer_error"]
reason = "held answer, stable from before the acknowledge rises until the next request, taken by the AHB side on the synchronized acknowledge"

# Ports that the interface fixes
[[allow]]
what = "constant_output"
names = ["host_cpl_data[44]", "host_cpl_data[45]", "host_cpl_data[46]", "host_cpl_data[47]",
  "link_seg_data[120]", "link_seg_data[121]", "link_seg_data[122]", "link_seg_data[123]",
  "link_seg_data[124]", "link_seg_data[125]", "link_seg_data[126]", "link_seg_data[127]"]
reason = "zero fields of the completion (47:44) and the segment descriptor (127:120)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]",
  "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]",
  "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]",
  "link_ack_data[18]", "link_ack_data[19]", "link_ack_data[20]", "link_ack_data[21]", "link_ack_data[22]",
  "link_ack_data[23]", "link_ack_data[24]", "link_ack_data[25]", "link_ack_data[26]", "link_ack_data[27]",
  "link_ack_data[28]", "link_ack_data[29]", "link_ack_data[30]", "link_ack_data[31]"]
reason = "ignored bits: htrans[0] tells only BUSY from IDLE and SEQ from NONSEQ, no register is wider than 20 bits, and acknowledgment bits 31:18 are ignored"
