# wls_slice, scan shift mode (ps, fF)

set period 10000.0

# core_clk
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan shifting
# scan_en is high for the whole of shift mode, so every flip-flop loads from its
# scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its arcs get 10% each way and its setup and
# hold times 10% more.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram_256x128]

# Drivers and loads, as at the top's ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# The same split as in functional mode: 30% of the period in the slice, 70% outside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set spine_share [expr {0.7 * $period}]

# Spine inputs
set spine_inputs [get_ports {rst_n in_valid in_data[*] out_credit out_release wm_seq[*] wm_clear}]
set_input_delay {*}$outside -max $spine_share $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# Spine outputs
set spine_outputs [get_ports {in_credit out_valid out_data[*] head_valid head_seq[*]}]
set_output_delay {*}$outside -max $spine_share $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Scan chain ports
set_input_delay {*}$outside -max $spine_share [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $spine_share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
