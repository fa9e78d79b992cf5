# Stage checks of a placed slice under another mode's constraints

source $::env(FLOW_SCRIPTS)/slice_open.tcl
estimate_parasitics -placement
set grid_check_options -floorplanning
source $::env(FLOW_SCRIPTS)/slice_checks.tcl
