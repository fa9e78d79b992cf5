# Index slice, hardened and placed eight times at the top
include = "signoff/wls_slice.limits.toml"
design = "designs/wls_slice.json"

[files]
synth = "build/wls_slice/synth/wls_slice.v"
def = "build/wls_slice/final/wls_slice.def"
gds = "build/wls_slice/final/wls_slice.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# Release views of the slice, as make handoff writes them; the top is built with these
[[rebuilt]]
committed = "views/wls_slice.lef"
built = "build/handoff/lef/wls_slice.lef"

[[rebuilt]]
committed = "views/wls_slice_*.lib"
built = "build/handoff/lib/wls_slice_*.lib"

[[mode]]
name = "func"
sdc = ["flow/constraints/wls_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/wls_slice_shift.sdc"]

# Every slice port is registered beside its pin; the spine keeps 70% of the period
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0, 70]
output_pct = [0, 70]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
