# Top global route

source $::env(FLOW_SCRIPTS)/top_read.tcl

set_routing_layers -signal M2-M7
rules::clock_layers top
# A fifth of every layer is held back for the detailed router. The kit's
# usual quarter left single M2 edges over capacity beside the slice pins, and
# M2 keeps only 10% back for the same reason once the slices' pins moved to
# their routed places.
set_global_routing_layer_adjustment M2-M7 0.20
set_global_routing_layer_adjustment M2 0.10

global_route -verbose \
  -guide_file $::env(TOP_OUT)/4_groute.guide \
  -congestion_report_file $::env(TOP_REPORTS)/4_groute_congestion.rpt

estimate_parasitics -global_routing
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
  > $::env(TOP_REPORTS)/4_groute_worst_paths.rpt

write_db $::env(TOP_OUT)/4_groute.odb
write_def $::env(TOP_OUT)/4_groute.def
