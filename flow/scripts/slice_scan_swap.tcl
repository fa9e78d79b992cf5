# Scan flip-flops: every DFFHQNx<n> becomes the SDFHx<n> of the same flavour, with
# SE on scan_en; the port registers become LVT. SI stays open until the chains are
# stitched after global placement.

set block [ord::get_db_block]

# Flip-flops that a port reaches, or that reach a port, through buffers and inverters
proc port_registers {net direction depth} {
  set found {}
  if {$net eq "NULL" || $depth > 4} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {$direction eq "forward" && ![$iterm isInputSignal]} continue
    if {$direction eq "backward" && ![$iterm isOutputSignal]} continue
    if {[string match DFFHQN* $master_name]} {
      if {$direction eq "backward" || [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
      if {$direction eq "forward"} {
        set next [[$inst findITerm Y] getNet]
      } else {
        set next [[$inst findITerm A] getNet]
      }
      lappend found {*}[port_registers $next $direction [expr {$depth + 1}]]
    }
  }
  return $found
}

set port_flops {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "core_clk"} continue
  if {[$bterm getIoType] eq "INPUT"} {
    set direction forward
  } else {
    set direction backward
  }
  foreach inst [port_registers [$bterm getNet] $direction 0] {
    dict set port_flops [$inst getName] 1
  }
}

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> size flavour]} continue
  set name [$inst getName]
  if {[dict exists $port_flops $name]} {
    set flavour L
  }
  set scan_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan: no scan twin for $master_name"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan: $swapped flip-flops swapped, [dict size $port_flops] of them port registers in LVT"
