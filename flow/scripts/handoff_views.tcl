# Hand-off views of a routed level: the top's abstract, a timing model of one corner,
# the constraints of one mode as read, or the netlist with physical cells and the pins

source $::env(FLOW_SCRIPTS)/flow_util.tcl
set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)
set view $::env(HANDOFF_VIEW)

# Library of each corner, the slice's release view at the top
proc read_corner_libs {corner} {
  set libs [dict get {slow KIT_SLOW_LIBS fast KIT_FAST_LIBS typical KIT_TYP_LIBS} $corner]
  foreach lib $::env($libs) {
    read_liberty -corner $corner $lib
  }
  if {$::env(HANDOFF_LEVEL) eq "wls_top"} {
    set name [dict get {slow ss fast ff typical tt} $corner]
    read_liberty -corner $corner $::env(HANDOFF_SLICE_VIEWS)/wls_slice_$name.lib
  }
}

# Rectangles as LEF lines, from {x1 y1 x2 y2} in DBU
proc lef_rects {rects dbu indent} {
  lmap rect $rects {
    format "%sRECT  %s %s %s %s ;" $indent {*}[lmap value $rect {expr {double($value) / $dbu}}]
  }
}

# 1-D intervals {lo hi} less the cut intervals
proc interval_minus {intervals cuts} {
  set pieces {}
  foreach interval $intervals {
    set parts [list $interval]
    foreach cut $cuts {
      lassign $cut cut_lo cut_hi
      set next {}
      foreach part $parts {
        lassign $part lo hi
        if {$cut_hi <= $lo || $hi <= $cut_lo} {
          lappend next $part
          continue
        }
        if {$lo < $cut_lo} { lappend next [list $lo $cut_lo] }
        if {$cut_hi < $hi} { lappend next [list $cut_hi $hi] }
      }
      set parts $next
    }
    lappend pieces {*}$parts
  }
  return $pieces
}

