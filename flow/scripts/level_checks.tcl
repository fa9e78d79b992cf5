# Targets of one routed level that the sign-off command does not measure

set level $::env(LEVEL)
set out $::env(HIER_OUT)
set summary_lines {}
set misses {}

proc figure {name value} {
  set text [expr {[string is integer -strict $value] ? $value : [format %.2f $value]}]
  lappend ::summary_lines "level $::level $name $text"
}

proc miss {text} {
  lappend ::misses $text
}

# A part of the report that cannot be computed is a miss, never a pass
proc section {name body} {
  if {[catch {uplevel 1 $body} message]} {
    miss "$name could not be computed: $message"
  }
}

proc finish {} {
  file mkdir $::out
  set channel [open $::out/level_$::level.txt w]
  puts $channel [join $::summary_lines \n]
  close $channel
  puts [join $::summary_lines \n]
  foreach text $::misses {
    puts "level_checks: MISS $text"
  }
  if {[llength $::misses]} {
    puts "level_checks: $::level: [llength $::misses] misses"
    exit 1
  }
  puts "level_checks: $::level meets its targets"
  exit 0
}

proc microns {dbu_value} {
  expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Layout
set inputs [concat $::env(LEVEL_LEFS) $::env(LEVEL_DEF)]
if {$level eq "top"} {
  lappend inputs $::env(LEVEL_SLICE_DEF) $::env(LEVEL_TOP_ABSTRACT)
}
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    miss "input $file is missing or empty"
  }
}
if {[llength $misses]} {
  finish
}
puts "level_checks: $::env(LEVEL_DEF) of [clock format [file mtime $::env(LEVEL_DEF)] \
  -format {%Y-%m-%d %H:%M} -gmt 1] UTC"
foreach lef $::env(LEVEL_LEFS) {
  read_lef $lef
}
read_def $::env(LEVEL_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]

# SLVT share
# Counted over the standard cells that carry logic, so taps (CORE WELLTAP) and fill
# and decap (CORE SPACER) are left out, as are the macros.
section slvt {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  if {$cells == 0} {
    error "no standard cells"
  }
  set share [expr {100.0 * $slvt / $cells}]
  figure cells $cells
  figure slvt_cells $slvt
  figure slvt_pct $share
  if {$share > 35} {
    miss [format "SLVT share %.1f%% of %d cells, over 35%%" $share $cells]
  }
}

