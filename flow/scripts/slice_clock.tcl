# Slice clock feed
# The tree builder treats the slices' clock pins as sinks with the slices' own
# insertion delay, but balances them only coarsely, and not against the top's
# registers. Here each column of two slices gets its own leaf buffer between their
# pins, the columns are fed by a binary trunk along the spine whose branches are equal
# by construction, and a delay chain ahead of the trunk sets the common arrival so
# that the slices' registers are clocked with the top's. A slice's register arrival is
# its pin's arrival plus the mean of the earliest and latest insertion delays of its
# timing view at the pin's slew. Arrivals are taken without the constraints' derates,
# at FF from the early arrival and at SS from the late one.

namespace eval slice_clock {
  variable early_derate 0.95
  variable late_derate 1.05
  variable step_tolerance 5.0
  variable leaf_master BUFx8_ASAP7_75t_L
  variable trunk_master BUFx12f_ASAP7_75t_L
  variable root_master BUFx16f_ASAP7_75t_L
  variable delay_master BUFx4_ASAP7_75t_L
  variable root_masters {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
  variable tables {}
}

# Earliest and latest insertion delay of core_clk against input slew, from a view
proc slice_clock::view_insertion {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {lu_table_template\(template_2\)\s*\x7b[^\x7d]*index_1\("([^"]*)"\)} $text - index]} {
    error "no slew index for the clock tree paths in $file"
  }
  set start [string first {pin("core_clk")} $text]
  if {$start < 0} {
    error "no core_clk pin in $file"
  }
  set body [string range $text $start [expr {[string first {pin(} $text [expr {$start + 10}]] - 1}]]
  set table [dict create index [split $index ,]]
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(template_2\\) \\x7b\\s*values\\(\"(\[^\"\]*)\"\\)"
    if {![regexp $pattern $body - values]} {
      error "no ${kind}_clock_tree_path on core_clk in $file"
    }
    dict set table $kind [split $values ,]
  }
  return $table
}

proc slice_clock::interpolate {table kind slew} {
  set index [dict get $table index]
  set values [dict get $table $kind]
  set i 1
  while {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {
    incr i
  }
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc slice_clock::read_views {fast_lib slow_lib} {
  variable tables
  set tables [dict create fast [view_insertion $fast_lib] slow [view_insertion $slow_lib]]
}

# Offset of each slice's mean register arrival from the top's mean, in ps at FF and SS
proc slice_clock::offsets {} {
  variable early_derate
  variable late_derate
  variable tables
  set fast_sum 0.0
  set slow_sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    if {[string match u_slice* [get_full_name $pin]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    set fast_sum [expr {$fast_sum + $early / $early_derate}]
    set slow_sum [expr {$slow_sum + $late / $late_derate}]
    incr count
  }
  set top_fast [expr {$fast_sum / $count}]
  set top_slow [expr {$slow_sum / $count}]
  set result {}
  foreach pin [get_pins u_slice*/core_clk] {
    set slice [lindex [split [get_full_name $pin] /] 0]
    set row {}
    foreach corner {fast slow} side {min max} derate [list $early_derate $late_derate] top [list $top_fast $top_slow] {
      set arrival [expr {[get_property $pin arrival_${side}_rise] / $derate}]
      set slew [get_property $pin slew_${side}_rise]
      set table [dict get $tables $corner]
      set insertion [expr {([interpolate $table min $slew] + [interpolate $table max $slew]) / 2}]
      lappend row [expr {$arrival + $insertion - $top}]
    }
    dict set result $slice $row
  }
  return $result
}

proc slice_clock::report {offsets title {file ""}} {
  set lines [list "$title: slice register arrival from the top registers' mean (ps)" \
    [format "%-9s %8s %8s" slice FF SS]]
  dict for {slice row} $offsets {
    lappend lines [format "%-9s %+8.1f %+8.1f" $slice {*}$row]
  }
  puts [join $lines \n]
  if {$file ne ""} {
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
  }
}

# Mean over the slices of the middle of their FF and SS offsets
proc slice_clock::centre {offsets} {
  set sum 0.0
  dict for {slice row} $offsets {
    set sum [expr {$sum + ([lindex $row 0] + [lindex $row 1]) / 2}]
  }
  return [expr {$sum / [dict size $offsets]}]
}

proc slice_clock::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Nets from a pin up to the clock port
proc slice_clock::path_up {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    set output [driver $net]
    if {$output eq "NULL"} break
    set input [[$output getInst] findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $nets
}

proc slice_clock::new_buffer {master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  [$block findGroup spine] addInst $buffer
  return $buffer
}

# Buffers left without loads are taken out, up the tree
proc slice_clock::prune {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set output [driver $net]
    if {$output eq "NULL"} break
    set inst [$output getInst]
    set input [$inst findITerm A]
    set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Binary trunk over columns sorted by x; returns the buffer that feeds them
proc slice_clock::trunk {columns y level} {
  variable trunk_master
  variable root_master
  if {[llength $columns] == 1} {
    return [lindex $columns 0 1]
  }
  set half [expr {[llength $columns] / 2}]
  set west [trunk [lrange $columns 0 [expr {$half - 1}]] $y [expr {$level + 1}]]
  set east [trunk [lrange $columns $half end] $y [expr {$level + 1}]]
  set xs [lmap column $columns {lindex $column 0}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set master [expr {$level == 0 ? $root_master : $trunk_master}]
  set buffer [new_buffer $master slice_clock_trunk_${level}_[expr {round($x)}] $x $y]
  foreach child [list $west $east] {
    [$child findITerm A] connect [[$buffer findITerm Y] getNet]
  }
  return $buffer
}

# Leaves, trunk and an empty delay chain, fed from the last net that every slice's
# clock shares
proc slice_clock::build {} {
  variable leaf_master
  set block [ord::get_db_block]
  set pins [lmap pin [get_pins u_slice*/core_clk] {$block findITerm [get_full_name $pin]}]

  set paths [lmap iterm $pins {path_up $iterm}]
  set source NULL
  foreach net [lindex $paths 0] {
    set shared 1
    foreach path $paths {
      if {$net ni $path} {
        set shared 0
        break
      }
    }
    if {$shared} {
      set source $net
      break
    }
  }
  if {$source eq "NULL"} {
    error "the slices' clock pins share no net"
  }

  # Columns by pin x, each leaf midway between its pins
  set columns {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    dict lappend columns $x [list $iterm $y]
  }
  set leaves {}
  set old_nets {}
  set ys {}
  dict for {x members} $columns {
    foreach member $members {
      lappend ys [ord::dbu_to_microns [lindex $member 1]]
    }
  }
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  foreach x [lsort -integer [dict keys $columns]] {
    set leaf [new_buffer $leaf_master slice_clock_leaf_[llength $leaves] [ord::dbu_to_microns $x] $y]
    foreach member [dict get $columns $x] {
      set iterm [lindex $member 0]
      set old [$iterm getNet]
      if {$old ni $old_nets} {
        lappend old_nets $old
      }
      $iterm disconnect
      $iterm connect [[$leaf findITerm Y] getNet]
    }
    lappend leaves [list [ord::dbu_to_microns $x] $leaf]
  }
  set root [trunk $leaves $y 0]
  [$root findITerm A] connect $source
  foreach net $old_nets {
    prune $net
  }
  puts "slice_clock: [llength $leaves] leaves and a trunk from [$source getName]"
}

proc slice_clock::root_name {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match slice_clock_trunk_0_* [$inst getName]]} {
      return [$inst getName]
    }
  }
  error "no slice clock trunk in the design"
}

# Delay buffers between the source and the trunk root, last one first
proc slice_clock::chain {} {
  set block [ord::get_db_block]
  set chain {}
  set net [[[$block findInst [root_name]] findITerm A] getNet]
  while {1} {
    set output [driver $net]
    if {$output eq "NULL" || ![string match slice_clock_delay_* [[$output getInst] getName]]} break
    set inst [$output getInst]
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return [list $chain $net]
}

# One step of the chain: +1 adds a delay buffer next to the source, -1 takes the
# first one out, or feeds the root from one level higher when the chain is empty
proc slice_clock::step {direction} {
  variable delay_master
  set block [ord::get_db_block]
  set root [$block findInst [root_name]]
  lassign [chain] chain source
  set first [expr {[llength $chain] ? [lindex $chain end] : $root}]
  if {$direction > 0} {
    set count 0
    while {[$block findInst slice_clock_delay_$count] ne "NULL"} {
      incr count
    }
    lassign [$root getLocation] x y
    set buffer [new_buffer $delay_master slice_clock_delay_$count \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    [$first findITerm A] disconnect
    [$first findITerm A] connect [[$buffer findITerm Y] getNet]
    [$buffer findITerm A] connect $source
    return 1
  }
  if {[llength $chain]} {
    set output [[$first findITerm Y] getNet]
    set next [expr {[llength $chain] > 1 ? [lindex $chain end-1] : $root}]
    [$next findITerm A] disconnect
    [$next findITerm A] connect $source
    odb::dbInst_destroy $first
    odb::dbNet_destroy $output
    return 1
  }
  set output [driver $source]
  if {$output eq "NULL" || [[$output getInst] findITerm A] eq "NULL"} {
    return 0
  }
  [$root findITerm A] disconnect
  [$root findITerm A] connect [[[$output getInst] findITerm A] getNet]
  return 1
}

# Steps until the centre is within the tolerance, or until it changes sign, keeping
# the nearer of the last two; estimate is the command that brings parasitics up to date
proc slice_clock::trim {estimate {limit 12}} {
  variable step_tolerance
  set previous ""
  set last_step 0
  for {set round 0} {$round < $limit} {incr round} {
    uplevel #0 $estimate
    set centre [centre [offsets]]
    puts [format "slice_clock: centre %+.1f ps with %d delay buffers" $centre [llength [lindex [chain] 0]]]
    if {abs($centre) <= $step_tolerance} {
      return
    }
    if {$previous ne "" && $centre * $previous < 0} {
      if {abs($centre) > abs($previous) && $last_step != 0} {
        step [expr {-$last_step}]
        puts "slice_clock: last step undone"
      }
      size_root $estimate
      return
    }
    set last_step [expr {$centre < 0 ? 1 : -1}]
    if {![step $last_step]} {
      puts "slice_clock: the slices stay late with the trunk fed from the clock port"
      return
    }
    set previous $centre
  }
  uplevel #0 $estimate
  puts "slice_clock: centre not reached in $limit rounds"
}

# A delay buffer moves the slices by about 24 ps, so the root's size sets the rest
proc slice_clock::size_root {estimate} {
  variable root_masters
  set root [[ord::get_db_block] findInst [root_name]]
  set best ""
  foreach name $root_masters {
    $root swapMaster [[ord::get_db] findMaster $name]
    uplevel #0 $estimate
    set centre [centre [offsets]]
    puts [format "slice_clock: centre %+.1f ps with a %s root" $centre $name]
    if {$best eq "" || abs($centre) < abs([lindex $best 1])} {
      set best [list $name $centre]
    }
  }
  $root swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  uplevel #0 $estimate
  puts [format "slice_clock: root %s, centre %+.1f ps" {*}$best]
}
