# Scan chains stitched by location: two chains, scan_in[c] to scan_out[c]
# The flip-flops west of the median go to chain 0, the others to chain 1. Each
# chain runs through bands 20 rows tall from the pin edge southwards, turning at
# the end of every band, so that its links stay short.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {20 * 0.27 * $dbu}]

# Scan flip-flops by place
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $flops] < 2} {
  error "scan: [llength $flops] scan flip-flops to stitch"
}
set flops [lsort -integer -index 1 $flops]
set half [expr {[llength $flops] / 2}]
set chains [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]

set die_top [[$block getDieArea] yMax]
foreach chain $chains c {0 1} {
  # Bands from the north edge; chain 0 starts each odd band at its east end
  set bands {}
  foreach flop $chain {
    dict lappend bands [expr {int(($die_top - [lindex $flop 2]) / $band)}] $flop
  }
  set order {}
  set westward [expr {$c == 0}]
  foreach index [lsort -integer [dict keys $bands]] {
    set row [lsort -integer -index 1 [dict get $bands $index]]
    if {$westward} {
      set row [lreverse $row]
    }
    lappend order {*}[lmap flop $row {lindex $flop 0}]
    set westward [expr {!$westward}]
  }

  # No chain ends on a synchronizer's first stage
  if {[string match *stage1* [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
  }

  # Links
  set source [[$block findBTerm "scan_in\[$c\]"] getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$c\]"]
    [$block findBTerm "scan_in\[$c\]"] connect $source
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
  puts "scan: chain $c has [llength $order] flip-flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
global_connect
