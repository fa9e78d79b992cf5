# Stage checks: unconstrained endpoints, macros, supplies
# A constraint that matches nothing has already stopped the stage when the SDC was read.

set block [ord::get_db_block]
set faults {}

# Unconstrained endpoints
set unconstrained [llength [unconstrained_endpoints]]
if {$unconstrained > 0} {
  lappend faults "$unconstrained unconstrained timing endpoints"
}

# Macros: placed and fixed, inside the die, on the manufacturing grid, apart
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] \
      || [$box yMax] > [$die yMax]} {
    lappend faults "macro $name lies outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {![llength $macros]} {
  lappend faults "no macro found"
}

# Supplies: every supply pin on its net, and each net's grid in one piece; before
# detailed placement the cells are off their rows, so only the grid is traced.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_check_options} message]} {
    lappend faults "supply $net: $message"
  }
}

if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "check: $fault"
  }
  error "stage checks: [llength $faults] faults"
}
puts "check: no unconstrained endpoint, [llength $macros] legal macros, supplies connected"
