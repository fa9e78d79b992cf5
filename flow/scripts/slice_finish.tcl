# wls_slice finish: fill, final database, DEF, netlist, parasitics and GDS

source $::env(FLOW_SCRIPTS)/slice_open_corners.tcl
set final $::env(SLICE_FINAL)
file mkdir $final

# Fill
filler_placement {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L}
global_connect
check_placement

# Final database, DEF and netlist
write_db $::env(SLICE_OUT)/6_final.odb
write_def $final/wls_slice.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L} $final/wls_slice.v

# Parasitics, after the DEF, since extraction drops the router's patches
extract_parasitics -ext_model_file $::env(KIT_RC_RULES)
write_spef $final/wls_slice.spef

# Reports
set reports [file join $::env(SLICE_OUT) reports]
read_spef $final/wls_slice.spef
report_corner_slack $reports/6_final_slack.txt
report_clock_skew -digits 1 > $reports/6_final_skew.txt

# Utilization as the plan defines it: cells and taps, without fill, over the core
# less the SRAMs
set block [ord::get_db_block]
set cells 0
set cell_area 0
set sram_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set channel [open $reports/6_final_area.txt w]
puts $channel [format "cells %d (taps included, fill excluded), area %.1f um2" $cells [expr {$cell_area / $dbu2}]]
puts $channel [format "utilization %.1f%% of %.1f um2 outside the SRAMs" \
  [expr {100 * $cell_area / ($core_area - $sram_area)}] [expr {($core_area - $sram_area) / $dbu2}]]
close $channel

# GDS
exec klayout -zz -r $::env(FLOW_SCRIPTS)/def_to_gds.py -rd layout_def=$final/wls_slice.def \
  -rd layout_gds=$final/wls_slice.gds -rd tech=$::env(KIT_LAYER_MAP) \
  -rd lefs=[join [concat $::env(KIT_TECH_LEF) $::env(KIT_CELL_LEFS) $::env(KIT_SRAM_LEF)]] \
  -rd cells=[join $::env(KIT_CELL_GDS)] >@ stdout 2>@ stderr
