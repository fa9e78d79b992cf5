# Static drop of the top's grid, from the bumps to the slices' supply pins

set out $::env(IR_OUT)
set limit_pct 2.5
set volts 0.7
file mkdir $out
set misses {}

foreach file [list $::env(IR_DEF) $::env(IR_SLICE_LEF) $::env(IR_BUMPS) $::env(IR_RECORD)] {
  if {![file readable $file] || [file size $file] == 0} {
    puts "top_ir: MISS input $file is missing or empty"
    exit 1
  }
}

# Layout, with each slice as its abstract
read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(KIT_SRAM_LEF)
read_lef $::env(IR_SLICE_LEF)
read_def $::env(IR_DEF)
set block [ord::get_db_block]
# A library sets the units that the layer resistances below are given in.
foreach lib $::env(KIT_TYP_LIBS) {
  read_liberty $lib
}
source $::env(KIT_RC)
# The kit gives M8 and M9 no resistance; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Powers from the whole sign-off runs
# Each slice draws its own run's power, and the top's own cells share the rest of the
# top's power, each cell alike.
set record [open $::env(IR_RECORD)]
set powers {}
foreach line [split [read $record] \n] {
  lassign [split $line ,] name figure value
  if {$figure eq "power_mw"} {
    dict set powers $name $value
  }
}
close $record
foreach name {wls_slice wls_top} {
  if {![dict exists $powers $name]} {
    puts "top_ir: MISS no power_mw of $name in $::env(IR_RECORD)"
    exit 1
  }
}
set slices {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "wls_slice"} {
    lappend slices $inst
  } elseif {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    lappend cells $inst
  }
}
set slice_watts [expr {[dict get $powers wls_slice] * 1e-3}]
set top_watts [expr {([dict get $powers wls_top] - [llength $slices] * [dict get $powers wls_slice]) * 1e-3}]
set cell_watts [expr {$top_watts / [llength $cells]}]
foreach inst $slices {
  set_pdnsim_inst_power -inst [$inst getName] -power $slice_watts
}
foreach inst $cells {
  set_pdnsim_inst_power -inst [$inst getName] -power $cell_watts
}
puts [format "top_ir: %d slices at %.2f mW, %d top cells sharing %.2f mW" [llength $slices] \
  [expr {$slice_watts * 1e3}] [llength $cells] [expr {$top_watts * 1e3}]]

# Sources: the points of each bump's pad on the M9 straps
set bumps [open $::env(IR_BUMPS)]
set text [read $bumps]
close $bumps
foreach net {VDD VSS} {
  if {![regexp "sources\\.$net = \\\[(.*?)\n\\\]" $text -> body]} {
    puts "top_ir: MISS no sources of $net in $::env(IR_BUMPS)"
    exit 1
  }
  set vsrc [open $out/$net.vsrc w]
  set count 0
  foreach {- x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $body] {
    puts $vsrc "$x, $y, 1.0, [expr {$net eq "VDD" ? $volts : 0.0}]"
    incr count
  }
  close $vsrc
  if {$count == 0} {
    puts "top_ir: MISS no M9 points of $net in $::env(IR_BUMPS)"
    exit 1
  }
  dict set sources $net $count
}

# Drop of each supply
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
set summary [open $out/top_ir.txt w]
foreach net {VDD VSS} {
  with_output_to_variable report {
    analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv
  }
  puts $report
  if {![regexp {Worstcase IR drop: *([0-9.eE+-]+)} $report -> drop]} {
    lappend misses "$net: the analysis gave no worst drop"
    continue
  }
  set pct [expr {100.0 * $drop / $volts}]
  puts $summary [format "ir top %s worst_drop_mv %.1f" $net [expr {$drop * 1e3}]]
  puts $summary [format "ir top %s worst_drop_pct %.2f" $net $pct]
  puts $summary [format "ir top %s sources %d" $net [dict get $sources $net]]
  if {$pct > $limit_pct} {
    lappend misses [format "%s worst drop %.2f%%, over %.1f%%" $net $pct $limit_pct]
  }
}
close $summary
puts [exec cat $out/top_ir.txt]
foreach text $misses {
  puts "top_ir: MISS $text"
}
if {[llength $misses]} {
  exit 1
}
puts "top_ir: the top's grid drops within $limit_pct% on both supplies"
