# Procedures shared by the layout scripts

# Reads an SDC in which every query must find something: a constraint that
# matches nothing stops the stage instead of passing with a warning.
proc read_checked_sdc {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query ::checked_sdc::$query
    proc $query {args} "checked_query $query \$args"
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename $query {}
    rename ::checked_sdc::$query $query
  }
  if {$failed} {
    error "constraints $file: $message"
  }
}

namespace eval checked_sdc {}

proc checked_query {query words} {
  set found [::checked_sdc::$query {*}$words]
  set options [lsearch -all -inline -glob $words -*]
  if {[llength $found] == 0 && "-quiet" ni $options && "-of_objects" ni $options} {
    error "$query [lindex $words end] matches nothing"
  }
  if {"-of_objects" ni $options && "-filter" ni $options && [llength $words] == 1} {
    foreach pattern [lindex $words 0] {
      if {[llength [::checked_sdc::$query $pattern]] == 0} {
        error "$query $pattern matches nothing"
      }
    }
  }
  return $found
}

# Names of a port's bits, lowest index first; a scalar port gives its own name
proc port_bits {name} {
  set block [ord::get_db_block]
  set bits {}
  foreach bterm [$block getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      return [list $name]
    }
    if {[regexp {^(.*)\[([0-9]+)\]$} $bterm_name -> base index] && $base eq $name} {
      lappend bits [list $index $bterm_name]
    }
  }
  if {![llength $bits]} {
    error "no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Nearest track of a vertical layer at or right of x (um)
proc snap_to_track {layer_name x} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  foreach track [$grid getGridX] {
    if {$track >= round($x * $dbu)} {
      return [expr {double($track) / $dbu}]
    }
  }
  error "no $layer_name track right of $x"
}

# Timing endpoints without a constraint, as pin names
proc unconstrained_endpoints {} {
  close [file tempfile report]
  check_setup -verbose -unconstrained_endpoints > $report
  set channel [open $report]
  set pins {}
  foreach line [split [read $channel] \n] {
    if {[string match "  *" $line]} {
      lappend pins [string trim $line]
    }
  }
  close $channel
  file delete $report
  return $pins
}

# Sources the hook of a stage, if the tool set gives one
proc run_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} {
    return
  }
  set file [file join $::env(FLOW_HOOKS) $name.tcl]
  if {[file exists $file]} {
    uplevel #0 [list source $file]
  }
}
