# Top placement with timing repair

source $::env(FLOW_SCRIPTS)/top_read.tcl
rules::pad_cells top
set_routing_layers -signal M2-M7
rules::clock_layers top

set block [ord::get_db_block]
set spine_group [$block findGroup spine]

# New cells join the spine fence
# Legalization keeps a cell outside the fence unless it belongs to it. Logic
# that repair adds, and buffers that it puts in the spine, join the fence;
# buffers that it puts in a channel stay there.
proc fence_new_cells {block group} {
  set bottom [[[$block findInst u_slice0] getBBox] yMax]
  set top [[[$block findInst u_slice1] getBBox] yMin]
  set joined 0
  set free 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set cell [get_lib_cells -quiet */[$master getName]]
    set buffer [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$buffer && ($y < $bottom || $y > $top)} {
      incr free
      continue
    }
    $group addInst $inst
    incr joined
  }
  puts "cells added to the spine fence: $joined, buffers left in the channels: $free"
}

# Port buffers
buffer_ports -inputs -outputs
fence_new_cells $block $spine_group

# Global placement
# The placer leaves the netlist alone here: a buffer that it added would
# belong to no fence and be pushed out of the spine.
global_placement -timing_driven -density $::env(TOP_PLACE_DENSITY) -keep_resize_below_overflow 0
estimate_parasitics -placement
report_worst_slack -max
write_db $::env(TOP_OUT)/3_1_place_gp.odb
write_def $::env(TOP_OUT)/3_1_place_gp.def

# Electrical and setup repair
repair_design
fence_new_cells $block $spine_group
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
fence_new_cells $block $spine_group
detailed_placement
check_placement -verbose

# Channels keep buffers only
# Repair may leave buffers, and inverter pairs used as repeaters, in the
# channels; any other cell there is a fault.
set spine_bottom [ord::dbu_to_microns [[[$block findInst u_slice0] getBBox] yMax]]
set spine_top [ord::dbu_to_microns [[[$block findInst u_slice1] getBBox] yMin]]
set strays {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$y > $spine_bottom && $y < $spine_top} continue
  set cell [get_lib_cells -quiet */[$master getName]]
  if {$cell ne "" && [get_property $cell is_buffer]} continue
  if {$cell ne "" && [get_property $cell is_inverter]} continue
  lappend strays [format "%s (%s) at %.2f %.2f um" [$inst getName] [$master getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
if {[llength $strays]} {
  puts "logic cells in the channels: [llength $strays]"
  puts [join [lrange $strays 0 19] \n]
  error "channels must hold buffers only"
}

# Reports
report_design_area
report_cell_usage
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
  > $::env(TOP_REPORTS)/3_place_worst_paths.rpt
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -format end \
  > $::env(TOP_REPORTS)/3_place_endpoints.rpt
report_clock_min_period

write_db $::env(TOP_OUT)/3_place.odb
write_def $::env(TOP_OUT)/3_place.def
