# brubru_lane func constraints written by flow/write_sdc.tcl from constraints/brubru_lane.func.sdc on the routed layout with layout inputs digest ad9d7775bd49
# libraries: asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz, asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz, asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz, asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz, asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib, asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz, asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz, asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz, asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz, asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib, asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz, asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz, asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz, asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz, asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib, fakeregfile_64x64.lib
###############################################################################
# Created by write_sdc
###############################################################################
current_design brubru_lane
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name core_clk -period 941.0000 [get_ports {core_clk}]
set_clock_uncertainty -setup 30.0000 core_clk
set_clock_uncertainty -hold 10.0000 core_clk
set_propagated_clock [get_clocks {core_clk}]
create_clock -name rx_clk -period 1600.0000 [get_ports {rx_clk}]
set_clock_uncertainty -setup 50.0000 rx_clk
set_clock_uncertainty -hold 10.0000 rx_clk
set_propagated_clock [get_clocks {rx_clk}]
create_clock -name tx_clk -period 1600.0000 [get_ports {tx_clk}]
set_clock_uncertainty -setup 50.0000 tx_clk
set_clock_uncertainty -hold 10.0000 tx_clk
set_propagated_clock [get_clocks {tx_clk}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_ctl_data_go}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_ctl_data_go}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_ctl_enable}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_ctl_enable}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_ctl_lane}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_ctl_lane}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_ctl_rate}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_ctl_rate}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_ctl_retrain}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_ctl_retrain}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_ctl_short_timers}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_ctl_short_timers}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_ctl_start_count[0]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_ctl_start_count[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_ctl_start_count[1]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_ctl_start_count[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_ctl_start_count[2]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_ctl_start_count[2]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_ctl_start_count[3]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_ctl_start_count[3]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_ctl_start_count[4]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_ctl_start_count[4]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_ctl_start_go}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_ctl_start_go}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -add_delay [get_ports {core_rst_n}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_ready}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_ready}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_block_start}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_block_start}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[0]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[10]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[10]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[11]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[11]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[12]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[12]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[13]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[13]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[14]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[14]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[15]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[15]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[16]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[16]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[17]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[17]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[18]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[18]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[19]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[19]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[1]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[20]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[20]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[21]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[21]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[22]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[22]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[23]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[23]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[24]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[24]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[25]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[25]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[26]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[26]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[27]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[27]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[28]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[28]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[29]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[29]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[2]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[2]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[30]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[30]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[31]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[31]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[32]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[32]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[33]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[33]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[34]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[34]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[35]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[35]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[36]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[36]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[37]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[37]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[38]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[38]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[39]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[39]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[3]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[3]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[40]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[40]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[41]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[41]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[42]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[42]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[43]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[43]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[44]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[44]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[45]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[45]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[46]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[46]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[47]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[47]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[48]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[48]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[49]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[49]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[4]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[4]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[50]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[50]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[51]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[51]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[52]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[52]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[53]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[53]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[54]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[54]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[55]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[55]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[56]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[56]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[57]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[57]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[58]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[58]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[59]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[59]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[5]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[5]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[60]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[60]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[61]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[61]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[62]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[62]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[63]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[63]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[6]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[6]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[7]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[7]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[8]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[8]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[9]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_data[9]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_tag[0]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_tag[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_tag[1]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_tag[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_valid}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_valid}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[0]}]
set_input_delay 700.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[10]}]
set_input_delay 700.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[10]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[11]}]
set_input_delay 700.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[11]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[12]}]
set_input_delay 700.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[12]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[13]}]
set_input_delay 700.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[13]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[14]}]
set_input_delay 700.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[14]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[15]}]
set_input_delay 700.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[15]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[16]}]
set_input_delay 700.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[16]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[17]}]
set_input_delay 700.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[17]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[18]}]
set_input_delay 700.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[18]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[19]}]
set_input_delay 700.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[19]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[1]}]
set_input_delay 700.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[20]}]
set_input_delay 700.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[20]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[21]}]
set_input_delay 700.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[21]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[22]}]
set_input_delay 700.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[22]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[23]}]
set_input_delay 700.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[23]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[24]}]
set_input_delay 700.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[24]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[25]}]
set_input_delay 700.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[25]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[26]}]
set_input_delay 700.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[26]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[27]}]
set_input_delay 700.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[27]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[28]}]
set_input_delay 700.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[28]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[29]}]
set_input_delay 700.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[29]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[2]}]
set_input_delay 700.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[2]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[30]}]
set_input_delay 700.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[30]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[31]}]
set_input_delay 700.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[31]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[3]}]
set_input_delay 700.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[3]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[4]}]
set_input_delay 700.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[4]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[5]}]
set_input_delay 700.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[5]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[6]}]
set_input_delay 700.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[6]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[7]}]
set_input_delay 700.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[7]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[8]}]
set_input_delay 700.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[8]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[9]}]
set_input_delay 700.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_data[9]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -add_delay [get_ports {phy_rx_signal}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_valid}]
set_input_delay 700.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_/CLK}] [get_ports {phy_rx_valid}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -add_delay [get_ports {rx_rst_n}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -add_delay [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -add_delay [get_ports {scan_in[10]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -add_delay [get_ports {scan_in[11]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -add_delay [get_ports {scan_in[12]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -add_delay [get_ports {scan_in[13]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -add_delay [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -add_delay [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -add_delay [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -add_delay [get_ports {scan_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -add_delay [get_ports {scan_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -add_delay [get_ports {scan_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -add_delay [get_ports {scan_in[7]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -add_delay [get_ports {scan_in[8]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -add_delay [get_ports {scan_in[9]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -add_delay [get_ports {tx_rst_n}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_after_skip}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_after_skip}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_block_start}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_block_start}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[0]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[10]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[11]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[12]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[13]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[14]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[15]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[16]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[16]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[17]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[17]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[18]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[18]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[19]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[19]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[1]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[20]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[20]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[21]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[21]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[22]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[22]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[23]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[23]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[24]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[24]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[25]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[25]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[26]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[26]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[27]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[27]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[28]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[28]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[29]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[29]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[2]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[30]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[30]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[31]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[31]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[32]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[32]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[33]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[33]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[34]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[34]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[35]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[35]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[36]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[36]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[37]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[37]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[38]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[38]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[39]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[39]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[3]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[40]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[40]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[41]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[41]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[42]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[42]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[43]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[43]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[44]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[44]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[45]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[45]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[46]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[46]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[47]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[47]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[48]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[48]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[49]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[49]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[4]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[50]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[50]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[51]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[51]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[52]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[52]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[53]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[53]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[54]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[54]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[55]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[55]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[56]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[56]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[57]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[57]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[58]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[58]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[59]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[59]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[5]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[60]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[60]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[61]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[61]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[62]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[62]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[63]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[63]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[6]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[7]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[8]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[9]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_tag[0]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_tag[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_tag[1]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_tag[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_valid}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_rx_valid}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_sts_block_count[0]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_sts_block_count[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_sts_block_count[1]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_sts_block_count[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_sts_block_count[2]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_sts_block_count[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_sts_block_count[3]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_sts_block_count[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_sts_block_count[4]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_sts_block_count[4]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_sts_block_lock}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_sts_block_lock}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_sts_partner_lane}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_sts_partner_lane}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_sts_polarity}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_sts_polarity}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_sts_retrain}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_sts_retrain}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_sts_rx_overflow}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_sts_rx_overflow}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_sts_seed_mismatch}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_sts_seed_mismatch}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_sts_start_ready}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_sts_start_ready}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_sts_state[0]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_sts_state[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_sts_state[1]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_sts_state[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_sts_state[2]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_sts_state[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_sts_train_done}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_sts_train_done}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_sts_tx_started}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_sts_tx_started}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_sts_tx_underrun}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_sts_tx_underrun}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_ready}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fec_encoder.tag_history[9]$_DFFE_PP_/CLK}] [get_ports {core_tx_ready}]
set_output_delay 0.0000 -clock [get_clocks {tx_clk}] -min -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_rate}]
set_output_delay 700.0000 -clock [get_clocks {tx_clk}] -max -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_rate}]
set_output_delay 0.0000 -clock [get_clocks {tx_clk}] -min -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[0]}]
set_output_delay 700.0000 -clock [get_clocks {tx_clk}] -max -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {tx_clk}] -min -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[10]}]
set_output_delay 700.0000 -clock [get_clocks {tx_clk}] -max -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {tx_clk}] -min -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[11]}]
set_output_delay 700.0000 -clock [get_clocks {tx_clk}] -max -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {tx_clk}] -min -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[12]}]
set_output_delay 700.0000 -clock [get_clocks {tx_clk}] -max -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {tx_clk}] -min -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[13]}]
set_output_delay 700.0000 -clock [get_clocks {tx_clk}] -max -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {tx_clk}] -min -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[14]}]
set_output_delay 700.0000 -clock [get_clocks {tx_clk}] -max -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {tx_clk}] -min -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[15]}]
set_output_delay 700.0000 -clock [get_clocks {tx_clk}] -max -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {tx_clk}] -min -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[16]}]
set_output_delay 700.0000 -clock [get_clocks {tx_clk}] -max -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[16]}]
set_output_delay 0.0000 -clock [get_clocks {tx_clk}] -min -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[17]}]
set_output_delay 700.0000 -clock [get_clocks {tx_clk}] -max -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[17]}]
set_output_delay 0.0000 -clock [get_clocks {tx_clk}] -min -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[18]}]
set_output_delay 700.0000 -clock [get_clocks {tx_clk}] -max -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[18]}]
set_output_delay 0.0000 -clock [get_clocks {tx_clk}] -min -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[19]}]
set_output_delay 700.0000 -clock [get_clocks {tx_clk}] -max -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[19]}]
set_output_delay 0.0000 -clock [get_clocks {tx_clk}] -min -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[1]}]
set_output_delay 700.0000 -clock [get_clocks {tx_clk}] -max -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {tx_clk}] -min -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[20]}]
set_output_delay 700.0000 -clock [get_clocks {tx_clk}] -max -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[20]}]
set_output_delay 0.0000 -clock [get_clocks {tx_clk}] -min -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[21]}]
set_output_delay 700.0000 -clock [get_clocks {tx_clk}] -max -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[21]}]
set_output_delay 0.0000 -clock [get_clocks {tx_clk}] -min -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[22]}]
set_output_delay 700.0000 -clock [get_clocks {tx_clk}] -max -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[22]}]
set_output_delay 0.0000 -clock [get_clocks {tx_clk}] -min -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[23]}]
set_output_delay 700.0000 -clock [get_clocks {tx_clk}] -max -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[23]}]
set_output_delay 0.0000 -clock [get_clocks {tx_clk}] -min -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[24]}]
set_output_delay 700.0000 -clock [get_clocks {tx_clk}] -max -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[24]}]
set_output_delay 0.0000 -clock [get_clocks {tx_clk}] -min -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[25]}]
set_output_delay 700.0000 -clock [get_clocks {tx_clk}] -max -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[25]}]
set_output_delay 0.0000 -clock [get_clocks {tx_clk}] -min -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[26]}]
set_output_delay 700.0000 -clock [get_clocks {tx_clk}] -max -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[26]}]
set_output_delay 0.0000 -clock [get_clocks {tx_clk}] -min -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[27]}]
set_output_delay 700.0000 -clock [get_clocks {tx_clk}] -max -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[27]}]
set_output_delay 0.0000 -clock [get_clocks {tx_clk}] -min -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[28]}]
set_output_delay 700.0000 -clock [get_clocks {tx_clk}] -max -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[28]}]
set_output_delay 0.0000 -clock [get_clocks {tx_clk}] -min -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[29]}]
set_output_delay 700.0000 -clock [get_clocks {tx_clk}] -max -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[29]}]
set_output_delay 0.0000 -clock [get_clocks {tx_clk}] -min -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[2]}]
set_output_delay 700.0000 -clock [get_clocks {tx_clk}] -max -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {tx_clk}] -min -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[30]}]
set_output_delay 700.0000 -clock [get_clocks {tx_clk}] -max -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[30]}]
set_output_delay 0.0000 -clock [get_clocks {tx_clk}] -min -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[31]}]
set_output_delay 700.0000 -clock [get_clocks {tx_clk}] -max -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[31]}]
set_output_delay 0.0000 -clock [get_clocks {tx_clk}] -min -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[3]}]
set_output_delay 700.0000 -clock [get_clocks {tx_clk}] -max -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {tx_clk}] -min -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[4]}]
set_output_delay 700.0000 -clock [get_clocks {tx_clk}] -max -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {tx_clk}] -min -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[5]}]
set_output_delay 700.0000 -clock [get_clocks {tx_clk}] -max -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {tx_clk}] -min -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[6]}]
set_output_delay 700.0000 -clock [get_clocks {tx_clk}] -max -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {tx_clk}] -min -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[7]}]
set_output_delay 700.0000 -clock [get_clocks {tx_clk}] -max -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {tx_clk}] -min -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[8]}]
set_output_delay 700.0000 -clock [get_clocks {tx_clk}] -max -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {tx_clk}] -min -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[9]}]
set_output_delay 700.0000 -clock [get_clocks {tx_clk}] -max -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {tx_clk}] -min -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_idle}]
set_output_delay 700.0000 -clock [get_clocks {tx_clk}] -max -add_delay -reference_pin [get_pins {u_tx_gearbox.block_code[1]$_DFFE_PP_/CLK}] [get_ports {phy_tx_idle}]
set_max_delay -ignore_clock_latency\
    -from [get_clocks {core_clk}]\
    -to [list [get_pins {u_init_fsm.u_rx_status_sync.meta[0]$_DFF_P_/D}]\
           [get_pins {u_init_fsm.u_rx_status_sync.meta[1]$_DFF_P_/D}]\
           [get_pins {u_init_fsm.u_rx_status_sync.meta[2]$_DFF_P_/D}]\
           [get_pins {u_init_fsm.u_rx_status_sync.meta[3]$_DFF_P_/D}]\
           [get_pins {u_init_fsm.u_rx_status_sync.meta[4]$_DFF_P_/D}]\
           [get_pins {u_init_fsm.u_rx_status_sync.meta[5]$_DFF_P_/D}]\
           [get_pins {u_init_fsm.u_rx_status_sync.meta[6]$_DFF_P_/D}]\
           [get_pins {u_init_fsm.u_rx_status_sync.meta[7]$_DFF_P_/D}]\
           [get_pins {u_init_fsm.u_rx_status_sync.meta[8]$_DFF_P_/D}]\
           [get_pins {u_init_fsm.u_underrun_sync.meta$_DFF_P_/D}]\
           [get_pins {u_rx_buffer.u_data_state_sync.meta$_DFF_P_/D}]\
           [get_pins {u_rx_buffer.u_overflow_sync.meta$_DFF_P_/D}]\
           [get_pins {u_rx_buffer.u_write_running_sync.meta$_DFF_P_/D}]\
           [get_pins {u_rx_control_sync.meta[0]$_DFF_P_/D}]\
           [get_pins {u_rx_control_sync.meta[1]$_DFF_P_/D}]\
           [get_pins {u_rx_control_sync.meta[2]$_DFF_P_/D}]\
           [get_pins {u_start_count_sync.meta[0]$_DFF_P_/D}]\
           [get_pins {u_start_count_sync.meta[1]$_DFF_P_/D}]\
           [get_pins {u_start_count_sync.meta[2]$_DFF_P_/D}]\
           [get_pins {u_start_count_sync.meta[3]$_DFF_P_/D}]\
           [get_pins {u_start_count_sync.meta[4]$_DFF_P_/D}]\
           [get_pins {u_tx_control_sync.meta[0]$_DFF_P_/D}]\
           [get_pins {u_tx_control_sync.meta[1]$_DFF_P_/D}]\
           [get_pins {u_tx_started_sync.meta$_DFF_P_/D}]] 1600.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_clocks {rx_clk}]\
           [get_clocks {tx_clk}]]\
    -to [list [get_pins {u_init_fsm.u_rx_status_sync.meta[0]$_DFF_P_/D}]\
           [get_pins {u_init_fsm.u_rx_status_sync.meta[1]$_DFF_P_/D}]\
           [get_pins {u_init_fsm.u_rx_status_sync.meta[2]$_DFF_P_/D}]\
           [get_pins {u_init_fsm.u_rx_status_sync.meta[3]$_DFF_P_/D}]\
           [get_pins {u_init_fsm.u_rx_status_sync.meta[4]$_DFF_P_/D}]\
           [get_pins {u_init_fsm.u_rx_status_sync.meta[5]$_DFF_P_/D}]\
           [get_pins {u_init_fsm.u_rx_status_sync.meta[6]$_DFF_P_/D}]\
           [get_pins {u_init_fsm.u_rx_status_sync.meta[7]$_DFF_P_/D}]\
           [get_pins {u_init_fsm.u_rx_status_sync.meta[8]$_DFF_P_/D}]\
           [get_pins {u_init_fsm.u_underrun_sync.meta$_DFF_P_/D}]\
           [get_pins {u_rx_buffer.u_data_state_sync.meta$_DFF_P_/D}]\
           [get_pins {u_rx_buffer.u_overflow_sync.meta$_DFF_P_/D}]\
           [get_pins {u_rx_buffer.u_write_running_sync.meta$_DFF_P_/D}]\
           [get_pins {u_rx_control_sync.meta[0]$_DFF_P_/D}]\
           [get_pins {u_rx_control_sync.meta[1]$_DFF_P_/D}]\
           [get_pins {u_rx_control_sync.meta[2]$_DFF_P_/D}]\
           [get_pins {u_start_count_sync.meta[0]$_DFF_P_/D}]\
           [get_pins {u_start_count_sync.meta[1]$_DFF_P_/D}]\
           [get_pins {u_start_count_sync.meta[2]$_DFF_P_/D}]\
           [get_pins {u_start_count_sync.meta[3]$_DFF_P_/D}]\
           [get_pins {u_start_count_sync.meta[4]$_DFF_P_/D}]\
           [get_pins {u_tx_control_sync.meta[0]$_DFF_P_/D}]\
           [get_pins {u_tx_control_sync.meta[1]$_DFF_P_/D}]\
           [get_pins {u_tx_started_sync.meta$_DFF_P_/D}]] 941.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_rx_buffer.g_entry[0].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[9]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[9]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[9]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[9]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[9]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[9]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[9]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[9]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[9]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[9]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[9]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[9]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[9]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[9]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[9]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[9]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[9]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[9]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[9]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[9]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[9]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[9]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[9]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[9]$_DFF_P_}]]\
    -to [get_clocks {core_clk}] 941.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_tx_fifo.g_entry[0].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[9]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[9]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[9]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[9]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[9]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[9]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[9]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[9]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[9]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[9]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[9]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[9]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[9]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[9]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[9]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[9]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[9]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[9]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[9]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[9]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[9]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[9]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[9]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[9]$_DFF_P_}]]\
    -to [get_clocks {tx_clk}] 1600.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {core_rst_n}]\
           [get_ports {phy_rx_signal}]\
           [get_ports {rx_rst_n}]\
           [get_ports {scan_in[0]}]\
           [get_ports {scan_in[10]}]\
           [get_ports {scan_in[11]}]\
           [get_ports {scan_in[12]}]\
           [get_ports {scan_in[13]}]\
           [get_ports {scan_in[1]}]\
           [get_ports {scan_in[2]}]\
           [get_ports {scan_in[3]}]\
           [get_ports {scan_in[4]}]\
           [get_ports {scan_in[5]}]\
           [get_ports {scan_in[6]}]\
           [get_ports {scan_in[7]}]\
           [get_ports {scan_in[8]}]\
           [get_ports {scan_in[9]}]\
           [get_ports {tx_rst_n}]] 941.0000
