# Flat timing of wls_top with every slice in its own netlist and parasitics, at one corner

set corner $::env(HIER_CORNER)
set out $::env(HIER_OUT)
set summary_lines {}
set misses {}
set notes {}

proc figure {name value} {
  set text [expr {[string is integer -strict $value] ? $value : [format %.1f $value]}]
  lappend ::summary_lines "flat $::corner $name $text"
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

proc captured {args} {
  with_output_to_variable text $args
  return $text
}

proc append_report {text} {
  set channel [open $::report a]
  puts $channel $text
  close $channel
}

proc finish {} {
  file mkdir $::out
  set channel [open $::out/flat_$::corner.txt w]
  puts $channel [join $::summary_lines \n]
  close $channel
  puts [join $::summary_lines \n]
  foreach text $::notes {
    puts "hier_timing: note: $text"
  }
  foreach text $::misses {
    puts "hier_timing: MISS $text"
  }
  if {[llength $::misses]} {
    puts "hier_timing: $::corner: [llength $::misses] misses"
    exit 1
  }
  puts "hier_timing: $::corner flat timing meets its limits"
  exit 0
}

# Inputs
set inputs [list $::env(HIER_TOP_NETLIST) $::env(HIER_SLICE_NETLIST) $::env(HIER_TOP_SPEF) \
  $::env(HIER_SLICE_SPEF) $::env(HIER_SDC) {*}$::env(HIER_LIBS)]
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    miss "input $file is missing or empty"
  }
}
if {[llength $misses]} {
  finish
}
foreach file [lrange $inputs 0 3] {
  puts "hier_timing: input $file of [clock format [file mtime $file] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"
}
source $::env(FLOW_SCRIPTS)/flow_util.tcl
file mkdir $out
set report $out/flat_$corner.rpt
close [open $report w]

# Libraries and netlists
# No LEF is read, so the slices link to their own netlist, and a cell missing from
# the libraries stops the link instead of leaving an empty box.
foreach lib $::env(HIER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HIER_SLICE_NETLIST)
read_verilog $::env(HIER_TOP_NETLIST)
if {![link_design -no_black_boxes wls_top]} {
  miss "the netlists do not link: a cell is in none of the libraries"
  finish
}
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == wls_slice" *] {get_full_name $cell}]]
if {![llength $slices]} {
  miss "wls_top holds no instance of wls_slice"
  finish
}
puts "hier_timing: [llength $slices] slices: $slices"

# Parasitics
read_spef $::env(HIER_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(HIER_SLICE_SPEF)
}

# A driver without parasitics but with loads means that a SPEF belongs to another
# layout. Outputs left open, such as the carry outputs of adders, are not counted.
section parasitics {
  set text [captured report_parasitic_annotation -report_unannotated]
  set missing {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend missing $name
    }
  }
  figure unannotated_drivers [llength $missing]
  if {[llength $missing]} {
    miss "[llength $missing] driven nets have no parasitics (first [lrange $missing 0 4])"
  }
}

