# Opens the top database of the previous stage at the slow and fast corners

source $::env(FLOW_SCRIPTS)/rules.tcl
source $::env(FLOW_SCRIPTS)/flow_util.tcl

define_corners slow fast
foreach lib [concat $::env(KIT_SLOW_LIBS) $::env(SLICE_ABSTRACT_LIB)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(KIT_FAST_LIBS) $::env(SLICE_ABSTRACT_FAST_LIB)] {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_IN)

# The port budgets count from the tree's mean arrival once it is built
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 1
}
read_checked_sdc $::env(TOP_SDC)
source $::env(KIT_RC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
run_hook top_repair_settings

# Setup WNS and TNS and hold WNS at each corner, into a report file
proc report_corner_slack {file} {
  set channel [open $file w]
  foreach corner {slow fast} {
    set line [format "%-5s" $corner]
    foreach side {max min} {
      set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
      set total 0.0
      foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
      }
      set worst [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay $side -scenes $corner] {
        get_property $path slack
      }]]
      append line [format "  %s wns %7.1f tns %9.1f worst %6.1f" [dict get {max setup min hold} $side] \
        [expr {min($worst, 0)}] $total $worst]
    }
    puts $channel $line
  }
  close $channel
}