set_max_delay -ignore_clock_latency\
    -to [list [get_ports {scan_out[0]}]\
           [get_ports {scan_out[10]}]\
           [get_ports {scan_out[11]}]\
           [get_ports {scan_out[12]}]\
           [get_ports {scan_out[13]}]\
           [get_ports {scan_out[1]}]\
           [get_ports {scan_out[2]}]\
           [get_ports {scan_out[3]}]\
           [get_ports {scan_out[4]}]\
           [get_ports {scan_out[5]}]\
           [get_ports {scan_out[6]}]\
           [get_ports {scan_out[7]}]\
           [get_ports {scan_out[8]}]\
           [get_ports {scan_out[9]}]] 941.0000
set_max_delay -ignore_clock_latency\
    -to [list [get_pins {u_block_count_sync.meta[0]$_DFF_P_/D}]\
           [get_pins {u_block_count_sync.meta[1]$_DFF_P_/D}]\
           [get_pins {u_block_count_sync.meta[2]$_DFF_P_/D}]\
           [get_pins {u_block_count_sync.meta[3]$_DFF_P_/D}]\
           [get_pins {u_block_count_sync.meta[4]$_DFF_P_/D}]\
           [get_pins {u_rx_buffer.u_read_pointer_sync.meta[0]$_DFF_P_/D}]\
           [get_pins {u_rx_buffer.u_read_pointer_sync.meta[1]$_DFF_P_/D}]\
           [get_pins {u_rx_buffer.u_read_pointer_sync.meta[2]$_DFF_P_/D}]\
           [get_pins {u_rx_buffer.u_read_pointer_sync.meta[3]$_DFF_P_/D}]\
           [get_pins {u_rx_buffer.u_read_pointer_sync.meta[4]$_DFF_P_/D}]\
           [get_pins {u_rx_buffer.u_read_pointer_sync.meta[5]$_DFF_P_/D}]\
           [get_pins {u_rx_buffer.u_write_pointer_sync.meta[0]$_DFF_P_/D}]\
           [get_pins {u_rx_buffer.u_write_pointer_sync.meta[1]$_DFF_P_/D}]\
           [get_pins {u_rx_buffer.u_write_pointer_sync.meta[2]$_DFF_P_/D}]\
           [get_pins {u_rx_buffer.u_write_pointer_sync.meta[3]$_DFF_P_/D}]\
           [get_pins {u_rx_buffer.u_write_pointer_sync.meta[4]$_DFF_P_/D}]\
           [get_pins {u_rx_buffer.u_write_pointer_sync.meta[5]$_DFF_P_/D}]\
           [get_pins {u_state_tx_sync.meta[0]$_DFF_P_/D}]\
           [get_pins {u_state_tx_sync.meta[1]$_DFF_P_/D}]\
           [get_pins {u_state_tx_sync.meta[2]$_DFF_P_/D}]\
           [get_pins {u_tx_fifo.u_read_sync.meta[0]$_DFF_P_/D}]\
           [get_pins {u_tx_fifo.u_read_sync.meta[1]$_DFF_P_/D}]\
           [get_pins {u_tx_fifo.u_read_sync.meta[2]$_DFF_P_/D}]\
           [get_pins {u_tx_fifo.u_read_sync.meta[3]$_DFF_P_/D}]\
           [get_pins {u_tx_fifo.u_read_sync.meta[4]$_DFF_P_/D}]\
           [get_pins {u_tx_fifo.u_read_sync.meta[5]$_DFF_P_/D}]\
           [get_pins {u_tx_fifo.u_write_sync.meta[0]$_DFF_P_/D}]\
           [get_pins {u_tx_fifo.u_write_sync.meta[1]$_DFF_P_/D}]\
           [get_pins {u_tx_fifo.u_write_sync.meta[2]$_DFF_P_/D}]\
           [get_pins {u_tx_fifo.u_write_sync.meta[3]$_DFF_P_/D}]\
           [get_pins {u_tx_fifo.u_write_sync.meta[4]$_DFF_P_/D}]\
           [get_pins {u_tx_fifo.u_write_sync.meta[5]$_DFF_P_/D}]] 700.0000
