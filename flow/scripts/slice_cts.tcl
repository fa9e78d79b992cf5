# wls_slice clock tree and repair at both corners

set ::clock_tree_built 0
source $::env(FLOW_SCRIPTS)/slice_open_corners.tcl
set block [ord::get_db_block]

# Clock layers and wire values
# Nets above the last buffer level go on M5 and M6, so the tree is estimated with
# M5's resistance instead of the kit's default for clock wires.
rules::clock_layers slice
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, early against
# the registers that feed them. They are hung on a register leaf after the tree.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend sram_clocks $iterm [$iterm getNet]
  $iterm disconnect
}

# Rows under the north edge kept free
# The M5 straps stop short of the supply rails of the top two rows, which are fed
# from far away and showed 1.3% of static drop at sign-off. Cells move out of those
# rows at the first legalization below; the blockages leave out the taps there.
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
for {set y [expr {[$die yMax] - 2 * $row_height}]} {$y < [$die yMax]} {incr y $row_height} {
  set fixed {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isFixed] && ![[$inst getMaster] isBlock] && [$box yMin] == $y} {
      lappend fixed [list [$box xMin] [$box xMax]]
    }
  }
  set x [$die xMin]
  foreach cell [lsort -integer -index 0 $fixed] {
    lassign $cell cell_low cell_high
    if {$cell_low > $x} {
      odb::dbBlockage_create $block $x $y $cell_low [expr {$y + $row_height}]
    }
    set x [expr {max($x, $cell_high)}]
  }
  if {$x < [$die xMax]} {
    odb::dbBlockage_create $block $x $y [$die xMax] [expr {$y + $row_height}]
  }
}

# Clock tree
rules::pad_cells slice
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none

# SRAM clock pins on the nearest register leaf
# Only leaves behind buffers of the root's own tree qualify: a leaf behind a clock
# gate would gate the SRAM too. The leaf's buffer takes the largest size of the
# tree, since the SRAM's clock pin and the wire to it slow the edge at the leaf's
# registers past the limit at the typical corner.
set leaf_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach {iterm root} $sram_clocks {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set registers 0
      foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {[$load isInputSignal] && [string match BUF* [$master getName]]} {
          foreach output [[$load getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {[$load isInputSignal] && [string match SDF* [$master getName]]} {
          incr registers
        }
      }
      if {$registers} {
        lappend leaves $net
      }
    }
    set nets $next
  }
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach net $leaves {
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  [[$best getFirstOutput] getInst] swapMaster $leaf_buffer
  puts [format "cts: %s/clk on %s, %.1f um from its driver" [[$iterm getInst] getName] [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# Scan enable tree
# Case analysis holds scan_en in both modes, so repair kept the chains of buffers
# that placement left on it, whose slew breaks the limit once extracted. They are
# taken out and the tree is built again with the case lifted; the constraints read
# again below restore it.
set scan_buffers {}
set nets [list [$block findNet scan_en]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      lappend scan_buffers [$inst getName]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set nets $next
}
if {[llength $scan_buffers]} {
  remove_buffers {*}$scan_buffers
}
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 25
puts "cts: scan enable tree rebuilt in place of [llength $scan_buffers] buffers"

# Port budgets against the built tree
set ::clock_tree_built 1
read_checked_sdc $::env(SLICE_SDC)
estimate_parasitics -placement

# Setup and hold repair
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -max_buffer_percent 40
rules::pad_cells slice
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
set reports [file join $::env(SLICE_OUT) reports]
file mkdir $reports
report_clock_skew -digits 1 > $reports/4_cts_skew.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 \
  -fields {slew cap fanout} > $reports/4_cts_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/4_cts_hold_paths.txt
report_corner_slack $reports/4_cts_slack.txt
report_design_area > $reports/4_cts_area.txt
run_hook slice_cts_reports

write_db $::env(SLICE_OUT)/4_cts.odb
write_def $::env(SLICE_OUT)/4_cts.def
