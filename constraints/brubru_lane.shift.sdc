# Lane partition, scan shift

# Scan clock on every clock port, because the tester drives all of them from one source
create_clock -name scan_clk -period 10000 [get_ports {core_clk rx_clk tx_clk}]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Give each clock pin the arrival window that the top's trees give it, so that hold repair here covers
# the paths between domains. In shift they share one clock, and the top's core_clk tree reaches these
# pins up to 95 ps after the lane clocks, which arrive through one strip buffer.
set_clock_latency -source -clock scan_clk -min 45 [get_ports core_clk]
set_clock_latency -source -clock scan_clk -max 95 [get_ports core_clk]
set_clock_latency -source -clock scan_clk -min 0 [get_ports {rx_clk tx_clk}]
set_clock_latency -source -clock scan_clk -max 30 [get_ports {rx_clk tx_clk}]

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

set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 5000 [all_inputs -no_clocks]
set_input_delay {*}$scan_outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$scan_outside -max 5000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]
