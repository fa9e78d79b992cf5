set here [file dirname [file normalize [info script]]]
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
}
set abstract [file normalize $here/../../build/handoff/lef/wls_top.lef]
if {[info exists ::env(CHIP_TRIAL_LEF)]} {
  set abstract $::env(CHIP_TRIAL_LEF)
}
set out [file normalize $here/../../build/chip_trial]
if {[info exists ::env(CHIP_TRIAL_OUT)]} {
  set out $::env(CHIP_TRIAL_OUT)
}
file mkdir $out

# Trial variants
# CHIP_TRIAL_MARGIN moves the top and sizes the die around it, CHIP_TRIAL_EAST_MARGIN
# widens the die east of the top only, in microns, CHIP_TRIAL_NETS
# keeps the nets whose names match one of its patterns, CHIP_TRIAL_CROSSINGS and
# CHIP_TRIAL_EAST_WEST replace the lists of crossing and east-west nets below, and
# CHIP_TRIAL_GUIDES=1 writes the global routes.
set east_margin 0
if {[info exists ::env(CHIP_TRIAL_EAST_MARGIN)]} {
  set east_margin $::env(CHIP_TRIAL_EAST_MARGIN)
}
set net_patterns *
if {[info exists ::env(CHIP_TRIAL_NETS)]} {
  set net_patterns $::env(CHIP_TRIAL_NETS)
}
proc kept {name} {
  foreach pattern $::net_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Libraries and netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $abstract
read_verilog $here/chip_trial.v
link_design chip_trial

# Die with the top in its middle
# The margin is a whole number of 0.192 um steps, the common pitch of M4 to M7 and of
# the top's reserved M7 tracks, so the top's pins and reserved tracks fall on the chip's tracks.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster wls_top]
set margin 60.096
if {[info exists ::env(CHIP_TRIAL_MARGIN)]} {
  set margin $::env(CHIP_TRIAL_MARGIN)
}
set top_width [ord::dbu_to_microns [$master getWidth]]
set top_height [ord::dbu_to_microns [$master getHeight]]
set die [list 0 0 [expr {$top_width + 2 * $margin + $east_margin}] [expr {$top_height + 2 * $margin}]]
initialize_floorplan -die_area $die -core_area $die -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_inst -name u_top -origin [list $margin $margin] -status FIRM
set die_width [lindex $die 2]
set die_height [lindex $die 3]

# Chip ports
proc chip_port {net name direction layer x y size} {
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $direction
  $bterm setSigType SIGNAL
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}

proc snap {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

# Nets to the top's pins
# Each pin gets a port on the die edge that it faces, moved along the edge by the given
# offset in microns so that some routes must turn.
set instance [$block findInst u_top]
set pin_nets {
  west  host_desc_valid      0
  west  host_desc_data[18]   5
  west  host_desc_data[58]  -5
  west  host_desc_data[78]  20
  west  host_cpl_data[0]     0
  west  host_cpl_data[40]  -20
  east  link_seg_valid       0
  east  link_seg_data[18]    5
  east  link_seg_data[78]   -5
  east  link_seg_data[118]  20
  east  link_ack_data[8]     0
  east  link_ack_data[28]  -20
  south ahb_hsel             0
  south ahb_haddr[9]         5
  south ahb_hwdata[11]      -5
  south ahb_hwdata[31]      20
  south ahb_hrdata[7]        0
  south ahb_hrdata[27]     -20
  south ahb_rst_n            0
  south scan_in[6]           5
  south scan_in[16]         -5
  south ahb_clk             20
  south scan_out[1]          0
  south scan_out[11]       -20
}
set routed_pins {}
foreach {edge pin offset} $pin_nets {
  if {![kept [string map {[ _ ] {}} $pin]]} continue
  lappend routed_pins $edge $pin $offset
  set mterm [$master findMTerm $pin]
  set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set layer [$shape getTechLayer]
  set pitch [ord::dbu_to_microns [$layer getPitch]]
  set size [list [ord::dbu_to_microns [$shape getDX]] [ord::dbu_to_microns [$shape getDY]]]
  set x [expr {$margin + [ord::dbu_to_microns [expr {([$shape xMin] + [$shape xMax]) / 2}]]}]
  set y [expr {$margin + [ord::dbu_to_microns [expr {([$shape yMin] + [$shape yMax]) / 2}]]}]
  switch $edge {
    west {
      set x [expr {[lindex $size 0] / 2}]
      set y [expr {$y + [snap $offset $pitch]}]
    }
    east {
      set x [expr {$die_width - [lindex $size 0] / 2}]
      set y [expr {$y + [snap $offset $pitch]}]
    }
    south {
      set x [expr {$x + [snap $offset $pitch]}]
      set y [expr {[lindex $size 1] / 2}]
    }
  }
  set name [string map {[ _ ] {}} $pin]
  set net [odb::dbNet_create $block $name]
  [$instance findITerm $pin] connect $net
  set direction [expr {[$mterm getIoType] eq "INPUT" ? "INPUT" : "OUTPUT"}]
  chip_port $net ${name}_port $direction [$layer getName] $x $y $size
}

# Nets over the top
# Reserved M7 tracks of the top lie at 0.016 um plus a multiple of 0.192 um from its
# corner. Each net is given by the index of a reserved track, a shift of its ports off that track
# in M7 pitches, and the distance in microns by which its north port lies east of its
# south port. The ports sit on M7 at the die's south and north edges.
set reserved_offset 0.016
set reserved_pitch 0.192
set m7_pitch 0.064
set crossings {
  104   0   0
  105   1   0
  416   0   0
  417   2   0
  729   1   0
  1042  0  10
  1355  0   0
  1360  0   0
  1372  1   0
  1563  1   0
  1564  1   0
  1565  1   0
  1566  1   0
  2084  0 -10
  2500  1   0
  2735  0   0
}
if {[info exists ::env(CHIP_TRIAL_CROSSINGS)]} {
  set crossings $::env(CHIP_TRIAL_CROSSINGS)
}
set port_size {0.032 0.07}
set index 0
foreach {track shift east} $crossings {
  if {![kept cross_$index]} {
    incr index
    continue
  }
  set x [expr {$margin + $reserved_offset + $track * $reserved_pitch + $shift * $m7_pitch}]
  set net [odb::dbNet_create $block cross_$index]
  chip_port $net cross_${index}_south INPUT M7 $x 0.035 $port_size
  chip_port $net cross_${index}_north OUTPUT M7 [expr {$x + [snap $east $m7_pitch]}] \
    [expr {$die_height - 0.035}] $port_size
  incr index
}

# Nets east and west over a slice
# Each net has both ports on M7 at one die edge, on two reserved M7 tracks of the top
# given by their indices, with the chip's margin between them closed on M1 to M7, as
# a chip's own cells and wires would close it. The only way between the ports then
# leads into the top on one reserved M7 track, along a reserved M6 track over a slice
# and out on the other, so each net tests one row of slices: a south port pair reaches
# the R0 row below the spine, a north pair the MX row above it. A net marked outer
# must take the outermost reserved M6 track of its row: the chip closes M6 over the
# top between its ports (1 um past each) from the corridor of the next reserved track
# inwards, a corridor being the track's centre plus and less a wire's half width and
# spacing, so that only the abstract bounds the outermost track. The tracks lie at
# y = 14.992 um over the lower row and 258.704 um over the upper one, in the top's
# frame (integration notes, Reserved routing tracks); they are given here, not read
# from the abstract, so that the trial judges the abstract against them. The closure
# has the design rule width of a minimum wire, as the abstract's obstructions have.
set east_west {
  south 200 300 any
  north 1700 1800 any
  south 790 890 outer
  north 2200 2300 outer
}
if {[info exists ::env(CHIP_TRIAL_EAST_WEST)]} {
  set east_west $::env(CHIP_TRIAL_EAST_WEST)
}
set outer_track {south 14.992 north 258.704}
set m6_corridor 0.048
set tech [ord::get_db_tech]
set index 0
foreach {edge first last track} $east_west {
  if {![kept across_$index]} {
    incr index
    continue
  }
  set x1 [expr {$margin + $reserved_offset + $first * $reserved_pitch}]
  set x2 [expr {$margin + $reserved_offset + $last * $reserved_pitch}]
  set y [expr {$edge eq "south" ? 0.035 : $die_height - 0.035}]
  set net [odb::dbNet_create $block across_$index]
  chip_port $net across_${index}_west INPUT M7 $x1 $y $port_size
  chip_port $net across_${index}_east OUTPUT M7 $x2 $y $port_size
  set gap_y1 [expr {$edge eq "south" ? 0 : $margin + $top_height}]
  set gap_y2 [expr {$edge eq "south" ? $margin : $die_height}]
  if {$track eq "outer"} {
    set centre [expr {$margin + [dict get $outer_track $edge]}]
    set half [expr {$margin + $top_height / 2}]
    set next [expr {$edge eq "south" ? $centre + $reserved_pitch : $centre - $reserved_pitch}]
    set closed_y1 [expr {$edge eq "south" ? $next - $m6_corridor : $half}]
    set closed_y2 [expr {$edge eq "south" ? $half : $next + $m6_corridor}]
    set m6 [$tech findLayer M6]
    set closure [odb::dbObstruction_create $block $m6 [ord::microns_to_dbu [expr {$x1 - 1}]] \
      [ord::microns_to_dbu $closed_y1] [ord::microns_to_dbu [expr {$x2 + 1}]] [ord::microns_to_dbu $closed_y2]]
    $closure setEffectiveWidth [$m6 getWidth]
  } elseif {$track ne "any"} {
    error "east-west net across_$index: track must be any or outer, not $track"
  }
  foreach name {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $name] [ord::microns_to_dbu [expr {$x1 + 1}]] \
      [ord::microns_to_dbu $gap_y1] [ord::microns_to_dbu [expr {$x2 - 1}]] [ord::microns_to_dbu $gap_y2]
  }
  incr index
}

# Routing
# M8 and M9 carry the supply over the top, so chip signals stop at M7 as they would on
# the chip. Overflow is counted below rather than stopping the run.
set_routing_layers -signal M2-M7
global_route -critical_nets_percentage 0 -allow_congestion \
  -congestion_report_file $out/congestion.rpt
if {[info exists ::env(CHIP_TRIAL_GUIDES)] && $::env(CHIP_TRIAL_GUIDES)} {
  write_guides $out/route.guide
  write_global_route_segments $out/route_segments.txt
}
detailed_route -output_drc $out/drc.rpt
write_db $out/chip_trial.odb

# Wire shapes of a net as {layer x1 y1 x2 y2} in DBU, vias on both of their layers
proc net_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
      set point {}
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set next [lrange [$decoder getPoint] 0 1]
      if {[llength $point] && $next ne $point} {
        set half [expr {[$layer getWidth] / 2}]
        lassign $point x1 y1
        lassign $next x2 y2
        lappend shapes [list [$layer getName] [expr {min($x1, $x2) - $half}] \
          [expr {min($y1, $y2) - $half}] [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
      }
      set point $next
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      lassign $point x y
      foreach box [$via getBoxes] {
        set via_layer [$box getTechLayer]
        if {[$via_layer getType] ne "ROUTING"} continue
        lappend shapes [list [$via_layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      set layer [$decoder getLayer]
    }
  }
  return $shapes
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

proc microns {value} {
  format %.3f [ord::dbu_to_microns $value]
}

# Overflow and router markers
set congested 0
set overflow 0
if {[file exists $out/congestion.rpt]} {
  set channel [open $out/congestion.rpt]
  foreach line [split [read $channel] \n] {
    if {[regexp {congestion:([0-9]+)} $line -> value]} {
      incr congested
      incr overflow $value
    }
  }
  close $channel
}
set markers {}
set marker_count 0
set channel [open $out/drc.rpt]
foreach line [split [read $channel] \n] {
  if {[regexp {^violation type: (.*)$} $line -> rule]} {
    set current [string trim $rule]
  }
  if {[regexp {on Layer (\S+)} $line -> layer]} {
    dict incr markers "$current $layer"
    incr marker_count
  }
}
close $channel

# Track use over the top and wire inside it
# Chip wire below M7 counts as inside the top only 0.2 um or more past its edge, where
# no pin of the top lies.
set origin [ord::microns_to_dbu $margin]
set top_box [list $origin $origin [expr {$origin + [$master getWidth]}] \
  [expr {$origin + [$master getHeight]}]]
set band [ord::microns_to_dbu 0.2]
lassign $top_box top_x1 top_y1 top_x2 top_y2
set inner_box [list [expr {$top_x1 + $band}] [expr {$top_y1 + $band}] \
  [expr {$top_x2 - $band}] [expr {$top_y2 - $band}]]
set reserved_offset_dbu [ord::microns_to_dbu $reserved_offset]
set reserved_pitch_dbu [ord::microns_to_dbu $reserved_pitch]

set report [open $out/chip_trial.rpt w]
puts $report "abstract $abstract"
puts $report "global route: $congested gcell edges over capacity, overflow $overflow"
puts $report "router markers: $marker_count"
foreach key [lsort [dict keys $markers]] {
  puts $report [format "  %-36s %5d" $key [dict get $markers $key]]
}
puts $report ""
puts $report "nets over the top (x in the top's frame, um)"
puts $report [format "%-9s %-9s %-26s %s" net port "M7 over the top" "wire below M7 inside the top"]
set m6_obstructions {}
foreach obstruction [$master getObstructions] {
  if {[[$obstruction getTechLayer] getName] eq "M6"} {
    lappend m6_obstructions [list [expr {$origin + [$obstruction xMin]}] [expr {$origin + [$obstruction yMin]}] \
      [expr {$origin + [$obstruction xMax]}] [expr {$origin + [$obstruction yMax]}]]
  }
}
set failures {}
if {![llength $m6_obstructions]} {
  lappend failures "the abstract has no M6 obstruction"
}

# Whether a box lies clear of the abstract's M6 obstruction, that is on an open M6
# track over a slice
proc m6_open {box} {
  lassign $box x1 y1 x2 y2
  foreach obstruction $::m6_obstructions {
    lassign $obstruction ox1 oy1 ox2 oy2
    if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
      return 0
    }
  }
  return 1
}

foreach net [$block getNets] {
  set name [$net getName]
  if {![string match cross_* $name]} continue
  set spans {}
  set inside {}
  set jogs {}
  foreach shape [net_shapes $net] {
    set box [lassign $shape layer]
    lassign $box x1 y1 x2 y2
    set centre_x [expr {($x1 + $x2) / 2}]
    if {$layer eq "M7" && [overlaps $box $top_box] && $centre_x > $top_x1 && $centre_x < $top_x2} {
      dict lappend spans [expr {($x1 + $x2) / 2 - $origin}] [list $y1 $y2]
    } elseif {$layer eq "M6" && [overlaps $box $inner_box] && [m6_open $box]} {
      lappend jogs [microns [expr {($y1 + $y2) / 2 - $origin}]]
    } elseif {$layer ne "M7" && [overlaps $box $inner_box]} {
      lassign $inner_box inner_x1 inner_y1 inner_x2 inner_y2
      set length [expr {max(min($x2, $inner_x2) - max($x1, $inner_x1), min($y2, $inner_y2) - max($y1, $inner_y1))}]
      dict incr inside $layer $length
    }
  }

  # A crossing is M7 wire inside the top from below it to above it, on one reserved
  # track or on several joined by jogs on the open M6 tracks over the slices
  set tracks {}
  set intervals {}
  dict for {centre pieces} $spans {
    set reserved [expr {($centre - $reserved_offset_dbu) % $reserved_pitch_dbu == 0}]
    lappend tracks [microns $centre][expr {$reserved ? "" : " (top)"}]
    if {!$reserved} {
      lappend failures "$name runs on the top's own M7 track at [microns $centre] um"
    }
    lappend intervals {*}$pieces
  }
  set reach $top_y1
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval bottom upper
    if {$bottom <= $reach} {
      set reach [expr {max($reach, $upper)}]
    }
  }
  if {$reach < $top_y2} {
    lappend failures "$name has no M7 wire across the top"
  }
  if {[llength [lsort -unique $tracks]] > 1 && ![llength $jogs]} {
    lappend failures "$name changes M7 tracks inside the top without an M6 jog on an open track"
  }
  set below {}
  foreach y [lsort -unique -real $jogs] {
    lappend below "M6 jog at y $y"
  }
  dict for {layer length} $inside {
    lappend below "$layer [microns $length]"
    lappend failures "$name runs [microns $length] um on $layer inside the top"
  }
  set port [[lindex [[$block findBTerm ${name}_south] getBPins] 0] getBBox]
  set port_x [microns [expr {([$port xMin] + [$port xMax]) / 2 - $origin}]]
  puts $report [format "%-9s %-9s %-26s %s" $name $port_x [join [lsort -unique $tracks] " "] \
    [expr {[llength $below] ? [join $below ", "] : "none"}]]
}

# Nets east and west over a slice
# A pass is one M6 run inside the top, clear of the abstract's M6 obstruction, over
# the row that its edge faces, that spans the closed part of the margin between its
# ports (1 um short of each).
puts $report ""
puts $report "nets east and west over a slice (y in the top's frame, um)"
puts $report [format "%-9s %-6s %-6s %-22s %-10s %s" net edge track "M6 tracks inside the top" "M6 length" "other wire below M7 inside the top"]
set index 0
foreach {edge first last track} $east_west {
  set name across_$index
  incr index
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set span [ord::microns_to_dbu [expr {($last - $first) * $reserved_pitch - 2}]]
  set runs {}
  set inside {}
  foreach shape [net_shapes $net] {
    set box [lassign $shape layer]
    if {![overlaps $box $inner_box]} continue
    lassign $box x1 y1 x2 y2
    if {$layer eq "M6"} {
      dict lappend runs [expr {($y1 + $y2) / 2 - $origin}] [list $x1 $x2]
      if {![m6_open $box]} {
        lappend failures "$name M6 wire at y [microns [expr {($y1 + $y2) / 2 - $origin}]] um overlaps the abstract's M6 obstruction"
      }
    } elseif {$layer ne "M7"} {
      dict incr inside $layer [expr {max($x2 - $x1, $y2 - $y1)}]
    }
  }
  set spanned 0
  set tracks {}
  dict for {centre intervals} $runs {
    set low [tcl::mathfunc::min {*}[lmap interval $intervals {lindex $interval 0}]]
    set high [tcl::mathfunc::max {*}[lmap interval $intervals {lindex $interval 1}]]
    set row [expr {$centre < [$master getHeight] / 2 ? "south" : "north"}]
    lappend tracks "[microns $centre] ($row row)"
    set on_track [expr {$track ne "outer" || $centre == [ord::microns_to_dbu [dict get $outer_track $edge]]}]
    if {$high - $low >= $span && $row eq $edge && $on_track} {
      set spanned 1
    }
  }
  if {!$spanned} {
    lappend failures [expr {$track eq "outer" ?
      "$name has no M6 run over the $edge row of slices between its ports on the outermost reserved track" :
      "$name has no M6 run over the $edge row of slices between its ports"}]
  }
  set below {}
  dict for {layer length} $inside {
    lappend below "$layer [microns $length]"
    lappend failures "$name runs [microns $length] um on $layer inside the top"
  }
  set length 0
  dict for {centre intervals} $runs {
    foreach interval $intervals {
      incr length [expr {[lindex $interval 1] - [lindex $interval 0]}]
    }
  }
  puts $report [format "%-9s %-6s %-6s %-22s %-10s %s" $name $edge $track [expr {[llength $tracks] ? [join $tracks ", "] : "none"}] \
    [microns $length] [expr {[llength $below] ? [join $below ", "] : "none"}]]
}

# Pins of the top
puts $report ""
puts $report "pins of the top"
puts $report [format "%-20s %-6s %-6s %s" pin layer edge reached]
foreach {edge pin offset} $routed_pins {
  set iterm [$instance findITerm $pin]
  set reached 0
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [[$geometry getTechLayer] getName]
      set pin_box [list [expr {$origin + [$geometry xMin]}] [expr {$origin + [$geometry yMin]}] \
        [expr {$origin + [$geometry xMax]}] [expr {$origin + [$geometry yMax]}]]
      foreach shape [net_shapes [$iterm getNet]] {
        if {[lindex $shape 0] eq $layer && [overlaps [lrange $shape 1 4] $pin_box]} {
          set reached 1
        }
      }
    }
  }
  if {!$reached} {
    lappend failures "pin $pin of the top is not reached"
  }
  puts $report [format "%-20s %-6s %-6s %s" $pin $layer $edge [expr {$reached ? "yes" : "no"}]]
}

# Verdict
foreach check [list [list $overflow "global route overflow"] [list $marker_count "router markers"]] {
  if {[lindex $check 0] > 0} {
    lappend failures "[lindex $check 1]: [lindex $check 0]"
  }
}
puts $report ""
puts $report [expr {[llength $failures] ? "FAIL" : "PASS"}]
foreach failure $failures {
  puts $report "  $failure"
}
close $report
puts [expr {[llength $failures] ? "chip trial: FAIL, [llength $failures] faults in $out/chip_trial.rpt" : "chip trial: PASS"}]
if {[llength $failures]} {
  exit 1
}
