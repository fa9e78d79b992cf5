# wls_slice routing: global route, repair on its wires, detailed route, antennas

source $::env(FLOW_SCRIPTS)/slice_open_corners.tcl
set reports [file join $::env(SLICE_OUT) reports]
file mkdir $reports

# Layers
# The blocked M6 tracks are obstructions in the database since the floorplan.
set_routing_layers -signal M2-M6
rules::clock_layers slice
set_wire_rc -clock -layer M5

# Pins clear of the strap ends
# Half the M5 straps end 0.06 um below the pins on the north edge, and a pin beside
# such an end breaks the wide-metal spacing at the corner. Such a pin moves along
# the edge to the nearest M5 track clear of every strap, at least two tracks from
# the other pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
set pitch [$m5 getPitchX]
set clearance [$m5 getSpacing 120 1000]
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m5} {
        lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
}
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m5} {
        lappend pins [list [$bterm getName] [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
}
proc pin_clear {x_low x_high y_low y_high straps clearance} {
  foreach strap $straps {
    lassign $strap strap_low strap_high strap_bottom strap_top
    if {$x_low < $strap_high + $clearance && $x_high > $strap_low - $clearance
        && $y_low < $strap_top + $clearance && $y_high > $strap_bottom - $clearance} {
      return 0
    }
  }
  return 1
}
set moved 0
foreach pin $pins {
  lassign $pin name x_low x_high y_low y_high
  dict set pin_x $name $x_low
}
foreach pin $pins {
  lassign $pin name x_low x_high y_low y_high
  if {[pin_clear $x_low $x_high $y_low $y_high $straps $clearance]} continue
  set placed 0
  foreach step {1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
    set shift [expr {$step * $pitch}]
    if {![pin_clear [expr {$x_low + $shift}] [expr {$x_high + $shift}] $y_low $y_high $straps $clearance]} continue
    set crowded 0
    dict for {other other_x} $pin_x {
      if {$other ne $name && abs($other_x - $x_low - $shift) < 2 * $pitch} {
        set crowded 1
      }
    }
    if {$crowded} continue
    set x [expr {double($x_low + $x_high) / 2 / $dbu + double($shift) / $dbu}]
    set y [expr {double($y_low + $y_high) / 2 / $dbu}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] \
      -pin_size [list [expr {double($x_high - $x_low) / $dbu}] [expr {double($y_high - $y_low) / $dbu}]]
    dict set pin_x $name [expr {$x_low + $shift}]
    incr moved
    set placed 1
    break
  }
  if {!$placed} {
    puts "route: no free track for pin $name beside the straps"
  }
}
puts "route: $moved pins moved clear of the M5 straps"

# Clock trunks
# A trunk that stays within one routing cell, such as a clock gate's output into the
# root buffer beside it, escapes the clock layer range. Every net that drives a
# buffer, inverter or gate of the tree is listed for the hook that holds nets to
# their layers.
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
run_hook slice_route_clock_layers

# Global route
global_route
estimate_parasitics -global_routing

# Repair on global routes
# The scan enable tree is repaired with its case analysis lifted, as after the
# clock tree.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
read_checked_sdc $::env(SLICE_SDC)
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -max_buffer_percent 40
rules::pad_cells slice
detailed_placement
check_placement -verbose

# Global route again over the repaired placement
file delete $reports/5_groute_congestion.rpt
global_route -congestion_report_file $reports/5_groute_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corner_slack $reports/5_groute_slack.txt
write_db $::env(SLICE_OUT)/5_1_groute.odb

# Detailed route
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
check_antennas -report_file $reports/5_route_antenna.rpt
run_hook slice_route_reports

write_db $::env(SLICE_OUT)/5_route.odb
write_def $::env(SLICE_OUT)/5_route.def
