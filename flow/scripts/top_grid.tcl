# Top power grid: M8 and M9 mesh under the bumps, down to the spine's rails and the slices' M6 stripes

source $::env(FLOW_SCRIPTS)/top_read.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_margin_top [expr {[ord::dbu_to_microns [[$block getDieArea] yMax]] - [ord::dbu_to_microns [$core yMax]]}]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the spine and channels
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.0

# M6 straps in the bands free of slices
# M6 is the slices' own layer, so the top's M6 straps run only in the spine
# and in the margins along the north and south edges. Straps across the whole
# die were cut by the slices into pieces in the channels, which the grid
# generator could not repair. The channels' rails reach the bands over the
# M5 straps instead.
set spine_bottom [ord::dbu_to_microns [[[$block findInst u_slice0] getBBox] yMax]]
set spine_top [ord::dbu_to_microns [[[$block findInst u_slice1] getBBox] yMin]]
set south_margin [ord::dbu_to_microns [[[$block findInst u_slice0] getBBox] yMin]]
set north_margin [ord::dbu_to_microns [[[$block findInst u_slice1] getBBox] yMax]]
set m6_pitch 10.8
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch \
  -offset [expr {($south_margin - $core_bottom) / 2 - 0.336}] -number_of_straps 1
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch \
  -offset [expr {$spine_bottom - $core_bottom + 2.0}] \
  -number_of_straps [expr {int(($spine_top - $spine_bottom - 4.0) / $m6_pitch) + 1}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch \
  -offset [expr {($north_margin + $die_height - $core_margin_top) / 2 - $core_bottom - 0.336}] -number_of_straps 1

# M7 straps on free tracks
# M7 is a signal layer with every third track blocked, so the straps are
# minimum width on free tracks. No wider strap fits: the layer's widths are
# 32 nm or 160 nm and more, a 160 nm wire needs 72 nm to a wire on the blocked
# track, which leaves no room between blocked tracks, and the deck wants a V6 cut
# exactly as wide as the M7 above it. Each stands on the free track just west of a
# blocked one: on the other free track the grid made no V6 cuts to the
# slices' M6 stripes. VSS runs half a strap pitch east of VDD.
set m7 [$tech findLayer M7]
set blocked [rules::blocked_tracks top]
set tracks [[$block findTrackGrid $m7] getGridX]
set m7_pitch [ord::dbu_to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
set first_free ""
foreach x [lrange $tracks 0 5] east [lrange $tracks 1 6] {
  if {$x ni $blocked && $east in $blocked} {
    set first_free $x
    break
  }
}
set m7_width [ord::dbu_to_microns [$m7 getWidth]]
set m7_offset [expr {[ord::dbu_to_microns $first_free] - $m7_width / 2 - $core_left}]
while {$m7_offset < 1.0} {
  set m7_offset [expr {$m7_offset + 3 * $m7_pitch}]
}
# The straps are the slices' only feed, and each is 32 nm wide: one pair every 90
# tracks dropped 3.0% on the top's grid with the slices drawing their own power, one
# every 30 tracks 1.3%. The pitch stays a multiple of six tracks, so that the VSS
# strap half a pitch east also stands west of a blocked track.
set m7_strap_pitch [expr {30 * $m7_pitch}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_strap_pitch / 2 - $m7_width}] \
  -pitch $m7_strap_pitch -offset $m7_offset -starts_with POWER

# M8 mesh
# M8 carries no signal at the top, so its straps are as close as the layer allows:
# 1.6 um wide with 1.1 um between VDD and VSS (the deck wants 1 um beside any long
# M8 edge). Each slice's M7 straps then reach an M8 strap of their net within 2 um,
# where a pitch of 25 um left up to 12 um of 32 nm M7 in the way.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0

# M9 under the bumps
# Each rail has a bump every 50 um, the two rails offset by half a pitch in
# both directions. Three M9 straps run under each column of 16 um pads.
set bump_pitch 50.0
set bump_pad 16.0
set columns [expr {int(($die_width - $bump_pad) / ($bump_pitch / 2)) + 1}]
set rows [expr {int(($die_height - $bump_pad) / ($bump_pitch / 2)) + 1}]
set bump_x0 [expr {($die_width - ($columns - 1) * $bump_pitch / 2) / 2}]
set bump_y0 [expr {($die_height - ($rows - 1) * $bump_pitch / 2) / 2}]
set m9_width 1.6
foreach net {VDD VSS} start [list $bump_x0 [expr {$bump_x0 + $bump_pitch / 2}]] {
  foreach shift {-6.0 0.0 6.0} {
    add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $bump_pitch -nets $net \
      -offset [expr {$start + $shift - $m9_width / 2 - $core_left}]
  }
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slice stripes
define_pdn_grid -macro -cells wls_slice -name slices -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen -failed_via_report $::env(TOP_OUT)/2_2_grid_failed_vias.rpt

# Blocked M7 tracks stay free
set half_pitch [ord::microns_to_dbu [expr {$m7_pitch / 2}]]
set m7_power 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $m7} continue
      incr m7_power
      foreach centre $blocked {
        if {[$box xMax] > $centre - $half_pitch && [$box xMin] < $centre + $half_pitch} {
          error "$net M7 wire at [ord::dbu_to_microns [$box xMin]] um lies on a blocked track"
        }
      }
    }
  }
}
puts "M7 supply wires off the blocked tracks: $m7_power"

