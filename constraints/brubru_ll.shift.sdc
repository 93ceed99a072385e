# Logical layer top, scan shift

# Scan clock on every clock port, because the tester drives all of them from one source. Each port gets a
# clock of its own, on the same edges, so that every path between them is timed as within one clock and
# each interface's port budgets count from the mean arrival of its own registers. With one clock, the
# mean was that of the core_clk registers, about 70 ps after the lane and cfg_clk registers that launch
# the PHY and register port outputs, and hold repair padded those outputs by the difference.
create_clock -name scan_clk -period 10000 [get_ports core_clk]
create_clock -name scan_cfg_clk -period 10000 [get_ports cfg_clk]
foreach lane {0 1 2 3} {
  create_clock -name scan_rx_clk$lane -period 10000 [get_ports rx_clk$lane]
  create_clock -name scan_tx_clk$lane -period 10000 [get_ports tx_clk$lane]
}

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold the chains in shift and the reset synchronizers bypassed for the whole mode
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# PHY lanes, each against its own lane clock as in mission mode. The lane's registers lie inside the
# partition, so at this level the budgets count from the lane clock's edge at the top pin.
foreach lane {0 1 2 3} {
  set rx_inputs [get_ports "phy_rx_data$lane\[*\] phy_rx_valid$lane"]
  set rx_outside [at_mean_arrival scan_rx_clk$lane]
  set_input_delay {*}$rx_outside -max 4000 $rx_inputs
  set_input_delay {*}$rx_outside -min 0 $rx_inputs

  set tx_outputs [get_ports "phy_tx_data$lane\[*\] phy_tx_idle$lane phy_rate$lane"]
  set tx_outside [at_mean_arrival scan_tx_clk$lane]
  set_output_delay {*}$tx_outside -max 4000 $tx_outputs
  set_output_delay {*}$tx_outside -min 0 $tx_outputs
}

# Port buses
set bus_inputs [get_ports {port*_rx_ready port*_tx_data[*] port*_tx_valid}]
set bus_outputs [get_ports {port*_rx_data[*] port*_rx_valid port*_tx_ready port*_link_up}]
set core_outside [at_mean_arrival scan_clk]
set_input_delay {*}$core_outside -max 4000 $bus_inputs
set_input_delay {*}$core_outside -min 0 $bus_inputs
set_output_delay {*}$core_outside -max 4000 $bus_outputs
set_output_delay {*}$core_outside -min 0 $bus_outputs

# Register port
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_error reg_rdata[*]}]
set cfg_outside [at_mean_arrival scan_cfg_clk]
set_input_delay {*}$cfg_outside -max 4000 $reg_inputs
set_input_delay {*}$cfg_outside -min 0 $reg_inputs
set_output_delay {*}$cfg_outside -max 4000 $reg_outputs
set_output_delay {*}$cfg_outside -min 0 $reg_outputs

# Scan data, resets and signal detects
set other_inputs [get_ports {scan_in[*] scan_en test_mode core_rst_n cfg_rst_n rx_rst_n* tx_rst_n* phy_rx_signal*}]
set other_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max 4000 $other_inputs
set_input_delay {*}$core_outside -min 0 $other_inputs
set_output_delay {*}$core_outside -max 4000 $other_outputs
set_output_delay {*}$core_outside -min 0 $other_outputs

# Register handshake

set request_head [get_pins -hierarchical u_reg_file.u_request_sync.meta*/D]
set acknowledge_head [get_pins -hierarchical u_reg_port.u_acknowledge_sync.meta*/D]
set request_fields [get_cells -hierarchical {u_reg_port.request_write* u_reg_port.request_address* u_reg_port.request_wdata*}]
set response_fields [get_cells -hierarchical {u_reg_file.response_error* u_reg_file.response_rdata*}]

# Cut hold on the handshake's paths between the cfg_clk and core_clk registers, as mission mode does.
# These registers, the synchronizer heads included, are all scan flops, and scan_en, held at 1 here, makes
# each load SI, so none captures these paths on D. Each scan chain stays in one domain, so no SI pin lies
# on them. The cut ends at registers, because the last field of a chain also drives its scan_out port,
# which keeps its hold check.
set_false_path -hold -from $request_fields -to [all_registers -clock scan_clk]
set_false_path -hold -from $response_fields -to [all_registers -clock scan_cfg_clk]
set_false_path -hold -to [concat $request_head $acknowledge_head]
