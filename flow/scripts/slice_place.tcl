# wls_slice placement: port buffers, repair, detailed placement, reports

source $::env(FLOW_SCRIPTS)/slice_open.tcl
rules::pad_cells slice
estimate_parasitics -placement

# Port buffers and electrical repair
buffer_ports
repair_design

# Setup repair against ideal clocks
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose

# Stage checks
estimate_parasitics -placement
set grid_check_options {}
source $::env(FLOW_SCRIPTS)/slice_checks.tcl

# Reports
set reports [file join $::env(SLICE_OUT) reports]
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/3_place_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_place_hold_paths.txt
report_wns -digits 1 > $reports/3_place_slack.txt
report_tns -digits 1 >> $reports/3_place_slack.txt
report_worst_slack -max -digits 1 >> $reports/3_place_slack.txt
report_design_area > $reports/3_place_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt

# Cell count by kind
set counts {}
set areas {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  switch -glob [$master getName] {
    fakeram* { set kind sram }
    TAPCELL* { set kind tap }
    SDFH* { set kind scan_flop }
    ICG* { set kind clock_gate }
    BUF* - HB* { set kind buffer }
    INV* { set kind inverter }
    default { set kind logic }
  }
  dict incr counts $kind
  dict incr areas $kind [expr {[$master getWidth] * [$master getHeight]}]
}
set channel [open $reports/3_place_cells.txt w]
dict for {kind count} $counts {
  puts $channel [format "%-12s %7d %10.1f um2" $kind $count [expr {[dict get $areas $kind] / 1e6}]]
}
close $channel
run_hook slice_place_reports

write_db $::env(SLICE_OUT)/3_place.odb
write_def $::env(SLICE_OUT)/3_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(SLICE_OUT)/3_place.v
