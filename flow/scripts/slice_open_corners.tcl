# Opens the slice database of the previous stage at the slow and fast corners

source $::env(FLOW_SCRIPTS)/rules.tcl
source $::env(FLOW_SCRIPTS)/flow_util.tcl

define_corners slow fast
foreach lib $::env(KIT_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(KIT_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_IN)

# The port budgets count from the tree's mean arrival once it is built
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 1
}
read_checked_sdc $::env(SLICE_SDC)
source $::env(KIT_RC)
source $::env(FLOW_SCRIPTS)/slice_dont_use.tcl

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
      set worst [get_property [lindex [find_timing_paths -path_delay $side -scenes $corner] 0] slack]
      append line [format "  %s wns %7.1f tns %9.1f" [dict get {max setup min hold} $side] \
        [expr {min($worst, 0)}] $total]
      append line [format " worst %6.1f" $worst]
    }
    puts $channel $line
  }
  close $channel
}
