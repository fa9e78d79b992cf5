# wls_top, scan shift mode (ps, fF)

# Clocks
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name ahb_clk -period $shift_period [get_ports ahb_clk]
set_clock_uncertainty -setup 75 [get_clocks ahb_clk]
set_clock_uncertainty -hold 8 [get_clocks ahb_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test inputs
# Shift holds scan_en and test_mode high for the whole load and unload, so
# every scan flip-flop takes its scan input and the resets bypass their
# synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Scan chains
set core_outside [at_mean_arrival core_clk]
set tester_share [expr {0.40 * $shift_period}]
set_input_delay {*}$core_outside -max $tester_share [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $tester_share [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Host front end and replication link
set core_inputs [get_ports {host_desc_valid host_desc_data[*] host_cpl_ready link_seg_ready link_ack_valid link_ack_data[*]}]
set core_outputs [get_ports {host_desc_ready host_cpl_valid host_cpl_data[*] link_seg_valid link_seg_data[*] link_ack_ready}]
set_input_delay {*}$core_outside -max $tester_share $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $tester_share $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# AHB-Lite slave
set ahb_outside [at_mean_arrival ahb_clk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$ahb_outside -max $tester_share $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max $tester_share $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# Resets
# In test mode the reset pins bypass their synchronizers and reach the
# flip-flops' resets directly. They are bounded to half a shift period and
# carry no hold check, as in functional mode.
set reset_inputs [get_ports {core_rst_n ahb_rst_n}]
set_max_delay -ignore_clock_latency -from $reset_inputs [expr {0.5 * $shift_period}]
set_false_path -hold -from $reset_inputs

# Crossings between core_clk and ahb_clk
# The tester runs the two clocks without a fixed phase, and the register
# handshake still crosses through its synchronizers, so paths between the
# clocks are bounded to one shift period without a hold check.
set_max_delay -ignore_clock_latency -from [get_clocks ahb_clk] -to [get_clocks core_clk] $shift_period
set_false_path -hold -from [get_clocks ahb_clk] -to [get_clocks core_clk]
# The same bound towards the AHB side.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_clk] $shift_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_clk]
