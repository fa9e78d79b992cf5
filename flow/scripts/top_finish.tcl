# wls_top finish: fill, final database, DEF, netlist, parasitics and GDS

source $::env(FLOW_SCRIPTS)/top_open_corners.tcl
set final $::env(TOP_FINAL)
file mkdir $final

# Fill
filler_placement {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L}
global_connect
check_placement

# Final database, DEF and netlist
write_db $::env(TOP_OUT)/7_final.odb
write_def $final/wls_top.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L} $final/wls_top.v

# Parasitics, after the DEF, since extraction drops the router's patches
extract_parasitics -ext_model_file $::env(KIT_RC_RULES)
write_spef $final/wls_top.spef

# Reports
set reports $::env(TOP_REPORTS)
read_spef $final/wls_top.spef
report_corner_slack $reports/7_final_slack.txt
file delete $reports/7_final_clocks.txt
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -include_internal_latency -digits 1 >> $reports/7_final_clocks.txt
  report_clock_skew -scenes $corner -include_internal_latency -digits 1 >> $reports/7_final_clocks.txt
}
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $reports/7_final_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/7_final_hold_paths.txt
report_design_area > $reports/7_final_area.txt

# GDS
# The kit's cells come from its layouts, and the slices' abstracts then give way to the
# slice's own GDS. The LEF paths are made absolute, since the reader looks for relative
# ones beside the DEF; without the slice's LEF its mirrored copies land a slice height
# off their places.
set lefs [lmap lef [concat $::env(KIT_TECH_LEF) $::env(KIT_CELL_LEFS) $::env(SLICE_ABSTRACT_LEF)] {
  file normalize $lef
}]
exec klayout -zz -r $::env(FLOW_SCRIPTS)/def_to_gds.py -rd layout_def=$final/wls_top.def \
  -rd layout_gds=$final/wls_top_cells.gds -rd tech=$::env(KIT_LAYER_MAP) \
  -rd lefs=[join $lefs] \
  -rd cells=[join $::env(KIT_CELL_GDS)] >@ stdout 2>@ stderr
exec klayout -zz -r $::env(FLOW_SCRIPTS)/merge_gds.py -rd layout_gds=$final/wls_top_cells.gds \
  -rd block_gds=$::env(SLICE_ABSTRACT_GDS) -rd block=wls_slice -rd merged_gds=$final/wls_top.gds \
  >@ stdout 2>@ stderr
file delete $final/wls_top_cells.gds
