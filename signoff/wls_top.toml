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

[[macro]]
name = "wls_slice"
lef = "build/wls_slice/final/wls_slice.lef"
gds = "build/wls_slice/final/wls_slice.gds"
lib = { slow = "build/wls_slice/final/wls_slice_slow.lib", fast = "build/wls_slice/final/wls_slice_fast.lib", typical = "build/wls_slice/final/wls_slice_typical.lib" }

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