set_false_path -hold\
    -from [list [get_cells {u_rx_buffer.g_entry[0].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[0].entry[9]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[10].entry[9]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[11].entry[9]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[12].entry[9]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[13].entry[9]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[14].entry[9]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[15].entry[9]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[16].entry[9]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[17].entry[9]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[18].entry[9]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[19].entry[9]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[1].entry[9]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[20].entry[9]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[21].entry[9]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[22].entry[9]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[23].entry[9]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[2].entry[9]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[3].entry[9]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[4].entry[9]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[5].entry[9]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[6].entry[9]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[7].entry[9]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[8].entry[9]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[0]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[10]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[11]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[12]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[13]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[14]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[15]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[16]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[17]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[18]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[19]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[1]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[20]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[21]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[22]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[23]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[24]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[25]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[26]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[27]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[28]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[29]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[2]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[30]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[31]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[32]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[33]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[34]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[35]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[36]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[37]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[38]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[39]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[3]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[40]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[41]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[42]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[43]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[44]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[45]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[46]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[47]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[48]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[49]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[4]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[50]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[51]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[52]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[53]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[54]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[55]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[56]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[57]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[58]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[59]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[5]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[60]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[61]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[62]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[63]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[64]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[65]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[6]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[7]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[8]$_DFF_P_}]\
           [get_cells {u_rx_buffer.g_entry[9].entry[9]$_DFF_P_}]]\
    -to [get_clocks {core_clk}]
