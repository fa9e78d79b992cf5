# wls_top clock trees, scan enable tree, and repair at both corners

set ::clock_tree_built 0
source $::env(FLOW_SCRIPTS)/top_open_corners.tcl
set block [ord::get_db_block]

# Clock layers and wire values
# Nets above the last buffer level go on M6 and M7, so the tree is estimated with
# M6's resistance instead of the kit's default for clock wires.
rules::clock_layers top
set_wire_rc -clock -layer M6

# Scan enable tree
# Placement left scan_en as a chain of up to thirteen buffers to 8,800 scan enables,
# 109 ps late against the capture budget. Those buffers are taken out, and three trees
# are built from the port, each by halving its loads by place: one buffer for the
# fabric-domain registers, whose enables are timed as a crossing without the clock's
# latency; two levels for the clock gates, whose check comes at the gate's early clock;
# and leaves of 32 with groups of 8 above them for the rest. Timing repair reworks their
# upper levels afterwards.
source $::env(FLOW_SCRIPTS)/top_clocks.tcl

# Loads halved by place until no group has more than the limit
proc place_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set items [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $items] / 2}]
  return [concat [place_groups [lrange $items 0 [expr {$half - 1}]] $limit] \
    [place_groups [lrange $items $half end] $limit]]
}

# Buffer levels over the loads up to one root; returns the root's input
proc enable_tree {name loads limit} {
  set block [ord::get_db_block]
  set spine [$block findGroup spine]
  set items [lmap iterm $loads {
    lassign [$iterm getAvgXY] found x y
    list $iterm $x $y
  }]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set level 0
  while {$level == 0 || [llength $items] > 1} {
    set next {}
    foreach group [place_groups $items $limit] {
      set xs [lmap item $group {lindex $item 1}]
      set ys [lmap item $group {lindex $item 2}]
      set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
      set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
      set buffer_name "${name}_${level}_[llength $next]"
      set cell $master
      if {[llength $group] > 32} {
        set cell [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
      }
      set buffer [odb::dbInst_create $block $cell $buffer_name]
      set output [odb::dbNet_create $block ${buffer_name}_out]
      [$buffer findITerm Y] connect $output
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $output
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      $spine addInst $buffer
      lappend next [list [$buffer findITerm A] $x $y]
    }
    set items $next
    set limit 8
    set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
    incr level
  }
  puts "cts: $name has $level levels to [llength $loads] loads"
  return [lindex $items 0 0]
}

# Loads behind the placement's buffers
set scan_port_net [[$block findBTerm scan_en] getNet]
set scan_buffers {}
set loads {}
set nets [list $scan_port_net]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend scan_buffers [$inst getName]
        lappend next [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  set nets $next
}
if {[llength $scan_buffers]} {
  remove_buffers {*}$scan_buffers
}
puts "cts: [llength $scan_buffers] buffers taken off scan_en"

# Loads by kind
set fabric_loads {}
set gate_loads {}
set register_loads {}
foreach iterm $loads {
  set inst [$iterm getInst]
  set master_name [[$inst getMaster] getName]
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [clock_source [$clock getNet]] eq "ahb_clk"} {
    lappend fabric_loads $iterm
  } elseif {[string match ICG* $master_name]} {
    lappend gate_loads $iterm
  } else {
    lappend register_loads $iterm
  }
}
foreach {name group limit} [list scan_enable_fabric $fabric_loads 128 \
    scan_enable_gates $gate_loads 8 scan_enable $register_loads 32] {
  [enable_tree $name $group $limit] connect $scan_port_net
}

# Clock trees
# The slices' clock pins are sinks with their own insertion delay from their timing
# views, so the tree reaches them early by the slice's own latency.
rules::pad_cells top
detailed_placement
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none

# Port budgets against the built tree
set ::clock_tree_built 1
read_checked_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# Slice clock feed, balanced against the top's registers
source $::env(FLOW_SCRIPTS)/slice_clock.tcl
slice_clock::read_views $::env(SLICE_ABSTRACT_FAST_LIB) $::env(SLICE_ABSTRACT_LIB)
slice_clock::report [slice_clock::offsets] "cts: tree builder"
slice_clock::build
slice_clock::trim {detailed_placement; estimate_parasitics -placement}
slice_clock::report [slice_clock::offsets] "cts: slice clock feed" $::env(TOP_REPORTS)/5_cts_slice_clock.txt
global_connect

# Setup and hold repair
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -max_buffer_percent 40
rules::pad_cells top
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
set reports $::env(TOP_REPORTS)
file delete $reports/5_cts_latency.txt $reports/5_cts_skew.txt
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -include_internal_latency -digits 1 >> $reports/5_cts_latency.txt
  report_clock_skew -scenes $corner -include_internal_latency -digits 1 >> $reports/5_cts_skew.txt
  report_clock_skew -hold -scenes $corner -include_internal_latency -digits 1 >> $reports/5_cts_skew.txt
}
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 \
  -fields {slew cap fanout} > $reports/5_cts_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/5_cts_hold_paths.txt
report_checks -path_delay min -scenes fast -to [get_pins u_slice*/*] -group_path_count 5 -digits 1 \
  > $reports/5_cts_slice_hold.txt
report_corner_slack $reports/5_cts_slack.txt
report_design_area > $reports/5_cts_area.txt
run_hook top_cts_reports

write_db $::env(TOP_OUT)/5_cts.odb
write_def $::env(TOP_OUT)/5_cts.def
