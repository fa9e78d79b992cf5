# Scan chain lengths and polarities traced through a stitched netlist, written as plusargs
# Usage: tclsh scan_chains.tcl TOP ARGS_FILE NETLIST...

if {[llength $argv] < 3} {
  puts stderr "usage: tclsh scan_chains.tcl TOP ARGS_FILE NETLIST..."
  exit 2
}
lassign $argv top args_file
set netlists [lrange $argv 2 end]

# Netlist text
proc strip_comments {text} {
  regsub -all {/\*.*?\*/} $text { } text
  regsub -all -line {//.*$} $text { } text
  return $text
}

# Bits of a range [msb:lsb], msb first
proc range_bits {name msb lsb} {
  set bits {}
  set step [expr {$msb >= $lsb ? -1 : 1}]
  for {set i $msb} {$i != $lsb + $step} {incr i $step} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Bits of a connection expression, msb first
proc expression_bits {module expression} {
  upvar #0 widths_$module widths
  set bits {}
  set pattern {\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*(?::\s*\d+\s*)?\])?|\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[{},]}
  foreach token [regexp -all -inline $pattern $expression] {
    if {$token in {"{" "}" ","}} continue
    if {[regexp {^(\d*)'[sS]?([bBhHdD])([0-9a-fA-FxXzZ_]+)$} $token -> size base digits]} {
      if {$size eq ""} {
        set size 32
      }
      lappend bits {*}[lrepeat $size constant]
    } elseif {[regexp {^\d+$} $token]} {
      lappend bits {*}[lrepeat 32 constant]
    } elseif {[string index $token 0] eq "\\"} {
      lappend bits $token
    } elseif {[regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]$} $token -> name msb lsb]} {
      lappend bits {*}[range_bits $name $msb $lsb]
    } elseif {[regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s*\[\s*(\d+)\s*\]$} $token -> name index]} {
      lappend bits "$name\[$index\]"
    } elseif {[info exists widths($token)]} {
      lassign $widths($token) msb lsb
      lappend bits {*}[range_bits $token $msb $lsb]
    } else {
      lappend bits $token
    }
  }
  return $bits
}

# Net aliases from assign statements
proc canonical {module bit} {
  upvar #0 alias_$module alias
  while {[info exists alias($bit)]} {
    set bit $alias($bit)
  }
  return $bit
}

proc join_nets {module left right} {
  upvar #0 alias_$module alias
  set left [canonical $module $left]
  set right [canonical $module $right]
  if {$left ne $right && $right ne "constant"} {
    if {$left eq "constant"} {
      set alias($right) $left
    } else {
      set alias($left) $right
    }
  }
}

