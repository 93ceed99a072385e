# Lane partition, functional mode

# Clocks
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name rx_clk -period 1600 [get_ports rx_clk]
create_clock -name tx_clk -period 1600 [get_ports tx_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 50 [get_clocks {rx_clk tx_clk}]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold scan shift and the reset bypass off, as they are in mission mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port budgets
source /opt/signoff/sdc.tcl

set rx_inputs [get_ports {phy_rx_data[*] phy_rx_valid}]
set rx_outside [at_mean_arrival rx_clk]
set_input_delay {*}$rx_outside -max 700 $rx_inputs
set_input_delay {*}$rx_outside -min 0 $rx_inputs

set tx_outputs [get_ports {phy_tx_data[*] phy_tx_idle phy_rate}]
set tx_outside [at_mean_arrival tx_clk]
set_output_delay {*}$tx_outside -max 700 $tx_outputs
set_output_delay {*}$tx_outside -min 0 $tx_outputs

set core_inputs [get_ports {core_rx_ready core_tx_data[*] core_tx_tag[*] core_tx_valid core_tx_block_start core_ctl_*}]
set core_outputs [get_ports {core_rx_data[*] core_rx_tag[*] core_rx_valid core_rx_block_start core_rx_after_skip core_tx_ready core_sts_*}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 470 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 470 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
