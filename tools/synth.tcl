# Synthesis of one level (wls_slice or wls_top), run as: gatesyn tools/synth.tcl
# The make include passes the design through SYNTH_* variables in the environment.

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# Libraries, slow corner
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# Cells the layout must not get from synthesis
# DFFHQx4 and the falling-edge flops have no scan twin, SDF* are swapped in after
# the floorplan, and the xp and x1p sizes are left out to ease routing. The flip-flop
# with an asynchronous clear stays available for the reset synchronizers, which are
# kept out of the scan chains.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*}
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H} -per_port

# Registers keep their names, polarity and count for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  set blackboxes $::env(SYNTH_BLACKBOXES)
}
set read_options [list -top $top -unit_per_file]
foreach box $blackboxes {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$::env(SYNTH_SOURCES)

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort high -stages $out_dir/stages

# Results
write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
