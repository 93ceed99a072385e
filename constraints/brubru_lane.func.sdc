# Lane partition, functional mode

# Core clock period of the speed grade, which every core-side bound below follows: 941 ps at
# 1.0625 GHz unless the build or sign-off sets CORE_PERIOD (800 ps at 1.25 GHz)
set core_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 941}]

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_clk -period 1600 [get_ports rx_clk]
create_clock -name tx_clk -period 1600 [get_ports tx_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 50 [get_clocks {rx_clk tx_clk}]

# Hold uncertainty
set_clock_uncertainty -hold 10 [all_clocks]

# Hold scan shift and the reset bypass off in mission mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
set rx_outside [at_mean_arrival rx_clk]
set_input_delay {*}$rx_outside -max 700 $rx_inputs
set_input_delay {*}$rx_outside -min 0 $rx_inputs

# PHY transmit, west edge
set tx_outputs [get_ports {phy_tx_data[*] phy_tx_idle phy_rate}]
set tx_outside [at_mean_arrival tx_clk]
set_output_delay {*}$tx_outside -max 700 $tx_outputs
set_output_delay {*}$tx_outside -min 0 $tx_outputs

# Core side, east edge
set core_inputs [get_ports {core_rx_ready core_tx_data[*] core_tx_tag[*] core_tx_valid core_tx_block_start core_ctl_*}]
set core_outputs [get_ports {core_rx_data[*] core_rx_tag[*] core_rx_valid core_rx_block_start core_rx_after_skip core_tx_ready core_sts_*}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 470 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 470 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Asynchronous pins

set async_inputs [get_ports {phy_rx_signal rx_rst_n tx_rst_n core_rst_n}]

# Time the resets and the PHY's signal detect from core_clk only so that every tool sees their
# paths as constrained. Bound each to its synchronizers within one core period, the shortest
# period of any domain it reaches, and cut hold, because no clock outside launches them.
set_input_delay 0 -clock core_clk $async_inputs
set_max_delay $core_period -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# Treat scan_in the same way in mission mode, where the chip holds it.
set_input_delay 0 -clock core_clk [get_ports {scan_in[*]}]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]

# Bound scan_out to one core period in mission mode, where nothing samples it. It gets no
# clock, because each bit ends a chain of its own domain.
set_max_delay $core_period -ignore_clock_latency -to [get_ports {scan_out[*]}]

# Gray buses

set gray_heads [get_pins -hierarchical {
  u_rx_buffer.u_write_pointer_sync.meta*/D
  u_rx_buffer.u_read_pointer_sync.meta*/D
  u_tx_fifo.u_write_sync.meta*/D
  u_tx_fifo.u_read_sync.meta*/D
  u_state_tx_sync.meta*/D
  u_block_count_sync.meta*/D
}]

# Bound each FIFO pointer bit, each bit of the lane state and each bit of the block count from its
# launch flop to the first synchronizer stage, so that a step lands well inside one source period.
# Hold has no meaning between asynchronous clocks.
set_max_delay 700 -ignore_clock_latency -to $gray_heads
set_false_path -hold -to $gray_heads

# FIFO storage read across a domain

set rx_storage [get_cells -hierarchical u_rx_buffer.g_entry*.entry*]
set tx_storage [get_cells -hierarchical u_tx_fifo.g_entry*.entry*]

# Bound the entries to one period of the reading clock. An entry leaves on the same edge as the
# pointer step that makes it visible, and the reader uses it only two synchronizer stages after
# the step arrives, so the bound leaves a period of margin.
set_max_delay $core_period -ignore_clock_latency -from $rx_storage -to [get_clocks core_clk]
set_max_delay 1600 -ignore_clock_latency -from $tx_storage -to [get_clocks tx_clk]
set_false_path -hold -from $rx_storage -to [get_clocks core_clk]
set_false_path -hold -from $tx_storage -to [get_clocks tx_clk]

# Synchronized levels

set level_heads [get_pins -hierarchical {
  u_init_fsm.u_rx_status_sync.meta*/D
  u_init_fsm.u_underrun_sync.meta*/D
  u_rx_buffer.u_overflow_sync.meta*/D
  u_rx_buffer.u_data_state_sync.meta*/D
  u_rx_control_sync.meta*/D
  u_tx_control_sync.meta*/D
  u_start_count_sync.meta*/D
  u_tx_started_sync.meta*/D
  u_rx_buffer.u_write_running_sync.meta*/D
}]

# Bound each level to one period of the clock that samples it, so that a change is seen at the
# first or second edge after it. Hold has no meaning between asynchronous clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {rx_clk tx_clk}] -to $level_heads
set_max_delay 1600 -ignore_clock_latency -from [get_clocks core_clk] -to $level_heads
set_false_path -hold -to $level_heads
