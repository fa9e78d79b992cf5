# wls_slice views for the top: the LEF abstract, or the timing view of one corner

source $::env(FLOW_SCRIPTS)/flow_util.tcl
set final $::env(SLICE_FINAL)

# Lines of a LEF abstract, and its obstructions as {line layer x1 y1 x2 y2} in nm
proc abstract_obstructions {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set rects {}
  set in_obs 0
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
      continue
    }
    if {[regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    }
    if {!$in_obs} continue
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
      lappend rects [list $i $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * 1000)}}]]
    }
  }
  return [list $lines $rects]
}

# Parts of rectangle a outside rectangle b, each {x1 y1 x2 y2}
proc rect_minus {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  if {$bx2 <= $ax1 || $ax2 <= $bx1 || $by2 <= $ay1 || $ay2 <= $by1} {
    return [list $a]
  }
  set parts {}
  if {$ay1 < $by1} { lappend parts [list $ax1 $ay1 $ax2 $by1] }
  if {$by2 < $ay2} { lappend parts [list $ax1 $by2 $ax2 $ay2] }
  set low [expr {max($ay1, $by1)}]
  set high [expr {min($ay2, $by2)}]
  if {$ax1 < $bx1} { lappend parts [list $ax1 $low $bx1 $high] }
  if {$bx2 < $ax2} { lappend parts [list $bx2 $low $ax2 $high] }
  return $parts
}

if {$::env(VIEW) eq "lef"} {
  read_db $::env(STAGE_IN)
  # The hook may keep the shapes near the edge as drawn, so that the top reaches
  # the pins past the straps.
  set abstract_options {}
  run_hook slice_views_lef
  write_abstract_lef -bloat_factor 10 {*}$abstract_options $final/wls_slice.lef

  # Pin band as drawn
  # The bloat merges the north pins and their landing vias into one M5 obstruction
  # 0.2 um wide, whose wide-metal spacing (0.072 um) left the top's router a marker at
  # every pin that it left by a via to M4. Each obstruction that reaches within a
  # pitch of a signal pin is therefore replaced by the shapes drawn inside it, taken
  # from a second abstract written without bloat. The metal of the pin's own net is
  # left out within a pitch of the pin, because an obstruction that ends there breaks
  # the M5 end-of-line keep-out against the pin itself. The rest of the abstract
  # stays closed as before.
  write_abstract_lef -bloat_factor 0 {*}$abstract_options $final/wls_slice_drawn.lef
  lassign [abstract_obstructions $final/wls_slice.lef] lines bloated
  set drawn [lindex [abstract_obstructions $final/wls_slice_drawn.lef] 1]
  file delete $final/wls_slice_drawn.lef

  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set pitch [expr {round([$layer getPitch] * 1000.0 / $dbu)}]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lassign [lmap value $corners {expr {round($value * 1000.0 / $dbu)}}] px1 py1 px2 py2
        lappend pins [list [$layer getName] $px1 $py1 $px2 $py2 \
          [expr {$px1 - $pitch}] [expr {$py1 - $pitch}] [expr {$px2 + $pitch}] [expr {$py2 + $pitch}]]
      }
    }
  }

  set replaced 0
  set shapes 0
  foreach rect $bloated {
    lassign $rect index layer x1 y1 x2 y2
    set near {}
    foreach pin $pins {
      lassign $pin pin_layer - - - - nx1 ny1 nx2 ny2
      if {$pin_layer eq $layer && $x1 < $nx2 && $nx1 < $x2 && $y1 < $ny2 && $ny1 < $y2} {
        lappend near $pin
      }
    }
    if {![llength $near]} continue
    set pieces {}
    foreach shape $drawn {
      lassign $shape - shape_layer sx1 sy1 sx2 sy2
      if {$shape_layer ne $layer || $sx2 <= $x1 || $x2 <= $sx1 || $sy2 <= $y1 || $y2 <= $sy1} continue
      set parts [list [list $sx1 $sy1 $sx2 $sy2]]
      foreach pin $near {
        lassign $pin - px1 py1 px2 py2 nx1 ny1 nx2 ny2
        if {$sx1 <= $px2 && $px1 <= $sx2 && $sy1 <= $py2 && $py1 <= $sy2} {
          set parts [concat {*}[lmap part $parts {rect_minus $part [list $nx1 $ny1 $nx2 $ny2]}]]
        }
      }
      foreach part $parts {
        lassign $part cx1 cy1 cx2 cy2
        set cx1 [expr {max($x1, $cx1)}]
        set cy1 [expr {max($y1, $cy1)}]
        set cx2 [expr {min($x2, $cx2)}]
        set cy2 [expr {min($y2, $cy2)}]
        if {$cx1 < $cx2 && $cy1 < $cy2} {
          lappend pieces [format "     RECT  %g %g %g %g ;" {*}[lmap value [list $cx1 $cy1 $cx2 $cy2] {expr {$value / 1000.0}}]]
        }
      }
    }
    lset lines $index [join $pieces \n]
    incr replaced
    incr shapes [llength $pieces]
  }
  set channel [open $final/wls_slice.lef w]
  puts -nonewline $channel [join $lines \n]
  close $channel
  puts "views: $replaced obstructions near signal pins replaced by $shapes drawn shapes"
} else {
  # One corner per session, so that the view keeps that corner's delays alone
  set libs [dict get {slow KIT_SLOW_LIBS fast KIT_FAST_LIBS typical KIT_TYP_LIBS} $::env(VIEW)]
  foreach lib $::env($libs) {
    read_liberty $lib
  }
  read_db $::env(STAGE_IN)
  set ::clock_tree_built 1
  read_checked_sdc $::env(SLICE_SDC)
  read_spef $final/wls_slice.spef
  write_timing_model -library_name wls_slice_$::env(VIEW) -cell_name wls_slice \
    $final/wls_slice_$::env(VIEW).lib
}