# The top's abstract
# The abstract as written leaves channels open on M1 to M6 wherever the top has no
# metal, and a chip router takes them through the block. M1 to M6 are therefore
# closed over the whole block but for a slot at each pin, one pitch wider than the
# pin on each side and as deep as the edge band. M6 also leaves a corridor open along
# each of the slices' blocked tracks, over the slice and past both its ends, and M7 is
# drawn as stripes that leave every blocked track of the top open, for the chip's
# routes, each with the spacing of a neighbouring track on each side. Every closed layer takes the rules of a minimum-width wire,
# which is what the top draws near its edges; as wide metal the stripes would shut
# the open tracks and the slots their pins. The
# supply pins are the M9 strap pieces under each bump, the rest of the straps an
# obstruction. Implant and well layers are left out, since only routing and cut
# layers bind a router.
if {$view eq "lef"} {
  source $::env(FLOW_SCRIPTS)/rules.tcl
  read_db $::env(HANDOFF_DB)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set raw $out/lef/$level.abstract.lef
  write_abstract_lef -bloat_factor 10 $raw

  # Open corridors of M7
  set m7 [$tech findLayer M7]
  set pitch [expr {round([$m7 getPitch])}]
  set half_width [expr {[$m7 getWidth] / 2}]
  set corridors {}
  foreach centre [rules::blocked_tracks top] {
    lappend corridors [list [expr {max([$die xMin], $centre - $pitch + $half_width)}] \
      [expr {min([$die xMax], $centre + $pitch - $half_width)}]]
  }
  set m7_stripes [interval_minus [list [list [$die xMin] [$die xMax]]] $corridors]

  # Nothing of the top may reach into a corridor
  proc in_corridor {x1 x2 corridors} {
    foreach corridor $corridors {
      lassign $corridor open_left open_right
      if {$x2 > $open_left && $x1 < $open_right} {
        return 1
      }
    }
    return 0
  }
  set m7_shapes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m7} continue
        incr m7_shapes
        if {[in_corridor [$box xMin] [$box xMax] $corridors]} {
          error "[$net getName] M7 shape at [ord::dbu_to_microns [$box xMin]] um lies in an open track"
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $m7} continue
        incr m7_shapes
        if {[in_corridor [$box xMin] [$box xMax] $corridors]} {
          error "pin [$bterm getName] at [ord::dbu_to_microns [$box xMin]] um lies in an open M7 track"
        }
      }
    }
  }

  # Open corridors of M6 over the slices
  # Every third M6 track of a slice, counted from the slice's lower edge, is kept
  # free for the chip as well. The slice abstract closes M6, so the top has no M6 over
  # a slice but the via pads on the slice's supply stripes. A corridor is the track's
  # centre plus and less a minimum wire's half width and spacing, across the slice and
  # on past both of its ends by as much, so that a wire along the whole slice keeps its
  # spacing. A slice's outermost track lies a quarter pitch inside its edge, so its
  # corridor reaches past that edge into the top's margin, and is open there too.
  set m6 [$tech findLayer M6]
  set m6_pitch [expr {round([$m6 getPitch])}]
  set m6_half [expr {[$m6 getWidth] / 2}]
  set m6_reach [expr {$m6_pitch - $m6_half}]
  set channel [open $::env(HANDOFF_SLICE_DEF)]
  set slice_def [read $channel]
  close $channel
  if {![regexp {TRACKS Y (\d+) DO (\d+) STEP (\d+) LAYER M6 ;} $slice_def -> first count step]} {
    error "no M6 tracks in $::env(HANDOFF_SLICE_DEF)"
  }
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "wls_slice"} continue
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} {
      error "slice [$inst getName] is placed $orient; only R0 and MX are drawn"
    }
    lappend slices [list [$inst getName] $orient [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  # Corridors as {x1 y1 x2 y2}
  set m6_corridors {}
  foreach slice $slices {
    lassign $slice name orient x1 y1 x2 y2
    for {set track 0} {$track < $count} {incr track 3} {
      set local [expr {$first + $track * $step}]
      set centre [expr {$orient eq "R0" ? $y1 + $local : $y2 - $local}]
      lappend m6_corridors [list [expr {$x1 - $m6_reach}] [expr {$centre - $m6_reach}] \
        [expr {$x2 + $m6_reach}] [expr {$centre + $m6_reach}]]
    }
  }
  foreach corridor $m6_corridors {
    lassign $corridor x1 y1 x2 y2
    if {$x1 < 0 || $y1 < 0 || $x2 > [$die xMax] || $y2 > [$die yMax]} {
      error "an M6 corridor at y [ord::dbu_to_microns [expr {($y1 + $y2) / 2}]] um reaches past the die"
    }
  }

  # Whether a box of the top reaches into an open M6 corridor, by the track index
  proc in_m6_corridor {box slices first count step reach} {
    lassign $box bx1 by1 bx2 by2
    foreach slice $slices {
      lassign $slice name orient x1 y1 x2 y2
      if {$bx2 <= $x1 - $reach || $bx1 >= $x2 + $reach} continue
      if {$orient eq "R0"} {
        set low [expr {$by1 - $y1}]
        set high [expr {$by2 - $y1}]
      } else {
        set low [expr {$y2 - $by2}]
        set high [expr {$y2 - $by1}]
      }
      # The lowest reserved track whose corridor ends above the box's low edge
      set index [expr {max(0, int(floor(double($low - $reach - $first) / (3 * $step))) + 1)}]
      if {3 * $index >= $count} continue
      set centre [expr {$first + $index * 3 * $step}]
      if {$centre - $reach < $high && $centre + $reach > $low} {
        return 1
      }
    }
    return 0
  }
  set m6_shapes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set boxes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
        foreach part $boxes {
          if {[$part getTechLayer] ne $m6} continue
          incr m6_shapes
          set corners [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
          if {[in_m6_corridor $corners $slices $first $count $step $m6_reach]} {
            error "[$net getName] M6 shape at [lmap value $corners {ord::dbu_to_microns $value}] lies in an open track of a slice"
          }
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          error "[$net getName] has a via without a technology via, which the corridor check does not read"
        }
        set reaches_m6 [expr {[[$via getTopLayer] getName] eq "M6" || [[$via getBottomLayer] getName] eq "M6"}]
        if {!$reaches_m6} continue
      } elseif {[$shape getTechLayer] ne $m6} {
        continue
      }
      incr m6_shapes
      set corners [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[in_m6_corridor $corners $slices $first $count $step $m6_reach]} {
        error "[$net getName] M6 wire at [lmap value $corners {ord::dbu_to_microns $value}] lies in an open track of a slice"
      }
    }
  }

  # Pin slots by layer and edge, as intervals along the edge
  set band [ord::microns_to_dbu 0.3]
  set width [$die xMax]
  set height [$die yMax]
  set slots {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set pitch [expr {round([$layer getPitch])}]
        if {$pitch <= 0} {
          set pitch [expr {2 * [$layer getWidth]}]
        }
        set distances [list south [$box yMin] north [expr {$height - [$box yMax]}] \
          west [$box xMin] east [expr {$width - [$box xMax]}]]
        set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
        if {$edge in {south north}} {
          set depth [expr {[$box yMax] - [$box yMin]}]
          set slot [list [expr {[$box xMin] - $pitch}] [expr {[$box xMax] + $pitch}]]
        } else {
          set depth [expr {[$box xMax] - [$box xMin]}]
          set slot [list [expr {[$box yMin] - $pitch}] [expr {[$box yMax] + $pitch}]]
        }
        if {[dict get $distances $edge] > 0 || $depth + $pitch > $band} {
          error "pin [$bterm getName] on [$layer getName] does not lie within the edge band"
        }
        dict lappend slots "[$layer getName] $edge" $slot
      }
    }
  }

  # Closed layers
  # A band along each edge with pins on the layer is drawn less the pin slots, the
  # rest of the layer closed in one piece, or in the M7 stripes.
  set closed {}
  foreach name {M1 M2 M3 M4 M5 M6 M7} {
    set across [expr {$name eq "M7" ? $m7_stripes : [list [list 0 $width]]}]
    set cuts {}
    foreach edge {south north west east} {
      dict set cuts $edge [expr {[dict exists $slots "$name $edge"] ? [dict get $slots "$name $edge"] : {}}]
    }
    if {$name eq "M7" && [llength [concat [dict get $cuts west] [dict get $cuts east]]]} {
      error "M7 pins on the west or east edge are not drawn in the abstract"
    }
    set x0 [expr {[llength [dict get $cuts west]] ? $band : 0}]
    set x1 [expr {[llength [dict get $cuts east]] ? $width - $band : $width}]
    set y0 [expr {[llength [dict get $cuts south]] ? $band : 0}]
    set y1 [expr {[llength [dict get $cuts north]] ? $height - $band : $height}]
    set rects {}
    foreach piece [interval_minus $across [list [list 0 $x0] [list $x1 $width]]] {
      lappend rects [list [lindex $piece 0] $y0 [lindex $piece 1] $y1]
    }
    foreach edge {south north} low [list 0 $y1] high [list $y0 $height] {
      if {![llength [dict get $cuts $edge]]} continue
      foreach piece [interval_minus $across [dict get $cuts $edge]] {
        lappend rects [list [lindex $piece 0] $low [lindex $piece 1] $high]
      }
    }
    foreach edge {west east} low [list 0 $x1] high [list $x0 $width] {
      if {![llength [dict get $cuts $edge]]} continue
      foreach piece [interval_minus [list [list $y0 $y1]] [dict get $cuts $edge]] {
        lappend rects [list $low [lindex $piece 0] $high [lindex $piece 1]]
      }
    }
    dict set closed $name $rects
  }

  # M6: closed but for the corridors
  # Columns between the corridors' ends, each closed in y less the corridors that
  # span it
  if {[llength [dict get $closed M6]] != 1} {
    error "M6 pins on an edge of the top are not drawn in the abstract"
  }
  set edges [list 0 $width]
  foreach corridor $m6_corridors {
    lappend edges [lindex $corridor 0] [lindex $corridor 2]
  }
  set edges [lsort -integer -unique $edges]
  set m6_rects {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set opens {}
    foreach corridor $m6_corridors {
      lassign $corridor x1 y1 x2 y2
      if {$x1 <= $left && $right <= $x2} {
        lappend opens [list $y1 $y2]
      }
    }
    foreach piece [interval_minus [list [list 0 $height]] $opens] {
      lappend m6_rects [list $left [lindex $piece 0] $right [lindex $piece 1]]
    }
  }
  dict set closed M6 $m6_rects

  # Minimum-width rules hold at the edge
  # The closed layers take the rules of a minimum-width wire, so no wider shape of the
  # top may lie within the band and a wide spacing of an edge.
  set reach [expr {$band + [ord::microns_to_dbu 0.1]}]
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      error "net [$net getName] has a non-default rule, which the abstract's minimum-width rules do not cover"
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [$box getTechLayer]
        if {[$layer getName] ni {M1 M2 M3 M4 M5 M6 M7}} continue
        if {min([$box getDX], [$box getDY]) <= [$layer getWidth]} continue
        set distance [expr {min([$box xMin], [$box yMin], $width - [$box xMax], $height - [$box yMax])}]
        if {$distance < $reach} {
          error "[$net getName] [$layer getName] shape wider than a wire lies [ord::dbu_to_microns $distance] um from the edge"
        }
      }
    }
  }

  # Bump centres: the middle one of each bump's fifteen feed points
  set bump_pad [ord::microns_to_dbu 16.0]
  set channel [open $::env(HANDOFF_BUMPS)]
  set bumps {VDD {} VSS {}}
  set net ""
  set points {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^sources\.(\S+)} $line -> net]} {
      set points {}
    }
    if {[regexp {\["M9", ([0-9.]+), ([0-9.]+)\]} $line -> x y]} {
      lappend points [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
      if {[llength $points] == 15} {
        dict lappend bumps $net [lindex $points 7]
        set points {}
      }
    }
  }
  close $channel

  # M9 straps cut into pins under the pads and obstruction between them
  set m9 [$tech findLayer M9]
  set supply_ports {VDD {} VSS {}}
  set m9_obstruction {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m9} continue
        set gaps {}
        set bottom [$box yMin]
        foreach bump [lsort -integer -index 1 [dict get $bumps $net]] {
          lassign $bump x y
          set pad_left [expr {$x - $bump_pad / 2}]
          set pad_right [expr {$x + $bump_pad / 2}]
          if {[$box xMax] <= $pad_left || [$box xMin] >= $pad_right} continue
          set pad_bottom [expr {max([$box yMin], $y - $bump_pad / 2)}]
          set pad_top [expr {min([$box yMax], $y + $bump_pad / 2)}]
          dict lappend supply_ports $net [list $x $y [list [$box xMin] $pad_bottom [$box xMax] $pad_top]]
          if {$pad_bottom > $bottom} {
            lappend m9_obstruction [list [$box xMin] $bottom [$box xMax] $pad_bottom]
          }
          set bottom $pad_top
        }
        if {$bottom < [$box yMax]} {
          lappend m9_obstruction [list [$box xMin] $bottom [$box xMax] [$box yMax]]
        }
      }
    }
    if {![llength [dict get $supply_ports $net]]} {
      error "no M9 strap of $net lies under a bump"
    }
  }

  # Rewrite the abstract
  set channel [open $raw]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  set section ""
  set keep_layer 1
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(VDD|VSS)\s*$} $line -> net]} {
      set section supply
      set ports {}
      foreach item [lsort -integer -index 1 [lsort -integer -index 0 [dict get $supply_ports $net]]] {
        dict lappend ports [lrange $item 0 1] [lindex $item 2]
      }
      lappend kept "  PIN $net" "    DIRECTION INOUT ;" \
        "    USE [expr {$net eq "VDD" ? "POWER" : "GROUND"}] ;"
      dict for {bump rects} $ports {
        lappend kept "    PORT" "      LAYER M9 ;" {*}[lef_rects $rects $dbu "        "] "    END"
      }
      lappend kept "  END $net"
      continue
    }
    if {$section eq "supply"} {
      if {[regexp {^\s*END\s+(VDD|VSS)\s*$} $line]} {
        set section ""
      }
      continue
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
      lappend kept $line
      continue
    }
    if {$section eq "obs"} {
      if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
        set layer [$tech findLayer $name]
        set keep_layer [expr {$layer ne "NULL" && [$layer getType] in {ROUTING CUT} && \
          $name ni {M1 M2 M3 M4 M5 M6 M7 M9}}]
      }
      if {[regexp {^\s*END\s*$} $line]} {
        foreach name {M1 M2 M3 M4 M5 M6 M7} {
          set layer [$tech findLayer $name]
          lappend kept "    LAYER $name DESIGNRULEWIDTH [expr {double([$layer getWidth]) / $dbu}] ;" \
            {*}[lef_rects [dict get $closed $name] $dbu "     "]
        }
        lappend kept "    LAYER M9 ;" {*}[lef_rects $m9_obstruction $dbu "     "]
        set section ""
        lappend kept $line
        continue
      }
      if {$keep_layer} {
        lappend kept $line
      }
      continue
    }
    lappend kept $line
  }
  set channel [open $out/lef/$level.lef w]
  puts -nonewline $channel [join $kept \n]
  close $channel
  file delete $raw
  puts "handoff: M7 open tracks [llength $corridors], M7 shapes of the top clear of them $m7_shapes"
  puts "handoff: M6 open tracks over the slices [llength $m6_corridors], M6 shapes of the top clear of them $m6_shapes"
  puts "handoff: pin slots [join [lmap key [lsort [dict keys $slots]] {format "%s %d" $key [llength [dict get $slots $key]]}] {, }]"
  puts "handoff: supply pins VDD [llength [dict get $supply_ports VDD]], VSS [llength [dict get $supply_ports VSS]] M9 pieces under the bumps"
}

