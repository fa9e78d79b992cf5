# wls_top, functional mode (ps, fF)

# Clocks
set core_period 943
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

set ahb_period 2500
create_clock -name ahb_clk -period $ahb_period [get_ports ahb_clk]
set_clock_uncertainty -setup 75 [get_clocks ahb_clk]
set_clock_uncertainty -hold 8 [get_clocks ahb_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test inputs
# test_mode is tied low in functional operation, where it only selects the
# synchronized resets over the bypass used by scan.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Host front end, west edge
set core_outside [at_mean_arrival core_clk]
set host_share [expr {0.40 * $core_period}]
set host_inputs [get_ports {host_desc_valid host_desc_data[*] host_cpl_ready}]
set host_outputs [get_ports {host_desc_ready host_cpl_valid host_cpl_data[*]}]
set_input_delay {*}$core_outside -max $host_share $host_inputs
set_input_delay {*}$core_outside -min 0 $host_inputs
set_output_delay {*}$core_outside -max $host_share $host_outputs
set_output_delay {*}$core_outside -min 0 $host_outputs

# Replication link, east edge
set link_share [expr {0.55 * $core_period}]
set link_inputs [get_ports {link_seg_ready link_ack_valid link_ack_data[*]}]
set link_outputs [get_ports {link_seg_valid link_seg_data[*] link_ack_ready}]
set_input_delay {*}$core_outside -max $link_share $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs
set_output_delay {*}$core_outside -max $link_share $link_outputs
set_output_delay {*}$core_outside -min 0 $link_outputs

# AHB-Lite slave, south edge
set ahb_outside [at_mean_arrival ahb_clk]
set ahb_share [expr {0.45 * $ahb_period}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$ahb_outside -max $ahb_share $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max $ahb_share $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# Scan ports
# scan_en is low in functional operation, as in the slice, so the scan inputs of the
# flip-flops and the clock gates' test enables are not timed here; shift mode times them
# at the 10 ns shift clock. Without the case, scan_en's delay counted from the core tree
# would be held against the fabric registers' one-period crossing bound.
set_case_analysis 0 [get_ports scan_en]
set scan_share [expr {0.40 * $core_period}]
set fabric_scan_input [get_ports {scan_in[19]}]
set scan_inputs {}
foreach port [get_ports {scan_in[*]}] {
  if {[get_full_name $port] ne [get_full_name $fabric_scan_input]} {
    lappend scan_inputs $port
  }
}
set_input_delay {*}$core_outside -max $scan_share $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
# Chain 19 holds the fabric-domain flip-flops, so its input is budgeted in AHB time.
# Budgeted in core time, it was held to the one-period bound between the clocks.
set_input_delay {*}$ahb_outside -max [expr {0.40 * $ahb_period}] $fabric_scan_input
set_input_delay {*}$ahb_outside -min 0 $fabric_scan_input
set_output_delay {*}$core_outside -max $scan_share [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Resets
# Both resets assert asynchronously and are released through two-flop
# synchronizers, so their pins are bounded to one core period instead of
# being timed against a clock edge, and carry no hold check. The bound also
# holds the asserted core reset's path to the ready and valid outputs, less
# the outside's share of those ports.
set reset_inputs [get_ports {core_rst_n ahb_rst_n}]
set_max_delay -ignore_clock_latency -from $reset_inputs $core_period
set_false_path -hold -from $reset_inputs
# An asserted reset clears the AHB synchronizer at once, which drives the
# AHB outputs to their idle values. That path ends at ports whose outside
# share is counted in AHB time, so it is bounded by one AHB period.
set_max_delay -ignore_clock_latency -from $reset_inputs -to $ahb_outputs $ahb_period

# Crossings between core_clk and ahb_clk
# Register writes and counter reads cross in a four-phase handshake whose
# held data is stable before the request passes the receiving synchronizer.
# One core period bounds every path between the two clocks, which keeps the
# data ahead of the request, and hold does not apply across asynchronous clocks.
set_max_delay -ignore_clock_latency -from [get_clocks ahb_clk] -to [get_clocks core_clk] $core_period
set_false_path -hold -from [get_clocks ahb_clk] -to [get_clocks core_clk]
# Acknowledge, read data and the synchronized core reset going back to the
# AHB side, bounded for the same reason.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_clk] $core_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_clk]
