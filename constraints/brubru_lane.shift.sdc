# Lane partition, scan shift

# Scan clock on every clock pin, because the tester drives all of them from one source. Each pin gets a
# clock of its own, on the same edges, so that every path between them is timed as within one clock
# and each pin can carry the arrival that the top's trees give it.
create_clock -name scan_clk -period 10000 [get_ports core_clk]
create_clock -name scan_rx_clk -period 10000 [get_ports rx_clk]
create_clock -name scan_tx_clk -period 10000 [get_ports tx_clk]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Give each clock the arrival that the top's trees give its pin, so that hold repair here covers the
# paths between domains. The values come from the top's clock report of each speed grade: in the
# 1.0625 GHz top, core_clk reaches this pin at up to 93 ps, and each lane clock comes through one strip
# buffer in 28 ps or more. Each clock gets one value: a min and max pair would also part the launch and
# capture edges of paths within one clock.
set core_arrival [expr {[info exists ::env(SCAN_CORE_ARRIVAL)] ? $::env(SCAN_CORE_ARRIVAL) : 93}]
set lane_arrival [expr {[info exists ::env(SCAN_LANE_ARRIVAL)] ? $::env(SCAN_LANE_ARRIVAL) : 28}]
set_clock_latency -source $core_arrival [get_clocks scan_clk]
set_clock_latency -source $lane_arrival [get_clocks {scan_rx_clk scan_tx_clk}]

# Hold the chains in shift and the reset synchronizers bypassed for the whole mode
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port budgets, from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# PHY receive, west edge
set rx_inputs [get_ports {phy_rx_data[*] phy_rx_valid}]
set rx_outside [at_mean_arrival scan_rx_clk]
set_input_delay {*}$rx_outside -max 5000 $rx_inputs
set_input_delay {*}$rx_outside -min 0 $rx_inputs

# PHY transmit, west edge
set tx_outputs [get_ports {phy_tx_data[*] phy_tx_idle phy_rate}]
set tx_outside [at_mean_arrival scan_tx_clk]
set_output_delay {*}$tx_outside -max 5000 $tx_outputs
set_output_delay {*}$tx_outside -min 0 $tx_outputs

# Core side, east edge
set core_inputs [get_ports {core_rx_ready core_tx_data[*] core_tx_tag[*] core_tx_valid core_tx_block_start core_ctl_*}]
set core_outputs [get_ports {core_rx_data[*] core_rx_tag[*] core_rx_valid core_rx_block_start core_rx_after_skip core_tx_ready core_sts_*}]
set core_outside [at_mean_arrival scan_clk]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Count the scan data, resets and signal detect in from the latest clock and scan data out to the
# earliest, since their chains and synchronizers lie in every domain. Hold then needs no padding there.
set other_inputs [get_ports {scan_in[*] scan_en test_mode phy_rx_signal rx_rst_n tx_rst_n core_rst_n}]
set other_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max 5000 $other_inputs
set_input_delay {*}$core_outside -min 0 $other_inputs
set_output_delay {*}$tx_outside -max 5000 $other_outputs
set_output_delay {*}$tx_outside -min 0 $other_outputs