# Connection pins: .PIN(expression), escaped names skipped as a whole
proc instance_pins {body} {
  set pins {}
  set length [string length $body]
  set i 0
  while {[set i [string first . $body $i]] >= 0} {
    if {![regexp {^\.\s*([A-Za-z_][A-Za-z0-9_$]*)\s*\(} [string range $body $i end] match pin]} {
      incr i
      continue
    }
    set j [expr {$i + [string length $match]}]
    set depth 1
    set start $j
    while {$j < $length && $depth > 0} {
      set c [string index $body $j]
      if {$c eq "\\"} {
        while {$j < $length && ![string is space [string index $body $j]]} {
          incr j
        }
        continue
      }
      if {$c eq "("} {
        incr depth
      } elseif {$c eq ")"} {
        incr depth -1
      }
      incr j
    }
    lappend pins $pin [string trim [string range $body $start [expr {$j - 2}]]]
    set i $j
  }
  return $pins
}

# Pass 1: modules, ports and widths
set modules {}
foreach file $netlists {
  set handle [open $file]
  set text [strip_comments [read $handle]]
  close $handle
  set start 0
  while {[regexp -start $start -indices {\mmodule\s+(\\\S+|\w+)} $text match name_span]} {
    set name [string range $text {*}$name_span]
    set end [string first endmodule $text [lindex $match 1]]
    if {$end < 0} {
      puts stderr "scan: module $name has no endmodule in $file"
      exit 1
    }
    set body [string range $text [expr {[lindex $match 1] + 1}] [expr {$end - 1}]]
    set start [expr {$end + 9}]
    if {$name in $modules} {
      puts stderr "scan: module $name defined twice"
      exit 1
    }
    lappend modules $name
    set module_body($name) $body
    array set widths_$name {}
    array set direction_$name {}
    foreach statement [split $body ";"] {
      set statement [string trim $statement]
      if {[regexp {^(input|output|inout|wire)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$} $statement -> kind msb lsb names]} {
        foreach net [regexp -all -inline {\\\S+|[A-Za-z_][A-Za-z0-9_$]*} $names] {
          if {$msb ne ""} {
            set widths_${name}($net) [list $msb $lsb]
          }
          if {$kind ne "wire"} {
            set direction_${name}($net) $kind
          }
        }
      }
    }
  }
}
if {$top ni $modules} {
  puts stderr "scan: module $top not found in $netlists"
  exit 1
}

# Pass 2: instances and loads
foreach name $modules {
  array set alias_$name {}
  set instances {}
  foreach statement [split $module_body($name) ";"] {
    set statement [string trim $statement]
    if {$statement eq "" || [regexp {^(input|output|inout|wire|reg|supply[01]|tri)\M} $statement]} {
      continue
    }
    if {[regexp {^assign\s+(.*?)\s*=\s*(.*)$} $statement -> left right]} {
      foreach l [expression_bits $name $left] r [expression_bits $name $right] {
        join_nets $name $l $r
      }
      continue
    }
    if {![regexp {^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$} $statement -> cell instance body]} {
      continue
    }
    set pins [dict create]
    foreach {pin expression} [instance_pins $body] {
      set bits [expression_bits $name $expression]
      if {$cell in $modules} {
        upvar #0 widths_$cell cell_widths
        if {[info exists cell_widths($pin)]} {
          set port_bits [range_bits $pin {*}$cell_widths($pin)]
        } else {
          set port_bits [list $pin]
        }
        foreach port_bit $port_bits bit $bits {
          if {$port_bit ne "" && $bit ne ""} {
            dict set pins $port_bit $bit
          }
        }
      } elseif {[llength $bits] == 1} {
        dict set pins $pin [lindex $bits 0]
      }
    }
    lappend instances [list $instance $cell $pins]
  }
  set instances_$name $instances
}

# Loads of each net, after aliasing
foreach name $modules {
  array set loads_$name {}
  array set cell_$name {}
  array set pins_$name {}
  foreach entry [set instances_$name] {
    lassign $entry instance cell pins
    set cell_${name}($instance) $cell
    dict for {pin bit} $pins {
      set bit [canonical $name $bit]
      dict set pins $pin $bit
      lappend loads_${name}($bit) [list $instance $pin]
    }
    set pins_${name}($instance) $pins
  }
}

proc is_scan_flop {cell} {
  return [regexp {^SDF} $cell]
}

# Where a chain goes on from a net: the SI pin of a scan flip-flop, a scan_in pin of a
# module instance or a scan_out port of this module, through buffers and inverters
proc next_steps {module bit invert depth} {
  global modules
  upvar #0 loads_$module loads cell_$module cells pins_$module pins
  set steps {}
  if {$depth > 16} {
    return $steps
  }
  foreach port_bit [port_bits_of $module output] {
    if {[string match scan_out* $port_bit] && [canonical $module $port_bit] eq $bit} {
      lappend steps [list exit $port_bit $invert]
    }
  }
  if {![info exists loads($bit)]} {
    return $steps
  }
  foreach load $loads($bit) {
    lassign $load instance pin
    set cell $cells($instance)
    if {[is_scan_flop $cell]} {
      if {$pin eq "SI"} {
        lappend steps [list flop $instance $invert]
      }
    } elseif {$cell in $modules} {
      if {[string match scan_in* $pin]} {
        lappend steps [list enter $instance $pin $invert]
      }
    } elseif {[regexp {^(BUF|HB)} $cell] && $pin eq "A"} {
      lappend steps {*}[next_steps $module [dict get $pins($instance) Y] $invert [expr {$depth + 1}]]
    } elseif {[regexp {^INV} $cell] && $pin eq "A"} {
      lappend steps {*}[next_steps $module [dict get $pins($instance) Y] [expr {!$invert}] [expr {$depth + 1}]]
    }
  }
  return $steps
}

proc port_bits_of {module kind} {
  upvar #0 direction_$module direction widths_$module widths
  set bits {}
  foreach port [array names direction] {
    if {$direction($port) ne $kind} continue
    if {[info exists widths($port)]} {
      lappend bits {*}[range_bits $port {*}$widths($port)]
    } else {
      lappend bits $port
    }
  }
  return $bits
}

# Trace one chain; returns {out_port length invert}
proc trace_chain {top in_port} {
  set frames [list [list $top ""]]
  set module $top
  set bit [canonical $top $in_port]
  set length 0
  set invert 0
  set visited [dict create]
  while 1 {
    set steps [next_steps $module $bit 0 0]
    set where "[join [lmap frame [lrange $frames 1 end] {lindex $frame 1}] /] net $bit"
    if {[llength $steps] == 0} {
      error "chain from $in_port ends at $where after $length flip-flops"
    }
    if {[llength $steps] > 1} {
      error "chain from $in_port forks at $where: $steps"
    }
    set step [lindex $steps 0]
    set invert [expr {$invert ^ [lindex $step end]}]
    switch [lindex $step 0] {
      flop {
        set instance [lindex $step 1]
        set key "[join [lmap frame $frames {lindex $frame 1}] /]/$instance"
        if {[dict exists $visited $key]} {
          error "chain from $in_port loops at $key"
        }
        dict set visited $key 1
        incr length
        set invert [expr {!$invert}]
        upvar #0 pins_$module pins
        if {![dict exists $pins($instance) QN]} {
          error "chain from $in_port: $instance has no QN net"
        }
        set bit [dict get $pins($instance) QN]
      }
      enter {
        lassign $step kind instance pin
        upvar #0 cell_$module cells
        lappend frames [list $cells($instance) $instance]
        set module $cells($instance)
        set bit [canonical $module $pin]
      }
      exit {
        set port_bit [lindex $step 1]
        if {[llength $frames] == 1} {
          return [list $port_bit $length $invert]
        }
        set instance [lindex [lindex $frames end] 1]
        set frames [lrange $frames 0 end-1]
        set module [lindex [lindex $frames end] 0]
        upvar #0 pins_$module pins
        if {![dict exists $pins($instance) $port_bit]} {
          error "chain from $in_port: $instance/$port_bit is not connected"
        }
        set bit [dict get $pins($instance) $port_bit]
      }
    }
  }
}

# Every scan_in bit of the top, in index order
set in_ports [lsort -dictionary [lsearch -all -inline [port_bits_of $top input] scan_in*]]
if {[llength $in_ports] == 0} {
  puts stderr "scan: $top has no scan_in port"
  exit 1
}
set lines [list "+chains=[llength $in_ports]"]
set failed 0
foreach in_port $in_ports {
  if {![regexp {\[(\d+)\]$} $in_port -> index]} {
    set index 0
  }
  if {[catch {trace_chain $top $in_port} result]} {
    puts stderr "scan: $result"
    set failed 1
    continue
  }
  lassign $result out_port length invert
  if {$out_port ne "scan_out\[$index\]" && !($out_port eq "scan_out" && $index == 0)} {
    puts stderr "scan: chain from $in_port comes out at $out_port"
    set failed 1
    continue
  }
  puts "scan: $in_port -> $out_port, $length flip-flops, [expr {$invert ? "inverted" : "not inverted"}]"
  lappend lines "+chain_length_$index=$length" "+chain_invert_$index=$invert"
}
if {$failed} {
  exit 1
}

set handle [open $args_file w]
puts $handle [join $lines "\n"]
close $handle
