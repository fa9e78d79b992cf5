# wls_slice supply grid: M1 and M2 rails, M5 straps, M6 stripes as the supply pins

set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 stripe tracks
# Minimum-width stripes on free M6 tracks, VDD and VSS alternating every 21 tracks.
# The first VDD track is the one whose mirror about the centre line is a VDD track
# too, so the pattern is symmetric; the blocked tracks must not be hit.
set m6 [[ord::get_db_tech] findLayer M6]
set m6_tracks [[$block findTrackGrid $m6] getGridY]
set m6_pitch [$m6 getPitchY]
set stripe_step 42
set last [expr {[llength $m6_tracks] - 1}]
set blocked [rules::blocked_tracks slice]
set first_vdd -1
for {set k 0} {$k < $stripe_step} {incr k} {
  set mirror_ok [expr {(2 * $k - $last) % $stripe_step == 0}]
  set vdd_free [expr {[lindex $m6_tracks $k] ni $blocked}]
  set vss_free [expr {[lindex $m6_tracks [expr {$k + $stripe_step / 2}]] ni $blocked}]
  if {$mirror_ok && $vdd_free && $vss_free} {
    set first_vdd $k
    break
  }
}
if {$first_vdd < 0} {
  error "supply grid: no symmetric set of free M6 tracks for a step of $stripe_step"
}
set dbu [$block getDbUnitsPerMicron]
set stripe_width [expr {double([$m6 getWidth]) / $dbu}]
set stripe_pitch [expr {double($stripe_step * $m6_pitch) / $dbu}]
# pdngen counts the offset to the stripe's centre line
set stripe_offset [expr {double([lindex $m6_tracks $first_vdd]) / $dbu}]
set stripe_spacing [expr {$stripe_pitch / 2 - $stripe_width}]

# Core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM supply pins
# The SRAMs bring VDD and VSS out on M4 across their width, and the M5 straps pass
# over them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# M6 stripes and supply pins
# The grid generator finds no via between a 0.12 um M5 strap and a minimum-width M6
# stripe, so the stripes, their single-cut vias and the pins are drawn here. The
# pins it leaves at the rail ends go, so that the supply pins are on M6 alone.
set via [[ord::get_db_tech] findVia VIA56]
set m5 [[ord::get_db_tech] findLayer M5]
set die [$block getDieArea]
set half_width [expr {[$m6 getWidth] / 2}]
foreach box [$via getBoxes] {
  if {[$box getTechLayer] eq $m5} {
    set via_half_length [$box yMax]
    set via_width [$box getDX]
  }
}
set stripe_count 0
foreach net_name {VDD VSS} type {POWER GROUND} start {0 1} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5} continue
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach old_pin [$bterm getBPins] {
    odb::dbBPin_destroy $old_pin
  }
  $bterm setSigType $type
  $bterm setIoType INOUT
  $bterm setSpecial
  for {set k [expr {$first_vdd + $start * $stripe_step / 2}]} {$k <= $last} {incr k $stripe_step} {
    set y [lindex $m6_tracks $k]
    set y_low [expr {$y - $half_width}]
    set y_high [expr {$y + $half_width}]
    odb::dbSBox_create $swire $m6 [$die xMin] $y_low [$die xMax] $y_high STRIPE
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $m6 [$die xMin] $y_low [$die xMax] $y_high
    $pin setPlacementStatus FIRM
    foreach strap $straps {
      lassign $strap x_low strap_low x_high strap_high
      if {$strap_low <= $y - $via_half_length && $strap_high >= $y + $via_half_length
          && $x_high - $x_low >= $via_width} {
        odb::dbSBox_create $swire $via [expr {($x_low + $x_high) / 2}] $y STRIPE
      }
    }
    incr stripe_count
  }
}
puts "supply grid: $stripe_count M6 stripes from track $first_vdd, every [expr {$stripe_step / 2}] tracks"