# M7 strap ends
# The grid ends each M7 strap flush with the edge of the outermost M8 strap,
# so the V7 cuts there have no M7 beyond them (V7.M7.EN.1 wants 11 nm on two
# opposite sides, and the strap is only as wide as the cut). Each strap that
# ends at an M8 strap's edge is lengthened by 54 nm at that end.
set m8 [$tech findLayer M8]
set m8_edges {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m8} continue
      lappend m8_edges [$box yMin] [$box yMax]
    }
  }
}
set overhang [ord::microns_to_dbu 0.054]
set lengthened 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} continue
      set y0 [$box yMin]
      set y1 [$box yMax]
      set new_y0 [expr {$y0 in $m8_edges ? $y0 - $overhang : $y0}]
      set new_y1 [expr {$y1 in $m8_edges ? $y1 + $overhang : $y1}]
      if {$new_y0 == $y0 && $new_y1 == $y1} continue
      odb::dbSBox_create $swire $m7 [$box xMin] $new_y0 [$box xMax] $new_y1 [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr lengthened
    }
  }
}
puts "M7 strap ends lengthened past their last V7 cut: $lengthened"

# Bumps
# Every bump is written as the points of its pad on the M9 straps under it,
# the feed points of the static drop analysis, in the form of the sign-off
# configuration's power sources.
set points {VDD {} VSS {}}
set bump_count 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    if {$column % 2 != $row % 2} continue
    set net [expr {$column % 2 ? "VSS" : "VDD"}]
    set x [expr {$bump_x0 + $column * $bump_pitch / 2}]
    set y [expr {$bump_y0 + $row * $bump_pitch / 2}]
    incr bump_count
    foreach shift {-6.0 0.0 6.0} {
      foreach step {-6.0 -3.0 0.0 3.0 6.0} {
        dict lappend points $net [format {["M9", %.3f, %.3f]} [expr {$x + $shift}] [expr {$y + $step}]]
      }
    }
  }
}
set bump_file [open $::env(TOP_OUT)/bumps.toml w]
puts $bump_file "\[power\]"
foreach net {VDD VSS} {
  puts $bump_file "sources.$net = \[\n  [join [dict get $points $net] ",\n  "],\n\]"
}
close $bump_file
puts "bumps $bump_count"

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(TOP_OUT)/2_2_grid.odb
write_def $::env(TOP_OUT)/2_2_grid.def