set_false_path -hold\
    -from [list [get_cells {u_tx_fifo.g_entry[0].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[0].entry[9]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[10].entry[9]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[11].entry[9]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[12].entry[9]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[13].entry[9]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[14].entry[9]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[15].entry[9]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[16].entry[9]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[17].entry[9]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[18].entry[9]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[19].entry[9]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[1].entry[9]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[20].entry[9]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[21].entry[9]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[22].entry[9]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[23].entry[9]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[2].entry[9]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[3].entry[9]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[4].entry[9]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[5].entry[9]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[6].entry[9]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[7].entry[9]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[8].entry[9]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[0]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[10]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[11]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[12]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[13]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[14]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[15]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[16]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[17]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[18]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[19]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[1]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[20]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[21]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[22]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[23]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[24]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[25]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[26]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[27]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[28]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[29]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[2]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[30]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[31]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[32]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[33]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[34]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[35]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[36]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[37]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[38]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[39]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[3]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[40]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[41]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[42]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[43]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[44]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[45]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[46]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[47]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[48]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[49]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[4]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[50]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[51]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[52]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[53]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[54]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[55]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[56]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[57]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[58]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[59]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[5]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[60]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[61]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[62]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[63]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[64]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[65]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[6]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[7]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[8]$_DFF_P_}]\
           [get_cells {u_tx_fifo.g_entry[9].entry[9]$_DFF_P_}]]\
    -to [get_clocks {tx_clk}]
