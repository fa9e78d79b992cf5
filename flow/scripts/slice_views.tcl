# wls_slice views for the top: the LEF abstract, or the timing view of one corner

source $::env(FLOW_SCRIPTS)/flow_util.tcl
set final $::env(SLICE_FINAL)

if {$::env(VIEW) eq "lef"} {
  read_db $::env(STAGE_IN)
  # The hook may keep the shapes near the edge as drawn, so that the top reaches
  # the pins past the straps.
  set abstract_options {}
  run_hook slice_views_lef
  write_abstract_lef -bloat_factor 10 {*}$abstract_options $final/wls_slice.lef
} else {
  # One corner per session, so that the view keeps that corner's delays alone
  set libs [dict get {slow KIT_SLOW_LIBS fast KIT_FAST_LIBS typical KIT_TYP_LIBS} $::env(VIEW)]
  foreach lib $::env($libs) {
    read_liberty $lib
  }
  read_db $::env(STAGE_IN)
  set ::clock_tree_built 1
  read_checked_sdc $::env(SLICE_SDC)
  read_spef $final/wls_slice.spef
  write_timing_model -library_name wls_slice_$::env(VIEW) -cell_name wls_slice \
    $final/wls_slice_$::env(VIEW).lib
}
