# Top scan chains stitched by location: chains 16 to 18 take the core-domain flip-flops
# in thirds from west to east, chain 19 the fabric-domain ones. Each chain snakes up and
# down columns of the spine, so that its links stay short.

source $::env(FLOW_SCRIPTS)/top_read.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column [expr {round(8.0 * $dbu)}]

source $::env(FLOW_SCRIPTS)/top_clocks.tcl

# Scan flip-flops by domain and place
set domains {core_clk {} ahb_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $source]} {
    error "scan: [$inst getName] is clocked from '$source'"
  }
  set box [$inst getBBox]
  dict lappend domains $source [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set core [lsort -integer -index 1 [dict get $domains core_clk]]
set third [expr {([llength $core] + 2) / 3}]
set chains [dict create \
  16 [lrange $core 0 [expr {$third - 1}]] \
  17 [lrange $core $third [expr {2 * $third - 1}]] \
  18 [lrange $core [expr {2 * $third}] end] \
  19 [dict get $domains ahb_clk]]

dict for {c chain} $chains {
  if {[llength $chain] < 2} {
    error "scan: chain $c has [llength $chain] flip-flops"
  }

  # Columns from west to east, alternately northwards and southwards
  set columns {}
  foreach flop $chain {
    dict lappend columns [expr {[lindex $flop 1] / $column}] $flop
  }
  set order {}
  set northward 1
  foreach index [lsort -integer [dict keys $columns]] {
    set cells [lsort -integer -index 2 [dict get $columns $index]]
    if {!$northward} {
      set cells [lreverse $cells]
    }
    lappend order {*}[lmap flop $cells {lindex $flop 0}]
    set northward [expr {!$northward}]
  }

  # No chain ends on a synchronizer's first stage
  if {[string match *stage1* [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
  }

  # Links
  set in_port [$block findBTerm "scan_in\[$c\]"]
  set source [$in_port getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$c\]"]
    $in_port connect $source
  }
  foreach flop $order {
    [$flop findITerm SI] connect $source
    set output [$flop findITerm QN]
    set source [$output getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_link_[$flop getId]"]
      $output connect $source
    }
  }

  # Chain end: the tie cell of scan_out gives way to a buffer from the last flip-flop
  set port_net [[$block findBTerm "scan_out\[$c\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_driver$c]
  [$driver findITerm A] connect $source
  [$driver findITerm Y] connect $port_net
  set last_box [[lindex $order end] getBBox]
  $driver setLocation [$last_box xMin] [$last_box yMin]
  $driver setPlacementStatus PLACED
  [$block findGroup spine] addInst $driver
  puts "scan: chain $c has [llength $order] flip-flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
global_connect

# Chain ends legalized beside their last flip-flops
rules::pad_cells top
detailed_placement
check_placement -verbose

write_db $::env(TOP_OUT)/3_scan.odb
write_def $::env(TOP_OUT)/3_scan.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(TOP_OUT)/3_scan.v