set_false_path -hold\
    -from [list [get_ports {core_rst_n}]\
           [get_ports {phy_rx_signal}]\
           [get_ports {rx_rst_n}]\
           [get_ports {scan_in[0]}]\
           [get_ports {scan_in[10]}]\
           [get_ports {scan_in[11]}]\
           [get_ports {scan_in[12]}]\
           [get_ports {scan_in[13]}]\
           [get_ports {scan_in[1]}]\
           [get_ports {scan_in[2]}]\
           [get_ports {scan_in[3]}]\
           [get_ports {scan_in[4]}]\
           [get_ports {scan_in[5]}]\
           [get_ports {scan_in[6]}]\
           [get_ports {scan_in[7]}]\
           [get_ports {scan_in[8]}]\
           [get_ports {scan_in[9]}]\
           [get_ports {tx_rst_n}]]
set_false_path -hold\
    -to [list [get_pins {u_block_count_sync.meta[0]$_DFF_P_/D}]\
           [get_pins {u_block_count_sync.meta[1]$_DFF_P_/D}]\
           [get_pins {u_block_count_sync.meta[2]$_DFF_P_/D}]\
           [get_pins {u_block_count_sync.meta[3]$_DFF_P_/D}]\
           [get_pins {u_block_count_sync.meta[4]$_DFF_P_/D}]\
           [get_pins {u_init_fsm.u_rx_status_sync.meta[0]$_DFF_P_/D}]\
           [get_pins {u_init_fsm.u_rx_status_sync.meta[1]$_DFF_P_/D}]\
           [get_pins {u_init_fsm.u_rx_status_sync.meta[2]$_DFF_P_/D}]\
           [get_pins {u_init_fsm.u_rx_status_sync.meta[3]$_DFF_P_/D}]\
           [get_pins {u_init_fsm.u_rx_status_sync.meta[4]$_DFF_P_/D}]\
           [get_pins {u_init_fsm.u_rx_status_sync.meta[5]$_DFF_P_/D}]\
           [get_pins {u_init_fsm.u_rx_status_sync.meta[6]$_DFF_P_/D}]\
           [get_pins {u_init_fsm.u_rx_status_sync.meta[7]$_DFF_P_/D}]\
           [get_pins {u_init_fsm.u_rx_status_sync.meta[8]$_DFF_P_/D}]\
           [get_pins {u_init_fsm.u_underrun_sync.meta$_DFF_P_/D}]\
           [get_pins {u_rx_buffer.u_data_state_sync.meta$_DFF_P_/D}]\
           [get_pins {u_rx_buffer.u_overflow_sync.meta$_DFF_P_/D}]\
           [get_pins {u_rx_buffer.u_read_pointer_sync.meta[0]$_DFF_P_/D}]\
           [get_pins {u_rx_buffer.u_read_pointer_sync.meta[1]$_DFF_P_/D}]\
           [get_pins {u_rx_buffer.u_read_pointer_sync.meta[2]$_DFF_P_/D}]\
           [get_pins {u_rx_buffer.u_read_pointer_sync.meta[3]$_DFF_P_/D}]\
           [get_pins {u_rx_buffer.u_read_pointer_sync.meta[4]$_DFF_P_/D}]\
           [get_pins {u_rx_buffer.u_read_pointer_sync.meta[5]$_DFF_P_/D}]\
           [get_pins {u_rx_buffer.u_write_pointer_sync.meta[0]$_DFF_P_/D}]\
           [get_pins {u_rx_buffer.u_write_pointer_sync.meta[1]$_DFF_P_/D}]\
           [get_pins {u_rx_buffer.u_write_pointer_sync.meta[2]$_DFF_P_/D}]\
           [get_pins {u_rx_buffer.u_write_pointer_sync.meta[3]$_DFF_P_/D}]\
           [get_pins {u_rx_buffer.u_write_pointer_sync.meta[4]$_DFF_P_/D}]\
           [get_pins {u_rx_buffer.u_write_pointer_sync.meta[5]$_DFF_P_/D}]\
           [get_pins {u_rx_buffer.u_write_running_sync.meta$_DFF_P_/D}]\
           [get_pins {u_rx_control_sync.meta[0]$_DFF_P_/D}]\
           [get_pins {u_rx_control_sync.meta[1]$_DFF_P_/D}]\
           [get_pins {u_rx_control_sync.meta[2]$_DFF_P_/D}]\
           [get_pins {u_start_count_sync.meta[0]$_DFF_P_/D}]\
           [get_pins {u_start_count_sync.meta[1]$_DFF_P_/D}]\
           [get_pins {u_start_count_sync.meta[2]$_DFF_P_/D}]\
           [get_pins {u_start_count_sync.meta[3]$_DFF_P_/D}]\
           [get_pins {u_start_count_sync.meta[4]$_DFF_P_/D}]\
           [get_pins {u_state_tx_sync.meta[0]$_DFF_P_/D}]\
           [get_pins {u_state_tx_sync.meta[1]$_DFF_P_/D}]\
           [get_pins {u_state_tx_sync.meta[2]$_DFF_P_/D}]\
           [get_pins {u_tx_control_sync.meta[0]$_DFF_P_/D}]\
           [get_pins {u_tx_control_sync.meta[1]$_DFF_P_/D}]\
           [get_pins {u_tx_fifo.u_read_sync.meta[0]$_DFF_P_/D}]\
           [get_pins {u_tx_fifo.u_read_sync.meta[1]$_DFF_P_/D}]\
           [get_pins {u_tx_fifo.u_read_sync.meta[2]$_DFF_P_/D}]\
           [get_pins {u_tx_fifo.u_read_sync.meta[3]$_DFF_P_/D}]\
           [get_pins {u_tx_fifo.u_read_sync.meta[4]$_DFF_P_/D}]\
           [get_pins {u_tx_fifo.u_read_sync.meta[5]$_DFF_P_/D}]\
           [get_pins {u_tx_fifo.u_write_sync.meta[0]$_DFF_P_/D}]\
           [get_pins {u_tx_fifo.u_write_sync.meta[1]$_DFF_P_/D}]\
           [get_pins {u_tx_fifo.u_write_sync.meta[2]$_DFF_P_/D}]\
           [get_pins {u_tx_fifo.u_write_sync.meta[3]$_DFF_P_/D}]\
           [get_pins {u_tx_fifo.u_write_sync.meta[4]$_DFF_P_/D}]\
           [get_pins {u_tx_fifo.u_write_sync.meta[5]$_DFF_P_/D}]\
           [get_pins {u_tx_started_sync.meta$_DFF_P_/D}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 5.0000 [get_ports {core_rx_after_skip}]
set_load -pin_load 5.0000 [get_ports {core_rx_block_start}]
set_load -pin_load 5.0000 [get_ports {core_rx_valid}]
set_load -pin_load 5.0000 [get_ports {core_sts_block_lock}]
set_load -pin_load 5.0000 [get_ports {core_sts_partner_lane}]
set_load -pin_load 5.0000 [get_ports {core_sts_polarity}]
set_load -pin_load 5.0000 [get_ports {core_sts_retrain}]
set_load -pin_load 5.0000 [get_ports {core_sts_rx_overflow}]
set_load -pin_load 5.0000 [get_ports {core_sts_seed_mismatch}]
set_load -pin_load 5.0000 [get_ports {core_sts_start_ready}]
set_load -pin_load 5.0000 [get_ports {core_sts_train_done}]
set_load -pin_load 5.0000 [get_ports {core_sts_tx_started}]
set_load -pin_load 5.0000 [get_ports {core_sts_tx_underrun}]
set_load -pin_load 5.0000 [get_ports {core_tx_ready}]
set_load -pin_load 5.0000 [get_ports {phy_rate}]
set_load -pin_load 5.0000 [get_ports {phy_tx_idle}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[63]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[62]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[61]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[60]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[59]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[58]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[57]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[56]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[55]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[54]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[53]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[52]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[51]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[50]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[49]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[48]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[47]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[46]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[45]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[44]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[43]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[42]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[41]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[40]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[39]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[38]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[37]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[36]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[35]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[34]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[33]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[32]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[31]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[30]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[29]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[28]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[27]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[26]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[25]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[24]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[23]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[22]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[21]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[20]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[19]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[18]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[17]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[16]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[15]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[14]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[13]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[12]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[11]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[10]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[9]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[8]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[7]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[6]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[5]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[4]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[3]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[2]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[1]}]
set_load -pin_load 5.0000 [get_ports {core_rx_data[0]}]
set_load -pin_load 5.0000 [get_ports {core_rx_tag[1]}]
set_load -pin_load 5.0000 [get_ports {core_rx_tag[0]}]
set_load -pin_load 5.0000 [get_ports {core_sts_block_count[4]}]
set_load -pin_load 5.0000 [get_ports {core_sts_block_count[3]}]
set_load -pin_load 5.0000 [get_ports {core_sts_block_count[2]}]
set_load -pin_load 5.0000 [get_ports {core_sts_block_count[1]}]
set_load -pin_load 5.0000 [get_ports {core_sts_block_count[0]}]
set_load -pin_load 5.0000 [get_ports {core_sts_state[2]}]
set_load -pin_load 5.0000 [get_ports {core_sts_state[1]}]
set_load -pin_load 5.0000 [get_ports {core_sts_state[0]}]
set_load -pin_load 5.0000 [get_ports {phy_tx_data[31]}]
set_load -pin_load 5.0000 [get_ports {phy_tx_data[30]}]
set_load -pin_load 5.0000 [get_ports {phy_tx_data[29]}]
set_load -pin_load 5.0000 [get_ports {phy_tx_data[28]}]
set_load -pin_load 5.0000 [get_ports {phy_tx_data[27]}]
set_load -pin_load 5.0000 [get_ports {phy_tx_data[26]}]
set_load -pin_load 5.0000 [get_ports {phy_tx_data[25]}]
set_load -pin_load 5.0000 [get_ports {phy_tx_data[24]}]
set_load -pin_load 5.0000 [get_ports {phy_tx_data[23]}]
set_load -pin_load 5.0000 [get_ports {phy_tx_data[22]}]
set_load -pin_load 5.0000 [get_ports {phy_tx_data[21]}]
set_load -pin_load 5.0000 [get_ports {phy_tx_data[20]}]
set_load -pin_load 5.0000 [get_ports {phy_tx_data[19]}]
set_load -pin_load 5.0000 [get_ports {phy_tx_data[18]}]
set_load -pin_load 5.0000 [get_ports {phy_tx_data[17]}]
set_load -pin_load 5.0000 [get_ports {phy_tx_data[16]}]
set_load -pin_load 5.0000 [get_ports {phy_tx_data[15]}]
set_load -pin_load 5.0000 [get_ports {phy_tx_data[14]}]
set_load -pin_load 5.0000 [get_ports {phy_tx_data[13]}]
set_load -pin_load 5.0000 [get_ports {phy_tx_data[12]}]
set_load -pin_load 5.0000 [get_ports {phy_tx_data[11]}]
set_load -pin_load 5.0000 [get_ports {phy_tx_data[10]}]
set_load -pin_load 5.0000 [get_ports {phy_tx_data[9]}]
set_load -pin_load 5.0000 [get_ports {phy_tx_data[8]}]
set_load -pin_load 5.0000 [get_ports {phy_tx_data[7]}]
set_load -pin_load 5.0000 [get_ports {phy_tx_data[6]}]
set_load -pin_load 5.0000 [get_ports {phy_tx_data[5]}]
set_load -pin_load 5.0000 [get_ports {phy_tx_data[4]}]
set_load -pin_load 5.0000 [get_ports {phy_tx_data[3]}]
set_load -pin_load 5.0000 [get_ports {phy_tx_data[2]}]
set_load -pin_load 5.0000 [get_ports {phy_tx_data[1]}]
set_load -pin_load 5.0000 [get_ports {phy_tx_data[0]}]
set_load -pin_load 5.0000 [get_ports {scan_out[13]}]
set_load -pin_load 5.0000 [get_ports {scan_out[12]}]
set_load -pin_load 5.0000 [get_ports {scan_out[11]}]
set_load -pin_load 5.0000 [get_ports {scan_out[10]}]
set_load -pin_load 5.0000 [get_ports {scan_out[9]}]
set_load -pin_load 5.0000 [get_ports {scan_out[8]}]
set_load -pin_load 5.0000 [get_ports {scan_out[7]}]
set_load -pin_load 5.0000 [get_ports {scan_out[6]}]
set_load -pin_load 5.0000 [get_ports {scan_out[5]}]
set_load -pin_load 5.0000 [get_ports {scan_out[4]}]
set_load -pin_load 5.0000 [get_ports {scan_out[3]}]
set_load -pin_load 5.0000 [get_ports {scan_out[2]}]
set_load -pin_load 5.0000 [get_ports {scan_out[1]}]
set_load -pin_load 5.0000 [get_ports {scan_out[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_ctl_data_go}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_ctl_enable}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_ctl_lane}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_ctl_rate}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_ctl_retrain}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_ctl_short_timers}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_ctl_start_go}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_rx_ready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_block_start}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_valid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_signal}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_valid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_mode}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_ctl_start_count[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_ctl_start_count[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_ctl_start_count[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_ctl_start_count[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_ctl_start_count[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[63]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[62]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[61]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[60]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[59]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[58]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[57]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[56]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[55]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[54]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[53]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[52]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[51]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[50]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[49]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[48]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[47]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[46]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[45]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[44]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[43]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[42]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[41]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[40]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[39]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[38]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[37]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[36]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[35]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[34]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[33]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[32]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_data[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_tag[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_tx_tag[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
###############################################################################
# Design Rules
###############################################################################
