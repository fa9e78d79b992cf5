# wls_slice global placement and scan stitching

source $::env(FLOW_SCRIPTS)/slice_open.tcl
rules::pad_cells slice

# Global placement
global_placement -timing_driven -density 0.62

# Scan chains
source $::env(FLOW_SCRIPTS)/slice_scan_stitch.tcl

# Stage checks
estimate_parasitics -placement
set grid_check_options -floorplanning
source $::env(FLOW_SCRIPTS)/slice_checks.tcl

file mkdir [file join $::env(SLICE_OUT) reports]
run_hook slice_global_reports

write_db $::env(SLICE_OUT)/2_global.odb
write_def $::env(SLICE_OUT)/2_global.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(SLICE_OUT)/2_global.v
