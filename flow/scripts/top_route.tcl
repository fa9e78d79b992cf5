# wls_top routing: global route, repair on its wires, detailed route

source $::env(FLOW_SCRIPTS)/top_open_corners.tcl
set reports $::env(TOP_REPORTS)
set block [ord::get_db_block]

# Layers
# The blocked M7 tracks are obstructions in the database since the floorplan.
set_routing_layers -signal M2-M7
rules::clock_layers top
set_wire_rc -clock -layer M6
set_global_routing_layer_adjustment M2-M7 0.20
set_global_routing_layer_adjustment M2 0.10

# Clock trunks
# Every clock net that drives a buffer, inverter or gate of a tree is listed for the
# hook that holds nets to their layers, since the layer range for clock nets alone
# lets a short trunk stay on the lower layers.
set clock_trunks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      lappend clock_trunks [$net getName]
      break
    }
  }
}
puts "route: [llength $clock_trunks] clock trunk nets"
run_hook top_route_clock_layers

# Global route
global_route
estimate_parasitics -global_routing

# Slice clock feed set again on the global routes, which the placement's estimate of
# the long clock wires misses by up to 25 ps
source $::env(FLOW_SCRIPTS)/slice_clock.tcl
slice_clock::read_views $::env(SLICE_ABSTRACT_FAST_LIB) $::env(SLICE_ABSTRACT_LIB)
rules::pad_cells top
slice_clock::trim {detailed_placement; global_route; estimate_parasitics -global_routing}
slice_clock::report [slice_clock::offsets] "route: slice clock feed" $reports/6_groute_slice_clock.txt

# Repair on global routes
# A tenth of each slew limit is kept in hand, since sign-off read 325 ps (limit 320)
# on one long net that the routed estimate had passed.
# Case analysis holds scan_en in both modes, which would keep its trees out of the
# slew repair, so the case is lifted for it and the constraints restore it after.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
read_checked_sdc $::env(TOP_SDC)
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -max_buffer_percent 40
rules::pad_cells top
detailed_placement
check_placement -verbose

# Global route again over the repaired placement
file delete $reports/6_groute_congestion.rpt
global_route -congestion_report_file $reports/6_groute_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corner_slack $reports/6_groute_slack.txt
write_db $::env(TOP_OUT)/6_1_groute.odb

# Detailed route
# A route that has not closed within the hour is stopped, so that its markers can be
# read before another attempt.
detailed_route -output_drc $reports/6_route_drc.rpt -droute_time_limit 3600 -verbose 1

# Nets with markers routed again
# A second route of a marker's nets cleared an end-of-line marker beside a slice pin.
set channel [open $reports/6_route_drc.rpt]
set markers [split [read $channel] \n]
close $channel
set rerouted {}
for {set i 0} {$i < [llength $markers]} {incr i} {
  if {![string match "violation type:*" [lindex $markers $i]]} continue
  set sources [lindex $markers [expr {$i + 1}]]
  foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
    if {$name ni $rerouted} {
      lappend rerouted $name
    }
  }
}
if {[llength $rerouted]} {
  foreach name $rerouted {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "route: [llength $rerouted] nets routed again: [join $rerouted]"
  detailed_route -output_drc $reports/6_route_drc.rpt -droute_time_limit 1800 -verbose 1
}
check_antennas -report_file $reports/6_route_antenna.rpt
run_hook top_route_reports

write_db $::env(TOP_OUT)/6_route.odb
write_def $::env(TOP_OUT)/6_route.def
