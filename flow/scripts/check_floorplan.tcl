# Holds a slice layout to the floorplan and scan targets; exits 1 on any miss.
# CHECK_DB is the database, CHECK_STAGE one of global, placed or routed.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set misses {}
set notes {}

proc miss {text} {
  lappend ::misses $text
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
    && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box_list {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Macros: u_sram0 to u_sram3 along the south edge, each pin edge facing a column
set orientations {0 MY 1 R0 2 MY 3 R0}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_sram([0-3])\.} [$inst getName] -> index]} {
    dict set srams $index $inst
  }
}
if {[dict size $srams] != 4} {
  miss "found [dict size $srams] of the SRAMs u_sram0 to u_sram3"
} else {
  dict for {index inst} $srams {
    if {[$inst getOrient] ne [dict get $orientations $index]} {
      miss "[$inst getName] is [$inst getOrient], the plan has [dict get $orientations $index]"
    }
    if {[[$inst getBBox] yMin] != [$die yMin]} {
      miss "[$inst getName] does not stand on the south edge"
    }
  }
  set box [lmap index {0 1 2 3} {box_list [[dict get $srams $index] getBBox]}]
  if {[lindex $box 0 0] != [$die xMin] || [lindex $box 3 2] != [$die xMax]} {
    miss "SRAM 0 and SRAM 3 are not flush with the west and east edges"
  }
  if {[lindex $box 1 2] != [lindex $box 2 0]} {
    miss "SRAM 1 and SRAM 2 do not stand back to back"
  }
  set column_a [expr {[lindex $box 1 0] - [lindex $box 0 2]}]
  set column_b [expr {[lindex $box 3 0] - [lindex $box 2 2]}]
  if {$column_a != $column_b || $column_a < 20 * $dbu} {
    miss "logic columns of [expr {double($column_a) / $dbu}] and [expr {double($column_b) / $dbu}] um"
  }
}

# Keep-outs: no cell within a micron of an SRAM, once the cells are legal
set halo [expr {1 * $dbu}]
set keepouts {}
dict for {index inst} $srams {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# Utilization as the plan defines it: cells and taps, without fill and decap, over
# the core less the SRAMs
set cell_area 0
set sram_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + double([$box getDX]) * [$box getDY]}]
    continue
  }
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
  if {$::env(CHECK_STAGE) ne "global" && [$inst isPlaced]} {
    foreach keepout $keepouts {
      if {[overlaps [box_list $box] $keepout]} {
        miss "[$inst getName] lies in an SRAM keep-out"
      }
    }
  }
}
set core [$block getCoreArea]
set free_area [expr {double([$core getDX]) * [$core getDY] - $sram_area}]
set utilization [expr {100 * $cell_area / $free_area}]
# The tree, hold buffers and repair add some 4 to 10 points after placement.
set bounds {global {38 48} placed {40 48} routed {49 55}}
lassign [dict get $bounds $::env(CHECK_STAGE)] low high
if {$utilization < $low || $utilization > $high} {
  miss [format "utilization %.1f%%, outside %s to %s%% at this stage" $utilization $low $high]
}
lappend notes [format "utilization %.1f%% (%.0f um2 of cells over %.0f um2)" $utilization \
  [expr {$cell_area / $dbu / $dbu}] [expr {$free_area / $dbu / $dbu}]]

# Pins: signal pins on M5 at the north edge, grouped by bus in spine order; supply
# pins on M6
set pin_groups {
  in_credit in_valid in_data rst_n wm_clear wm_seq
  core_clk
  scan_en scan_in scan_out head_valid head_seq out_release out_credit out_valid out_data
}
set last_x -1
set last_group ""
set pin_order {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    miss "port $name has no pin"
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "M6"} {
          miss "supply pin $name on $layer"
        }
      } elseif {$layer ne "M5" || [$box yMax] != [$die yMax]} {
        miss "pin $name is on $layer at y [expr {double([$box yMax]) / $dbu}], not on M5 at the north edge"
      } else {
        regexp {^([a-z_]+)(\[([0-9]+)\])?$} $name -> group -> bit
        if {$bit eq ""} {
          set bit 0
        }
        lappend pin_order [list [$box xMin] [lsearch $pin_groups $group] $bit $name]
      }
    }
  }
}
set previous {-1 -1 -1 ""}
foreach pin [lsort -integer -index 0 $pin_order] {
  lassign $pin x group bit name
  lassign $previous - last_group last_bit last_name
  if {$group < $last_group || ($group == $last_group && $bit <= $last_bit)} {
    miss "pin $name lies east of $last_name, against the bus order"
  }
  set previous $pin
}

