# East-west wires through each cut of the spine, from the top's global route

read_db $::env(STAGE_IN)
set guide_file $::env(TOP_OUT)/4_groute.guide

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Spine and cuts
# A cut runs north-south through the spine in each channel between two
# columns and through the middle of each column.
set spine_bottom [[[$block findInst u_slice0] getBBox] yMax]
set spine_top [[[$block findInst u_slice1] getBBox] yMin]
set cuts {}
for {set k 0} {$k < 8} {incr k 2} {
  set box [[$block findInst u_slice$k] getBBox]
  lappend cuts [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$k < 6} {
    lappend cuts [expr {([$box xMax] + [[[$block findInst u_slice[expr {$k + 2}]] getBBox] xMin]) / 2}]
  }
}

# Budget
# The specification's wire budget for the cut between two columns (section
# Floorplan, Top) is about 455 wires.
set budget 455
set layers {M2 M4 M6}
set track_layers {M4 M6}

# Free M4 and M6 tracks at each cut
# M2 serves the cells' own wiring. A track counts when its centre lies in the spine and no supply wire or
# obstruction on that layer covers it at the cut.
set covers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      dict lappend covers [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend covers [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set capacity {}
foreach name $track_layers {
  set layer [$tech findLayer $name]
  set half [expr {[$layer getWidth] / 2}]
  set tracks [lmap y [[$block findTrackGrid $layer] getGridY] {
    if {$y < $spine_bottom || $y > $spine_top} continue
    set y
  }]
  set shapes [expr {[dict exists $covers $name] ? [dict get $covers $name] : {}}]
  foreach cut $cuts {
    set free 0
    foreach y $tracks {
      set covered 0
      foreach shape $shapes {
        lassign $shape x0 y0 x1 y1
        if {$x0 <= $cut && $x1 >= $cut && $y0 < $y + $half && $y1 > $y - $half} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        incr free
      }
    }
    dict set capacity $cut $name $free
  }
}

# Nets whose guides cross each cut in the spine on a horizontal layer
if {[catch {open $guide_file} guides]} {
  error "spine budget: no global route guides: $guides"
}
# A wire that runs on for a channel's width or more on both sides of a cut
# belongs to a bus through it; shorter ones are local wiring of a unit that
# straddles the cut.
set reach [expr {10 * $dbu}]
set crossing {}
set through {}
set net ""
set box_count 0
while {[gets $guides line] >= 0} {
  set words [split [string trim $line]]
  if {[llength $words] == 1 && $words ni {( )}} {
    set net [lindex $words 0]
    continue
  }
  if {[llength $words] != 5} continue
  lassign $words x0 y0 x1 y1 name
  incr box_count
  if {$name ni $layers || $y1 <= $spine_bottom || $y0 >= $spine_top} continue
  foreach cut $cuts {
    if {$x0 < $cut && $x1 > $cut} {
      dict set crossing $cut $name $net 1
      if {$x0 < $cut - $reach && $x1 > $cut + $reach} {
        dict set through $cut $net 1
      }
    }
  }
}
close $guides
if {$box_count == 0} {
  error "spine budget: $guide_file holds no guides"
}

# Report
set report [open $::env(TOP_REPORTS)/spine_budget.rpt w]
set worst 0
set over {}
puts $report [format "%-10s %6s %6s %6s %7s %8s %8s %7s" "cut (um)" M2 M4 M6 "wires" "through" "budget" "free"]
set beyond {}
foreach cut $cuts {
  set row {}
  set all {}
  set free 0
  foreach name $layers {
    set nets [expr {[dict exists $crossing $cut $name] ? [dict keys [dict get $crossing $cut $name]] : {}}]
    lappend row [llength $nets]
    lappend all {*}$nets
    if {$name in $track_layers} {
      incr free [dict get $capacity $cut $name]
    }
  }
  set wires [llength [lsort -unique $all]]
  set buses [expr {[dict exists $through $cut] ? [dict size [dict get $through $cut]] : 0}]
  set worst [expr {max($worst, $buses)}]
  puts $report [format "%-10.1f %6d %6d %6d %7d %8d %8d %7d" [expr {double($cut) / $dbu}] {*}$row $wires $buses $budget $free]
  if {$buses > $budget} {
    lappend beyond [format %.1f [expr {double($cut) / $dbu}]]
  }
  if {$wires > $free} {
    lappend over [format %.1f [expr {double($cut) / $dbu}]]
  }
}
puts $report "worst cut $worst through wires against a budget of $budget"
close $report
puts "spine budget: worst cut $worst through wires against a budget of $budget"
if {[llength $beyond]} {
  error "spine budget: more through wires than the budget at the cuts $beyond um"
}
if {[llength $over]} {
  error "spine budget: more wires than free tracks at the cuts $over um"
}
