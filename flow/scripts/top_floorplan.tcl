# Top floorplan: eight slices in two rows of four around the spine

source $::env(FLOW_SCRIPTS)/top_read.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Slice outline
set slice_master [[ord::get_db] findMaster wls_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]

# Die from the slice outline
# Slice corners sit on a 0.432 um grid in x, a whole number of sites and of M3
# and M5 tracks, so the slice pins land on the top's tracks in both rows. In y
# they sit on a 0.192 um grid, three M6 and four M4 pitches, so the slice's own
# M6 tracks, the ones it reserves for the chip among them, fall on the top's in
# both orientations: the slice height less twice the M6 track offset is a whole
# number of M6 pitches.
set grid 0.432
set y_grid 0.192
set channel 10.0
set spine 45.0
set side_margin 10.0
set end_margin 15.0
set column_pitch [expr {ceil(($slice_width + $channel) / $grid) * $grid}]
set die_width [expr {2 * $side_margin + 3 * $column_pitch + $slice_width}]
set die_height [expr {2 * $end_margin + 2 * $slice_height + $spine}]
set die_width [expr {ceil($die_width / $grid) * $grid}]
set die_height [expr {ceil($die_height / 0.54) * 0.54}]

set core_margin 1.08
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site asap7sc7p5t
source $::env(KIT_TRACKS)

# Slices
# Slice k stands in column k/2, below the spine (R0, pins north) when k is
# even and above it (MX, pins south) when k is odd.
set south_y [expr {round($end_margin / $y_grid) * $y_grid}]
set north_y [expr {round(($die_height - $end_margin - $slice_height) / $y_grid) * $y_grid}]
set first_x [expr {round(($die_width - 3 * $column_pitch - $slice_width) / 2 / $grid) * $grid}]
set slices [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wls_slice"} continue
  $inst getName
}]]
if {[llength $slices] != 8} {
  error "expected 8 instances of wls_slice, found [llength $slices]: $slices"
}
for {set k 0} {$k < 8} {incr k} {
  set inst [$block findInst u_slice$k]
  if {$inst eq "NULL"} {
    error "no instance u_slice$k among $slices"
  }
  set x [expr {$first_x + ($k / 2) * $column_pitch}]
  if {$k % 2 == 0} {
    place_macro -macro_name u_slice$k -location [list $x $south_y] -orientation R0 -exact
  } else {
    place_macro -macro_name u_slice$k -location [list $x $north_y] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

# Spine and centre channel, as the slices left them
set spine_bottom [ord::dbu_to_microns [[[$block findInst u_slice0] getBBox] yMax]]
set spine_top [ord::dbu_to_microns [[[$block findInst u_slice1] getBBox] yMin]]
set centre_left [ord::dbu_to_microns [[[$block findInst u_slice2] getBBox] xMax]]
set centre_right [ord::dbu_to_microns [[[$block findInst u_slice4] getBBox] xMin]]
puts "die [format %.3f $die_width] x [format %.3f $die_height] um"
puts "spine [format %.3f $spine_bottom] to [format %.3f $spine_top] um"
puts "centre channel [format %.3f $centre_left] to [format %.3f $centre_right] um"

# Blocked M7 tracks
rules::block_tracks top

# Rows and taps
# Rows stop 0.54 um short of a slice. A channel row is short enough that
# the tap cells at its two ends serve as its taps.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0.54 \
  -halo_width_y 0.54

# Spine fence
# Every cell of the netlist is held in the spine, between the rows of slices.
set core [$block getCoreArea]
set spine_region [odb::dbRegion_create $block spine]
$spine_region setRegionType INCLUSIVE
odb::dbBox_create $spine_region [$core xMin] [ord::microns_to_dbu $spine_bottom] \
  [$core xMax] [ord::microns_to_dbu $spine_top]
set spine_group [odb::dbGroup_create $spine_region spine]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  $spine_group addInst $inst
}
puts "cells fenced in the spine: [llength [$spine_group getInsts]]"

# Pins
# Ports are placed in order along their edge: host ports on the west and
# link ports on the east edge at spine height on M4, the rest on the south
# edge in the mouth of the centre channel, on M5 and on free M7 tracks.
proc place_pin_row {ports layer edge positions} {
  foreach port $ports position $positions {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]] $position] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
  }
}

proc bus_bits {buses} {
  set bits {}
  foreach bus $buses {
    lappend bits {*}[port_bits $bus]
  }
  return $bits
}

set host_ports [bus_bits {host_desc_valid host_desc_ready host_desc_data host_cpl_valid host_cpl_ready host_cpl_data}]
set link_ports [bus_bits {link_seg_valid link_seg_ready link_seg_data link_ack_valid link_ack_ready link_ack_data}]
set ahb_ports [bus_bits {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready ahb_hreadyout ahb_hrdata ahb_hresp}]
set test_ports [bus_bits {ahb_rst_n core_rst_n scan_en test_mode scan_in scan_out core_clk ahb_clk}]

set edge_step 0.192
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
foreach ports [list $host_ports $link_ports] edge {west east} {
  set first [expr {$spine_middle - ([llength $ports] - 1) * $edge_step / 2}]
  set positions {}
  for {set i 0} {$i < [llength $ports]} {incr i} {
    lappend positions [expr {$first + $i * $edge_step}]
  }
  place_pin_row $ports M4 $edge $positions
}

set mouth_middle [expr {($centre_left + $centre_right) / 2}]
set m5_step 0.096
set first [expr {$mouth_middle - ([llength $ahb_ports] - 1) * $m5_step / 2}]
set positions {}
for {set i 0} {$i < [llength $ahb_ports]} {incr i} {
  lappend positions [expr {$first + $i * $m5_step}]
}
place_pin_row $ahb_ports M5 south $positions

# Free M7 tracks in the mouth, nearest the middle first
set blocked [rules::blocked_tracks top]
set free {}
foreach x [[$block findTrackGrid [$tech findLayer M7]] getGridX] {
  set um [ord::dbu_to_microns $x]
  if {$um > $centre_left + 0.5 && $um < $centre_right - 0.5 && $x ni $blocked} {
    lappend free $um
  }
}
if {[llength $free] < [llength $test_ports]} {
  error "[llength $free] free M7 tracks in the centre channel for [llength $test_ports] ports"
}
set ranked [lsort -real -index 0 [lmap x $free {list [expr {abs($x - $mouth_middle)}] $x}]]
set nearest [lmap pair [lrange $ranked 0 [expr {[llength $test_ports] - 1}]] {lindex $pair 1}]
place_pin_row $test_ports M7 south [lsort -real $nearest]

write_db $::env(TOP_OUT)/2_1_floorplan.odb
write_def $::env(TOP_OUT)/2_1_floorplan.def
