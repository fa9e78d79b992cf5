# wls_slice floorplan

source $::env(FLOW_SCRIPTS)/rules.tcl
source $::env(FLOW_SCRIPTS)/flow_util.tcl

# Kit and netlist
read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(KIT_SRAM_LEF)
foreach lib $::env(KIT_SLOW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
link_design wls_slice
read_checked_sdc $::env(SLICE_SDC)
source $::env(KIT_RC)
source $::env(FLOW_SCRIPTS)/slice_dont_use.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAMs by index
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_sram([0-3])\.} [$inst getName] -> index]} {
    dict set srams $index $inst
  }
}
if {[dict size $srams] != 4} {
  error "floorplan: expected the SRAMs u_sram0 to u_sram3, found [dict size $srams]"
}
set sram_master [[dict get $srams 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

# Outline
# Four SRAMs side by side along the south edge with two logic columns between their
# pin edges, and a band above them for the queue, control, ages and port registers.
# The height is a whole number of rows at which the M6 tracks (16 nm in, 64 nm
# apart) lie symmetric about the centre line with an even count between the outer
# two, so that the supply stripes of a mirrored copy fall on the same nets. Columns
# of 25.9 um put the placed cells at 45% of the area outside the SRAMs, which leaves
# about seven points for the clock tree, the hold buffers at the SRAM inputs and
# repair below the 52% of the routed slice.
set column 25.9
set band 15.36
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set width [expr {4 * $sram_width + 2 * $column}]
set width [expr {ceil($width / $site_width - 1e-6) * $site_width}]
set column [expr {($width - 4 * $sram_width) / 2}]
set rows [expr {int(ceil(($sram_height + $band) / $row_height - 1e-6))}]
while {(($rows * round($row_height * 1000) - 32) % 128) != 0} {
  incr rows
}
set height [expr {$rows * $row_height}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
  -site [$site getName]
source $::env(KIT_TRACKS)
puts [format "floorplan: outline %.3f x %.3f um, %d rows" $width $height $rows]

# Routing layers and the rule set
set_routing_layers -signal M2-M6
rules::apply slice

# SRAMs
# Each pin edge faces a logic column: SRAM 0 and SRAM 1 face column A (ways 0 to 3),
# SRAM 2 and SRAM 3 face column B (ways 4 to 7), and SRAMs 1 and 2 stand back to back.
set column_a [expr {$sram_width}]
set column_b [expr {3 * $sram_width + $column}]
place_macro -macro_name [[dict get $srams 0] getName] -location [list 0 0] -orientation MY -exact
place_macro -macro_name [[dict get $srams 1] getName] -location [list [expr {$column_a + $column}] 0] \
  -orientation R0 -exact
place_macro -macro_name [[dict get $srams 2] getName] \
  -location [list [expr {$column_a + $column + $sram_width}] 0] -orientation MY -exact
place_macro -macro_name [[dict get $srams 3] getName] -location [list [expr {$width - $sram_width}] 0] \
  -orientation R0 -exact
dict for {index inst} $srams {
  $inst setPlacementStatus FIRM
}

# Pins
# All pins on M5 along the north edge, one every fourth track, grouped by bus from
# west to east in the order of the spine: descriptors and their credit from the
# dispatch, reset and watermark, clock in the middle, then test, head and records.
set pin_groups {
  in_credit in_valid in_data rst_n wm_clear wm_seq
  core_clk
  scan_en scan_in scan_out head_valid head_seq out_release out_credit out_valid out_data
}
set pin_layer [[ord::get_db_tech] findLayer M5]
set pin_pitch [expr {4 * double([$pin_layer getPitchX]) / $dbu}]
set group_gap [expr {4 * $pin_pitch}]
set pin_count 0
foreach group $pin_groups {
  incr pin_count [llength [port_bits $group]]
}
set pin_span [expr {($pin_count - 1) * $pin_pitch + ([llength $pin_groups] - 1) * $group_gap}]
set x [snap_to_track M5 [expr {($width - $pin_span) / 2}]]
foreach group $pin_groups {
  foreach name [port_bits $group] {
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$height - 0.096}]] \
      -pin_size {0.024 0.192}
    set x [expr {$x + $pin_pitch}]
  }
  set x [expr {$x - $pin_pitch + $group_gap}]
}

# Rows around the SRAMs and taps
# A halo of one micron keeps rows off the SRAMs, so their M4 pins have room for vias,
# and the taps stand at most 25 um apart.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 1.0

# Supply grid
source $::env(FLOW_SCRIPTS)/slice_pdn.tcl

# Scan flip-flops
source $::env(FLOW_SCRIPTS)/slice_scan_swap.tcl

write_db $::env(SLICE_OUT)/1_floorplan.odb
write_def $::env(SLICE_OUT)/1_floorplan.def
