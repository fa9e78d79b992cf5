# wls_slice abstract for the top: the LEF, or the timing view of one corner

source $::env(FLOW_SCRIPTS)/flow_util.tcl
read_db $::env(STAGE_IN)
set abstract [file join $::env(SLICE_OUT) abstract]

if {$::env(VIEW) eq "lef"} {
  # Shapes within 2 um of the edge stay as drawn, so that the top reaches the pins
  # past the straps; the inside of each layer is closed.
  write_abstract_lef -bloat_factor 10 -edge_detail 2 $abstract/wls_slice.lef
} else {
  # One corner per session, so that the view keeps that corner's delays alone
  if {$::env(VIEW) eq "slow"} {
    set libs $::env(KIT_SLOW_LIBS)
  } else {
    set libs $::env(KIT_FAST_LIBS)
  }
  foreach lib $libs {
    read_liberty $lib
  }
  read_checked_sdc $::env(SLICE_SDC)
  source $::env(KIT_RC)
  estimate_parasitics -placement
  write_timing_model -library_name wls_slice_$::env(VIEW) -cell_name wls_slice \
    $abstract/wls_slice_$::env(VIEW).lib
}