# Routing layers and the rule set
set top_layer [$block getMaxRoutingLayer]
if {[[$tech findRoutingLayer $top_layer] getName] ne "M6"} {
  miss "signal routing reaches [[$tech findRoutingLayer $top_layer] getName], not M6"
}
set clock_low [[$tech findRoutingLayer [$block getMinLayerForClock]] getName]
set clock_high [[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]
if {$clock_low ne "M5" || $clock_high ne "M6"} {
  miss "clock nets above the last buffers route on $clock_low to $clock_high, not M5 to M6"
}
set m6 [$tech findLayer M6]
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6 && [$box getDX] == [$die getDX]} {
    lappend blocked [box_list $box]
  }
}
set m6_tracks [llength [[$block findTrackGrid $m6] getGridY]]
if {[llength $blocked] != ($m6_tracks + 2) / 3} {
  miss "[llength $blocked] blocked M6 tracks for $m6_tracks tracks"
}
set supply_y {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > [$m6 getRoutingLevel]} {
        miss "$net_name has metal on [$layer getName]"
      }
      if {$layer eq $m6} {
        foreach track $blocked {
          if {[overlaps [box_list $box] $track]} {
            miss "$net_name M6 stripe at y [expr {double([$box yMin]) / $dbu}] lies on a blocked track"
          }
        }
        lappend supply_y [list [expr {[$box yMin] + [$box yMax]}] $net_name]
      }
    }
  }
}
foreach stripe $supply_y {
  lassign $stripe twice_y net_name
  set mirror [list [expr {2 * [$die yMax] - $twice_y}] $net_name]
  if {$mirror ni $supply_y} {
    miss "$net_name M6 stripe at y [expr {$twice_y / 2.0 / $dbu}] has no mirror image"
  }
}

# Scan: two chains from scan_in[c] to scan_out[c] through every scan flip-flop
proc driver_of {net} {
  # The cell or port that drives the net, through buffers and inverters
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq ""} {
      return {none}
    }
    set inst [$source getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return [list cell $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {none}
}

set flops {}
set next {}
set heads {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFHQN* $master_name]} {
    miss "[$inst getName] was not swapped for a scan flip-flop"
  }
  if {![string match SDFH* $master_name]} continue
  lappend flops $inst
  lassign [driver_of [[$inst findITerm SI] getNet]] kind source
  if {$kind eq "port" && [regexp {^scan_in\[([0-9])\]$} $source -> chain]} {
    dict set heads $chain $inst
  } elseif {$kind eq "cell" && [string match SDFH* [[$source getMaster] getName]]} {
    if {[dict exists $next $source]} {
      miss "[$source getName] feeds two scan inputs"
    }
    dict set next $source $inst
  } else {
    if {$kind eq "cell"} {
      set source "[$source getName] ([[$source getMaster] getName])"
    }
    miss "scan input of [$inst getName] comes from $kind $source"
  }
}
set chain_lengths {}
foreach chain {0 1} {
  if {![dict exists $heads $chain]} {
    miss "no chain starts at scan_in\[$chain\]"
    continue
  }
  set flop [dict get $heads $chain]
  set length 1
  while {[dict exists $next $flop] && $length <= [llength $flops]} {
    set flop [dict get $next $flop]
    incr length
  }
  lappend chain_lengths $length
  set end_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  lassign [driver_of $end_net] kind source
  if {$kind ne "cell" || $source ne $flop} {
    miss "scan_out\[$chain\] is not driven by the last flip-flop of chain $chain"
  }
  if {[string match *stage1* [$flop getName]]} {
    miss "chain $chain ends on a synchronizer's first stage, [$flop getName]"
  }
}
if {[llength $chain_lengths] == 2} {
  if {[tcl::mathop::+ {*}$chain_lengths] != [llength $flops]} {
    miss "the chains hold [join $chain_lengths { and }] of [llength $flops] scan flip-flops"
  }
  if {abs([lindex $chain_lengths 0] - [lindex $chain_lengths 1]) > 1} {
    miss "chains of unequal length: [join $chain_lengths { and }]"
  }
  lappend notes "scan chains of [join $chain_lengths { and }] flip-flops"
}

foreach note $notes {
  puts "check_floorplan: $note"
}
if {[llength $misses]} {
  foreach text [lrange $misses 0 29] {
    puts "check_floorplan: MISS $text"
  }
  puts "check_floorplan: [llength $misses] misses"
  exit 1
}
puts "check_floorplan: $::env(CHECK_STAGE) layout meets the floorplan and scan targets"
