# Audit of a routed level against the yield team's rules: clock trunks on their
# layers, nothing of ours on a blocked track, every listed cell padded

source $::env(FLOW_SCRIPTS)/rules.tcl

set level $::env(AUDIT_LEVEL)
foreach lef $::env(AUDIT_LEFS) {
  read_lef $lef
}
read_def $::env(AUDIT_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set faults {}
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]

# M6 box of a via placed with its bounding box at x_low y_low x_high y_high
proc via_boxes_on {via layer x_low y_low x_high y_high} {
  set boxes {}
  foreach box [$via getBoxes] {
    lappend all [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set via_x [expr {([tcl::mathfunc::min {*}[lmap b $all {lindex $b 0}]] + [tcl::mathfunc::max {*}[lmap b $all {lindex $b 2}]]) / 2}]
  set via_y [expr {([tcl::mathfunc::min {*}[lmap b $all {lindex $b 1}]] + [tcl::mathfunc::max {*}[lmap b $all {lindex $b 3}]]) / 2}]
  set origin_x [expr {($x_low + $x_high) / 2 - $via_x}]
  set origin_y [expr {($y_low + $y_high) / 2 - $via_y}]
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      lappend boxes [list [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
        [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
    }
  }
  return $boxes
}

# Clock trunks
# A trunk is a clock net that drives a buffer, inverter or clock gate of the tree.
# Below the clock layers it may only have the short ways into its own pins.
set clock_range [dict get $rules::clock_layers $level]
set lowest [$tech findLayer [lindex [split $clock_range -] 0]]
set access [expr {round(0.5 * $dbu)}]
set trunks 0
set stubs 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set pins {}
  set trunk 0
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set trunk 1
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {!$trunk} continue
  incr trunks
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend faults "clock trunk [$net getName] has no wire"
    continue
  }
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} continue
    set layer [$shape getTechLayer]
    if {[$layer getRoutingLevel] >= [$lowest getRoutingLevel]} continue
    set near 0
    foreach pin $pins {
      lassign $pin x_low y_low x_high y_high
      if {[$shape xMin] >= $x_low - $access && [$shape xMax] <= $x_high + $access
          && [$shape yMin] >= $y_low - $access && [$shape yMax] <= $y_high + $access} {
        set near 1
        break
      }
    }
    if {$near} {
      incr stubs
    } else {
      lappend faults [format "clock trunk %s on %s at (%.3f %.3f) (%.3f %.3f)" [$net getName] \
        [$layer getName] [expr {double([$shape xMin]) / $dbu}] [expr {double([$shape yMin]) / $dbu}] \
        [expr {double([$shape xMax]) / $dbu}] [expr {double([$shape yMax]) / $dbu}]]
    }
  }
}
puts "audit: $trunks clock trunks, $stubs pin access stubs below [$lowest getName]"

# Blocked tracks
# Every wire, via, stripe and pin shape on the track layer, signal and supply alike,
# is held clear of each blocked track's centre line and width.
set track_layer [$tech findLayer [dict get $rules::track_layer $level]]
set horizontal [expr {[$track_layer getDirection] eq "HORIZONTAL"}]
set half [expr {[$track_layer getWidth] / 2}]
set blocked [lsort -integer [rules::blocked_tracks $level]]
set shapes {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        foreach box [via_boxes_on $via $track_layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
          lappend shapes [list [$net getName] via {*}$box]
        }
      } elseif {[$shape getTechLayer] eq $track_layer} {
        lappend shapes [list [$net getName] wire [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} continue
        foreach part [via_boxes_on $via $track_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          lappend shapes [list [$net getName] "supply via" {*}$part]
        }
      } elseif {[$box getTechLayer] eq $track_layer} {
        lappend shapes [list [$net getName] "supply wire" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $track_layer} {
        lappend shapes [list [$bterm getName] pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach item $shapes {
  lassign $item name kind x_low y_low x_high y_high
  if {$horizontal} {
    set low $y_low
    set high $y_high
  } else {
    set low $x_low
    set high $x_high
  }
  foreach centre $blocked {
    if {$centre - $half >= $high} break
    if {$centre + $half > $low} {
      lappend faults [format "%s of %s on the blocked %s track at %.3f um" $kind $name \
        [$track_layer getName] [expr {double($centre) / $dbu}]]
    }
  }
}
puts "audit: [llength $shapes] shapes on [$track_layer getName] against [llength $blocked] blocked tracks"

# Padding
# Each side of a listed cell is at the end of its row or next to at least one site
# that holds no cell but fill.
set padded [rules::padded_masters]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set site_width [[$row getSite] getWidth]
}
set by_row {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER}} continue
  set box [$inst getBBox]
  dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] [$inst getName] [$master getName]]
}
set checked 0
dict for {y cells} $by_row {
  set cells [lsort -integer -index 0 $cells]
  set ends {}
  foreach row $rows {
    lassign $row x_low y_low x_high y_high
    if {$y_low == $y} {
      lappend ends $x_low $x_high
    }
  }
  for {set i 0} {$i < [llength $cells]} {incr i} {
    lassign [lindex $cells $i] x_low x_high name master
    if {$master ni $padded} continue
    incr checked
    set left_free [expr {$x_low in $ends}]
    if {!$left_free && $i > 0} {
      set left_free [expr {[lindex $cells $i-1 1] <= $x_low - $site_width}]
    } elseif {!$left_free} {
      set left_free 1
    }
    set right_free [expr {$x_high in $ends}]
    if {!$right_free && $i < [llength $cells] - 1} {
      set right_free [expr {[lindex $cells $i+1 0] >= $x_high + $site_width}]
    } elseif {!$right_free} {
      set right_free 1
    }
    if {!$left_free || !$right_free} {
      lappend faults "cell $name ($master) lacks a free site on its [expr {$left_free ? {right} : {left}}] side"
    }
  }
}
puts "audit: $checked cells of [llength $padded] padded masters"

if {[llength $faults]} {
  foreach fault [lrange $faults 0 29] {
    puts "audit: $fault"
  }
  error "audit: [llength $faults] faults in $::env(AUDIT_DEF)"
}
puts "audit: clean"
