# Opens the slice database of the previous stage, with its libraries and constraints

source $::env(FLOW_SCRIPTS)/rules.tcl
source $::env(FLOW_SCRIPTS)/flow_util.tcl

read_db $::env(STAGE_IN)
foreach lib $::env(KIT_SLOW_LIBS) {
  read_liberty $lib
}
read_checked_sdc $::env(SLICE_SDC)
source $::env(KIT_RC)
source $::env(FLOW_SCRIPTS)/slice_dont_use.tcl
