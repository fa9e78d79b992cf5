# Scan flip-flops at the top: every DFFHQNx<n> becomes the SDFHx<n> of the same flavour,
# with SE on scan_en. The reset synchronizers keep their asynchronous flip-flops, which
# have no scan twin, and so stay out of the chains.

source $::env(FLOW_SCRIPTS)/top_read.tcl
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> size flavour]} continue
  set scan_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan: no scan twin for $master_name"
  }
  set name [$inst getName]
  set group [$inst getGroup]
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
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}
global_connect
puts "scan: $swapped flip-flops swapped"

write_db $::env(TOP_OUT)/2_1_scan.odb
