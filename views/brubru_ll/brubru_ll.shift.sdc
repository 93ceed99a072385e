# brubru_ll shift constraints written by flow/write_sdc.tcl from constraints/brubru_ll.shift.sdc on the routed layout with layout inputs digest ad9d7775bd49
# libraries: asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz, asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz, asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz, asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz, asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib, asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz, asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz, asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz, asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz, asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib, asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz, asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz, asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz, asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz, asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib, fakeregfile_64x64.lib, brubru_lane_slow.lib
###############################################################################
# Created by write_sdc
###############################################################################
current_design brubru_ll
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name scan_clk -period 10000.0000 [get_ports {core_clk}]
set_clock_uncertainty -setup 300.0000 scan_clk
set_clock_uncertainty -hold 10.0000 scan_clk
set_propagated_clock [get_clocks {scan_clk}]
create_clock -name scan_cfg_clk -period 10000.0000 [get_ports {cfg_clk}]
set_clock_uncertainty -setup 300.0000 scan_cfg_clk
set_clock_uncertainty -hold 10.0000 scan_cfg_clk
set_propagated_clock [get_clocks {scan_cfg_clk}]
create_clock -name scan_rx_clk0 -period 10000.0000 [get_ports {rx_clk0}]
set_clock_uncertainty -setup 300.0000 scan_rx_clk0
set_clock_uncertainty -hold 10.0000 scan_rx_clk0
set_propagated_clock [get_clocks {scan_rx_clk0}]
create_clock -name scan_tx_clk0 -period 10000.0000 [get_ports {tx_clk0}]
set_clock_uncertainty -setup 300.0000 scan_tx_clk0
set_clock_uncertainty -hold 10.0000 scan_tx_clk0
set_propagated_clock [get_clocks {scan_tx_clk0}]
create_clock -name scan_rx_clk1 -period 10000.0000 [get_ports {rx_clk1}]
set_clock_uncertainty -setup 300.0000 scan_rx_clk1
set_clock_uncertainty -hold 10.0000 scan_rx_clk1
set_propagated_clock [get_clocks {scan_rx_clk1}]
create_clock -name scan_tx_clk1 -period 10000.0000 [get_ports {tx_clk1}]
set_clock_uncertainty -setup 300.0000 scan_tx_clk1
set_clock_uncertainty -hold 10.0000 scan_tx_clk1
set_propagated_clock [get_clocks {scan_tx_clk1}]
create_clock -name scan_rx_clk2 -period 10000.0000 [get_ports {rx_clk2}]
set_clock_uncertainty -setup 300.0000 scan_rx_clk2
set_clock_uncertainty -hold 10.0000 scan_rx_clk2
set_propagated_clock [get_clocks {scan_rx_clk2}]
create_clock -name scan_tx_clk2 -period 10000.0000 [get_ports {tx_clk2}]
set_clock_uncertainty -setup 300.0000 scan_tx_clk2
set_clock_uncertainty -hold 10.0000 scan_tx_clk2
set_propagated_clock [get_clocks {scan_tx_clk2}]
create_clock -name scan_rx_clk3 -period 10000.0000 [get_ports {rx_clk3}]
set_clock_uncertainty -setup 300.0000 scan_rx_clk3
set_clock_uncertainty -hold 10.0000 scan_rx_clk3
set_propagated_clock [get_clocks {scan_rx_clk3}]
create_clock -name scan_tx_clk3 -period 10000.0000 [get_ports {tx_clk3}]
set_clock_uncertainty -setup 300.0000 scan_tx_clk3
set_clock_uncertainty -hold 10.0000 scan_tx_clk3
set_propagated_clock [get_clocks {scan_tx_clk3}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {cfg_rst_n}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {cfg_rst_n}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {core_rst_n}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {core_rst_n}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk0}] -min -add_delay [get_ports {phy_rx_data0[0]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk0}] -max -add_delay [get_ports {phy_rx_data0[0]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk0}] -min -add_delay [get_ports {phy_rx_data0[10]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk0}] -max -add_delay [get_ports {phy_rx_data0[10]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk0}] -min -add_delay [get_ports {phy_rx_data0[11]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk0}] -max -add_delay [get_ports {phy_rx_data0[11]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk0}] -min -add_delay [get_ports {phy_rx_data0[12]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk0}] -max -add_delay [get_ports {phy_rx_data0[12]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk0}] -min -add_delay [get_ports {phy_rx_data0[13]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk0}] -max -add_delay [get_ports {phy_rx_data0[13]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk0}] -min -add_delay [get_ports {phy_rx_data0[14]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk0}] -max -add_delay [get_ports {phy_rx_data0[14]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk0}] -min -add_delay [get_ports {phy_rx_data0[15]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk0}] -max -add_delay [get_ports {phy_rx_data0[15]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk0}] -min -add_delay [get_ports {phy_rx_data0[16]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk0}] -max -add_delay [get_ports {phy_rx_data0[16]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk0}] -min -add_delay [get_ports {phy_rx_data0[17]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk0}] -max -add_delay [get_ports {phy_rx_data0[17]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk0}] -min -add_delay [get_ports {phy_rx_data0[18]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk0}] -max -add_delay [get_ports {phy_rx_data0[18]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk0}] -min -add_delay [get_ports {phy_rx_data0[19]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk0}] -max -add_delay [get_ports {phy_rx_data0[19]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk0}] -min -add_delay [get_ports {phy_rx_data0[1]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk0}] -max -add_delay [get_ports {phy_rx_data0[1]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk0}] -min -add_delay [get_ports {phy_rx_data0[20]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk0}] -max -add_delay [get_ports {phy_rx_data0[20]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk0}] -min -add_delay [get_ports {phy_rx_data0[21]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk0}] -max -add_delay [get_ports {phy_rx_data0[21]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk0}] -min -add_delay [get_ports {phy_rx_data0[22]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk0}] -max -add_delay [get_ports {phy_rx_data0[22]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk0}] -min -add_delay [get_ports {phy_rx_data0[23]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk0}] -max -add_delay [get_ports {phy_rx_data0[23]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk0}] -min -add_delay [get_ports {phy_rx_data0[24]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk0}] -max -add_delay [get_ports {phy_rx_data0[24]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk0}] -min -add_delay [get_ports {phy_rx_data0[25]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk0}] -max -add_delay [get_ports {phy_rx_data0[25]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk0}] -min -add_delay [get_ports {phy_rx_data0[26]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk0}] -max -add_delay [get_ports {phy_rx_data0[26]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk0}] -min -add_delay [get_ports {phy_rx_data0[27]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk0}] -max -add_delay [get_ports {phy_rx_data0[27]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk0}] -min -add_delay [get_ports {phy_rx_data0[28]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk0}] -max -add_delay [get_ports {phy_rx_data0[28]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk0}] -min -add_delay [get_ports {phy_rx_data0[29]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk0}] -max -add_delay [get_ports {phy_rx_data0[29]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk0}] -min -add_delay [get_ports {phy_rx_data0[2]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk0}] -max -add_delay [get_ports {phy_rx_data0[2]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk0}] -min -add_delay [get_ports {phy_rx_data0[30]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk0}] -max -add_delay [get_ports {phy_rx_data0[30]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk0}] -min -add_delay [get_ports {phy_rx_data0[31]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk0}] -max -add_delay [get_ports {phy_rx_data0[31]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk0}] -min -add_delay [get_ports {phy_rx_data0[3]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk0}] -max -add_delay [get_ports {phy_rx_data0[3]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk0}] -min -add_delay [get_ports {phy_rx_data0[4]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk0}] -max -add_delay [get_ports {phy_rx_data0[4]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk0}] -min -add_delay [get_ports {phy_rx_data0[5]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk0}] -max -add_delay [get_ports {phy_rx_data0[5]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk0}] -min -add_delay [get_ports {phy_rx_data0[6]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk0}] -max -add_delay [get_ports {phy_rx_data0[6]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk0}] -min -add_delay [get_ports {phy_rx_data0[7]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk0}] -max -add_delay [get_ports {phy_rx_data0[7]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk0}] -min -add_delay [get_ports {phy_rx_data0[8]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk0}] -max -add_delay [get_ports {phy_rx_data0[8]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk0}] -min -add_delay [get_ports {phy_rx_data0[9]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk0}] -max -add_delay [get_ports {phy_rx_data0[9]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk1}] -min -add_delay [get_ports {phy_rx_data1[0]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk1}] -max -add_delay [get_ports {phy_rx_data1[0]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk1}] -min -add_delay [get_ports {phy_rx_data1[10]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk1}] -max -add_delay [get_ports {phy_rx_data1[10]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk1}] -min -add_delay [get_ports {phy_rx_data1[11]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk1}] -max -add_delay [get_ports {phy_rx_data1[11]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk1}] -min -add_delay [get_ports {phy_rx_data1[12]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk1}] -max -add_delay [get_ports {phy_rx_data1[12]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk1}] -min -add_delay [get_ports {phy_rx_data1[13]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk1}] -max -add_delay [get_ports {phy_rx_data1[13]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk1}] -min -add_delay [get_ports {phy_rx_data1[14]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk1}] -max -add_delay [get_ports {phy_rx_data1[14]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk1}] -min -add_delay [get_ports {phy_rx_data1[15]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk1}] -max -add_delay [get_ports {phy_rx_data1[15]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk1}] -min -add_delay [get_ports {phy_rx_data1[16]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk1}] -max -add_delay [get_ports {phy_rx_data1[16]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk1}] -min -add_delay [get_ports {phy_rx_data1[17]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk1}] -max -add_delay [get_ports {phy_rx_data1[17]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk1}] -min -add_delay [get_ports {phy_rx_data1[18]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk1}] -max -add_delay [get_ports {phy_rx_data1[18]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk1}] -min -add_delay [get_ports {phy_rx_data1[19]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk1}] -max -add_delay [get_ports {phy_rx_data1[19]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk1}] -min -add_delay [get_ports {phy_rx_data1[1]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk1}] -max -add_delay [get_ports {phy_rx_data1[1]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk1}] -min -add_delay [get_ports {phy_rx_data1[20]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk1}] -max -add_delay [get_ports {phy_rx_data1[20]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk1}] -min -add_delay [get_ports {phy_rx_data1[21]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk1}] -max -add_delay [get_ports {phy_rx_data1[21]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk1}] -min -add_delay [get_ports {phy_rx_data1[22]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk1}] -max -add_delay [get_ports {phy_rx_data1[22]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk1}] -min -add_delay [get_ports {phy_rx_data1[23]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk1}] -max -add_delay [get_ports {phy_rx_data1[23]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk1}] -min -add_delay [get_ports {phy_rx_data1[24]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk1}] -max -add_delay [get_ports {phy_rx_data1[24]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk1}] -min -add_delay [get_ports {phy_rx_data1[25]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk1}] -max -add_delay [get_ports {phy_rx_data1[25]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk1}] -min -add_delay [get_ports {phy_rx_data1[26]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk1}] -max -add_delay [get_ports {phy_rx_data1[26]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk1}] -min -add_delay [get_ports {phy_rx_data1[27]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk1}] -max -add_delay [get_ports {phy_rx_data1[27]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk1}] -min -add_delay [get_ports {phy_rx_data1[28]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk1}] -max -add_delay [get_ports {phy_rx_data1[28]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk1}] -min -add_delay [get_ports {phy_rx_data1[29]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk1}] -max -add_delay [get_ports {phy_rx_data1[29]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk1}] -min -add_delay [get_ports {phy_rx_data1[2]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk1}] -max -add_delay [get_ports {phy_rx_data1[2]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk1}] -min -add_delay [get_ports {phy_rx_data1[30]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk1}] -max -add_delay [get_ports {phy_rx_data1[30]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk1}] -min -add_delay [get_ports {phy_rx_data1[31]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk1}] -max -add_delay [get_ports {phy_rx_data1[31]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk1}] -min -add_delay [get_ports {phy_rx_data1[3]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk1}] -max -add_delay [get_ports {phy_rx_data1[3]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk1}] -min -add_delay [get_ports {phy_rx_data1[4]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk1}] -max -add_delay [get_ports {phy_rx_data1[4]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk1}] -min -add_delay [get_ports {phy_rx_data1[5]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk1}] -max -add_delay [get_ports {phy_rx_data1[5]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk1}] -min -add_delay [get_ports {phy_rx_data1[6]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk1}] -max -add_delay [get_ports {phy_rx_data1[6]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk1}] -min -add_delay [get_ports {phy_rx_data1[7]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk1}] -max -add_delay [get_ports {phy_rx_data1[7]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk1}] -min -add_delay [get_ports {phy_rx_data1[8]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk1}] -max -add_delay [get_ports {phy_rx_data1[8]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk1}] -min -add_delay [get_ports {phy_rx_data1[9]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk1}] -max -add_delay [get_ports {phy_rx_data1[9]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk2}] -min -add_delay [get_ports {phy_rx_data2[0]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk2}] -max -add_delay [get_ports {phy_rx_data2[0]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk2}] -min -add_delay [get_ports {phy_rx_data2[10]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk2}] -max -add_delay [get_ports {phy_rx_data2[10]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk2}] -min -add_delay [get_ports {phy_rx_data2[11]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk2}] -max -add_delay [get_ports {phy_rx_data2[11]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk2}] -min -add_delay [get_ports {phy_rx_data2[12]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk2}] -max -add_delay [get_ports {phy_rx_data2[12]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk2}] -min -add_delay [get_ports {phy_rx_data2[13]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk2}] -max -add_delay [get_ports {phy_rx_data2[13]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk2}] -min -add_delay [get_ports {phy_rx_data2[14]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk2}] -max -add_delay [get_ports {phy_rx_data2[14]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk2}] -min -add_delay [get_ports {phy_rx_data2[15]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk2}] -max -add_delay [get_ports {phy_rx_data2[15]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk2}] -min -add_delay [get_ports {phy_rx_data2[16]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk2}] -max -add_delay [get_ports {phy_rx_data2[16]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk2}] -min -add_delay [get_ports {phy_rx_data2[17]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk2}] -max -add_delay [get_ports {phy_rx_data2[17]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk2}] -min -add_delay [get_ports {phy_rx_data2[18]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk2}] -max -add_delay [get_ports {phy_rx_data2[18]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk2}] -min -add_delay [get_ports {phy_rx_data2[19]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk2}] -max -add_delay [get_ports {phy_rx_data2[19]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk2}] -min -add_delay [get_ports {phy_rx_data2[1]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk2}] -max -add_delay [get_ports {phy_rx_data2[1]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk2}] -min -add_delay [get_ports {phy_rx_data2[20]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk2}] -max -add_delay [get_ports {phy_rx_data2[20]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk2}] -min -add_delay [get_ports {phy_rx_data2[21]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk2}] -max -add_delay [get_ports {phy_rx_data2[21]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk2}] -min -add_delay [get_ports {phy_rx_data2[22]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk2}] -max -add_delay [get_ports {phy_rx_data2[22]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk2}] -min -add_delay [get_ports {phy_rx_data2[23]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk2}] -max -add_delay [get_ports {phy_rx_data2[23]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk2}] -min -add_delay [get_ports {phy_rx_data2[24]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk2}] -max -add_delay [get_ports {phy_rx_data2[24]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk2}] -min -add_delay [get_ports {phy_rx_data2[25]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk2}] -max -add_delay [get_ports {phy_rx_data2[25]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk2}] -min -add_delay [get_ports {phy_rx_data2[26]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk2}] -max -add_delay [get_ports {phy_rx_data2[26]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk2}] -min -add_delay [get_ports {phy_rx_data2[27]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk2}] -max -add_delay [get_ports {phy_rx_data2[27]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk2}] -min -add_delay [get_ports {phy_rx_data2[28]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk2}] -max -add_delay [get_ports {phy_rx_data2[28]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk2}] -min -add_delay [get_ports {phy_rx_data2[29]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk2}] -max -add_delay [get_ports {phy_rx_data2[29]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk2}] -min -add_delay [get_ports {phy_rx_data2[2]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk2}] -max -add_delay [get_ports {phy_rx_data2[2]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk2}] -min -add_delay [get_ports {phy_rx_data2[30]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk2}] -max -add_delay [get_ports {phy_rx_data2[30]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk2}] -min -add_delay [get_ports {phy_rx_data2[31]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk2}] -max -add_delay [get_ports {phy_rx_data2[31]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk2}] -min -add_delay [get_ports {phy_rx_data2[3]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk2}] -max -add_delay [get_ports {phy_rx_data2[3]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk2}] -min -add_delay [get_ports {phy_rx_data2[4]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk2}] -max -add_delay [get_ports {phy_rx_data2[4]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk2}] -min -add_delay [get_ports {phy_rx_data2[5]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk2}] -max -add_delay [get_ports {phy_rx_data2[5]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk2}] -min -add_delay [get_ports {phy_rx_data2[6]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk2}] -max -add_delay [get_ports {phy_rx_data2[6]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk2}] -min -add_delay [get_ports {phy_rx_data2[7]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk2}] -max -add_delay [get_ports {phy_rx_data2[7]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk2}] -min -add_delay [get_ports {phy_rx_data2[8]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk2}] -max -add_delay [get_ports {phy_rx_data2[8]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk2}] -min -add_delay [get_ports {phy_rx_data2[9]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk2}] -max -add_delay [get_ports {phy_rx_data2[9]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk3}] -min -add_delay [get_ports {phy_rx_data3[0]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk3}] -max -add_delay [get_ports {phy_rx_data3[0]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk3}] -min -add_delay [get_ports {phy_rx_data3[10]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk3}] -max -add_delay [get_ports {phy_rx_data3[10]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk3}] -min -add_delay [get_ports {phy_rx_data3[11]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk3}] -max -add_delay [get_ports {phy_rx_data3[11]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk3}] -min -add_delay [get_ports {phy_rx_data3[12]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk3}] -max -add_delay [get_ports {phy_rx_data3[12]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk3}] -min -add_delay [get_ports {phy_rx_data3[13]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk3}] -max -add_delay [get_ports {phy_rx_data3[13]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk3}] -min -add_delay [get_ports {phy_rx_data3[14]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk3}] -max -add_delay [get_ports {phy_rx_data3[14]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk3}] -min -add_delay [get_ports {phy_rx_data3[15]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk3}] -max -add_delay [get_ports {phy_rx_data3[15]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk3}] -min -add_delay [get_ports {phy_rx_data3[16]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk3}] -max -add_delay [get_ports {phy_rx_data3[16]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk3}] -min -add_delay [get_ports {phy_rx_data3[17]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk3}] -max -add_delay [get_ports {phy_rx_data3[17]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk3}] -min -add_delay [get_ports {phy_rx_data3[18]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk3}] -max -add_delay [get_ports {phy_rx_data3[18]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk3}] -min -add_delay [get_ports {phy_rx_data3[19]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk3}] -max -add_delay [get_ports {phy_rx_data3[19]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk3}] -min -add_delay [get_ports {phy_rx_data3[1]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk3}] -max -add_delay [get_ports {phy_rx_data3[1]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk3}] -min -add_delay [get_ports {phy_rx_data3[20]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk3}] -max -add_delay [get_ports {phy_rx_data3[20]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk3}] -min -add_delay [get_ports {phy_rx_data3[21]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk3}] -max -add_delay [get_ports {phy_rx_data3[21]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk3}] -min -add_delay [get_ports {phy_rx_data3[22]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk3}] -max -add_delay [get_ports {phy_rx_data3[22]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk3}] -min -add_delay [get_ports {phy_rx_data3[23]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk3}] -max -add_delay [get_ports {phy_rx_data3[23]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk3}] -min -add_delay [get_ports {phy_rx_data3[24]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk3}] -max -add_delay [get_ports {phy_rx_data3[24]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk3}] -min -add_delay [get_ports {phy_rx_data3[25]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk3}] -max -add_delay [get_ports {phy_rx_data3[25]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk3}] -min -add_delay [get_ports {phy_rx_data3[26]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk3}] -max -add_delay [get_ports {phy_rx_data3[26]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk3}] -min -add_delay [get_ports {phy_rx_data3[27]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk3}] -max -add_delay [get_ports {phy_rx_data3[27]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk3}] -min -add_delay [get_ports {phy_rx_data3[28]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk3}] -max -add_delay [get_ports {phy_rx_data3[28]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk3}] -min -add_delay [get_ports {phy_rx_data3[29]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk3}] -max -add_delay [get_ports {phy_rx_data3[29]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk3}] -min -add_delay [get_ports {phy_rx_data3[2]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk3}] -max -add_delay [get_ports {phy_rx_data3[2]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk3}] -min -add_delay [get_ports {phy_rx_data3[30]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk3}] -max -add_delay [get_ports {phy_rx_data3[30]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk3}] -min -add_delay [get_ports {phy_rx_data3[31]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk3}] -max -add_delay [get_ports {phy_rx_data3[31]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk3}] -min -add_delay [get_ports {phy_rx_data3[3]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk3}] -max -add_delay [get_ports {phy_rx_data3[3]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk3}] -min -add_delay [get_ports {phy_rx_data3[4]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk3}] -max -add_delay [get_ports {phy_rx_data3[4]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk3}] -min -add_delay [get_ports {phy_rx_data3[5]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk3}] -max -add_delay [get_ports {phy_rx_data3[5]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk3}] -min -add_delay [get_ports {phy_rx_data3[6]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk3}] -max -add_delay [get_ports {phy_rx_data3[6]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk3}] -min -add_delay [get_ports {phy_rx_data3[7]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk3}] -max -add_delay [get_ports {phy_rx_data3[7]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk3}] -min -add_delay [get_ports {phy_rx_data3[8]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk3}] -max -add_delay [get_ports {phy_rx_data3[8]}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk3}] -min -add_delay [get_ports {phy_rx_data3[9]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk3}] -max -add_delay [get_ports {phy_rx_data3[9]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {phy_rx_signal0}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {phy_rx_signal0}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {phy_rx_signal1}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {phy_rx_signal1}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {phy_rx_signal2}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {phy_rx_signal2}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {phy_rx_signal3}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {phy_rx_signal3}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk0}] -min -add_delay [get_ports {phy_rx_valid0}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk0}] -max -add_delay [get_ports {phy_rx_valid0}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk1}] -min -add_delay [get_ports {phy_rx_valid1}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk1}] -max -add_delay [get_ports {phy_rx_valid1}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk2}] -min -add_delay [get_ports {phy_rx_valid2}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk2}] -max -add_delay [get_ports {phy_rx_valid2}]
set_input_delay 0.0000 -clock [get_clocks {scan_rx_clk3}] -min -add_delay [get_ports {phy_rx_valid3}]
set_input_delay 4000.0000 -clock [get_clocks {scan_rx_clk3}] -max -add_delay [get_ports {phy_rx_valid3}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_ready}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_ready}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[0]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[10]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[10]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[11]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[11]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[12]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[12]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[13]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[13]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[14]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[14]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[15]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[15]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[16]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[16]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[17]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[17]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[18]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[18]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[19]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[19]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[1]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[20]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[20]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[21]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[21]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[22]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[22]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[23]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[23]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[24]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[24]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[25]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[25]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[26]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[26]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[27]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[27]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[28]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[28]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[29]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[29]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[2]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[2]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[30]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[30]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[31]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[31]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[32]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[32]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[33]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[33]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[34]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[34]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[35]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[35]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[36]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[36]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[37]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[37]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[38]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[38]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[39]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[39]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[3]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[3]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[40]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[40]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[41]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[41]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[42]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[42]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[43]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[43]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[44]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[44]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[45]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[45]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[46]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[46]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[47]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[47]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[48]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[48]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[49]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[49]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[4]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[4]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[50]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[50]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[51]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[51]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[52]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[52]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[53]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[53]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[54]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[54]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[55]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[55]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[56]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[56]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[57]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[57]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[58]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[58]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[59]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[59]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[5]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[5]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[60]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[60]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[61]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[61]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[62]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[62]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[63]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[63]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[6]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[6]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[7]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[7]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[8]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[8]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[9]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_data[9]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_valid}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_valid}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_ready}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_ready}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[0]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[10]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[10]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[11]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[11]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[12]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[12]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[13]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[13]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[14]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[14]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[15]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[15]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[16]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[16]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[17]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[17]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[18]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[18]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[19]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[19]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[1]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[20]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[20]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[21]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[21]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[22]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[22]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[23]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[23]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[24]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[24]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[25]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[25]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[26]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[26]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[27]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[27]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[28]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[28]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[29]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[29]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[2]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[2]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[30]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[30]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[31]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[31]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[32]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[32]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[33]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[33]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[34]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[34]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[35]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[35]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[36]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[36]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[37]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[37]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[38]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[38]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[39]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[39]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[3]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[3]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[40]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[40]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[41]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[41]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[42]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[42]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[43]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[43]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[44]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[44]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[45]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[45]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[46]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[46]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[47]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[47]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[48]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[48]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[49]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[49]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[4]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[4]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[50]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[50]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[51]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[51]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[52]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[52]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[53]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[53]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[54]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[54]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[55]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[55]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[56]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[56]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[57]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[57]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[58]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[58]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[59]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[59]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[5]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[5]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[60]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[60]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[61]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[61]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[62]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[62]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[63]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[63]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[6]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[6]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[7]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[7]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[8]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[8]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[9]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_data[9]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_valid}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_valid}]
set_input_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_addr[0]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_addr[0]}]
set_input_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_addr[10]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_addr[10]}]
set_input_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_addr[11]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_addr[11]}]
set_input_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_addr[1]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_addr[1]}]
set_input_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_addr[2]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_addr[2]}]
set_input_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_addr[3]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_addr[3]}]
set_input_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_addr[4]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_addr[4]}]
set_input_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_addr[5]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_addr[5]}]
set_input_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_addr[6]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_addr[6]}]
set_input_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_addr[7]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_addr[7]}]
set_input_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_addr[8]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_addr[8]}]
set_input_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_addr[9]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_addr[9]}]
set_input_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_req}]
set_input_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_req}]
set_input_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[0]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[10]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[10]}]
set_input_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[11]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[11]}]
set_input_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[12]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[12]}]
set_input_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[13]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[13]}]
set_input_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[14]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[14]}]
set_input_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[15]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[15]}]
set_input_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[16]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[16]}]
set_input_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[17]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[17]}]
set_input_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[18]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[18]}]
set_input_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[19]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[19]}]
set_input_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[1]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[1]}]
set_input_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[20]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[20]}]
set_input_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[21]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[21]}]
set_input_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[22]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[22]}]
set_input_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[23]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[23]}]
set_input_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[24]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[24]}]
set_input_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[25]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[25]}]
set_input_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[26]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[26]}]
set_input_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[27]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[27]}]
set_input_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[28]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[28]}]
set_input_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[29]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[29]}]
set_input_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[2]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[2]}]
set_input_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[30]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[30]}]
set_input_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[31]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[31]}]
set_input_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[3]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[3]}]
set_input_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[4]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[4]}]
set_input_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[5]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[5]}]
set_input_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[6]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[6]}]
set_input_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[7]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[7]}]
set_input_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[8]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[8]}]
set_input_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[9]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[9]}]
set_input_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_write}]
set_input_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_write}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {rx_rst_n0}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {rx_rst_n0}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {rx_rst_n1}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {rx_rst_n1}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {rx_rst_n2}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {rx_rst_n2}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {rx_rst_n3}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {rx_rst_n3}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_en}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_en}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[10]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[10]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[11]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[11]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[12]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[12]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[13]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[13]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[14]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[14]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[15]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[15]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[16]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[16]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[17]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[17]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[18]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[18]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[19]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[19]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[20]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[20]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[21]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[21]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[22]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[22]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[23]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[23]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[24]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[24]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[25]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[25]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[26]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[26]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[27]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[27]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[28]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[28]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[29]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[29]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[30]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[30]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[31]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[31]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[32]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[32]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[33]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[33]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[34]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[34]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[35]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[35]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[36]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[36]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[37]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[37]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[38]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[38]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[39]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[39]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[40]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[40]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[41]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[41]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[42]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[42]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[43]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[43]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[44]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[44]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[45]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[45]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[46]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[46]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[47]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[47]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[48]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[48]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[49]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[49]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[50]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[50]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[51]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[51]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[52]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[52]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[53]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[53]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[54]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[54]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[55]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[55]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[56]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[56]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[57]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[57]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[58]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[58]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[59]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[59]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[60]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[60]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[61]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[61]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[62]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[62]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[63]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[63]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[64]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[64]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[65]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[65]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[66]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[66]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[67]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[67]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[68]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[68]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[69]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[69]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[70]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[70]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[71]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[71]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[8]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[8]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[9]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_in[9]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {test_mode}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {test_mode}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {tx_rst_n0}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {tx_rst_n0}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {tx_rst_n1}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {tx_rst_n1}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {tx_rst_n2}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {tx_rst_n2}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {tx_rst_n3}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {tx_rst_n3}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk0}] -min -add_delay [get_ports {phy_rate0}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk0}] -max -add_delay [get_ports {phy_rate0}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk1}] -min -add_delay [get_ports {phy_rate1}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk1}] -max -add_delay [get_ports {phy_rate1}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk2}] -min -add_delay [get_ports {phy_rate2}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk2}] -max -add_delay [get_ports {phy_rate2}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk3}] -min -add_delay [get_ports {phy_rate3}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk3}] -max -add_delay [get_ports {phy_rate3}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk0}] -min -add_delay [get_ports {phy_tx_data0[0]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk0}] -max -add_delay [get_ports {phy_tx_data0[0]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk0}] -min -add_delay [get_ports {phy_tx_data0[10]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk0}] -max -add_delay [get_ports {phy_tx_data0[10]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk0}] -min -add_delay [get_ports {phy_tx_data0[11]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk0}] -max -add_delay [get_ports {phy_tx_data0[11]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk0}] -min -add_delay [get_ports {phy_tx_data0[12]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk0}] -max -add_delay [get_ports {phy_tx_data0[12]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk0}] -min -add_delay [get_ports {phy_tx_data0[13]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk0}] -max -add_delay [get_ports {phy_tx_data0[13]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk0}] -min -add_delay [get_ports {phy_tx_data0[14]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk0}] -max -add_delay [get_ports {phy_tx_data0[14]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk0}] -min -add_delay [get_ports {phy_tx_data0[15]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk0}] -max -add_delay [get_ports {phy_tx_data0[15]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk0}] -min -add_delay [get_ports {phy_tx_data0[16]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk0}] -max -add_delay [get_ports {phy_tx_data0[16]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk0}] -min -add_delay [get_ports {phy_tx_data0[17]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk0}] -max -add_delay [get_ports {phy_tx_data0[17]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk0}] -min -add_delay [get_ports {phy_tx_data0[18]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk0}] -max -add_delay [get_ports {phy_tx_data0[18]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk0}] -min -add_delay [get_ports {phy_tx_data0[19]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk0}] -max -add_delay [get_ports {phy_tx_data0[19]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk0}] -min -add_delay [get_ports {phy_tx_data0[1]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk0}] -max -add_delay [get_ports {phy_tx_data0[1]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk0}] -min -add_delay [get_ports {phy_tx_data0[20]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk0}] -max -add_delay [get_ports {phy_tx_data0[20]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk0}] -min -add_delay [get_ports {phy_tx_data0[21]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk0}] -max -add_delay [get_ports {phy_tx_data0[21]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk0}] -min -add_delay [get_ports {phy_tx_data0[22]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk0}] -max -add_delay [get_ports {phy_tx_data0[22]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk0}] -min -add_delay [get_ports {phy_tx_data0[23]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk0}] -max -add_delay [get_ports {phy_tx_data0[23]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk0}] -min -add_delay [get_ports {phy_tx_data0[24]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk0}] -max -add_delay [get_ports {phy_tx_data0[24]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk0}] -min -add_delay [get_ports {phy_tx_data0[25]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk0}] -max -add_delay [get_ports {phy_tx_data0[25]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk0}] -min -add_delay [get_ports {phy_tx_data0[26]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk0}] -max -add_delay [get_ports {phy_tx_data0[26]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk0}] -min -add_delay [get_ports {phy_tx_data0[27]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk0}] -max -add_delay [get_ports {phy_tx_data0[27]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk0}] -min -add_delay [get_ports {phy_tx_data0[28]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk0}] -max -add_delay [get_ports {phy_tx_data0[28]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk0}] -min -add_delay [get_ports {phy_tx_data0[29]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk0}] -max -add_delay [get_ports {phy_tx_data0[29]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk0}] -min -add_delay [get_ports {phy_tx_data0[2]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk0}] -max -add_delay [get_ports {phy_tx_data0[2]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk0}] -min -add_delay [get_ports {phy_tx_data0[30]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk0}] -max -add_delay [get_ports {phy_tx_data0[30]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk0}] -min -add_delay [get_ports {phy_tx_data0[31]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk0}] -max -add_delay [get_ports {phy_tx_data0[31]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk0}] -min -add_delay [get_ports {phy_tx_data0[3]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk0}] -max -add_delay [get_ports {phy_tx_data0[3]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk0}] -min -add_delay [get_ports {phy_tx_data0[4]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk0}] -max -add_delay [get_ports {phy_tx_data0[4]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk0}] -min -add_delay [get_ports {phy_tx_data0[5]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk0}] -max -add_delay [get_ports {phy_tx_data0[5]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk0}] -min -add_delay [get_ports {phy_tx_data0[6]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk0}] -max -add_delay [get_ports {phy_tx_data0[6]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk0}] -min -add_delay [get_ports {phy_tx_data0[7]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk0}] -max -add_delay [get_ports {phy_tx_data0[7]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk0}] -min -add_delay [get_ports {phy_tx_data0[8]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk0}] -max -add_delay [get_ports {phy_tx_data0[8]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk0}] -min -add_delay [get_ports {phy_tx_data0[9]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk0}] -max -add_delay [get_ports {phy_tx_data0[9]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk1}] -min -add_delay [get_ports {phy_tx_data1[0]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk1}] -max -add_delay [get_ports {phy_tx_data1[0]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk1}] -min -add_delay [get_ports {phy_tx_data1[10]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk1}] -max -add_delay [get_ports {phy_tx_data1[10]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk1}] -min -add_delay [get_ports {phy_tx_data1[11]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk1}] -max -add_delay [get_ports {phy_tx_data1[11]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk1}] -min -add_delay [get_ports {phy_tx_data1[12]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk1}] -max -add_delay [get_ports {phy_tx_data1[12]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk1}] -min -add_delay [get_ports {phy_tx_data1[13]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk1}] -max -add_delay [get_ports {phy_tx_data1[13]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk1}] -min -add_delay [get_ports {phy_tx_data1[14]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk1}] -max -add_delay [get_ports {phy_tx_data1[14]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk1}] -min -add_delay [get_ports {phy_tx_data1[15]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk1}] -max -add_delay [get_ports {phy_tx_data1[15]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk1}] -min -add_delay [get_ports {phy_tx_data1[16]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk1}] -max -add_delay [get_ports {phy_tx_data1[16]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk1}] -min -add_delay [get_ports {phy_tx_data1[17]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk1}] -max -add_delay [get_ports {phy_tx_data1[17]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk1}] -min -add_delay [get_ports {phy_tx_data1[18]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk1}] -max -add_delay [get_ports {phy_tx_data1[18]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk1}] -min -add_delay [get_ports {phy_tx_data1[19]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk1}] -max -add_delay [get_ports {phy_tx_data1[19]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk1}] -min -add_delay [get_ports {phy_tx_data1[1]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk1}] -max -add_delay [get_ports {phy_tx_data1[1]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk1}] -min -add_delay [get_ports {phy_tx_data1[20]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk1}] -max -add_delay [get_ports {phy_tx_data1[20]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk1}] -min -add_delay [get_ports {phy_tx_data1[21]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk1}] -max -add_delay [get_ports {phy_tx_data1[21]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk1}] -min -add_delay [get_ports {phy_tx_data1[22]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk1}] -max -add_delay [get_ports {phy_tx_data1[22]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk1}] -min -add_delay [get_ports {phy_tx_data1[23]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk1}] -max -add_delay [get_ports {phy_tx_data1[23]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk1}] -min -add_delay [get_ports {phy_tx_data1[24]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk1}] -max -add_delay [get_ports {phy_tx_data1[24]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk1}] -min -add_delay [get_ports {phy_tx_data1[25]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk1}] -max -add_delay [get_ports {phy_tx_data1[25]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk1}] -min -add_delay [get_ports {phy_tx_data1[26]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk1}] -max -add_delay [get_ports {phy_tx_data1[26]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk1}] -min -add_delay [get_ports {phy_tx_data1[27]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk1}] -max -add_delay [get_ports {phy_tx_data1[27]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk1}] -min -add_delay [get_ports {phy_tx_data1[28]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk1}] -max -add_delay [get_ports {phy_tx_data1[28]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk1}] -min -add_delay [get_ports {phy_tx_data1[29]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk1}] -max -add_delay [get_ports {phy_tx_data1[29]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk1}] -min -add_delay [get_ports {phy_tx_data1[2]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk1}] -max -add_delay [get_ports {phy_tx_data1[2]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk1}] -min -add_delay [get_ports {phy_tx_data1[30]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk1}] -max -add_delay [get_ports {phy_tx_data1[30]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk1}] -min -add_delay [get_ports {phy_tx_data1[31]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk1}] -max -add_delay [get_ports {phy_tx_data1[31]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk1}] -min -add_delay [get_ports {phy_tx_data1[3]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk1}] -max -add_delay [get_ports {phy_tx_data1[3]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk1}] -min -add_delay [get_ports {phy_tx_data1[4]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk1}] -max -add_delay [get_ports {phy_tx_data1[4]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk1}] -min -add_delay [get_ports {phy_tx_data1[5]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk1}] -max -add_delay [get_ports {phy_tx_data1[5]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk1}] -min -add_delay [get_ports {phy_tx_data1[6]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk1}] -max -add_delay [get_ports {phy_tx_data1[6]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk1}] -min -add_delay [get_ports {phy_tx_data1[7]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk1}] -max -add_delay [get_ports {phy_tx_data1[7]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk1}] -min -add_delay [get_ports {phy_tx_data1[8]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk1}] -max -add_delay [get_ports {phy_tx_data1[8]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk1}] -min -add_delay [get_ports {phy_tx_data1[9]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk1}] -max -add_delay [get_ports {phy_tx_data1[9]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk2}] -min -add_delay [get_ports {phy_tx_data2[0]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk2}] -max -add_delay [get_ports {phy_tx_data2[0]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk2}] -min -add_delay [get_ports {phy_tx_data2[10]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk2}] -max -add_delay [get_ports {phy_tx_data2[10]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk2}] -min -add_delay [get_ports {phy_tx_data2[11]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk2}] -max -add_delay [get_ports {phy_tx_data2[11]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk2}] -min -add_delay [get_ports {phy_tx_data2[12]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk2}] -max -add_delay [get_ports {phy_tx_data2[12]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk2}] -min -add_delay [get_ports {phy_tx_data2[13]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk2}] -max -add_delay [get_ports {phy_tx_data2[13]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk2}] -min -add_delay [get_ports {phy_tx_data2[14]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk2}] -max -add_delay [get_ports {phy_tx_data2[14]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk2}] -min -add_delay [get_ports {phy_tx_data2[15]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk2}] -max -add_delay [get_ports {phy_tx_data2[15]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk2}] -min -add_delay [get_ports {phy_tx_data2[16]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk2}] -max -add_delay [get_ports {phy_tx_data2[16]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk2}] -min -add_delay [get_ports {phy_tx_data2[17]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk2}] -max -add_delay [get_ports {phy_tx_data2[17]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk2}] -min -add_delay [get_ports {phy_tx_data2[18]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk2}] -max -add_delay [get_ports {phy_tx_data2[18]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk2}] -min -add_delay [get_ports {phy_tx_data2[19]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk2}] -max -add_delay [get_ports {phy_tx_data2[19]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk2}] -min -add_delay [get_ports {phy_tx_data2[1]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk2}] -max -add_delay [get_ports {phy_tx_data2[1]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk2}] -min -add_delay [get_ports {phy_tx_data2[20]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk2}] -max -add_delay [get_ports {phy_tx_data2[20]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk2}] -min -add_delay [get_ports {phy_tx_data2[21]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk2}] -max -add_delay [get_ports {phy_tx_data2[21]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk2}] -min -add_delay [get_ports {phy_tx_data2[22]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk2}] -max -add_delay [get_ports {phy_tx_data2[22]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk2}] -min -add_delay [get_ports {phy_tx_data2[23]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk2}] -max -add_delay [get_ports {phy_tx_data2[23]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk2}] -min -add_delay [get_ports {phy_tx_data2[24]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk2}] -max -add_delay [get_ports {phy_tx_data2[24]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk2}] -min -add_delay [get_ports {phy_tx_data2[25]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk2}] -max -add_delay [get_ports {phy_tx_data2[25]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk2}] -min -add_delay [get_ports {phy_tx_data2[26]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk2}] -max -add_delay [get_ports {phy_tx_data2[26]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk2}] -min -add_delay [get_ports {phy_tx_data2[27]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk2}] -max -add_delay [get_ports {phy_tx_data2[27]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk2}] -min -add_delay [get_ports {phy_tx_data2[28]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk2}] -max -add_delay [get_ports {phy_tx_data2[28]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk2}] -min -add_delay [get_ports {phy_tx_data2[29]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk2}] -max -add_delay [get_ports {phy_tx_data2[29]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk2}] -min -add_delay [get_ports {phy_tx_data2[2]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk2}] -max -add_delay [get_ports {phy_tx_data2[2]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk2}] -min -add_delay [get_ports {phy_tx_data2[30]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk2}] -max -add_delay [get_ports {phy_tx_data2[30]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk2}] -min -add_delay [get_ports {phy_tx_data2[31]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk2}] -max -add_delay [get_ports {phy_tx_data2[31]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk2}] -min -add_delay [get_ports {phy_tx_data2[3]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk2}] -max -add_delay [get_ports {phy_tx_data2[3]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk2}] -min -add_delay [get_ports {phy_tx_data2[4]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk2}] -max -add_delay [get_ports {phy_tx_data2[4]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk2}] -min -add_delay [get_ports {phy_tx_data2[5]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk2}] -max -add_delay [get_ports {phy_tx_data2[5]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk2}] -min -add_delay [get_ports {phy_tx_data2[6]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk2}] -max -add_delay [get_ports {phy_tx_data2[6]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk2}] -min -add_delay [get_ports {phy_tx_data2[7]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk2}] -max -add_delay [get_ports {phy_tx_data2[7]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk2}] -min -add_delay [get_ports {phy_tx_data2[8]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk2}] -max -add_delay [get_ports {phy_tx_data2[8]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk2}] -min -add_delay [get_ports {phy_tx_data2[9]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk2}] -max -add_delay [get_ports {phy_tx_data2[9]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk3}] -min -add_delay [get_ports {phy_tx_data3[0]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk3}] -max -add_delay [get_ports {phy_tx_data3[0]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk3}] -min -add_delay [get_ports {phy_tx_data3[10]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk3}] -max -add_delay [get_ports {phy_tx_data3[10]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk3}] -min -add_delay [get_ports {phy_tx_data3[11]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk3}] -max -add_delay [get_ports {phy_tx_data3[11]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk3}] -min -add_delay [get_ports {phy_tx_data3[12]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk3}] -max -add_delay [get_ports {phy_tx_data3[12]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk3}] -min -add_delay [get_ports {phy_tx_data3[13]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk3}] -max -add_delay [get_ports {phy_tx_data3[13]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk3}] -min -add_delay [get_ports {phy_tx_data3[14]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk3}] -max -add_delay [get_ports {phy_tx_data3[14]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk3}] -min -add_delay [get_ports {phy_tx_data3[15]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk3}] -max -add_delay [get_ports {phy_tx_data3[15]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk3}] -min -add_delay [get_ports {phy_tx_data3[16]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk3}] -max -add_delay [get_ports {phy_tx_data3[16]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk3}] -min -add_delay [get_ports {phy_tx_data3[17]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk3}] -max -add_delay [get_ports {phy_tx_data3[17]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk3}] -min -add_delay [get_ports {phy_tx_data3[18]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk3}] -max -add_delay [get_ports {phy_tx_data3[18]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk3}] -min -add_delay [get_ports {phy_tx_data3[19]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk3}] -max -add_delay [get_ports {phy_tx_data3[19]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk3}] -min -add_delay [get_ports {phy_tx_data3[1]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk3}] -max -add_delay [get_ports {phy_tx_data3[1]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk3}] -min -add_delay [get_ports {phy_tx_data3[20]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk3}] -max -add_delay [get_ports {phy_tx_data3[20]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk3}] -min -add_delay [get_ports {phy_tx_data3[21]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk3}] -max -add_delay [get_ports {phy_tx_data3[21]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk3}] -min -add_delay [get_ports {phy_tx_data3[22]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk3}] -max -add_delay [get_ports {phy_tx_data3[22]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk3}] -min -add_delay [get_ports {phy_tx_data3[23]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk3}] -max -add_delay [get_ports {phy_tx_data3[23]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk3}] -min -add_delay [get_ports {phy_tx_data3[24]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk3}] -max -add_delay [get_ports {phy_tx_data3[24]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk3}] -min -add_delay [get_ports {phy_tx_data3[25]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk3}] -max -add_delay [get_ports {phy_tx_data3[25]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk3}] -min -add_delay [get_ports {phy_tx_data3[26]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk3}] -max -add_delay [get_ports {phy_tx_data3[26]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk3}] -min -add_delay [get_ports {phy_tx_data3[27]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk3}] -max -add_delay [get_ports {phy_tx_data3[27]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk3}] -min -add_delay [get_ports {phy_tx_data3[28]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk3}] -max -add_delay [get_ports {phy_tx_data3[28]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk3}] -min -add_delay [get_ports {phy_tx_data3[29]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk3}] -max -add_delay [get_ports {phy_tx_data3[29]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk3}] -min -add_delay [get_ports {phy_tx_data3[2]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk3}] -max -add_delay [get_ports {phy_tx_data3[2]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk3}] -min -add_delay [get_ports {phy_tx_data3[30]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk3}] -max -add_delay [get_ports {phy_tx_data3[30]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk3}] -min -add_delay [get_ports {phy_tx_data3[31]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk3}] -max -add_delay [get_ports {phy_tx_data3[31]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk3}] -min -add_delay [get_ports {phy_tx_data3[3]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk3}] -max -add_delay [get_ports {phy_tx_data3[3]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk3}] -min -add_delay [get_ports {phy_tx_data3[4]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk3}] -max -add_delay [get_ports {phy_tx_data3[4]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk3}] -min -add_delay [get_ports {phy_tx_data3[5]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk3}] -max -add_delay [get_ports {phy_tx_data3[5]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk3}] -min -add_delay [get_ports {phy_tx_data3[6]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk3}] -max -add_delay [get_ports {phy_tx_data3[6]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk3}] -min -add_delay [get_ports {phy_tx_data3[7]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk3}] -max -add_delay [get_ports {phy_tx_data3[7]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk3}] -min -add_delay [get_ports {phy_tx_data3[8]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk3}] -max -add_delay [get_ports {phy_tx_data3[8]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk3}] -min -add_delay [get_ports {phy_tx_data3[9]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk3}] -max -add_delay [get_ports {phy_tx_data3[9]}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk0}] -min -add_delay [get_ports {phy_tx_idle0}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk0}] -max -add_delay [get_ports {phy_tx_idle0}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk1}] -min -add_delay [get_ports {phy_tx_idle1}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk1}] -max -add_delay [get_ports {phy_tx_idle1}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk2}] -min -add_delay [get_ports {phy_tx_idle2}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk2}] -max -add_delay [get_ports {phy_tx_idle2}]
set_output_delay 0.0000 -clock [get_clocks {scan_tx_clk3}] -min -add_delay [get_ports {phy_tx_idle3}]
set_output_delay 4000.0000 -clock [get_clocks {scan_tx_clk3}] -max -add_delay [get_ports {phy_tx_idle3}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_link_up}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_link_up}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[0]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[10]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[11]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[12]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[13]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[14]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[15]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[16]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[16]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[17]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[17]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[18]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[18]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[19]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[19]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[1]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[20]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[20]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[21]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[21]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[22]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[22]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[23]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[23]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[24]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[24]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[25]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[25]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[26]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[26]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[27]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[27]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[28]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[28]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[29]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[29]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[2]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[30]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[30]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[31]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[31]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[32]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[32]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[33]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[33]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[34]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[34]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[35]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[35]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[36]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[36]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[37]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[37]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[38]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[38]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[39]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[39]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[3]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[40]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[40]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[41]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[41]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[42]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[42]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[43]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[43]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[44]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[44]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[45]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[45]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[46]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[46]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[47]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[47]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[48]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[48]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[49]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[49]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[4]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[50]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[50]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[51]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[51]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[52]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[52]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[53]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[53]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[54]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[54]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[55]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[55]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[56]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[56]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[57]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[57]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[58]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[58]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[59]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[59]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[5]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[60]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[60]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[61]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[61]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[62]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[62]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[63]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[63]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[6]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[7]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[8]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[9]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_valid}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_rx_valid}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_ready}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port0_tx_ready}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_link_up}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_link_up}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[0]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[10]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[11]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[12]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[13]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[14]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[15]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[16]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[16]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[17]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[17]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[18]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[18]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[19]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[19]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[1]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[20]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[20]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[21]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[21]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[22]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[22]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[23]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[23]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[24]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[24]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[25]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[25]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[26]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[26]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[27]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[27]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[28]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[28]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[29]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[29]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[2]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[30]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[30]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[31]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[31]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[32]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[32]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[33]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[33]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[34]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[34]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[35]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[35]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[36]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[36]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[37]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[37]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[38]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[38]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[39]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[39]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[3]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[40]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[40]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[41]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[41]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[42]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[42]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[43]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[43]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[44]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[44]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[45]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[45]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[46]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[46]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[47]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[47]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[48]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[48]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[49]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[49]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[4]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[50]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[50]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[51]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[51]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[52]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[52]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[53]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[53]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[54]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[54]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[55]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[55]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[56]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[56]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[57]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[57]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[58]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[58]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[59]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[59]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[5]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[60]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[60]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[61]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[61]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[62]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[62]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[63]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[63]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[6]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[7]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[8]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[9]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_valid}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_rx_valid}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_ready}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {port1_tx_ready}]
set_output_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_ack}]
set_output_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_ack}]
set_output_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_error}]
set_output_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_error}]
set_output_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[0]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[10]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[10]}]
set_output_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[11]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[11]}]
set_output_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[12]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[12]}]
set_output_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[13]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[13]}]
set_output_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[14]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[14]}]
set_output_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[15]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[15]}]
set_output_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[16]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[16]}]
set_output_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[17]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[17]}]
set_output_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[18]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[18]}]
set_output_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[19]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[19]}]
set_output_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[1]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[1]}]
set_output_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[20]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[20]}]
set_output_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[21]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[21]}]
set_output_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[22]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[22]}]
set_output_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[23]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[23]}]
set_output_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[24]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[24]}]
set_output_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[25]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[25]}]
set_output_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[26]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[26]}]
set_output_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[27]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[27]}]
set_output_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[28]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[28]}]
set_output_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[29]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[29]}]
set_output_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[2]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[2]}]
set_output_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[30]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[30]}]
set_output_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[31]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[31]}]
set_output_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[3]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[3]}]
set_output_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[4]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[4]}]
set_output_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[5]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[5]}]
set_output_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[6]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[6]}]
set_output_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[7]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[7]}]
set_output_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[8]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[8]}]
set_output_delay 0.0000 -clock [get_clocks {scan_cfg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[9]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_cfg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.request_address[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[9]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[10]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[10]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[11]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[11]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[12]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[12]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[13]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[13]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[14]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[14]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[15]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[15]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[16]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[16]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[17]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[17]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[18]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[18]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[19]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[19]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[20]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[20]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[21]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[21]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[22]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[22]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[23]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[23]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[24]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[24]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[25]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[25]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[26]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[26]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[27]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[27]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[28]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[28]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[29]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[29]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[30]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[30]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[31]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[31]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[32]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[32]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[33]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[33]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[34]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[34]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[35]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[35]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[36]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[36]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[37]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[37]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[38]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[38]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[39]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[39]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[40]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[40]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[41]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[41]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[42]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[42]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[43]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[43]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[44]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[44]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[45]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[45]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[46]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[46]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[47]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[47]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[48]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[48]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[49]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[49]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[50]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[50]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[51]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[51]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[52]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[52]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[53]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[53]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[54]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[54]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[55]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[55]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[56]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[56]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[57]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[57]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[58]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[58]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[59]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[59]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[60]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[60]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[61]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[61]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[62]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[62]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[63]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[63]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[64]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[64]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[65]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[65]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[66]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[66]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[67]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[67]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[68]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[68]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[69]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[69]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[70]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[70]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[71]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[71]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[8]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[8]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[9]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_/CLK}] [get_ports {scan_out[9]}]
set_false_path -hold\
    -from [list [get_cells {u_reg_file.response_error$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[0]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[10]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[11]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[12]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[13]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[14]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[15]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[16]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[17]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[18]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[19]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[1]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[20]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[21]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[22]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[23]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[24]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[25]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[26]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[27]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[28]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[29]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[2]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[30]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[31]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[3]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[4]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[5]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[6]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[7]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[8]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[9]$_DFFE_PP_}]]\
    -to [list [get_cells {u_cfg_reset.meta_n$_DFF_P_}]\
           [get_cells {u_cfg_reset.sync_n$_DFF_P_}]\
           [get_cells {u_core_reset_cfg.meta_n$_DFF_P_}]\
           [get_cells {u_core_reset_cfg.sync_n$_DFF_P_}]\
           [get_cells {u_reg_port.reg_ack$_DFFE_PP_}]\
           [get_cells {u_reg_port.reg_error$_DFFE_PP_}]\
           [get_cells {u_reg_port.reg_rdata[0]$_DFFE_PP_}]\
           [get_cells {u_reg_port.reg_rdata[10]$_DFFE_PP_}]\
           [get_cells {u_reg_port.reg_rdata[11]$_DFFE_PP_}]\
           [get_cells {u_reg_port.reg_rdata[12]$_DFFE_PP_}]\
           [get_cells {u_reg_port.reg_rdata[13]$_DFFE_PP_}]\
           [get_cells {u_reg_port.reg_rdata[14]$_DFFE_PP_}]\
           [get_cells {u_reg_port.reg_rdata[15]$_DFFE_PP_}]\
           [get_cells {u_reg_port.reg_rdata[16]$_DFFE_PP_}]\
           [get_cells {u_reg_port.reg_rdata[17]$_DFFE_PP_}]\
           [get_cells {u_reg_port.reg_rdata[18]$_DFFE_PP_}]\
           [get_cells {u_reg_port.reg_rdata[19]$_DFFE_PP_}]\
           [get_cells {u_reg_port.reg_rdata[1]$_DFFE_PP_}]\
           [get_cells {u_reg_port.reg_rdata[20]$_DFFE_PP_}]\
           [get_cells {u_reg_port.reg_rdata[21]$_DFFE_PP_}]\
           [get_cells {u_reg_port.reg_rdata[22]$_DFFE_PP_}]\
           [get_cells {u_reg_port.reg_rdata[23]$_DFFE_PP_}]\
           [get_cells {u_reg_port.reg_rdata[24]$_DFFE_PP_}]\
           [get_cells {u_reg_port.reg_rdata[25]$_DFFE_PP_}]\
           [get_cells {u_reg_port.reg_rdata[26]$_DFFE_PP_}]\
           [get_cells {u_reg_port.reg_rdata[27]$_DFFE_PP_}]\
           [get_cells {u_reg_port.reg_rdata[28]$_DFFE_PP_}]\
           [get_cells {u_reg_port.reg_rdata[29]$_DFFE_PP_}]\
           [get_cells {u_reg_port.reg_rdata[2]$_DFFE_PP_}]\
           [get_cells {u_reg_port.reg_rdata[30]$_DFFE_PP_}]\
           [get_cells {u_reg_port.reg_rdata[31]$_DFFE_PP_}]\
           [get_cells {u_reg_port.reg_rdata[3]$_DFFE_PP_}]\
           [get_cells {u_reg_port.reg_rdata[4]$_DFFE_PP_}]\
           [get_cells {u_reg_port.reg_rdata[5]$_DFFE_PP_}]\
           [get_cells {u_reg_port.reg_rdata[6]$_DFFE_PP_}]\
           [get_cells {u_reg_port.reg_rdata[7]$_DFFE_PP_}]\
           [get_cells {u_reg_port.reg_rdata[8]$_DFFE_PP_}]\
           [get_cells {u_reg_port.reg_rdata[9]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_address[0]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_address[1]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_address[2]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_address[3]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_address[4]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_address[5]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_address[6]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_address[7]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_address[8]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_address[9]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_pin$_DFF_P_}]\
           [get_cells {u_reg_port.request_wdata[0]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_wdata[10]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_wdata[11]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_wdata[12]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_wdata[13]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_wdata[14]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_wdata[15]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_wdata[16]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_wdata[17]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_wdata[18]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_wdata[19]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_wdata[1]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_wdata[2]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_wdata[3]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_wdata[4]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_wdata[5]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_wdata[6]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_wdata[7]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_wdata[8]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_wdata[9]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_write$_DFFE_PP_}]\
           [get_cells {u_reg_port.state[0]$_DFFE_PP_}]\
           [get_cells {u_reg_port.state[1]$_DFFE_PP_}]\
           [get_cells {u_reg_port.u_acknowledge_sync.level_out$_DFF_P_}]\
           [get_cells {u_reg_port.u_acknowledge_sync.meta$_DFF_P_}]]
set_false_path -hold\
    -from [list [get_cells {u_reg_port.request_address[0]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_address[1]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_address[2]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_address[3]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_address[4]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_address[5]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_address[6]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_address[7]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_address[8]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_address[9]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_wdata[0]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_wdata[10]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_wdata[11]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_wdata[12]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_wdata[13]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_wdata[14]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_wdata[15]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_wdata[16]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_wdata[17]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_wdata[18]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_wdata[19]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_wdata[1]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_wdata[2]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_wdata[3]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_wdata[4]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_wdata[5]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_wdata[6]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_wdata[7]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_wdata[8]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_wdata[9]$_DFFE_PP_}]\
           [get_cells {u_reg_port.request_write$_DFFE_PP_}]]\
    -to [list [get_cells {ctl_data_go[0]$_DFF_P_}]\
           [get_cells {ctl_data_go[1]$_DFF_P_}]\
           [get_cells {ctl_data_go[2]$_DFF_P_}]\
           [get_cells {ctl_data_go[3]$_DFF_P_}]\
           [get_cells {ctl_enable[0]$_DFF_P_}]\
           [get_cells {ctl_enable[1]$_DFF_P_}]\
           [get_cells {ctl_enable[2]$_DFF_P_}]\
           [get_cells {ctl_enable[3]$_DFF_P_}]\
           [get_cells {ctl_rate$_DFF_P_}]\
           [get_cells {ctl_retrain[0]$_DFF_P_}]\
           [get_cells {ctl_retrain[1]$_DFF_P_}]\
           [get_cells {ctl_retrain[2]$_DFF_P_}]\
           [get_cells {ctl_retrain[3]$_DFF_P_}]\
           [get_cells {ctl_short_timers$_DFF_P_}]\
           [get_cells {ctl_start_count[0][0]$_DFF_P_}]\
           [get_cells {ctl_start_count[0][1]$_DFF_P_}]\
           [get_cells {ctl_start_count[0][2]$_DFF_P_}]\
           [get_cells {ctl_start_count[0][3]$_DFF_P_}]\
           [get_cells {ctl_start_count[0][4]$_DFF_P_}]\
           [get_cells {ctl_start_count[1][0]$_DFF_P_}]\
           [get_cells {ctl_start_count[1][1]$_DFF_P_}]\
           [get_cells {ctl_start_count[1][2]$_DFF_P_}]\
           [get_cells {ctl_start_count[1][3]$_DFF_P_}]\
           [get_cells {ctl_start_count[1][4]$_DFF_P_}]\
           [get_cells {ctl_start_count[2][0]$_DFF_P_}]\
           [get_cells {ctl_start_count[2][1]$_DFF_P_}]\
           [get_cells {ctl_start_count[2][2]$_DFF_P_}]\
           [get_cells {ctl_start_count[2][3]$_DFF_P_}]\
           [get_cells {ctl_start_count[2][4]$_DFF_P_}]\
           [get_cells {ctl_start_count[3][0]$_DFF_P_}]\
           [get_cells {ctl_start_count[3][1]$_DFF_P_}]\
           [get_cells {ctl_start_count[3][2]$_DFF_P_}]\
           [get_cells {ctl_start_count[3][3]$_DFF_P_}]\
           [get_cells {ctl_start_count[3][4]$_DFF_P_}]\
           [get_cells {ctl_start_go[0]$_DFF_P_}]\
           [get_cells {ctl_start_go[1]$_DFF_P_}]\
           [get_cells {ctl_start_go[2]$_DFF_P_}]\
           [get_cells {ctl_start_go[3]$_DFF_P_}]\
           [get_cells {data_go[0]$_DFF_P_}]\
           [get_cells {data_go[1]$_DFF_P_}]\
           [get_cells {data_go[2]$_DFF_P_}]\
           [get_cells {data_go[3]$_DFF_P_}]\
           [get_cells {g_lane_reset[0].u_rx_reset_core.meta_n$_DFF_P_}]\
           [get_cells {g_lane_reset[0].u_rx_reset_core.sync_n$_DFF_P_}]\
           [get_cells {g_lane_reset[0].u_tx_reset_core.meta_n$_DFF_P_}]\
           [get_cells {g_lane_reset[0].u_tx_reset_core.sync_n$_DFF_P_}]\
           [get_cells {g_lane_reset[1].u_rx_reset_core.meta_n$_DFF_P_}]\
           [get_cells {g_lane_reset[1].u_rx_reset_core.sync_n$_DFF_P_}]\
           [get_cells {g_lane_reset[1].u_tx_reset_core.meta_n$_DFF_P_}]\
           [get_cells {g_lane_reset[1].u_tx_reset_core.sync_n$_DFF_P_}]\
           [get_cells {g_lane_reset[2].u_rx_reset_core.meta_n$_DFF_P_}]\
           [get_cells {g_lane_reset[2].u_rx_reset_core.sync_n$_DFF_P_}]\
           [get_cells {g_lane_reset[2].u_tx_reset_core.meta_n$_DFF_P_}]\
           [get_cells {g_lane_reset[2].u_tx_reset_core.sync_n$_DFF_P_}]\
           [get_cells {g_lane_reset[3].u_rx_reset_core.meta_n$_DFF_P_}]\
           [get_cells {g_lane_reset[3].u_rx_reset_core.sync_n$_DFF_P_}]\
           [get_cells {g_lane_reset[3].u_tx_reset_core.meta_n$_DFF_P_}]\
           [get_cells {g_lane_reset[3].u_tx_reset_core.sync_n$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.block_address[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.block_address[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.block_address[2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.block_address[3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.block_address[4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.block_address[5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.block_open$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.current[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.current[10]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.current[11]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.current[12]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.current[13]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.current[14]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.current[15]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.current[16]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.current[17]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.current[18]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.current[19]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.current[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.current[20]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.current[21]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.current[22]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.current[23]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.current[24]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.current[25]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.current[26]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.current[27]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.current[28]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.current[29]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.current[2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.current[30]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.current[31]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.current[3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.current[4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.current[5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.current[6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.current[7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.current[8]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.current[9]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[0]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[10]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[11]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[12]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[13]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[14]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[15]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[16]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[17]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[18]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[19]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[1]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[20]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[21]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[22]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[23]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[24]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[25]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[26]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[27]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[28]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[29]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[2]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[30]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[31]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[32]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[33]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[34]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[35]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[36]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[37]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[38]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[39]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[3]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[40]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[41]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[42]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[43]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[44]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[45]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[46]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[47]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[48]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[49]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[4]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[50]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[51]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[52]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[53]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[54]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[55]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[56]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[57]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[58]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[59]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[5]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[60]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[61]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[62]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[63]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[6]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[7]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[8]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.data_mask[9]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.decode_corrected[0]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.decode_corrected[1]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_address[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_address[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_address[2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_address[3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_address[4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_address[5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_location[0][0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_location[0][1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_location[0][2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_location[0][3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_location[0][4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_location[0][5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_location[0][6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_location[0][7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_location[1][0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_location[1][1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_location[1][2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_location[1][3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_location[1][4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_location[1][5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_location[1][6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_location[1][7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_log_s1[0][0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_log_s1[0][1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_log_s1[0][2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_log_s1[0][3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_log_s1[0][4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_log_s1[0][5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_log_s1[0][6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_log_s1[0][7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_log_s1[1][0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_log_s1[1][1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_log_s1[1][2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_log_s1[1][3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_log_s1[1][4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_log_s1[1][5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_log_s1[1][6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_log_s1[1][7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_valid$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_value[0][0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_value[0][1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_value[0][2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_value[0][3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_value[0][4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_value[0][5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_value[0][6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_value[0][7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_value[1][0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_value[1][1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_value[1][2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_value[1][3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_value[1][4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_value[1][5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_value[1][6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_value[1][7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_zero_s0[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_zero_s0[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_zero_s1[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.lookup_zero_s1[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.partial_s0[0][0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.partial_s0[0][1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.partial_s0[0][2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.partial_s0[0][3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.partial_s0[0][4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.partial_s0[0][5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.partial_s0[0][6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.partial_s0[0][7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.partial_s0[1][0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.partial_s0[1][1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.partial_s0[1][2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.partial_s0[1][3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.partial_s0[1][4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.partial_s0[1][5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.partial_s0[1][6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.partial_s0[1][7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.partial_s1[0][0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.partial_s1[0][1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.partial_s1[0][2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.partial_s1[0][3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.partial_s1[0][4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.partial_s1[0][5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.partial_s1[0][6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.partial_s1[0][7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.partial_s1[1][0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.partial_s1[1][1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.partial_s1[1][2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.partial_s1[1][3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.partial_s1[1][4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.partial_s1[1][5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.partial_s1[1][6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.partial_s1[1][7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][10]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][11]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][12]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][13]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][14]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][15]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][16]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][17]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][18]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][19]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][20]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][21]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][22]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][23]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][24]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][25]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][26]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][27]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][28]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][29]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][30]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][31]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][32]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][33]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][34]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][35]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][36]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][37]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][38]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][39]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][40]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][41]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][42]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][43]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][44]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][45]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][46]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][47]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][48]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][49]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][50]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][51]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][52]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][53]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][54]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][55]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][56]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][57]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][58]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][59]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][60]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][61]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][62]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][8]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[0][9]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][10]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][11]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][12]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][13]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][14]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][15]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][16]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][17]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][18]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][19]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][20]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][21]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][22]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][23]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][24]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][25]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][26]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][27]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][28]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][29]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][30]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][31]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][32]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][33]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][34]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][35]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][36]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][37]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][38]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][39]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][40]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][41]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][42]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][43]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][44]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][45]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][46]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][47]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][48]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][49]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][50]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][51]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][52]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][53]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][54]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][55]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][56]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][57]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][58]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][59]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][60]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][61]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][62]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][8]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[1][9]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][10]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][11]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][12]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][13]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][14]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][15]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][16]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][17]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][18]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][19]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][20]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][21]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][22]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][23]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][24]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][25]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][26]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][27]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][28]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][29]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][30]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][31]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][32]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][33]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][34]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][35]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][36]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][37]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][38]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][39]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][40]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][41]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][42]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][43]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][44]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][45]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][46]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][47]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][48]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][49]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][50]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][51]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][52]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][53]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][54]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][55]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][56]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][57]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][58]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][59]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][60]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][61]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][62]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][8]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue[2][9]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue_count[0]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.queue_count[1]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.read_slot[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.read_slot[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_address[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_address[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_address[2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_address[3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_address[4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_address[5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_s0[0][0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_s0[0][1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_s0[0][2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_s0[0][3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_s0[0][4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_s0[0][5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_s0[0][6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_s0[0][7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_s0[1][0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_s0[1][1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_s0[1][2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_s0[1][3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_s0[1][4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_s0[1][5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_s0[1][6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_s0[1][7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_s1[0][0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_s1[0][1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_s1[0][2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_s1[0][3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_s1[0][4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_s1[0][5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_s1[0][6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_s1[0][7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_s1[1][0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_s1[1][1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_s1[1][2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_s1[1][3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_s1[1][4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_s1[1][5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_s1[1][6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_s1[1][7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[10]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[11]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[12]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[13]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[14]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[15]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[16]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[17]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[18]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[19]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[20]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[21]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[22]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[23]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[24]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[25]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[26]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[27]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[28]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[29]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[30]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[31]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[32]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[33]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[34]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[35]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[36]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[37]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[38]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[39]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[40]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[41]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[42]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[43]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[44]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[45]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[46]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[47]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[8]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_tags[9]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.syndrome_valid$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_history[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_history[10]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_history[11]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_history[12]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_history[13]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_history[14]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_history[15]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_history[16]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_history[17]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_history[18]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_history[19]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_history[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_history[20]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_history[21]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_history[22]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_history[23]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_history[24]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_history[25]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_history[26]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_history[27]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_history[28]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_history[29]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_history[2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_history[30]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_history[31]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_history[32]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_history[33]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_history[34]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_history[35]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_history[36]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_history[37]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_history[38]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_history[39]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_history[3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_history[40]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_history[41]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_history[42]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_history[43]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_history[44]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_history[45]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_history[4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_history[5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_history[6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_history[7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_history[8]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_history[9]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_mask[0]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.tag_mask[1]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.write_slot[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_decoder.write_slot[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.block_fill[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.block_fill[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.block_fill[2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.block_fill[3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.block_fill[4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.blocks_since_marker[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.blocks_since_marker[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.blocks_since_marker[2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.blocks_since_marker[3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.blocks_since_marker[4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[0].group_tags[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[0].group_tags[10]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[0].group_tags[11]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[0].group_tags[12]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[0].group_tags[13]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[0].group_tags[14]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[0].group_tags[15]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[0].group_tags[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[0].group_tags[2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[0].group_tags[3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[0].group_tags[4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[0].group_tags[5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[0].group_tags[6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[0].group_tags[7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[0].group_tags[8]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[0].group_tags[9]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[1].group_tags[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[1].group_tags[10]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[1].group_tags[11]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[1].group_tags[12]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[1].group_tags[13]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[1].group_tags[14]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[1].group_tags[15]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[1].group_tags[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[1].group_tags[2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[1].group_tags[3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[1].group_tags[4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[1].group_tags[5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[1].group_tags[6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[1].group_tags[7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[1].group_tags[8]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[1].group_tags[9]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[2].group_tags[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[2].group_tags[10]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[2].group_tags[11]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[2].group_tags[12]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[2].group_tags[13]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[2].group_tags[14]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[2].group_tags[15]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[2].group_tags[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[2].group_tags[2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[2].group_tags[3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[2].group_tags[4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[2].group_tags[5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[2].group_tags[6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[2].group_tags[7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[2].group_tags[8]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[2].group_tags[9]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[3].group_tags[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[3].group_tags[10]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[3].group_tags[11]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[3].group_tags[12]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[3].group_tags[13]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[3].group_tags[14]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[3].group_tags[15]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[3].group_tags[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[3].group_tags[2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[3].group_tags[3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[3].group_tags[4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[3].group_tags[5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[3].group_tags[6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[3].group_tags[7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[3].group_tags[8]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[3].group_tags[9]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[4].group_tags[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[4].group_tags[10]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[4].group_tags[11]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[4].group_tags[12]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[4].group_tags[13]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[4].group_tags[14]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[4].group_tags[15]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[4].group_tags[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[4].group_tags[2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[4].group_tags[3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[4].group_tags[4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[4].group_tags[5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[4].group_tags[6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[4].group_tags[7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[4].group_tags[8]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[4].group_tags[9]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[5].group_tags[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[5].group_tags[10]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[5].group_tags[11]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[5].group_tags[12]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[5].group_tags[13]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[5].group_tags[14]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[5].group_tags[15]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[5].group_tags[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[5].group_tags[2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[5].group_tags[3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[5].group_tags[4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[5].group_tags[5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[5].group_tags[6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[5].group_tags[7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[5].group_tags[8]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[5].group_tags[9]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[6].group_tags[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[6].group_tags[10]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[6].group_tags[11]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[6].group_tags[12]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[6].group_tags[13]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[6].group_tags[14]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[6].group_tags[15]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[6].group_tags[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[6].group_tags[2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[6].group_tags[3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[6].group_tags[4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[6].group_tags[5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[6].group_tags[6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[6].group_tags[7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[6].group_tags[8]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[6].group_tags[9]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[7].group_tags[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[7].group_tags[10]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[7].group_tags[11]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[7].group_tags[12]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[7].group_tags[13]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[7].group_tags[14]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[7].group_tags[15]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[7].group_tags[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[7].group_tags[2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[7].group_tags[3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[7].group_tags[4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[7].group_tags[5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[7].group_tags[6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[7].group_tags[7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[7].group_tags[8]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.g_tag_group[7].group_tags[9]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_after_skip$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_block_start$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[0]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[10]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[11]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[12]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[13]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[14]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[15]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[16]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[17]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[18]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[19]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[1]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[20]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[21]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[22]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[23]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[24]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[25]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[26]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[27]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[28]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[29]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[2]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[30]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[31]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[32]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[33]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[34]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[35]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[36]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[37]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[38]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[39]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[3]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[40]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[41]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[42]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[43]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[44]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[45]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[46]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[47]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[48]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[49]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[4]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[50]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[51]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[52]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[53]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[54]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[55]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[56]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[57]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[58]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[59]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[5]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[60]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[61]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[62]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[63]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[6]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[7]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[8]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_data[9]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_tag[0]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_tag[1]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.in_valid$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.live[0]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.live[1]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.live[2]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.live[3]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.live[4]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.live[5]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.live[6]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.read_tag[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.read_tag[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.running$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.rx_ready$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.u_ram.u_ram}]\
           [get_cells {g_port[0].g_side[0].u_deskew.write_address[0]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.write_address[1]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.write_address[2]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.write_address[3]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.write_address[4]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[0].u_deskew.write_address[5]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.block_address[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.block_address[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.block_address[2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.block_address[3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.block_address[4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.block_address[5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.block_open$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.current[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.current[10]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.current[11]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.current[12]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.current[13]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.current[14]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.current[15]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.current[16]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.current[17]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.current[18]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.current[19]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.current[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.current[20]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.current[21]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.current[22]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.current[23]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.current[24]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.current[25]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.current[26]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.current[27]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.current[28]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.current[29]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.current[2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.current[30]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.current[31]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.current[3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.current[4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.current[5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.current[6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.current[7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.current[8]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.current[9]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[0]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[10]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[11]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[12]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[13]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[14]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[15]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[16]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[17]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[18]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[19]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[1]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[20]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[21]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[22]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[23]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[24]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[25]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[26]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[27]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[28]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[29]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[2]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[30]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[31]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[32]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[33]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[34]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[35]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[36]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[37]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[38]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[39]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[3]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[40]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[41]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[42]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[43]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[44]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[45]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[46]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[47]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[48]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[49]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[4]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[50]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[51]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[52]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[53]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[54]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[55]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[56]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[57]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[58]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[59]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[5]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[60]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[61]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[62]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[63]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[6]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[7]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[8]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.data_mask[9]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.decode_corrected[0]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.decode_corrected[1]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_address[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_address[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_address[2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_address[3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_address[4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_address[5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_location[0][0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_location[0][1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_location[0][2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_location[0][3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_location[0][4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_location[0][5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_location[0][6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_location[0][7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_location[1][0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_location[1][1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_location[1][2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_location[1][3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_location[1][4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_location[1][5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_location[1][6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_location[1][7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_log_s1[0][0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_log_s1[0][1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_log_s1[0][2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_log_s1[0][3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_log_s1[0][4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_log_s1[0][5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_log_s1[0][6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_log_s1[0][7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_log_s1[1][0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_log_s1[1][1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_log_s1[1][2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_log_s1[1][3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_log_s1[1][4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_log_s1[1][5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_log_s1[1][6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_log_s1[1][7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_valid$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_value[0][0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_value[0][1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_value[0][2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_value[0][3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_value[0][4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_value[0][5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_value[0][6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_value[0][7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_value[1][0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_value[1][1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_value[1][2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_value[1][3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_value[1][4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_value[1][5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_value[1][6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_value[1][7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_zero_s0[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_zero_s0[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_zero_s1[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.lookup_zero_s1[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.partial_s0[0][0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.partial_s0[0][1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.partial_s0[0][2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.partial_s0[0][3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.partial_s0[0][4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.partial_s0[0][5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.partial_s0[0][6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.partial_s0[0][7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.partial_s0[1][0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.partial_s0[1][1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.partial_s0[1][2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.partial_s0[1][3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.partial_s0[1][4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.partial_s0[1][5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.partial_s0[1][6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.partial_s0[1][7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.partial_s1[0][0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.partial_s1[0][1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.partial_s1[0][2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.partial_s1[0][3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.partial_s1[0][4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.partial_s1[0][5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.partial_s1[0][6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.partial_s1[0][7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.partial_s1[1][0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.partial_s1[1][1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.partial_s1[1][2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.partial_s1[1][3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.partial_s1[1][4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.partial_s1[1][5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.partial_s1[1][6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.partial_s1[1][7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][10]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][11]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][12]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][13]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][14]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][15]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][16]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][17]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][18]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][19]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][20]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][21]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][22]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][23]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][24]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][25]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][26]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][27]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][28]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][29]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][30]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][31]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][32]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][33]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][34]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][35]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][36]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][37]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][38]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][39]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][40]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][41]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][42]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][43]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][44]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][45]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][46]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][47]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][48]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][49]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][50]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][51]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][52]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][53]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][54]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][55]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][56]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][57]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][58]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][59]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][60]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][61]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][62]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][8]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[0][9]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][10]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][11]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][12]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][13]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][14]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][15]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][16]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][17]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][18]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][19]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][20]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][21]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][22]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][23]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][24]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][25]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][26]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][27]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][28]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][29]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][30]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][31]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][32]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][33]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][34]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][35]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][36]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][37]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][38]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][39]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][40]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][41]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][42]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][43]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][44]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][45]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][46]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][47]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][48]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][49]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][50]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][51]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][52]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][53]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][54]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][55]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][56]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][57]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][58]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][59]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][60]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][61]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][62]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][8]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[1][9]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][10]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][11]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][12]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][13]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][14]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][15]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][16]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][17]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][18]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][19]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][20]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][21]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][22]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][23]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][24]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][25]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][26]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][27]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][28]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][29]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][30]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][31]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][32]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][33]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][34]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][35]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][36]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][37]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][38]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][39]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][40]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][41]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][42]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][43]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][44]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][45]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][46]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][47]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][48]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][49]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][50]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][51]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][52]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][53]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][54]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][55]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][56]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][57]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][58]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][59]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][60]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][61]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][62]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][8]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue[2][9]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue_count[0]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.queue_count[1]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.read_slot[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.read_slot[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_address[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_address[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_address[2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_address[3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_address[4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_address[5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_s0[0][0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_s0[0][1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_s0[0][2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_s0[0][3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_s0[0][4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_s0[0][5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_s0[0][6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_s0[0][7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_s0[1][0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_s0[1][1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_s0[1][2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_s0[1][3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_s0[1][4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_s0[1][5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_s0[1][6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_s0[1][7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_s1[0][0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_s1[0][1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_s1[0][2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_s1[0][3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_s1[0][4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_s1[0][5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_s1[0][6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_s1[0][7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_s1[1][0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_s1[1][1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_s1[1][2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_s1[1][3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_s1[1][4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_s1[1][5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_s1[1][6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_s1[1][7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[10]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[11]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[12]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[13]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[14]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[15]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[16]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[17]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[18]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[19]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[20]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[21]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[22]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[23]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[24]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[25]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[26]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[27]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[28]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[29]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[30]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[31]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[32]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[33]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[34]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[35]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[36]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[37]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[38]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[39]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[40]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[41]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[42]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[43]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[44]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[45]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[46]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[47]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[8]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_tags[9]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.syndrome_valid$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_history[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_history[10]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_history[11]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_history[12]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_history[13]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_history[14]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_history[15]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_history[16]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_history[17]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_history[18]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_history[19]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_history[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_history[20]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_history[21]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_history[22]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_history[23]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_history[24]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_history[25]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_history[26]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_history[27]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_history[28]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_history[29]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_history[2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_history[30]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_history[31]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_history[32]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_history[33]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_history[34]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_history[35]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_history[36]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_history[37]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_history[38]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_history[39]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_history[3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_history[40]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_history[41]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_history[42]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_history[43]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_history[44]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_history[45]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_history[4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_history[5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_history[6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_history[7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_history[8]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_history[9]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_mask[0]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.tag_mask[1]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.write_slot[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_decoder.write_slot[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.block_fill[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.block_fill[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.block_fill[2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.block_fill[3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.block_fill[4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.blocks_since_marker[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.blocks_since_marker[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.blocks_since_marker[2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.blocks_since_marker[3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.blocks_since_marker[4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[0].group_tags[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[0].group_tags[10]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[0].group_tags[11]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[0].group_tags[12]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[0].group_tags[13]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[0].group_tags[14]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[0].group_tags[15]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[0].group_tags[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[0].group_tags[2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[0].group_tags[3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[0].group_tags[4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[0].group_tags[5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[0].group_tags[6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[0].group_tags[7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[0].group_tags[8]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[0].group_tags[9]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[1].group_tags[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[1].group_tags[10]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[1].group_tags[11]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[1].group_tags[12]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[1].group_tags[13]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[1].group_tags[14]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[1].group_tags[15]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[1].group_tags[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[1].group_tags[2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[1].group_tags[3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[1].group_tags[4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[1].group_tags[5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[1].group_tags[6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[1].group_tags[7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[1].group_tags[8]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[1].group_tags[9]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[2].group_tags[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[2].group_tags[10]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[2].group_tags[11]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[2].group_tags[12]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[2].group_tags[13]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[2].group_tags[14]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[2].group_tags[15]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[2].group_tags[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[2].group_tags[2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[2].group_tags[3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[2].group_tags[4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[2].group_tags[5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[2].group_tags[6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[2].group_tags[7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[2].group_tags[8]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[2].group_tags[9]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[3].group_tags[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[3].group_tags[10]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[3].group_tags[11]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[3].group_tags[12]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[3].group_tags[13]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[3].group_tags[14]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[3].group_tags[15]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[3].group_tags[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[3].group_tags[2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[3].group_tags[3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[3].group_tags[4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[3].group_tags[5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[3].group_tags[6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[3].group_tags[7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[3].group_tags[8]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[3].group_tags[9]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[4].group_tags[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[4].group_tags[10]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[4].group_tags[11]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[4].group_tags[12]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[4].group_tags[13]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[4].group_tags[14]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[4].group_tags[15]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[4].group_tags[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[4].group_tags[2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[4].group_tags[3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[4].group_tags[4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[4].group_tags[5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[4].group_tags[6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[4].group_tags[7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[4].group_tags[8]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[4].group_tags[9]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[5].group_tags[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[5].group_tags[10]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[5].group_tags[11]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[5].group_tags[12]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[5].group_tags[13]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[5].group_tags[14]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[5].group_tags[15]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[5].group_tags[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[5].group_tags[2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[5].group_tags[3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[5].group_tags[4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[5].group_tags[5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[5].group_tags[6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[5].group_tags[7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[5].group_tags[8]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[5].group_tags[9]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[6].group_tags[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[6].group_tags[10]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[6].group_tags[11]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[6].group_tags[12]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[6].group_tags[13]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[6].group_tags[14]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[6].group_tags[15]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[6].group_tags[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[6].group_tags[2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[6].group_tags[3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[6].group_tags[4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[6].group_tags[5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[6].group_tags[6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[6].group_tags[7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[6].group_tags[8]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[6].group_tags[9]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[7].group_tags[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[7].group_tags[10]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[7].group_tags[11]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[7].group_tags[12]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[7].group_tags[13]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[7].group_tags[14]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[7].group_tags[15]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[7].group_tags[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[7].group_tags[2]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[7].group_tags[3]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[7].group_tags[4]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[7].group_tags[5]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[7].group_tags[6]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[7].group_tags[7]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[7].group_tags[8]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.g_tag_group[7].group_tags[9]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_after_skip$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_block_start$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[0]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[10]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[11]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[12]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[13]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[14]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[15]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[16]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[17]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[18]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[19]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[1]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[20]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[21]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[22]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[23]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[24]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[25]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[26]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[27]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[28]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[29]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[2]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[30]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[31]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[32]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[33]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[34]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[35]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[36]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[37]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[38]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[39]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[3]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[40]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[41]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[42]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[43]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[44]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[45]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[46]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[47]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[48]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[49]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[4]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[50]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[51]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[52]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[53]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[54]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[55]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[56]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[57]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[58]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[59]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[5]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[60]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[61]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[62]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[63]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[6]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[7]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[8]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_data[9]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_tag[0]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_tag[1]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.in_valid$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.live[0]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.live[1]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.live[2]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.live[3]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.live[4]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.live[5]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.live[6]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.read_tag[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.read_tag[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.running$_DFFE_PP_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.rx_ready$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.u_ram.u_ram}]\
           [get_cells {g_port[0].g_side[1].u_deskew.write_address[0]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.write_address[1]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.write_address[2]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.write_address[3]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.write_address[4]$_DFF_P_}]\
           [get_cells {g_port[0].g_side[1].u_deskew.write_address[5]$_DFF_P_}]\
           [get_cells {g_port[0].link_up$_DFF_P_}]\
           [get_cells {g_port[0].tx_open$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.active$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.correctable$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.entry[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.entry[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.entry[2]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.entry[3]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.entry[4]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.entry_final$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.entry_none$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.entry_split$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.loaded$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.lower_start[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.lower_start[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.lower_start[2]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.lower_start[3]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.lower_start[4]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.lower_start[5]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.occupied[0]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.occupied[1]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.occupied[2]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.occupied[3]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.pending_correctable$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.pending_lower_address[0]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.pending_lower_address[1]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.pending_lower_address[2]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.pending_lower_address[3]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.pending_lower_address[4]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.pending_lower_address[5]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.pending_payload[0]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.pending_payload[10]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.pending_payload[11]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.pending_payload[12]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.pending_payload[13]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.pending_payload[14]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.pending_payload[15]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.pending_payload[16]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.pending_payload[17]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.pending_payload[18]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.pending_payload[19]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.pending_payload[1]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.pending_payload[20]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.pending_payload[21]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.pending_payload[22]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.pending_payload[23]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.pending_payload[2]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.pending_payload[3]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.pending_payload[4]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.pending_payload[5]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.pending_payload[6]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.pending_payload[7]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.pending_payload[8]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.pending_payload[9]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.pending_upper_address[0]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.pending_upper_address[1]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.pending_upper_address[2]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.pending_upper_address[3]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.pending_upper_address[4]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.pending_upper_address[5]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.pending_valid$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.queue[0][0]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][10]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][11]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][12]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][13]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][14]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][15]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][16]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][17]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][18]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][19]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][1]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][20]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][21]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][22]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][23]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][24]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][25]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][26]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][27]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][28]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][29]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][2]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][30]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][31]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][32]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][33]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][34]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][35]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][36]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][37]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][38]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][39]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][3]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][40]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][41]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][42]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][43]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][44]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][45]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][46]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][47]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][48]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][49]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][4]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][50]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][51]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][52]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][53]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][54]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][55]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][56]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][57]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][58]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][59]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][5]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][60]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][61]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][62]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][63]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][6]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][7]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][8]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[0][9]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][0]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][10]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][11]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][12]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][13]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][14]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][15]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][16]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][17]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][18]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][19]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][1]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][20]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][21]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][22]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][23]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][24]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][25]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][26]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][27]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][28]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][29]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][2]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][30]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][31]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][32]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][33]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][34]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][35]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][36]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][37]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][38]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][39]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][3]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][40]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][41]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][42]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][43]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][44]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][45]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][46]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][47]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][48]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][49]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][4]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][50]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][51]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][52]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][53]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][54]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][55]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][56]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][57]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][58]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][59]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][5]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][60]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][61]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][62]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][63]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][6]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][7]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][8]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[1][9]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][0]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][10]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][11]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][12]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][13]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][14]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][15]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][16]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][17]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][18]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][19]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][1]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][20]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][21]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][22]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][23]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][24]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][25]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][26]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][27]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][28]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][29]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][2]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][30]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][31]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][32]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][33]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][34]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][35]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][36]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][37]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][38]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][39]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][3]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][40]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][41]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][42]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][43]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][44]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][45]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][46]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][47]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][48]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][49]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][4]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][50]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][51]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][52]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][53]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][54]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][55]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][56]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][57]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][58]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][59]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][5]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][60]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][61]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][62]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][63]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][6]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][7]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][8]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[2][9]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][0]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][10]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][11]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][12]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][13]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][14]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][15]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][16]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][17]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][18]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][19]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][1]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][20]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][21]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][22]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][23]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][24]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][25]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][26]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][27]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][28]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][29]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][2]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][30]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][31]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][32]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][33]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][34]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][35]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][36]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][37]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][38]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][39]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][3]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][40]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][41]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][42]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][43]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][44]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][45]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][46]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][47]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][48]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][49]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][4]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][50]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][51]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][52]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][53]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][54]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][55]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][56]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][57]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][58]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][59]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][5]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][60]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][61]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][62]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][63]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][6]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][7]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][8]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[3][9]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][0]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][10]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][11]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][12]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][13]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][14]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][15]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][16]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][17]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][18]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][19]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][1]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][20]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][21]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][22]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][23]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][24]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][25]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][26]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][27]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][28]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][29]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][2]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][30]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][31]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][32]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][33]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][34]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][35]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][36]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][37]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][38]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][39]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][3]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][40]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][41]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][42]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][43]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][44]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][45]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][46]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][47]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][48]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][49]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][4]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][50]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][51]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][52]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][53]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][54]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][55]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][56]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][57]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][58]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][59]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][5]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][60]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][61]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][62]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][63]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][6]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][7]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][8]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[4][9]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][0]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][10]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][11]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][12]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][13]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][14]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][15]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][16]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][17]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][18]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][19]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][1]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][20]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][21]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][22]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][23]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][24]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][25]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][26]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][27]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][28]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][29]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][2]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][30]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][31]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][32]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][33]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][34]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][35]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][36]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][37]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][38]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][39]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][3]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][40]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][41]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][42]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][43]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][44]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][45]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][46]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][47]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][48]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][49]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][4]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][50]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][51]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][52]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][53]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][54]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][55]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][56]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][57]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][58]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][59]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][5]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][60]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][61]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][62]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][63]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][6]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][7]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][8]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[5][9]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][0]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][10]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][11]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][12]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][13]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][14]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][15]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][16]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][17]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][18]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][19]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][1]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][20]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][21]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][22]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][23]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][24]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][25]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][26]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][27]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][28]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][29]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][2]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][30]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][31]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][32]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][33]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][34]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][35]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][36]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][37]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][38]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][39]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][3]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][40]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][41]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][42]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][43]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][44]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][45]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][46]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][47]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][48]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][49]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][4]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][50]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][51]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][52]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][53]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][54]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][55]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][56]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][57]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][58]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][59]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][5]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][60]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][61]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][62]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][63]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][6]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][7]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][8]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[6][9]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][0]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][10]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][11]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][12]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][13]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][14]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][15]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][16]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][17]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][18]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][19]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][1]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][20]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][21]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][22]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][23]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][24]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][25]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][26]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][27]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][28]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][29]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][2]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][30]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][31]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][32]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][33]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][34]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][35]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][36]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][37]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][38]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][39]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][3]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][40]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][41]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][42]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][43]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][44]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][45]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][46]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][47]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][48]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][49]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][4]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][50]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][51]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][52]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][53]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][54]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][55]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][56]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][57]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][58]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][59]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][5]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][60]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][61]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][62]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][63]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][6]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][7]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][8]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue[7][9]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.queue_count[0]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.queue_count[1]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.queue_count[2]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.queue_count[3]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.read_last$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.read_valid$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.read_words[0]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.read_words[1]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.release_count[0]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.release_count[1]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.release_count[2]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.release_count[3]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.release_count[4]$_DFF_P_}]\
           [get_cells {g_port[0].u_merge.remaining[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.remaining[10]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.remaining[11]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.remaining[12]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.remaining[13]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.remaining[14]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.remaining[15]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.remaining[16]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.remaining[17]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.remaining[18]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.remaining[19]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.remaining[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.remaining[20]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.remaining[21]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.remaining[22]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.remaining[23]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.remaining[2]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.remaining[3]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.remaining[4]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.remaining[5]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.remaining[6]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.remaining[7]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.remaining[8]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.remaining[9]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[10]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[11]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[12]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[13]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[14]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[15]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[16]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[17]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[18]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[19]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[20]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[21]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[22]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[23]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[24]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[25]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[26]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[27]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[28]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[29]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[2]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[30]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[31]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[32]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[33]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[34]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[35]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[36]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[37]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[38]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[39]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[3]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[40]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[41]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[42]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[43]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[44]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[45]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[46]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[47]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[48]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[49]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[4]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[50]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[51]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[52]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[53]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[54]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[55]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[56]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[57]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[58]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[59]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[5]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[60]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[61]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[62]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[63]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[6]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[7]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[8]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_data[9]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.rx_valid$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[10]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[11]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[12]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[13]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[14]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[15]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[16]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[17]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[18]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[19]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[20]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[21]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[22]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[23]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[24]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[25]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[26]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[27]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[28]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[29]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[2]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[30]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[31]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[32]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[33]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[34]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[35]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[36]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[37]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[38]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[39]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[3]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[40]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[41]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[42]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[43]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[44]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[45]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[46]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[47]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[48]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[49]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[4]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[50]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[51]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[52]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[53]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[54]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[55]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[56]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[57]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[58]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[59]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[5]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[60]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[61]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[62]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[63]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[6]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[7]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[8]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_data[9]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.skid_valid$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.unread[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.unread[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.unread[2]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.unread[3]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.unread[4]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.upper_start[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.upper_start[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.upper_start[2]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.upper_start[3]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.upper_start[4]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_merge.upper_start[5]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[10]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[11]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[12]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[13]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[14]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[15]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[16]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[17]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[18]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[19]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[20]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[21]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[22]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[23]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[24]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[25]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[26]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[27]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[28]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[29]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[2]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[30]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[31]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[32]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[33]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[34]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[35]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[36]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[37]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[38]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[39]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[3]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[40]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[41]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[42]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[43]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[44]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[45]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[46]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[47]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[48]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[49]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[4]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[50]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[51]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[52]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[53]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[54]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[55]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[56]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[57]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[58]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[59]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[5]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[60]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[61]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[62]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[63]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[6]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[7]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[8]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_data[9]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.held_valid$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.lower_block_start$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_credits[0]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_credits[1]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_credits[2]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_credits[3]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_credits[4]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_credits[5]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[0]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[10]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[11]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[12]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[13]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[14]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[15]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[16]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[17]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[18]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[19]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[1]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[20]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[21]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[22]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[23]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[24]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[25]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[26]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[27]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[28]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[29]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[2]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[30]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[31]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[32]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[33]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[34]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[35]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[36]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[37]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[38]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[39]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[3]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[40]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[41]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[42]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[43]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[44]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[45]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[46]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[47]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[48]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[49]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[4]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[50]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[51]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[52]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[53]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[54]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[55]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[56]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[57]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[58]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[59]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[5]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[60]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[61]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[62]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[63]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[6]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[7]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[8]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_data[9]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_tag[0]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_tag[1]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.lower_valid$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.next_entry[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.next_entry[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.next_entry[2]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.next_entry[3]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.next_entry[4]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.offer_entry[0]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.offer_entry[1]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.offer_entry[2]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.offer_entry[3]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.offer_entry[4]$_DFFE_PP_}]\
           [get_cells {g_port[0].u_stripe.offer_ready$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.offer_slot[0]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.offer_slot[1]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.offer_slot[2]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.upper_block_start$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.upper_credits[0]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.upper_credits[1]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.upper_credits[2]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.upper_credits[3]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.upper_credits[4]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.upper_credits[5]$_DFF_P_}]\
           [get_cells {g_port[0].u_stripe.upper_data[0]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[10]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[11]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[12]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[13]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[14]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[15]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[16]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[17]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[18]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[19]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[1]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[20]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[21]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[22]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[23]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[24]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[25]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[26]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[27]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[28]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[29]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[2]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[30]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[31]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[32]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[33]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[34]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[35]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[36]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[37]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[38]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[39]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[3]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[40]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[41]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[42]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[43]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[44]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[45]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[46]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[47]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[48]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[49]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[4]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[50]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[51]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[52]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[53]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[54]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[55]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[56]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[57]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[58]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[59]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[5]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[60]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[61]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[62]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[63]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[6]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[7]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[8]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_data[9]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_tag[0]$_SDFF_PP0_}]\
           [get_cells {g_port[0].u_stripe.upper_tag[1]$_SDFF_PP1_}]\
           [get_cells {g_port[0].u_stripe.upper_valid$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.block_address[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.block_address[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.block_address[2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.block_address[3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.block_address[4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.block_address[5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.block_open$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.current[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.current[10]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.current[11]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.current[12]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.current[13]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.current[14]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.current[15]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.current[16]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.current[17]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.current[18]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.current[19]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.current[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.current[20]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.current[21]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.current[22]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.current[23]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.current[24]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.current[25]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.current[26]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.current[27]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.current[28]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.current[29]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.current[2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.current[30]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.current[31]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.current[3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.current[4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.current[5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.current[6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.current[7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.current[8]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.current[9]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[0]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[10]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[11]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[12]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[13]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[14]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[15]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[16]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[17]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[18]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[19]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[1]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[20]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[21]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[22]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[23]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[24]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[25]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[26]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[27]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[28]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[29]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[2]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[30]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[31]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[32]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[33]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[34]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[35]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[36]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[37]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[38]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[39]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[3]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[40]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[41]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[42]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[43]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[44]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[45]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[46]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[47]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[48]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[49]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[4]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[50]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[51]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[52]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[53]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[54]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[55]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[56]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[57]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[58]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[59]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[5]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[60]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[61]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[62]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[63]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[6]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[7]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[8]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.data_mask[9]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.decode_corrected[0]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.decode_corrected[1]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_address[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_address[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_address[2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_address[3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_address[4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_address[5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_location[0][0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_location[0][1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_location[0][2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_location[0][3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_location[0][4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_location[0][5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_location[0][6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_location[0][7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_location[1][0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_location[1][1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_location[1][2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_location[1][3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_location[1][4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_location[1][5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_location[1][6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_location[1][7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_log_s1[0][0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_log_s1[0][1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_log_s1[0][2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_log_s1[0][3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_log_s1[0][4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_log_s1[0][5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_log_s1[0][6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_log_s1[0][7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_log_s1[1][0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_log_s1[1][1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_log_s1[1][2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_log_s1[1][3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_log_s1[1][4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_log_s1[1][5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_log_s1[1][6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_log_s1[1][7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_valid$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_value[0][0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_value[0][1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_value[0][2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_value[0][3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_value[0][4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_value[0][5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_value[0][6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_value[0][7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_value[1][0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_value[1][1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_value[1][2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_value[1][3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_value[1][4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_value[1][5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_value[1][6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_value[1][7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_zero_s0[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_zero_s0[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_zero_s1[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.lookup_zero_s1[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.partial_s0[0][0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.partial_s0[0][1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.partial_s0[0][2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.partial_s0[0][3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.partial_s0[0][4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.partial_s0[0][5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.partial_s0[0][6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.partial_s0[0][7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.partial_s0[1][0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.partial_s0[1][1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.partial_s0[1][2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.partial_s0[1][3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.partial_s0[1][4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.partial_s0[1][5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.partial_s0[1][6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.partial_s0[1][7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.partial_s1[0][0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.partial_s1[0][1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.partial_s1[0][2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.partial_s1[0][3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.partial_s1[0][4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.partial_s1[0][5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.partial_s1[0][6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.partial_s1[0][7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.partial_s1[1][0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.partial_s1[1][1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.partial_s1[1][2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.partial_s1[1][3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.partial_s1[1][4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.partial_s1[1][5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.partial_s1[1][6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.partial_s1[1][7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][10]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][11]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][12]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][13]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][14]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][15]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][16]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][17]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][18]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][19]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][20]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][21]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][22]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][23]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][24]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][25]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][26]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][27]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][28]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][29]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][30]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][31]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][32]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][33]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][34]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][35]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][36]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][37]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][38]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][39]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][40]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][41]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][42]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][43]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][44]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][45]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][46]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][47]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][48]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][49]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][50]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][51]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][52]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][53]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][54]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][55]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][56]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][57]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][58]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][59]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][60]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][61]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][62]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][8]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[0][9]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][10]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][11]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][12]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][13]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][14]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][15]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][16]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][17]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][18]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][19]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][20]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][21]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][22]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][23]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][24]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][25]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][26]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][27]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][28]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][29]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][30]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][31]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][32]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][33]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][34]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][35]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][36]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][37]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][38]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][39]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][40]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][41]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][42]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][43]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][44]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][45]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][46]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][47]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][48]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][49]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][50]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][51]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][52]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][53]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][54]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][55]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][56]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][57]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][58]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][59]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][60]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][61]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][62]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][8]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[1][9]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][10]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][11]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][12]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][13]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][14]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][15]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][16]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][17]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][18]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][19]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][20]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][21]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][22]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][23]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][24]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][25]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][26]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][27]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][28]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][29]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][30]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][31]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][32]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][33]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][34]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][35]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][36]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][37]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][38]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][39]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][40]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][41]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][42]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][43]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][44]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][45]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][46]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][47]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][48]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][49]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][50]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][51]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][52]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][53]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][54]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][55]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][56]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][57]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][58]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][59]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][60]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][61]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][62]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][8]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue[2][9]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue_count[0]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.queue_count[1]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.read_slot[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.read_slot[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_address[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_address[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_address[2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_address[3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_address[4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_address[5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_s0[0][0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_s0[0][1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_s0[0][2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_s0[0][3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_s0[0][4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_s0[0][5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_s0[0][6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_s0[0][7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_s0[1][0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_s0[1][1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_s0[1][2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_s0[1][3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_s0[1][4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_s0[1][5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_s0[1][6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_s0[1][7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_s1[0][0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_s1[0][1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_s1[0][2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_s1[0][3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_s1[0][4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_s1[0][5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_s1[0][6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_s1[0][7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_s1[1][0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_s1[1][1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_s1[1][2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_s1[1][3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_s1[1][4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_s1[1][5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_s1[1][6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_s1[1][7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[10]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[11]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[12]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[13]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[14]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[15]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[16]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[17]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[18]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[19]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[20]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[21]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[22]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[23]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[24]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[25]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[26]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[27]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[28]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[29]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[30]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[31]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[32]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[33]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[34]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[35]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[36]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[37]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[38]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[39]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[40]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[41]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[42]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[43]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[44]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[45]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[46]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[47]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[8]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_tags[9]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.syndrome_valid$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_history[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_history[10]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_history[11]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_history[12]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_history[13]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_history[14]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_history[15]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_history[16]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_history[17]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_history[18]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_history[19]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_history[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_history[20]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_history[21]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_history[22]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_history[23]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_history[24]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_history[25]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_history[26]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_history[27]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_history[28]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_history[29]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_history[2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_history[30]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_history[31]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_history[32]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_history[33]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_history[34]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_history[35]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_history[36]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_history[37]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_history[38]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_history[39]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_history[3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_history[40]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_history[41]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_history[42]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_history[43]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_history[44]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_history[45]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_history[4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_history[5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_history[6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_history[7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_history[8]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_history[9]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_mask[0]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.tag_mask[1]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.write_slot[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_decoder.write_slot[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.block_fill[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.block_fill[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.block_fill[2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.block_fill[3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.block_fill[4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.blocks_since_marker[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.blocks_since_marker[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.blocks_since_marker[2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.blocks_since_marker[3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.blocks_since_marker[4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[0].group_tags[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[0].group_tags[10]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[0].group_tags[11]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[0].group_tags[12]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[0].group_tags[13]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[0].group_tags[14]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[0].group_tags[15]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[0].group_tags[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[0].group_tags[2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[0].group_tags[3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[0].group_tags[4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[0].group_tags[5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[0].group_tags[6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[0].group_tags[7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[0].group_tags[8]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[0].group_tags[9]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[1].group_tags[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[1].group_tags[10]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[1].group_tags[11]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[1].group_tags[12]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[1].group_tags[13]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[1].group_tags[14]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[1].group_tags[15]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[1].group_tags[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[1].group_tags[2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[1].group_tags[3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[1].group_tags[4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[1].group_tags[5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[1].group_tags[6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[1].group_tags[7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[1].group_tags[8]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[1].group_tags[9]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[2].group_tags[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[2].group_tags[10]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[2].group_tags[11]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[2].group_tags[12]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[2].group_tags[13]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[2].group_tags[14]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[2].group_tags[15]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[2].group_tags[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[2].group_tags[2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[2].group_tags[3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[2].group_tags[4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[2].group_tags[5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[2].group_tags[6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[2].group_tags[7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[2].group_tags[8]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[2].group_tags[9]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[3].group_tags[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[3].group_tags[10]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[3].group_tags[11]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[3].group_tags[12]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[3].group_tags[13]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[3].group_tags[14]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[3].group_tags[15]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[3].group_tags[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[3].group_tags[2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[3].group_tags[3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[3].group_tags[4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[3].group_tags[5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[3].group_tags[6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[3].group_tags[7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[3].group_tags[8]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[3].group_tags[9]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[4].group_tags[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[4].group_tags[10]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[4].group_tags[11]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[4].group_tags[12]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[4].group_tags[13]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[4].group_tags[14]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[4].group_tags[15]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[4].group_tags[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[4].group_tags[2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[4].group_tags[3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[4].group_tags[4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[4].group_tags[5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[4].group_tags[6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[4].group_tags[7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[4].group_tags[8]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[4].group_tags[9]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[5].group_tags[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[5].group_tags[10]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[5].group_tags[11]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[5].group_tags[12]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[5].group_tags[13]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[5].group_tags[14]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[5].group_tags[15]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[5].group_tags[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[5].group_tags[2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[5].group_tags[3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[5].group_tags[4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[5].group_tags[5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[5].group_tags[6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[5].group_tags[7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[5].group_tags[8]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[5].group_tags[9]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[6].group_tags[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[6].group_tags[10]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[6].group_tags[11]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[6].group_tags[12]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[6].group_tags[13]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[6].group_tags[14]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[6].group_tags[15]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[6].group_tags[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[6].group_tags[2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[6].group_tags[3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[6].group_tags[4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[6].group_tags[5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[6].group_tags[6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[6].group_tags[7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[6].group_tags[8]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[6].group_tags[9]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[7].group_tags[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[7].group_tags[10]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[7].group_tags[11]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[7].group_tags[12]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[7].group_tags[13]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[7].group_tags[14]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[7].group_tags[15]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[7].group_tags[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[7].group_tags[2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[7].group_tags[3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[7].group_tags[4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[7].group_tags[5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[7].group_tags[6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[7].group_tags[7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[7].group_tags[8]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.g_tag_group[7].group_tags[9]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_after_skip$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_block_start$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[0]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[10]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[11]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[12]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[13]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[14]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[15]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[16]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[17]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[18]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[19]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[1]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[20]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[21]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[22]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[23]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[24]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[25]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[26]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[27]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[28]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[29]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[2]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[30]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[31]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[32]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[33]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[34]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[35]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[36]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[37]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[38]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[39]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[3]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[40]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[41]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[42]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[43]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[44]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[45]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[46]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[47]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[48]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[49]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[4]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[50]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[51]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[52]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[53]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[54]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[55]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[56]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[57]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[58]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[59]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[5]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[60]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[61]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[62]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[63]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[6]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[7]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[8]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_data[9]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_tag[0]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_tag[1]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.in_valid$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.live[0]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.live[1]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.live[2]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.live[3]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.live[4]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.live[5]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.live[6]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.read_tag[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.read_tag[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.running$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.rx_ready$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.u_ram.u_ram}]\
           [get_cells {g_port[1].g_side[0].u_deskew.write_address[0]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.write_address[1]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.write_address[2]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.write_address[3]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.write_address[4]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[0].u_deskew.write_address[5]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.block_address[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.block_address[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.block_address[2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.block_address[3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.block_address[4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.block_address[5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.block_open$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.current[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.current[10]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.current[11]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.current[12]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.current[13]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.current[14]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.current[15]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.current[16]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.current[17]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.current[18]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.current[19]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.current[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.current[20]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.current[21]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.current[22]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.current[23]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.current[24]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.current[25]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.current[26]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.current[27]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.current[28]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.current[29]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.current[2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.current[30]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.current[31]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.current[3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.current[4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.current[5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.current[6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.current[7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.current[8]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.current[9]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[0]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[10]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[11]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[12]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[13]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[14]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[15]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[16]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[17]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[18]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[19]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[1]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[20]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[21]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[22]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[23]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[24]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[25]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[26]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[27]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[28]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[29]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[2]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[30]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[31]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[32]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[33]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[34]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[35]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[36]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[37]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[38]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[39]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[3]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[40]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[41]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[42]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[43]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[44]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[45]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[46]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[47]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[48]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[49]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[4]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[50]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[51]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[52]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[53]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[54]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[55]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[56]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[57]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[58]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[59]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[5]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[60]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[61]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[62]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[63]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[6]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[7]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[8]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.data_mask[9]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.decode_corrected[0]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.decode_corrected[1]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_address[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_address[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_address[2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_address[3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_address[4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_address[5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_location[0][0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_location[0][1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_location[0][2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_location[0][3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_location[0][4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_location[0][5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_location[0][6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_location[0][7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_location[1][0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_location[1][1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_location[1][2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_location[1][3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_location[1][4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_location[1][5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_location[1][6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_location[1][7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_log_s1[0][0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_log_s1[0][1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_log_s1[0][2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_log_s1[0][3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_log_s1[0][4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_log_s1[0][5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_log_s1[0][6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_log_s1[0][7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_log_s1[1][0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_log_s1[1][1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_log_s1[1][2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_log_s1[1][3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_log_s1[1][4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_log_s1[1][5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_log_s1[1][6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_log_s1[1][7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_valid$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_value[0][0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_value[0][1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_value[0][2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_value[0][3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_value[0][4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_value[0][5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_value[0][6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_value[0][7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_value[1][0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_value[1][1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_value[1][2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_value[1][3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_value[1][4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_value[1][5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_value[1][6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_value[1][7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_zero_s0[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_zero_s0[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_zero_s1[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.lookup_zero_s1[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.partial_s0[0][0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.partial_s0[0][1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.partial_s0[0][2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.partial_s0[0][3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.partial_s0[0][4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.partial_s0[0][5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.partial_s0[0][6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.partial_s0[0][7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.partial_s0[1][0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.partial_s0[1][1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.partial_s0[1][2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.partial_s0[1][3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.partial_s0[1][4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.partial_s0[1][5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.partial_s0[1][6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.partial_s0[1][7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.partial_s1[0][0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.partial_s1[0][1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.partial_s1[0][2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.partial_s1[0][3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.partial_s1[0][4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.partial_s1[0][5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.partial_s1[0][6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.partial_s1[0][7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.partial_s1[1][0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.partial_s1[1][1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.partial_s1[1][2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.partial_s1[1][3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.partial_s1[1][4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.partial_s1[1][5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.partial_s1[1][6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.partial_s1[1][7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][10]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][11]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][12]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][13]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][14]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][15]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][16]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][17]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][18]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][19]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][20]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][21]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][22]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][23]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][24]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][25]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][26]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][27]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][28]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][29]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][30]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][31]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][32]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][33]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][34]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][35]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][36]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][37]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][38]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][39]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][40]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][41]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][42]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][43]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][44]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][45]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][46]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][47]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][48]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][49]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][50]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][51]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][52]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][53]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][54]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][55]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][56]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][57]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][58]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][59]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][60]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][61]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][62]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][8]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[0][9]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][10]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][11]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][12]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][13]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][14]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][15]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][16]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][17]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][18]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][19]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][20]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][21]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][22]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][23]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][24]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][25]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][26]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][27]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][28]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][29]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][30]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][31]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][32]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][33]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][34]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][35]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][36]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][37]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][38]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][39]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][40]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][41]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][42]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][43]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][44]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][45]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][46]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][47]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][48]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][49]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][50]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][51]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][52]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][53]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][54]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][55]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][56]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][57]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][58]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][59]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][60]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][61]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][62]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][8]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[1][9]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][10]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][11]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][12]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][13]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][14]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][15]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][16]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][17]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][18]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][19]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][20]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][21]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][22]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][23]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][24]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][25]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][26]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][27]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][28]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][29]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][30]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][31]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][32]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][33]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][34]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][35]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][36]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][37]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][38]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][39]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][40]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][41]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][42]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][43]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][44]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][45]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][46]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][47]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][48]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][49]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][50]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][51]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][52]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][53]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][54]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][55]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][56]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][57]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][58]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][59]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][60]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][61]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][62]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][8]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue[2][9]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue_count[0]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.queue_count[1]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.read_slot[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.read_slot[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_address[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_address[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_address[2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_address[3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_address[4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_address[5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_s0[0][0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_s0[0][1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_s0[0][2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_s0[0][3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_s0[0][4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_s0[0][5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_s0[0][6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_s0[0][7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_s0[1][0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_s0[1][1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_s0[1][2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_s0[1][3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_s0[1][4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_s0[1][5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_s0[1][6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_s0[1][7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_s1[0][0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_s1[0][1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_s1[0][2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_s1[0][3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_s1[0][4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_s1[0][5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_s1[0][6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_s1[0][7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_s1[1][0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_s1[1][1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_s1[1][2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_s1[1][3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_s1[1][4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_s1[1][5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_s1[1][6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_s1[1][7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[10]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[11]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[12]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[13]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[14]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[15]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[16]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[17]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[18]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[19]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[20]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[21]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[22]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[23]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[24]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[25]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[26]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[27]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[28]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[29]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[30]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[31]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[32]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[33]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[34]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[35]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[36]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[37]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[38]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[39]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[40]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[41]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[42]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[43]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[44]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[45]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[46]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[47]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[8]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_tags[9]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.syndrome_valid$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_history[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_history[10]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_history[11]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_history[12]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_history[13]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_history[14]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_history[15]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_history[16]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_history[17]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_history[18]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_history[19]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_history[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_history[20]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_history[21]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_history[22]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_history[23]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_history[24]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_history[25]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_history[26]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_history[27]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_history[28]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_history[29]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_history[2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_history[30]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_history[31]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_history[32]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_history[33]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_history[34]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_history[35]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_history[36]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_history[37]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_history[38]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_history[39]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_history[3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_history[40]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_history[41]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_history[42]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_history[43]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_history[44]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_history[45]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_history[4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_history[5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_history[6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_history[7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_history[8]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_history[9]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_mask[0]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.tag_mask[1]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.write_slot[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_decoder.write_slot[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.block_fill[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.block_fill[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.block_fill[2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.block_fill[3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.block_fill[4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.blocks_since_marker[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.blocks_since_marker[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.blocks_since_marker[2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.blocks_since_marker[3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.blocks_since_marker[4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[0].group_tags[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[0].group_tags[10]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[0].group_tags[11]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[0].group_tags[12]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[0].group_tags[13]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[0].group_tags[14]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[0].group_tags[15]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[0].group_tags[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[0].group_tags[2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[0].group_tags[3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[0].group_tags[4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[0].group_tags[5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[0].group_tags[6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[0].group_tags[7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[0].group_tags[8]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[0].group_tags[9]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[1].group_tags[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[1].group_tags[10]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[1].group_tags[11]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[1].group_tags[12]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[1].group_tags[13]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[1].group_tags[14]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[1].group_tags[15]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[1].group_tags[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[1].group_tags[2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[1].group_tags[3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[1].group_tags[4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[1].group_tags[5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[1].group_tags[6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[1].group_tags[7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[1].group_tags[8]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[1].group_tags[9]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[2].group_tags[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[2].group_tags[10]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[2].group_tags[11]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[2].group_tags[12]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[2].group_tags[13]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[2].group_tags[14]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[2].group_tags[15]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[2].group_tags[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[2].group_tags[2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[2].group_tags[3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[2].group_tags[4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[2].group_tags[5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[2].group_tags[6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[2].group_tags[7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[2].group_tags[8]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[2].group_tags[9]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[3].group_tags[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[3].group_tags[10]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[3].group_tags[11]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[3].group_tags[12]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[3].group_tags[13]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[3].group_tags[14]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[3].group_tags[15]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[3].group_tags[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[3].group_tags[2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[3].group_tags[3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[3].group_tags[4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[3].group_tags[5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[3].group_tags[6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[3].group_tags[7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[3].group_tags[8]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[3].group_tags[9]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[4].group_tags[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[4].group_tags[10]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[4].group_tags[11]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[4].group_tags[12]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[4].group_tags[13]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[4].group_tags[14]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[4].group_tags[15]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[4].group_tags[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[4].group_tags[2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[4].group_tags[3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[4].group_tags[4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[4].group_tags[5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[4].group_tags[6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[4].group_tags[7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[4].group_tags[8]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[4].group_tags[9]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[5].group_tags[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[5].group_tags[10]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[5].group_tags[11]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[5].group_tags[12]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[5].group_tags[13]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[5].group_tags[14]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[5].group_tags[15]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[5].group_tags[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[5].group_tags[2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[5].group_tags[3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[5].group_tags[4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[5].group_tags[5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[5].group_tags[6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[5].group_tags[7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[5].group_tags[8]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[5].group_tags[9]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[6].group_tags[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[6].group_tags[10]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[6].group_tags[11]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[6].group_tags[12]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[6].group_tags[13]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[6].group_tags[14]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[6].group_tags[15]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[6].group_tags[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[6].group_tags[2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[6].group_tags[3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[6].group_tags[4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[6].group_tags[5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[6].group_tags[6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[6].group_tags[7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[6].group_tags[8]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[6].group_tags[9]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[7].group_tags[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[7].group_tags[10]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[7].group_tags[11]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[7].group_tags[12]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[7].group_tags[13]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[7].group_tags[14]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[7].group_tags[15]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[7].group_tags[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[7].group_tags[2]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[7].group_tags[3]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[7].group_tags[4]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[7].group_tags[5]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[7].group_tags[6]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[7].group_tags[7]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[7].group_tags[8]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.g_tag_group[7].group_tags[9]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_after_skip$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_block_start$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[0]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[10]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[11]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[12]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[13]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[14]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[15]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[16]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[17]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[18]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[19]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[1]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[20]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[21]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[22]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[23]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[24]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[25]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[26]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[27]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[28]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[29]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[2]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[30]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[31]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[32]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[33]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[34]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[35]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[36]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[37]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[38]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[39]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[3]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[40]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[41]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[42]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[43]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[44]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[45]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[46]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[47]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[48]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[49]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[4]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[50]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[51]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[52]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[53]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[54]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[55]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[56]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[57]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[58]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[59]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[5]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[60]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[61]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[62]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[63]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[6]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[7]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[8]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_data[9]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_tag[0]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_tag[1]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.in_valid$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.live[0]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.live[1]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.live[2]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.live[3]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.live[4]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.live[5]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.live[6]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.read_tag[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.read_tag[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.running$_DFFE_PP_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.rx_ready$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.u_ram.u_ram}]\
           [get_cells {g_port[1].g_side[1].u_deskew.write_address[0]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.write_address[1]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.write_address[2]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.write_address[3]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.write_address[4]$_DFF_P_}]\
           [get_cells {g_port[1].g_side[1].u_deskew.write_address[5]$_DFF_P_}]\
           [get_cells {g_port[1].link_up$_DFF_P_}]\
           [get_cells {g_port[1].tx_open$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.active$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.correctable$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.entry[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.entry[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.entry[2]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.entry[3]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.entry[4]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.entry_final$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.entry_none$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.entry_split$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.loaded$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.lower_start[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.lower_start[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.lower_start[2]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.lower_start[3]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.lower_start[4]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.lower_start[5]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.occupied[0]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.occupied[1]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.occupied[2]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.occupied[3]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.pending_correctable$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.pending_lower_address[0]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.pending_lower_address[1]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.pending_lower_address[2]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.pending_lower_address[3]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.pending_lower_address[4]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.pending_lower_address[5]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.pending_payload[0]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.pending_payload[10]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.pending_payload[11]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.pending_payload[12]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.pending_payload[13]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.pending_payload[14]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.pending_payload[15]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.pending_payload[16]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.pending_payload[17]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.pending_payload[18]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.pending_payload[19]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.pending_payload[1]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.pending_payload[20]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.pending_payload[21]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.pending_payload[22]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.pending_payload[23]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.pending_payload[2]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.pending_payload[3]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.pending_payload[4]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.pending_payload[5]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.pending_payload[6]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.pending_payload[7]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.pending_payload[8]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.pending_payload[9]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.pending_upper_address[0]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.pending_upper_address[1]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.pending_upper_address[2]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.pending_upper_address[3]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.pending_upper_address[4]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.pending_upper_address[5]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.pending_valid$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.queue[0][0]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][10]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][11]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][12]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][13]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][14]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][15]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][16]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][17]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][18]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][19]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][1]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][20]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][21]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][22]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][23]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][24]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][25]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][26]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][27]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][28]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][29]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][2]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][30]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][31]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][32]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][33]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][34]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][35]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][36]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][37]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][38]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][39]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][3]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][40]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][41]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][42]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][43]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][44]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][45]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][46]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][47]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][48]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][49]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][4]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][50]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][51]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][52]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][53]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][54]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][55]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][56]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][57]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][58]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][59]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][5]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][60]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][61]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][62]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][63]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][6]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][7]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][8]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[0][9]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][0]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][10]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][11]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][12]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][13]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][14]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][15]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][16]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][17]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][18]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][19]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][1]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][20]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][21]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][22]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][23]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][24]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][25]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][26]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][27]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][28]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][29]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][2]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][30]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][31]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][32]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][33]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][34]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][35]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][36]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][37]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][38]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][39]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][3]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][40]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][41]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][42]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][43]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][44]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][45]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][46]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][47]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][48]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][49]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][4]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][50]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][51]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][52]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][53]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][54]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][55]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][56]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][57]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][58]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][59]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][5]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][60]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][61]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][62]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][63]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][6]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][7]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][8]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[1][9]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][0]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][10]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][11]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][12]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][13]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][14]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][15]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][16]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][17]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][18]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][19]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][1]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][20]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][21]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][22]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][23]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][24]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][25]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][26]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][27]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][28]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][29]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][2]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][30]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][31]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][32]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][33]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][34]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][35]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][36]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][37]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][38]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][39]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][3]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][40]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][41]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][42]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][43]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][44]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][45]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][46]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][47]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][48]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][49]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][4]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][50]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][51]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][52]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][53]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][54]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][55]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][56]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][57]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][58]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][59]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][5]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][60]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][61]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][62]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][63]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][6]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][7]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][8]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[2][9]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][0]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][10]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][11]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][12]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][13]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][14]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][15]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][16]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][17]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][18]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][19]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][1]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][20]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][21]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][22]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][23]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][24]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][25]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][26]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][27]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][28]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][29]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][2]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][30]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][31]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][32]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][33]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][34]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][35]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][36]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][37]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][38]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][39]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][3]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][40]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][41]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][42]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][43]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][44]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][45]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][46]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][47]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][48]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][49]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][4]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][50]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][51]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][52]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][53]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][54]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][55]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][56]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][57]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][58]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][59]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][5]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][60]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][61]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][62]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][63]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][6]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][7]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][8]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[3][9]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][0]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][10]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][11]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][12]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][13]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][14]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][15]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][16]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][17]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][18]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][19]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][1]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][20]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][21]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][22]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][23]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][24]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][25]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][26]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][27]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][28]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][29]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][2]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][30]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][31]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][32]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][33]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][34]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][35]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][36]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][37]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][38]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][39]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][3]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][40]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][41]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][42]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][43]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][44]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][45]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][46]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][47]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][48]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][49]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][4]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][50]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][51]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][52]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][53]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][54]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][55]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][56]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][57]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][58]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][59]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][5]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][60]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][61]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][62]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][63]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][6]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][7]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][8]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[4][9]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][0]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][10]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][11]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][12]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][13]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][14]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][15]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][16]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][17]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][18]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][19]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][1]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][20]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][21]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][22]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][23]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][24]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][25]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][26]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][27]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][28]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][29]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][2]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][30]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][31]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][32]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][33]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][34]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][35]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][36]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][37]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][38]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][39]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][3]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][40]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][41]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][42]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][43]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][44]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][45]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][46]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][47]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][48]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][49]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][4]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][50]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][51]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][52]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][53]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][54]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][55]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][56]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][57]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][58]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][59]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][5]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][60]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][61]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][62]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][63]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][6]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][7]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][8]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[5][9]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][0]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][10]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][11]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][12]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][13]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][14]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][15]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][16]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][17]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][18]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][19]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][1]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][20]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][21]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][22]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][23]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][24]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][25]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][26]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][27]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][28]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][29]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][2]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][30]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][31]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][32]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][33]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][34]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][35]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][36]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][37]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][38]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][39]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][3]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][40]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][41]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][42]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][43]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][44]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][45]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][46]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][47]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][48]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][49]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][4]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][50]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][51]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][52]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][53]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][54]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][55]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][56]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][57]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][58]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][59]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][5]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][60]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][61]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][62]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][63]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][6]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][7]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][8]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[6][9]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][0]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][10]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][11]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][12]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][13]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][14]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][15]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][16]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][17]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][18]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][19]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][1]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][20]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][21]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][22]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][23]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][24]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][25]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][26]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][27]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][28]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][29]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][2]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][30]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][31]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][32]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][33]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][34]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][35]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][36]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][37]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][38]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][39]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][3]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][40]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][41]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][42]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][43]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][44]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][45]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][46]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][47]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][48]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][49]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][4]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][50]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][51]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][52]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][53]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][54]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][55]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][56]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][57]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][58]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][59]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][5]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][60]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][61]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][62]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][63]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][6]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][7]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][8]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue[7][9]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.queue_count[0]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.queue_count[1]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.queue_count[2]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.queue_count[3]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.read_last$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.read_valid$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.read_words[0]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.read_words[1]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.release_count[0]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.release_count[1]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.release_count[2]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.release_count[3]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.release_count[4]$_DFF_P_}]\
           [get_cells {g_port[1].u_merge.remaining[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.remaining[10]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.remaining[11]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.remaining[12]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.remaining[13]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.remaining[14]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.remaining[15]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.remaining[16]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.remaining[17]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.remaining[18]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.remaining[19]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.remaining[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.remaining[20]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.remaining[21]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.remaining[22]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.remaining[23]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.remaining[2]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.remaining[3]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.remaining[4]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.remaining[5]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.remaining[6]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.remaining[7]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.remaining[8]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.remaining[9]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[10]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[11]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[12]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[13]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[14]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[15]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[16]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[17]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[18]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[19]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[20]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[21]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[22]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[23]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[24]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[25]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[26]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[27]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[28]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[29]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[2]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[30]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[31]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[32]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[33]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[34]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[35]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[36]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[37]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[38]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[39]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[3]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[40]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[41]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[42]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[43]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[44]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[45]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[46]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[47]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[48]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[49]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[4]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[50]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[51]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[52]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[53]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[54]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[55]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[56]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[57]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[58]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[59]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[5]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[60]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[61]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[62]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[63]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[6]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[7]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[8]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_data[9]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.rx_valid$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[10]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[11]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[12]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[13]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[14]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[15]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[16]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[17]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[18]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[19]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[20]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[21]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[22]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[23]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[24]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[25]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[26]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[27]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[28]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[29]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[2]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[30]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[31]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[32]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[33]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[34]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[35]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[36]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[37]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[38]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[39]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[3]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[40]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[41]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[42]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[43]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[44]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[45]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[46]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[47]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[48]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[49]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[4]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[50]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[51]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[52]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[53]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[54]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[55]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[56]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[57]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[58]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[59]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[5]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[60]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[61]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[62]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[63]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[6]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[7]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[8]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_data[9]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.skid_valid$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.unread[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.unread[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.unread[2]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.unread[3]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.unread[4]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.upper_start[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.upper_start[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.upper_start[2]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.upper_start[3]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.upper_start[4]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_merge.upper_start[5]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[10]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[11]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[12]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[13]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[14]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[15]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[16]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[17]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[18]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[19]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[20]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[21]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[22]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[23]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[24]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[25]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[26]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[27]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[28]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[29]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[2]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[30]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[31]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[32]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[33]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[34]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[35]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[36]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[37]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[38]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[39]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[3]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[40]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[41]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[42]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[43]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[44]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[45]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[46]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[47]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[48]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[49]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[4]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[50]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[51]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[52]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[53]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[54]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[55]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[56]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[57]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[58]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[59]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[5]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[60]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[61]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[62]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[63]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[6]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[7]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[8]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_data[9]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.held_valid$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.lower_block_start$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_credits[0]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_credits[1]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_credits[2]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_credits[3]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_credits[4]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_credits[5]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[0]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[10]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[11]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[12]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[13]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[14]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[15]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[16]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[17]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[18]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[19]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[1]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[20]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[21]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[22]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[23]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[24]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[25]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[26]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[27]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[28]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[29]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[2]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[30]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[31]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[32]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[33]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[34]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[35]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[36]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[37]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[38]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[39]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[3]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[40]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[41]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[42]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[43]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[44]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[45]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[46]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[47]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[48]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[49]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[4]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[50]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[51]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[52]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[53]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[54]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[55]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[56]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[57]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[58]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[59]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[5]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[60]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[61]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[62]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[63]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[6]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[7]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[8]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_data[9]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_tag[0]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_tag[1]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.lower_valid$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.next_entry[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.next_entry[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.next_entry[2]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.next_entry[3]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.next_entry[4]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.offer_entry[0]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.offer_entry[1]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.offer_entry[2]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.offer_entry[3]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.offer_entry[4]$_DFFE_PP_}]\
           [get_cells {g_port[1].u_stripe.offer_ready$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.offer_slot[0]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.offer_slot[1]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.offer_slot[2]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.upper_block_start$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.upper_credits[0]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.upper_credits[1]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.upper_credits[2]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.upper_credits[3]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.upper_credits[4]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.upper_credits[5]$_DFF_P_}]\
           [get_cells {g_port[1].u_stripe.upper_data[0]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[10]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[11]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[12]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[13]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[14]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[15]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[16]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[17]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[18]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[19]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[1]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[20]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[21]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[22]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[23]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[24]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[25]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[26]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[27]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[28]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[29]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[2]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[30]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[31]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[32]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[33]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[34]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[35]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[36]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[37]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[38]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[39]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[3]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[40]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[41]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[42]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[43]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[44]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[45]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[46]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[47]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[48]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[49]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[4]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[50]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[51]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[52]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[53]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[54]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[55]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[56]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[57]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[58]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[59]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[5]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[60]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[61]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[62]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[63]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[6]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[7]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[8]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_data[9]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_tag[0]$_SDFF_PP0_}]\
           [get_cells {g_port[1].u_stripe.upper_tag[1]$_SDFF_PP1_}]\
           [get_cells {g_port[1].u_stripe.upper_valid$_DFF_P_}]\
           [get_cells {port_retrain[0]$_DFF_P_}]\
           [get_cells {port_retrain[1]$_DFF_P_}]\
           [get_cells {port_retrain[2]$_DFF_P_}]\
           [get_cells {port_retrain[3]$_DFF_P_}]\
           [get_cells {port_reversed[0]$_DFF_P_}]\
           [get_cells {port_reversed[1]$_DFF_P_}]\
           [get_cells {start_count[0][0]$_DFF_P_}]\
           [get_cells {start_count[0][1]$_DFF_P_}]\
           [get_cells {start_count[0][2]$_DFF_P_}]\
           [get_cells {start_count[0][3]$_DFF_P_}]\
           [get_cells {start_count[0][4]$_DFF_P_}]\
           [get_cells {start_count[1][0]$_DFF_P_}]\
           [get_cells {start_count[1][1]$_DFF_P_}]\
           [get_cells {start_count[1][2]$_DFF_P_}]\
           [get_cells {start_count[1][3]$_DFF_P_}]\
           [get_cells {start_count[1][4]$_DFF_P_}]\
           [get_cells {start_count[2][0]$_DFF_P_}]\
           [get_cells {start_count[2][1]$_DFF_P_}]\
           [get_cells {start_count[2][2]$_DFF_P_}]\
           [get_cells {start_count[2][3]$_DFF_P_}]\
           [get_cells {start_count[2][4]$_DFF_P_}]\
           [get_cells {start_count[3][0]$_DFF_P_}]\
           [get_cells {start_count[3][1]$_DFF_P_}]\
           [get_cells {start_count[3][2]$_DFF_P_}]\
           [get_cells {start_count[3][3]$_DFF_P_}]\
           [get_cells {start_count[3][4]$_DFF_P_}]\
           [get_cells {start_go[0]$_DFF_P_}]\
           [get_cells {start_go[1]$_DFF_P_}]\
           [get_cells {start_go[2]$_DFF_P_}]\
           [get_cells {start_go[3]$_DFF_P_}]\
           [get_cells {u_core_reset.meta_n$_DFF_P_}]\
           [get_cells {u_core_reset.sync_n$_DFF_P_}]\
           [get_cells {u_lane0}]\
           [get_cells {u_lane1}]\
           [get_cells {u_lane2}]\
           [get_cells {u_lane3}]\
           [get_cells {u_reg_file.acknowledge$_DFFE_PP_}]\
           [get_cells {u_reg_file.corrected[0][0]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[0][10]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[0][11]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[0][12]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[0][13]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[0][14]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[0][15]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[0][16]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[0][17]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[0][18]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[0][19]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[0][1]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[0][20]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[0][21]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[0][22]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[0][23]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[0][24]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[0][25]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[0][26]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[0][27]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[0][28]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[0][29]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[0][2]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[0][30]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[0][31]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[0][3]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[0][4]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[0][5]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[0][6]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[0][7]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[0][8]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[0][9]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[1][0]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[1][10]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[1][11]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[1][12]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[1][13]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[1][14]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[1][15]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[1][16]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[1][17]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[1][18]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[1][19]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[1][1]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[1][20]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[1][21]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[1][22]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[1][23]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[1][24]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[1][25]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[1][26]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[1][27]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[1][28]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[1][29]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[1][2]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[1][30]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[1][31]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[1][3]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[1][4]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[1][5]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[1][6]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[1][7]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[1][8]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[1][9]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[2][0]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[2][10]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[2][11]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[2][12]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[2][13]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[2][14]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[2][15]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[2][16]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[2][17]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[2][18]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[2][19]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[2][1]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[2][20]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[2][21]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[2][22]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[2][23]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[2][24]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[2][25]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[2][26]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[2][27]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[2][28]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[2][29]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[2][2]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[2][30]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[2][31]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[2][3]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[2][4]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[2][5]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[2][6]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[2][7]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[2][8]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[2][9]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[3][0]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[3][10]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[3][11]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[3][12]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[3][13]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[3][14]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[3][15]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[3][16]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[3][17]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[3][18]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[3][19]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[3][1]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[3][20]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[3][21]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[3][22]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[3][23]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[3][24]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[3][25]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[3][26]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[3][27]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[3][28]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[3][29]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[3][2]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[3][30]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[3][31]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[3][3]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[3][4]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[3][5]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[3][6]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[3][7]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[3][8]$_DFF_P_}]\
           [get_cells {u_reg_file.corrected[3][9]$_DFF_P_}]\
           [get_cells {u_reg_file.error_status[0]$_DFF_P_}]\
           [get_cells {u_reg_file.error_status[10]$_DFF_P_}]\
           [get_cells {u_reg_file.error_status[11]$_DFF_P_}]\
           [get_cells {u_reg_file.error_status[12]$_DFF_P_}]\
           [get_cells {u_reg_file.error_status[13]$_DFF_P_}]\
           [get_cells {u_reg_file.error_status[14]$_DFF_P_}]\
           [get_cells {u_reg_file.error_status[15]$_DFF_P_}]\
           [get_cells {u_reg_file.error_status[1]$_DFF_P_}]\
           [get_cells {u_reg_file.error_status[2]$_DFF_P_}]\
           [get_cells {u_reg_file.error_status[3]$_DFF_P_}]\
           [get_cells {u_reg_file.error_status[4]$_DFF_P_}]\
           [get_cells {u_reg_file.error_status[5]$_DFF_P_}]\
           [get_cells {u_reg_file.error_status[6]$_DFF_P_}]\
           [get_cells {u_reg_file.error_status[7]$_DFF_P_}]\
           [get_cells {u_reg_file.error_status[8]$_DFF_P_}]\
           [get_cells {u_reg_file.error_status[9]$_DFF_P_}]\
           [get_cells {u_reg_file.lane_enable[0]$_DFF_P_}]\
           [get_cells {u_reg_file.lane_enable[1]$_DFF_P_}]\
           [get_cells {u_reg_file.lane_enable[2]$_DFF_P_}]\
           [get_cells {u_reg_file.lane_enable[3]$_DFF_P_}]\
           [get_cells {u_reg_file.lane_retrain[0]$_DFF_P_}]\
           [get_cells {u_reg_file.lane_retrain[1]$_DFF_P_}]\
           [get_cells {u_reg_file.lane_retrain[2]$_DFF_P_}]\
           [get_cells {u_reg_file.lane_retrain[3]$_DFF_P_}]\
           [get_cells {u_reg_file.port_single_lane[0]$_DFF_P_}]\
           [get_cells {u_reg_file.port_single_lane[1]$_DFF_P_}]\
           [get_cells {u_reg_file.port_upper_lane[0]$_DFF_P_}]\
           [get_cells {u_reg_file.port_upper_lane[1]$_DFF_P_}]\
           [get_cells {u_reg_file.rate$_DFF_P_}]\
           [get_cells {u_reg_file.response_error$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[0]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[10]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[11]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[12]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[13]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[14]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[15]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[16]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[17]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[18]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[19]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[1]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[20]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[21]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[22]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[23]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[24]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[25]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[26]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[27]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[28]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[29]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[2]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[30]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[31]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[3]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[4]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[5]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[6]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[7]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[8]$_DFFE_PP_}]\
           [get_cells {u_reg_file.response_rdata[9]$_DFFE_PP_}]\
           [get_cells {u_reg_file.retrains[0][0]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[0][10]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[0][11]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[0][12]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[0][13]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[0][14]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[0][15]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[0][16]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[0][17]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[0][18]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[0][19]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[0][1]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[0][20]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[0][21]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[0][22]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[0][23]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[0][24]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[0][25]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[0][26]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[0][27]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[0][28]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[0][29]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[0][2]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[0][30]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[0][31]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[0][3]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[0][4]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[0][5]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[0][6]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[0][7]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[0][8]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[0][9]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[1][0]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[1][10]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[1][11]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[1][12]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[1][13]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[1][14]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[1][15]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[1][16]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[1][17]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[1][18]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[1][19]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[1][1]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[1][20]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[1][21]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[1][22]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[1][23]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[1][24]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[1][25]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[1][26]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[1][27]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[1][28]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[1][29]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[1][2]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[1][30]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[1][31]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[1][3]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[1][4]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[1][5]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[1][6]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[1][7]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[1][8]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[1][9]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[2][0]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[2][10]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[2][11]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[2][12]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[2][13]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[2][14]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[2][15]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[2][16]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[2][17]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[2][18]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[2][19]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[2][1]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[2][20]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[2][21]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[2][22]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[2][23]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[2][24]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[2][25]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[2][26]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[2][27]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[2][28]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[2][29]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[2][2]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[2][30]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[2][31]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[2][3]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[2][4]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[2][5]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[2][6]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[2][7]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[2][8]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[2][9]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[3][0]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[3][10]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[3][11]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[3][12]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[3][13]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[3][14]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[3][15]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[3][16]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[3][17]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[3][18]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[3][19]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[3][1]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[3][20]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[3][21]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[3][22]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[3][23]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[3][24]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[3][25]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[3][26]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[3][27]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[3][28]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[3][29]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[3][2]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[3][30]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[3][31]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[3][3]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[3][4]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[3][5]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[3][6]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[3][7]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[3][8]$_DFF_P_}]\
           [get_cells {u_reg_file.retrains[3][9]$_DFF_P_}]\
           [get_cells {u_reg_file.short_timers$_DFF_P_}]\
           [get_cells {u_reg_file.u_request_sync.level_out$_DFF_P_}]\
           [get_cells {u_reg_file.u_request_sync.meta$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[0][0]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[0][10]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[0][11]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[0][12]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[0][13]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[0][14]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[0][15]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[0][16]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[0][17]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[0][18]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[0][19]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[0][1]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[0][20]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[0][21]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[0][22]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[0][23]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[0][24]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[0][25]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[0][26]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[0][27]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[0][28]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[0][29]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[0][2]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[0][30]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[0][31]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[0][3]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[0][4]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[0][5]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[0][6]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[0][7]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[0][8]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[0][9]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[1][0]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[1][10]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[1][11]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[1][12]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[1][13]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[1][14]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[1][15]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[1][16]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[1][17]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[1][18]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[1][19]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[1][1]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[1][20]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[1][21]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[1][22]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[1][23]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[1][24]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[1][25]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[1][26]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[1][27]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[1][28]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[1][29]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[1][2]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[1][30]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[1][31]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[1][3]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[1][4]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[1][5]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[1][6]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[1][7]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[1][8]$_DFF_P_}]\
           [get_cells {u_reg_file.uncorrectable[1][9]$_DFF_P_}]]
set_false_path -hold\
    -to [list [get_pins {u_reg_file.u_request_sync.meta$_DFF_P_/D}]\
           [get_pins {u_reg_port.u_acknowledge_sync.meta$_DFF_P_/D}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 10.0000 [get_ports {phy_rate0}]
set_load -pin_load 10.0000 [get_ports {phy_rate1}]
set_load -pin_load 10.0000 [get_ports {phy_rate2}]
set_load -pin_load 10.0000 [get_ports {phy_rate3}]
set_load -pin_load 10.0000 [get_ports {phy_tx_idle0}]
set_load -pin_load 10.0000 [get_ports {phy_tx_idle1}]
set_load -pin_load 10.0000 [get_ports {phy_tx_idle2}]
set_load -pin_load 10.0000 [get_ports {phy_tx_idle3}]
set_load -pin_load 10.0000 [get_ports {port0_link_up}]
set_load -pin_load 10.0000 [get_ports {port0_rx_valid}]
set_load -pin_load 10.0000 [get_ports {port0_tx_ready}]
set_load -pin_load 10.0000 [get_ports {port1_link_up}]
set_load -pin_load 10.0000 [get_ports {port1_rx_valid}]
set_load -pin_load 10.0000 [get_ports {port1_tx_ready}]
set_load -pin_load 10.0000 [get_ports {reg_ack}]
set_load -pin_load 10.0000 [get_ports {reg_error}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data0[31]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data0[30]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data0[29]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data0[28]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data0[27]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data0[26]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data0[25]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data0[24]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data0[23]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data0[22]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data0[21]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data0[20]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data0[19]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data0[18]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data0[17]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data0[16]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data0[15]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data0[14]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data0[13]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data0[12]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data0[11]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data0[10]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data0[9]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data0[8]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data0[7]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data0[6]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data0[5]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data0[4]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data0[3]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data0[2]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data0[1]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data0[0]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data1[31]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data1[30]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data1[29]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data1[28]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data1[27]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data1[26]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data1[25]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data1[24]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data1[23]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data1[22]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data1[21]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data1[20]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data1[19]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data1[18]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data1[17]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data1[16]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data1[15]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data1[14]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data1[13]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data1[12]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data1[11]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data1[10]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data1[9]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data1[8]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data1[7]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data1[6]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data1[5]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data1[4]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data1[3]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data1[2]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data1[1]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data1[0]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data2[31]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data2[30]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data2[29]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data2[28]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data2[27]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data2[26]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data2[25]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data2[24]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data2[23]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data2[22]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data2[21]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data2[20]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data2[19]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data2[18]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data2[17]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data2[16]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data2[15]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data2[14]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data2[13]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data2[12]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data2[11]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data2[10]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data2[9]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data2[8]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data2[7]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data2[6]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data2[5]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data2[4]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data2[3]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data2[2]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data2[1]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data2[0]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data3[31]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data3[30]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data3[29]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data3[28]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data3[27]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data3[26]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data3[25]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data3[24]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data3[23]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data3[22]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data3[21]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data3[20]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data3[19]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data3[18]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data3[17]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data3[16]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data3[15]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data3[14]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data3[13]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data3[12]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data3[11]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data3[10]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data3[9]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data3[8]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data3[7]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data3[6]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data3[5]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data3[4]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data3[3]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data3[2]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data3[1]}]
set_load -pin_load 10.0000 [get_ports {phy_tx_data3[0]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[63]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[62]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[61]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[60]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[59]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[58]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[57]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[56]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[55]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[54]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[53]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[52]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[51]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[50]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[49]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[48]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[47]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[46]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[45]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[44]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[43]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[42]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[41]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[40]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[39]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[38]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[37]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[36]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[35]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[34]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[33]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[32]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[31]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[30]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[29]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[28]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[27]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[26]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[25]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[24]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[23]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[22]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[21]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[20]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[19]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[18]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[17]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[16]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[15]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[14]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[13]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[12]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[11]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[10]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[9]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[8]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[7]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[6]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[5]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[4]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[3]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[2]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[1]}]
set_load -pin_load 10.0000 [get_ports {port0_rx_data[0]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[63]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[62]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[61]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[60]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[59]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[58]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[57]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[56]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[55]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[54]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[53]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[52]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[51]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[50]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[49]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[48]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[47]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[46]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[45]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[44]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[43]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[42]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[41]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[40]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[39]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[38]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[37]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[36]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[35]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[34]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[33]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[32]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[31]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[30]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[29]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[28]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[27]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[26]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[25]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[24]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[23]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[22]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[21]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[20]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[19]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[18]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[17]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[16]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[15]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[14]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[13]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[12]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[11]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[10]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[9]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[8]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[7]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[6]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[5]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[4]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[3]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[2]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[1]}]
set_load -pin_load 10.0000 [get_ports {port1_rx_data[0]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[31]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[30]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[29]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[28]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[27]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[26]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[25]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[24]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[23]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[22]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[21]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[20]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[19]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[18]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[17]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[16]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[15]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[14]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[13]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[12]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[11]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[10]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[9]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[8]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[7]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[6]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[5]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[4]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[3]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[2]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[1]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[0]}]
set_load -pin_load 10.0000 [get_ports {scan_out[71]}]
set_load -pin_load 10.0000 [get_ports {scan_out[70]}]
set_load -pin_load 10.0000 [get_ports {scan_out[69]}]
set_load -pin_load 10.0000 [get_ports {scan_out[68]}]
set_load -pin_load 10.0000 [get_ports {scan_out[67]}]
set_load -pin_load 10.0000 [get_ports {scan_out[66]}]
set_load -pin_load 10.0000 [get_ports {scan_out[65]}]
set_load -pin_load 10.0000 [get_ports {scan_out[64]}]
set_load -pin_load 10.0000 [get_ports {scan_out[63]}]
set_load -pin_load 10.0000 [get_ports {scan_out[62]}]
set_load -pin_load 10.0000 [get_ports {scan_out[61]}]
set_load -pin_load 10.0000 [get_ports {scan_out[60]}]
set_load -pin_load 10.0000 [get_ports {scan_out[59]}]
set_load -pin_load 10.0000 [get_ports {scan_out[58]}]
set_load -pin_load 10.0000 [get_ports {scan_out[57]}]
set_load -pin_load 10.0000 [get_ports {scan_out[56]}]
set_load -pin_load 10.0000 [get_ports {scan_out[55]}]
set_load -pin_load 10.0000 [get_ports {scan_out[54]}]
set_load -pin_load 10.0000 [get_ports {scan_out[53]}]
set_load -pin_load 10.0000 [get_ports {scan_out[52]}]
set_load -pin_load 10.0000 [get_ports {scan_out[51]}]
set_load -pin_load 10.0000 [get_ports {scan_out[50]}]
set_load -pin_load 10.0000 [get_ports {scan_out[49]}]
set_load -pin_load 10.0000 [get_ports {scan_out[48]}]
set_load -pin_load 10.0000 [get_ports {scan_out[47]}]
set_load -pin_load 10.0000 [get_ports {scan_out[46]}]
set_load -pin_load 10.0000 [get_ports {scan_out[45]}]
set_load -pin_load 10.0000 [get_ports {scan_out[44]}]
set_load -pin_load 10.0000 [get_ports {scan_out[43]}]
set_load -pin_load 10.0000 [get_ports {scan_out[42]}]
set_load -pin_load 10.0000 [get_ports {scan_out[41]}]
set_load -pin_load 10.0000 [get_ports {scan_out[40]}]
set_load -pin_load 10.0000 [get_ports {scan_out[39]}]
set_load -pin_load 10.0000 [get_ports {scan_out[38]}]
set_load -pin_load 10.0000 [get_ports {scan_out[37]}]
set_load -pin_load 10.0000 [get_ports {scan_out[36]}]
set_load -pin_load 10.0000 [get_ports {scan_out[35]}]
set_load -pin_load 10.0000 [get_ports {scan_out[34]}]
set_load -pin_load 10.0000 [get_ports {scan_out[33]}]
set_load -pin_load 10.0000 [get_ports {scan_out[32]}]
set_load -pin_load 10.0000 [get_ports {scan_out[31]}]
set_load -pin_load 10.0000 [get_ports {scan_out[30]}]
set_load -pin_load 10.0000 [get_ports {scan_out[29]}]
set_load -pin_load 10.0000 [get_ports {scan_out[28]}]
set_load -pin_load 10.0000 [get_ports {scan_out[27]}]
set_load -pin_load 10.0000 [get_ports {scan_out[26]}]
set_load -pin_load 10.0000 [get_ports {scan_out[25]}]
set_load -pin_load 10.0000 [get_ports {scan_out[24]}]
set_load -pin_load 10.0000 [get_ports {scan_out[23]}]
set_load -pin_load 10.0000 [get_ports {scan_out[22]}]
set_load -pin_load 10.0000 [get_ports {scan_out[21]}]
set_load -pin_load 10.0000 [get_ports {scan_out[20]}]
set_load -pin_load 10.0000 [get_ports {scan_out[19]}]
set_load -pin_load 10.0000 [get_ports {scan_out[18]}]
set_load -pin_load 10.0000 [get_ports {scan_out[17]}]
set_load -pin_load 10.0000 [get_ports {scan_out[16]}]
set_load -pin_load 10.0000 [get_ports {scan_out[15]}]
set_load -pin_load 10.0000 [get_ports {scan_out[14]}]
set_load -pin_load 10.0000 [get_ports {scan_out[13]}]
set_load -pin_load 10.0000 [get_ports {scan_out[12]}]
set_load -pin_load 10.0000 [get_ports {scan_out[11]}]
set_load -pin_load 10.0000 [get_ports {scan_out[10]}]
set_load -pin_load 10.0000 [get_ports {scan_out[9]}]
set_load -pin_load 10.0000 [get_ports {scan_out[8]}]
set_load -pin_load 10.0000 [get_ports {scan_out[7]}]
set_load -pin_load 10.0000 [get_ports {scan_out[6]}]
set_load -pin_load 10.0000 [get_ports {scan_out[5]}]
set_load -pin_load 10.0000 [get_ports {scan_out[4]}]
set_load -pin_load 10.0000 [get_ports {scan_out[3]}]
set_load -pin_load 10.0000 [get_ports {scan_out[2]}]
set_load -pin_load 10.0000 [get_ports {scan_out[1]}]
set_load -pin_load 10.0000 [get_ports {scan_out[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_signal0}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_signal1}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_signal2}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_signal3}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_valid0}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_valid1}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_valid2}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_valid3}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_rx_ready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_valid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_rx_ready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_valid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_req}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_write}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_clk0}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_clk1}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_clk2}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_clk3}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_rst_n0}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_rst_n1}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_rst_n2}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_rst_n3}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_mode}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_clk0}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_clk1}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_clk2}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_clk3}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_rst_n0}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_rst_n1}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_rst_n2}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_rst_n3}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data0[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data0[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data0[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data0[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data0[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data0[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data0[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data0[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data0[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data0[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data0[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data0[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data0[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data0[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data0[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data0[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data0[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data0[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data0[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data0[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data0[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data0[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data0[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data0[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data0[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data0[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data0[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data0[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data0[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data0[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data0[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data0[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data1[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data1[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data1[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data1[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data1[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data1[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data1[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data1[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data1[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data1[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data1[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data1[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data1[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data1[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data1[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data1[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data1[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data1[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data1[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data1[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data1[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data1[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data1[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data1[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data1[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data1[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data1[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data1[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data1[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data1[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data1[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data1[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data2[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data2[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data2[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data2[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data2[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data2[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data2[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data2[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data2[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data2[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data2[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data2[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data2[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data2[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data2[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data2[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data2[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data2[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data2[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data2[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data2[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data2[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data2[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data2[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data2[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data2[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data2[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data2[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data2[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data2[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data2[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data2[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data3[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data3[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data3[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data3[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data3[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data3[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data3[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data3[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data3[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data3[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data3[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data3[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data3[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data3[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data3[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data3[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data3[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data3[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data3[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data3[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data3[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data3[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data3[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data3[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data3[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data3[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data3[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data3[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data3[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data3[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data3[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {phy_rx_data3[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[63]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[62]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[61]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[60]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[59]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[58]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[57]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[56]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[55]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[54]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[53]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[52]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[51]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[50]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[49]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[48]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[47]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[46]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[45]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[44]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[43]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[42]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[41]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[40]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[39]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[38]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[37]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[36]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[35]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[34]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[33]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[32]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port0_tx_data[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[63]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[62]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[61]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[60]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[59]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[58]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[57]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[56]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[55]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[54]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[53]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[52]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[51]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[50]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[49]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[48]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[47]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[46]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[45]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[44]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[43]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[42]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[41]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[40]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[39]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[38]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[37]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[36]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[35]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[34]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[33]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[32]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {port1_tx_data[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_addr[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_addr[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_addr[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_addr[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_addr[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_addr[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_addr[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_addr[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_addr[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_addr[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_addr[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_addr[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[71]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[70]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[69]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[68]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[67]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[66]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[65]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[64]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[63]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[62]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[61]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[60]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[59]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[58]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[57]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[56]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[55]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[54]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[53]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[52]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[51]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[50]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[49]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[48]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[47]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[46]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[45]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[44]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[43]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[42]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[41]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[40]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[39]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[38]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[37]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[36]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[35]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[34]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[33]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[32]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[14]}]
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
set_case_analysis 1 [get_ports {scan_en}]
set_case_analysis 1 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
###############################################################################
# Design Rules
###############################################################################
