# Logical layer top, functional mode

# Core clock period of the speed grade, which every core-side bound below follows: 941 ps at
# 1.0625 GHz unless the build or sign-off sets CORE_PERIOD (800 ps at 1.25 GHz)
set core_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 941}]

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]

# Lane clocks
foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period 1600 [get_ports rx_clk$lane]
  create_clock -name tx_clk$lane -period 1600 [get_ports tx_clk$lane]
}
set_clock_uncertainty -setup 50 [get_clocks {rx_clk* tx_clk*}]

# Register clock
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]

# Hold uncertainty
set_clock_uncertainty -hold 10 [all_clocks]

# Hold scan shift and the reset bypass off in mission mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates, 10% on the SRAM, whose Liberty is typical only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# Port budgets, from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# PHY lanes, each against its own lane clock
foreach lane {0 1 2 3} {
  set rx_inputs [get_ports "phy_rx_data$lane\[*\] phy_rx_valid$lane"]
  set rx_outside [at_mean_arrival rx_clk$lane]
  set_input_delay {*}$rx_outside -max 640 $rx_inputs
  set_input_delay {*}$rx_outside -min 0 $rx_inputs

  set tx_outputs [get_ports "phy_tx_data$lane\[*\] phy_tx_idle$lane phy_rate$lane"]
  set tx_outside [at_mean_arrival tx_clk$lane]
  set_output_delay {*}$tx_outside -max 640 $tx_outputs
  set_output_delay {*}$tx_outside -min 0 $tx_outputs
}

# Port buses
set bus_inputs [get_ports {port*_rx_ready port*_tx_data[*] port*_tx_valid}]
set bus_outputs [get_ports {port*_rx_data[*] port*_rx_valid port*_tx_ready port*_link_up}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 470 $bus_inputs
set_input_delay {*}$core_outside -min 0 $bus_inputs
set_output_delay {*}$core_outside -max 470 $bus_outputs
set_output_delay {*}$core_outside -min 0 $bus_outputs

# Register port
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_error reg_rdata[*]}]
set cfg_outside [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg_outside -max 4000 $reg_inputs
set_input_delay {*}$cfg_outside -min 0 $reg_inputs
set_output_delay {*}$cfg_outside -max 4000 $reg_outputs
set_output_delay {*}$cfg_outside -min 0 $reg_outputs

# Asynchronous pins

set async_inputs [get_ports {core_rst_n rx_rst_n* tx_rst_n* phy_rx_signal*}]

# Time the core and lane resets and the PHY's signal detects from core_clk only so that every
# tool sees their paths as constrained. Bound each to its synchronizers within one core period,
# the shortest period of any domain it reaches, and cut hold, because no clock outside launches
# them.
set_input_delay 0 -clock core_clk $async_inputs
set_max_delay $core_period -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# Time the register port's reset from cfg_clk in the same way, bounded to one period of the
# only domain it reaches.
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# Treat scan_in the like the resets in mission mode, where the chip holds it.
set_input_delay 0 -clock core_clk [get_ports {scan_in[*]}]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]

# Bound scan_out to one core period in mission mode, where nothing samples it. It gets no
# clock, because each bit ends a chain of its own domain.
set_max_delay $core_period -ignore_clock_latency -to [get_ports {scan_out[*]}]

# Register handshake

set request_head [get_pins -hierarchical u_reg_file.u_request_sync.meta*/D]
set acknowledge_head [get_pins -hierarchical u_reg_port.u_acknowledge_sync.meta*/D]

# Bound the request and acknowledge levels to one period of the clock that samples them, so that
# each edge is seen at the first or second sampling edge. Hold has no meaning between asynchronous
# clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to $request_head
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to $acknowledge_head
set_false_path -hold -to [concat $request_head $acknowledge_head]

set request_fields [get_cells -hierarchical {u_reg_port.request_write* u_reg_port.request_address* u_reg_port.request_wdata*}]
set response_fields [get_cells -hierarchical {u_reg_file.response_error* u_reg_file.response_rdata*}]

# Bound the held request and response fields to one period of the reading clock. Each is stable
# from before its level is raised until the handshake ends, so the bound leaves more than a period
# of margin.
set_max_delay $core_period -ignore_clock_latency -from $request_fields -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from $response_fields -to [get_clocks cfg_clk]
set_false_path -hold -from $request_fields -to [get_clocks core_clk]
set_false_path -hold -from $response_fields -to [get_clocks cfg_clk]