# Constraints
# Propagated clocks and the derates of the top's constraints, with OCV analysis and
# recovery, removal and clock gating checks, as the sign-off timing sets them.
set ::clock_tree_built 1
read_checked_sdc $::env(HIER_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SRAMs inside the slices have a typical view only, so they get the same 10% as
# in the slice's own constraints, which the flat session does not read.
set sram_cells [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells
set_timing_derate -cell_check -early 1.10 $sram_cells
set_timing_derate -cell_check -late 1.10 $sram_cells

# The top's constraints set the loads before they ask for the clock arrival, and
# parasitics read once more take every net's load afresh.
read_spef $::env(HIER_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(HIER_SLICE_SPEF)
}

# Setup and hold
section slack {
  foreach side {max min} check {setup hold} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    figure ${check}_wns_ps [expr {min($worst, 0.0)}]
    figure ${check}_tns_ps $total
    figure ${check}_worst_ps $worst
    if {$worst < 0} {
      miss [format "%s slack %.1f ps, total %.1f ps" $check $worst $total]
    }
    append_report [captured report_checks -path_delay $side -group_path_count 5 \
      -fields {slew capacitance} -digits 1]
  }
}

# Paths across the slice boundary
# Every slice port is registered beside its pin, so these are the spine's paths. The
# clock pin carries no data, and the scan ports run straight to the top's own scan
# ports, whose paths the slack above already holds.
section boundary {
  set into {}
  set out_of {}
  foreach slice $slices {
    foreach pin [get_pins $slice/*] {
      if {[string match {scan_*} [get_name $pin]] || [get_name $pin] eq "core_clk"} continue
      lappend [expr {[get_property $pin direction] eq "input" ? "into" : "out_of"}] $pin
    }
  }
  foreach side {max min} check {setup hold} {
    foreach direction {into out_of} label {into_slice out_of_slice} {
      set paths [find_timing_paths -through [set $direction] -path_delay $side -group_path_count 1]
      if {![llength $paths]} {
        error "no $check path $label"
      }
      set path [lindex $paths 0]
      figure ${check}_${label}_ps [get_property $path slack]
      puts "hier_timing: worst $check path $label: [get_full_name [get_property $path startpoint]] ->\
        [get_full_name [get_property $path endpoint]], slack [format %.1f [get_property $path slack]] ps"
      append_report "\nWorst $check path $label\n[captured report_checks \
        -through [set $direction] -path_delay $side -format full_clock_expanded \
        -fields {slew capacitance} -digits 1]"
    }
  }
}

# Clock arrival at every register and SRAM of core_clk
# Clock gates are part of the tree, not its sinks, and are left out. An arrival is
# taken midway between early and late, as the port budgets count it, so that the
# spread is the skew of the tree itself and not the derates' span.
section skew {
  set skew_limit 100.0
  if {[llength [all_registers -fall_clock core_clk -edge_triggered]]} {
    error "registers on the falling edge of core_clk, which this report does not time"
  }
  set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
  set skipped {}
  foreach pin [get_pins -quiet -of_objects $gates -filter "name == CLK"] {
    dict set skipped [get_full_name $pin] gate
  }
  set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
  set sram_pins [get_pins -of_objects $srams -filter "name == clk"]
  set arrivals {}
  set early_least {}
  set late_most {}
  foreach pin [concat [all_registers -rise_clock core_clk -edge_triggered -clock_pins] $sram_pins] {
    set name [get_full_name $pin]
    if {[dict exists $skipped $name]} continue
    dict set skipped $name sink
    set level [lindex [split $name /] 0]
    if {$level ni $slices} {
      set level top
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "no clock arrival at $name"
    }
    dict lappend arrivals $level [expr {($early + $late) / 2}]
    lappend early_least $early
    lappend late_most $late
  }
  if {![dict exists $arrivals top] || [dict size $arrivals] != [llength $slices] + 1} {
    error "clock sinks found in [dict keys $arrivals] only"
  }
  set channel [open $report a]
  puts $channel "\ncore_clk arrival at registers and SRAMs (ps, midway between early and late)"
  puts $channel [format "%-10s %7s %8s %8s %8s %8s" level sinks min max mean spread]
  set all {}
  dict for {level times} $arrivals {
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $level $mean
    lappend all {*}$times
    puts $channel [format "%-10s %7d %8.1f %8.1f %8.1f %8.1f" $level [llength $times] $least $most $mean \
      [expr {$most - $least}]]
    figure ${level}_arrival_min_ps $least
    figure ${level}_arrival_max_ps $most
    figure ${level}_arrival_mean_ps $mean
  }
  set spread [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
  set span [expr {[tcl::mathfunc::max {*}$late_most] - [tcl::mathfunc::min {*}$early_least]}]
  puts $channel [format "all levels: %d sinks, skew %.1f ps, latest late less earliest early %.1f ps" \
    [llength $all] $spread $span]
  figure sinks [llength $all]
  figure sram_sinks [llength $sram_pins]
  figure skew_ps $spread
  figure skew_with_derates_ps $span
  if {$spread > $skew_limit} {
    miss [format "core_clk skew through the hierarchy %.1f ps, over %.0f ps" $spread $skew_limit]
  }

  # Offset of each slice's mean arrival from the top's
  # The specification aligns the top tree to the slices within 20 ps, which the
  # slice clock feed holds at both corners.
  set offsets {}
  foreach slice $slices {
    set offset [expr {[dict get $means $slice] - [dict get $means top]}]
    figure ${slice}_offset_ps $offset
    lappend offsets [expr {abs($offset)}]
    puts $channel [format "%s mean arrival %+.1f ps from the top's" $slice $offset]
    if {abs($offset) > 20} {
      miss [format "%s mean arrival %+.1f ps from the top's, beyond the 20 ps alignment" \
        $slice $offset]
    }
  }
  figure offset_max_ps [tcl::mathfunc::max {*}$offsets]
  puts $channel ""
  close $channel

  foreach check {setup hold} {
    set text [captured report_clock_skew -$check -clock core_clk -digits 1]
    if {![regexp "(-?\[0-9.\]+) $check skew" $text -> value]} {
      error "report_clock_skew gave no $check skew"
    }
    figure report_clock_skew_${check}_ps $value
    append_report $text
  }
  append_report [captured report_clock_latency -clock core_clk -digits 1]
}

finish
