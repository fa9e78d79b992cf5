# Views and constraints of the top, from the netlist or from an earlier stage

source $::env(FLOW_SCRIPTS)/rules.tcl
source $::env(FLOW_SCRIPTS)/flow_util.tcl

foreach lib [concat $::env(KIT_SLOW_LIBS) $::env(SLICE_ABSTRACT_LIB)] {
  read_liberty $lib
}

if {[info exists ::env(STAGE_IN)]} {
  read_db $::env(STAGE_IN)
} else {
  read_lef $::env(KIT_TECH_LEF)
  foreach lef [concat $::env(KIT_CELL_LEFS) $::env(SLICE_ABSTRACT_LEF)] {
    read_lef $lef
  }
  read_verilog $::env(TOP_NETLIST)
  link_design wls_top
}

read_checked_sdc $::env(TOP_SDC)
source $::env(KIT_RC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