# Timing model of one corner, from constraints without driving cells
if {$view eq "lib"} {
  set corner $::env(HANDOFF_CORNER)
  define_corners $corner
  read_corner_libs $corner
  read_db $::env(HANDOFF_DB)
  set ::clock_tree_built 1
  read_checked_sdc $::env(HANDOFF_SDC)
  read_spef $::env(HANDOFF_SPEF)
  set name [dict get {slow ss fast ff typical tt} $corner]
  write_timing_model -library_name ${level}_$name -cell_name $level $out/lib/${level}_$name.lib
}

# Constraints of one mode as read on the final layout
# The port budgets count from the mean clock arrival, which the source finds with a
# helper script. Read with both corners loaded, each budget refers to the register
# nearest the mean at both, and the file written needs no helper.
if {$view eq "sdc"} {
  define_corners slow fast
  read_corner_libs slow
  read_corner_libs fast
  read_db $::env(HANDOFF_DB)
  set ::clock_tree_built 1
  read_checked_sdc $::env(HANDOFF_SDC)
  read_spef $::env(HANDOFF_SPEF)
  write_sdc $out/sdc/${level}_$::env(HANDOFF_MODE).sdc
}

# Netlist with taps and fill, and the pins by edge and layer
if {$view eq "netlist"} {
  read_db $::env(HANDOFF_DB)
  write_verilog $out/netlist/${level}_physical.v

  set block [ord::get_db_block]
  set die [$block getDieArea]
  set counts {}
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set distances [list \
          west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
          south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
        set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
        set layer [[$box getTechLayer] getName]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        lappend rows [format "%-24s %-6s %-6s %-4s %9.3f %9.3f" [$bterm getName] \
          [string tolower [$bterm getIoType]] $edge $layer $x $y]
        dict incr counts "$edge $layer"
      }
    }
  }
  set channel [open $out/reports/${level}_pins.txt w]
  puts $channel "$level: signal pins by edge and layer (die [ord::dbu_to_microns [$die xMax]] x [ord::dbu_to_microns [$die yMax]] um)"
  puts $channel ""
  foreach key [lsort [dict keys $counts]] {
    puts $channel [format "%-6s %-4s %5d" {*}$key [dict get $counts $key]]
  }
  puts $channel ""
  puts $channel [format "%-24s %-6s %-6s %-4s %9s %9s" pin dir edge layer x_um y_um]
  foreach row [lsort $rows] {
    puts $channel $row
  }
  close $channel
}