if {$level eq "slice"} {

  # Utilization as the specification defines it: cells and taps, without fill and
  # decap, over the core less the SRAMs. The floorplan check holds the routed slice
  # to 49 to 55% around the 52% that the outline was sized for, and so does this one.
  section utilization {
    set cell_area 0.0
    set sram_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set box [$inst getBBox]
      set area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
      if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
      } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
      }
    }
    set core [$block getCoreArea]
    set free_area [expr {[microns [$core getDX]] * [microns [$core getDY]] - $sram_area}]
    set utilization [expr {100 * $cell_area / $free_area}]
    figure cell_area_um2 $cell_area
    figure free_area_um2 $free_area
    figure utilization_pct $utilization
    if {$utilization < 49 || $utilization > 55} {
      miss [format "utilization %.1f%%, outside 49 to 55%%" $utilization]
    }
  }

  # Pin sides
  # Every signal pin is on the north edge, which faces the spine in the R0 copies.
  # The supply pins are the M6 stripes across the slice.
  section pins {
    set pins 0
    set off_edge {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      incr pins
      set boxes {}
      foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
      }
      if {![llength $boxes]} {
        lappend off_edge "[$bterm getName] (no shape)"
      }
      foreach box $boxes {
        if {[$box yMax] != [$die yMax]} {
          lappend off_edge "[$bterm getName] at y [microns [$box yMax]]"
          break
        }
      }
    }
    figure signal_pins $pins
    figure pins_off_edge [llength $off_edge]
    if {[llength $off_edge]} {
      miss "[llength $off_edge] pins off the north edge: [lrange $off_edge 0 4]"
    }
  }

} else {

  # Outline
  # The statement of work asks for a rectangle near 2:1, here taken as within 10%.
  section outline {
    set width [microns [$die getDX]]
    set height [microns [$die getDY]]
    figure die_width_um $width
    figure die_height_um $height
    figure aspect_ratio [expr {$width / $height}]
    if {$width / $height < 1.8 || $width / $height > 2.2} {
      miss [format "die %.3f x %.3f um, %.2f:1, not near 2:1" $width $height [expr {$width / $height}]]
    }
  }

  # Slices, channels and the spine
  # Two rows of four slices: R0 below the spine, MX above it, so that every slice's
  # pin edge faces the spine. A channel is the gap between neighbouring slices of a
  # row, or between a slice and the spine.
  section channels {
    set spine ""
    foreach region [$block getRegions] {
      if {[$region getName] eq "spine"} {
        set spine [lindex [$region getBoundaries] 0]
      }
    }
    if {$spine eq ""} {
      error "no spine region"
    }
    set rows {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "wls_slice"} continue
      set box [$inst getBBox]
      set side [expr {[$box yMax] <= [$spine yMin] ? "south" : "north"}]
      dict lappend rows $side [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName] \
        [$inst getOrient]]
    }
    set channels {}
    foreach side {south north} orient {R0 MX} {
      if {![dict exists $rows $side] || [llength [dict get $rows $side]] != 4} {
        miss "the $side row holds [expr {[dict exists $rows $side] ? [llength [dict get $rows $side]] : 0}]\
          slices, not 4"
        continue
      }
      set row [lsort -integer -index 0 [dict get $rows $side]]
      dict set rows $side $row
      set previous ""
      foreach slice $row {
        lassign $slice x_min x_max y_min y_max name slice_orient
        if {$slice_orient ne $orient} {
          miss "$name is $slice_orient, its row wants $orient"
        }
        set to_spine [expr {$side eq "south" ? [$spine yMin] - $y_max : $y_min - [$spine yMax]}]
        lappend channels [list [microns $to_spine] "$name to the spine"]
        if {$previous ne ""} {
          lappend channels [list [microns [expr {$x_min - [lindex $previous 1]}]] \
            "[lindex $previous 4] to $name"]
        }
        set previous $slice
      }
    }
    set widths {}
    foreach channel $channels {
      lassign $channel width where
      lappend widths $width
      puts [format "level_checks: channel %s %.3f um" $where $width]
      if {$width < 0 || $width > 12} {
        miss [format "channel %s is %.3f um, outside 0 to 12 um" $where $width]
      }
    }
    figure channel_max_um [tcl::mathfunc::max {*}$widths]
    figure spine_height_um [microns [$spine getDY]]
  }

  # Reserved M6 tracks over the slices
  # The slice blocks every third of its M6 tracks for the chip's routes. Taken from the
  # slice's routed DEF and placed with each slice, every one must lie on a track of the
  # top's M6 grid, or a chip routed on the kit's tracks cannot use it.
  section reserved_tracks {
    set m6 [[ord::get_db_tech] findLayer M6]
    set grid [$block findTrackGrid $m6]
    if {$grid eq "NULL"} {
      error "the top has no M6 tracks"
    }
    set top_tracks {}
    foreach y [$grid getGridY] {
      dict set top_tracks $y 1
    }
    set channel [open $::env(LEVEL_SLICE_DEF)]
    set slice_def [read $channel]
    close $channel
    if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $slice_def -> slice_units]} {
      error "no units in $::env(LEVEL_SLICE_DEF)"
    }
    if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $slice_def -> slice_width slice_height]} {
      error "no die area from the origin in $::env(LEVEL_SLICE_DEF)"
    }
    set scale [expr {double([$block getDbUnitsPerMicron]) / $slice_units}]
    set centres {}
    foreach {line y1 x2 y2} [regexp -all -inline -line \
        {^ *- LAYER M6 \+ DESIGNRULEWIDTH \d+ RECT \( 0 (\d+) \) \( (\d+) (\d+) \) ;$} $slice_def] {
      if {$x2 != $slice_width} continue
      lappend centres [expr {round(($y1 + $y2) / 2.0 * $scale)}]
    }
    if {![llength $centres]} {
      error "no reserved M6 track across the slice in $::env(LEVEL_SLICE_DEF)"
    }
    set checked 0
    set off_grid 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "wls_slice"} continue
      set transform [$inst getTransform]
      set missed 0
      foreach centre $centres {
        set point [odb::Point [expr {round($slice_width * $scale / 2)}] $centre]
        $transform apply $point
        incr checked
        if {![dict exists $top_tracks [$point y]]} {
          if {!$missed} {
            set first [microns [$point y]]
          }
          incr missed
        }
      }
      if {$missed} {
        miss [format "%d of the %d reserved M6 tracks over %s lie off the top's M6 grid, the first at y %.3f um" \
          $missed [llength $centres] [$inst getName] $first]
      }
      incr off_grid $missed
    }
    figure reserved_m6_tracks_per_slice [llength $centres]
    figure reserved_m6_tracks_off_grid $off_grid
    puts "level_checks: $checked reserved M6 tracks of the slices checked against the top's M6 grid"
  }

  # Reserved M6 tracks open in the top's abstract
  # A chip routed on the hand-off abstract can use a reserved track only where the
  # abstract's M6 obstruction leaves its corridor free: the track's centre plus and
  # less a minimum wire's half width and spacing, across the slice and on past both
  # of its ends by as much. Each corridor is checked against every M6 obstruction of
  # the abstract, over the slice and at its two ends apart.
  section reserved_corridors {
    if {![info exists centres] || ![llength $centres]} {
      error "the reserved M6 tracks of the slice were not read"
    }
    set m6 [[ord::get_db_tech] findLayer M6]
    set reach [expr {round([$m6 getPitch]) - [$m6 getWidth] / 2}]
    set units [$block getDbUnitsPerMicron]
    set channel [open $::env(LEVEL_TOP_ABSTRACT)]
    set lines [split [read $channel] \n]
    close $channel
    # M6 obstructions by column, each column's y intervals sorted and merged
    set in_macro 0
    set in_obs 0
    set layer ""
    set rects 0
    set columns {}
    foreach line $lines {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
        set in_macro [expr {$name eq "wls_top"}]
        continue
      }
      if {!$in_macro} continue
      if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
        continue
      }
      if {!$in_obs} continue
      if {[regexp {^\s*END\s*$} $line]} {
        set in_obs 0
        continue
      }
      if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} continue
      if {$layer ne "M6"} continue
      if {[regexp {^\s*RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> x1 y1 x2 y2]} {
        lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units)}}] x1 y1 x2 y2
        dict lappend columns [list $x1 $x2] [list $y1 $y2]
        incr rects
        continue
      }
      error "unparsed line in the M6 obstruction of $::env(LEVEL_TOP_ABSTRACT): [string trim $line]"
    }
    if {!$rects} {
      error "no M6 obstruction of wls_top in $::env(LEVEL_TOP_ABSTRACT)"
    }
    set merged {}
    dict for {span intervals} $columns {
      set list {}
      foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval lo hi
        if {[llength $list] && $lo <= [lindex $list end 1]} {
          lset list end 1 [expr {max($hi, [lindex $list end 1])}]
        } else {
          lappend list $interval
        }
      }
      dict set merged $span $list
    }
    # Whether sorted, disjoint intervals reach into the open interval lo to hi
    proc closes {intervals lo hi} {
      set first 0
      set last [expr {[llength $intervals] - 1}]
      while {$first <= $last} {
        set middle [expr {($first + $last) / 2}]
        lassign [lindex $intervals $middle] from to
        if {$to <= $lo} {
          set first [expr {$middle + 1}]
        } elseif {$from >= $hi} {
          set last [expr {$middle - 1}]
        } else {
          return 1
        }
      }
      return 0
    }
    set corridors 0
    set closed_over 0
    set closed_ends 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "wls_slice"} continue
      set box [$inst getBBox]
      set transform [$inst getTransform]
      set over 0
      set ends 0
      foreach centre $centres {
        set point [odb::Point [expr {round($slice_width * $scale / 2)}] $centre]
        $transform apply $point
        set y [$point y]
        set parts [list over [$box xMin] [$box xMax] \
          end [expr {[$box xMin] - $reach}] [$box xMin] end [$box xMax] [expr {[$box xMax] + $reach}]]
        set shut {}
        foreach {part from to} $parts {
          dict for {span intervals} $merged {
            lassign $span left right
            if {$right <= $from || $left >= $to} continue
            if {[closes $intervals [expr {$y - $reach}] [expr {$y + $reach}]]} {
              dict set shut $part 1
            }
          }
        }
        incr corridors
        if {[dict exists $shut over]} {
          if {!$over} {
            set first_over [microns $y]
          }
          incr over
        } elseif {[dict exists $shut end]} {
          if {!$ends} {
            set first_end [microns $y]
          }
          incr ends
        }
      }
      if {$over} {
        miss [format "%d reserved M6 corridors over %s are closed in the abstract, the first at y %.3f um" \
          $over [$inst getName] $first_over]
      }
      if {$ends} {
        miss [format "%d more reserved M6 corridors over %s are closed in the abstract at an end of the slice, the first at y %.3f um" \
          $ends [$inst getName] $first_end]
      }
      incr closed_over $over
      incr closed_ends $ends
    }
    figure reserved_m6_corridors $corridors
    figure reserved_m6_corridors_closed_over_slice $closed_over
    figure reserved_m6_corridors_closed_at_end $closed_ends
    puts "level_checks: $corridors reserved M6 corridors checked against the M6 obstruction of $::env(LEVEL_TOP_ABSTRACT) ($rects rectangles)"
  }

  # Pin sides
  # Host ports on the west edge and link ports on the east edge, both at spine
  # height, and the AHB, test, clock and reset ports on the south edge in the mouth
  # of the centre channel.
  section pins {
    set south_row [dict get $rows south]
    set mouth_left [lindex $south_row 1 1]
    set mouth_right [lindex $south_row 2 0]
    figure centre_channel_um [microns [expr {$mouth_right - $mouth_left}]]
    set pins 0
    set off_side {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      incr pins
      set name [$bterm getName]
      set boxes {}
      foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
      }
      if {![llength $boxes]} {
        lappend off_side "$name (no shape)"
      }
      foreach box $boxes {
        if {[string match host_* $name]} {
          set good [expr {[$box xMin] == [$die xMin] && [$box yMin] >= [$spine yMin] \
            && [$box yMax] <= [$spine yMax]}]
        } elseif {[string match link_* $name]} {
          set good [expr {[$box xMax] == [$die xMax] && [$box yMin] >= [$spine yMin] \
            && [$box yMax] <= [$spine yMax]}]
        } else {
          set good [expr {[$box yMin] == [$die yMin] && [$box xMin] >= $mouth_left \
            && [$box xMax] <= $mouth_right}]
        }
        if {!$good} {
          lappend off_side [format "%s at (%.3f, %.3f)" $name [microns [$box xMin]] [microns [$box yMin]]]
          break
        }
      }
    }
    figure signal_pins $pins
    figure pins_off_side [llength $off_side]
    if {[llength $off_side]} {
      miss "[llength $off_side] pins off their side: [lrange $off_side 0 4]"
    }
  }
}

finish
