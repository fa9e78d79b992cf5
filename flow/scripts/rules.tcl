# Yield team's rule set, for the level "slice" or "top"

namespace eval rules {
  variable track_layer  {slice M6 top M7}
  variable clock_layers {slice M5-M6 top M6-M7}
}

# Standard cells with six or more signal pins, from the cell LEFs read so far
proc rules::padded_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![string match CORE* [$master getType]]} continue
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals >= 6} {
        lappend names [$master getName]
      }
    }
  }
  return [lsort $names]
}

# One site of padding each side; placement keeps it only in the session that set it,
# so every placing step calls this again.
proc rules::pad_cells {level} {
  set masters [rules::padded_masters]
  if {![llength $masters]} {
    error "rules: no standard cell with six or more signal pins is loaded"
  }
  set_placement_padding -masters $masters -left 1 -right 1
  return $masters
}

# Centres of the blocked tracks in DBU: every third track of the level's layer,
# counted from the die's lower or left edge.
proc rules::blocked_tracks {level} {
  variable track_layer
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer [dict get $track_layer $level]]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "rules: no tracks on [$layer getName]; make the tracks first"
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set centres [$grid getGridY]
  } else {
    set centres [$grid getGridX]
  }
  set blocked {}
  for {set i 0} {$i < [llength $centres]} {incr i 3} {
    lappend blocked [lindex $centres $i]
  }
  return $blocked
}

# Blocked tracks as routing obstructions of track width over the whole die. Each
# takes the spacing rules of a minimum-width wire; without a rule width the tools
# treat it as wide metal and keep the neighbouring tracks free as well.
proc rules::block_tracks {level} {
  variable track_layer
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer [dict get $track_layer $level]]
  set half [expr {[$layer getWidth] / 2}]
  set die [$block getDieArea]
  set count 0
  foreach centre [rules::blocked_tracks $level] {
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set obstruction [odb::dbObstruction_create $block $layer [$die xMin] \
        [expr {$centre - $half}] [$die xMax] [expr {$centre + $half}]]
    } else {
      set obstruction [odb::dbObstruction_create $block $layer [expr {$centre - $half}] \
        [$die yMin] [expr {$centre + $half}] [$die yMax]]
    }
    $obstruction setEffectiveWidth [$layer getWidth]
    incr count
  }
  return $count
}

# Clock nets above the final buffer level
proc rules::clock_layers {level} {
  variable clock_layers
  set_routing_layers -clock [dict get $clock_layers $level]
}

# All three rules
proc rules::apply {level} {
  set masters [rules::pad_cells $level]
  set tracks [rules::block_tracks $level]
  rules::clock_layers $level
  puts "rules: $level: [llength $masters] padded masters, $tracks blocked tracks"
}
