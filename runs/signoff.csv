name,figure,value
brubru_lane,bench_line_rate_pct,99.92
brubru_lane,bench_rx_latency_gen2_ns,27.283
brubru_lane,bench_rx_latency_ns,20.89
brubru_lane,bench_rx_latency_retrain10_ns,20.886
brubru_lane,bench_rx_latency_retrain1_ns,20.779
brubru_lane,bench_rx_latency_retrain2_ns,20.201
brubru_lane,bench_rx_latency_retrain3_ns,20.011
brubru_lane,bench_rx_latency_retrain4_ns,20.885
brubru_lane,bench_rx_latency_retrain5_ns,20.549
brubru_lane,bench_rx_latency_retrain6_ns,20.664
brubru_lane,bench_rx_latency_retrain7_ns,20.465
brubru_lane,bench_rx_latency_retrain8_ns,20.526
brubru_lane,bench_rx_latency_retrain9_ns,20.15
brubru_lane,bench_rx_latency_spread_ns,0.892
brubru_lane,bench_tx_latency_gen2_ns,21.674
brubru_lane,bench_tx_latency_ns,19.945
brubru_lane,cell_area_um2,2662.45
brubru_lane,core_area_um2,3971.81
brubru_lane,die_area_um2,4265.28
brubru_lane,excepted_endpoints,672
brubru_lane,exceptions,18
brubru_lane,hold_slack_ns,0.014739
brubru_lane,max_delays_ns,3.241
brubru_lane,period_ns,0.941
brubru_lane,power_mw,3.14408
brubru_lane,setup_slack_ns,0.124867
brubru_lane,synth_cells,12751
brubru_lane,timed_endpoints,19262
brubru_lane,wire_length_um,92725.2
brubru_lane_1g25,bench_rx_latency_gen2_ns,25.601
brubru_lane_1g25,bench_tx_latency_gen2_ns,22.235
brubru_lane_1g25,cell_area_um2,2635.71
brubru_lane_1g25,core_area_um2,3971.81
brubru_lane_1g25,die_area_um2,4265.28
brubru_lane_1g25,excepted_endpoints,644
brubru_lane_1g25,exceptions,18
brubru_lane_1g25,hold_slack_ns,0.012367
brubru_lane_1g25,max_delays_ns,3.1
brubru_lane_1g25,period_ns,0.8
brubru_lane_1g25,setup_slack_ns,0.054283
brubru_lane_1g25,synth_cells,12760
brubru_lane_1g25,timed_endpoints,18955
brubru_lane_1g25,wire_length_um,92532.6
brubru_lane_eco,bench_line_rate_pct,99.98
brubru_lane_eco,bench_rx_latency_gen2_ns,27.289
brubru_lane_eco,bench_rx_latency_ns,20.887
brubru_lane_eco,bench_rx_latency_retrain10_ns,20.841
brubru_lane_eco,bench_rx_latency_retrain1_ns,20.643
brubru_lane_eco,bench_rx_latency_retrain2_ns,20.57
brubru_lane_eco,bench_rx_latency_retrain3_ns,20.766
brubru_lane_eco,bench_rx_latency_retrain4_ns,20.564
brubru_lane_eco,bench_rx_latency_retrain5_ns,20.244
brubru_lane_eco,bench_rx_latency_retrain6_ns,20.834
brubru_lane_eco,bench_rx_latency_retrain7_ns,20.805
brubru_lane_eco,bench_rx_latency_retrain8_ns,20.73
brubru_lane_eco,bench_rx_latency_retrain9_ns,20.402
brubru_lane_eco,bench_rx_latency_spread_ns,0.842
brubru_lane_eco,bench_tx_latency_gen2_ns,21.671
brubru_lane_eco,bench_tx_latency_ns,19.952
brubru_lane_eco,cell_area_um2,2939.01
brubru_lane_eco,core_area_um2,3971.81
brubru_lane_eco,die_area_um2,4265.28
brubru_lane_eco,excepted_endpoints,654
brubru_lane_eco,exceptions,18
brubru_lane_eco,hold_slack_ns,0.01302
brubru_lane_eco,max_delays_ns,3.241
brubru_lane_eco,period_ns,0.941
brubru_lane_eco,power_mw,3.68614
brubru_lane_eco,setup_slack_ns,0.041884
brubru_lane_eco,synth_cells,12958
brubru_lane_eco,timed_endpoints,18794
brubru_lane_eco,wire_length_um,84846.3
brubru_lane_metal,bench_line_rate_pct,99.98
brubru_lane_metal,bench_rx_latency_gen2_ns,27.289
brubru_lane_metal,bench_rx_latency_ns,20.887
brubru_lane_metal,bench_rx_latency_retrain10_ns,20.841
brubru_lane_metal,bench_rx_latency_retrain1_ns,20.643
brubru_lane_metal,bench_rx_latency_retrain2_ns,20.57
brubru_lane_metal,bench_rx_latency_retrain3_ns,20.766
brubru_lane_metal,bench_rx_latency_retrain4_ns,20.564
brubru_lane_metal,bench_rx_latency_retrain5_ns,20.244
brubru_lane_metal,bench_rx_latency_retrain6_ns,20.834
brubru_lane_metal,bench_rx_latency_retrain7_ns,20.805
brubru_lane_metal,bench_rx_latency_retrain8_ns,20.73
brubru_lane_metal,bench_rx_latency_retrain9_ns,20.402
brubru_lane_metal,bench_rx_latency_spread_ns,0.842
brubru_lane_metal,bench_tx_latency_gen2_ns,21.671
brubru_lane_metal,bench_tx_latency_ns,19.952
brubru_lane_metal,cell_area_um2,2615.4
brubru_lane_metal,core_area_um2,3971.81
brubru_lane_metal,die_area_um2,4265.28
brubru_lane_metal,excepted_endpoints,644
brubru_lane_metal,exceptions,18
brubru_lane_metal,hold_slack_ns,0.009552
brubru_lane_metal,max_delays_ns,3.241
brubru_lane_metal,period_ns,0.941
brubru_lane_metal,power_mw,3.03458
brubru_lane_metal,setup_slack_ns,0.114419
brubru_lane_metal,synth_cells,12563
brubru_lane_metal,timed_endpoints,18955
brubru_lane_metal,wire_length_um,91801.7
brubru_ll,bench_line_rate_pct,99.92
brubru_ll,bench_rx_latency_gen2_ns,27.283
brubru_ll,bench_rx_latency_ns,20.89
brubru_ll,bench_rx_latency_retrain10_ns,20.886
brubru_ll,bench_rx_latency_retrain1_ns,20.779
brubru_ll,bench_rx_latency_retrain2_ns,20.201
brubru_ll,bench_rx_latency_retrain3_ns,20.011
brubru_ll,bench_rx_latency_retrain4_ns,20.885
brubru_ll,bench_rx_latency_retrain5_ns,20.549
brubru_ll,bench_rx_latency_retrain6_ns,20.664
brubru_ll,bench_rx_latency_retrain7_ns,20.465
brubru_ll,bench_rx_latency_retrain8_ns,20.526
brubru_ll,bench_rx_latency_retrain9_ns,20.15
brubru_ll,bench_rx_latency_spread_ns,0.892
brubru_ll,bench_tx_latency_gen2_ns,21.674
brubru_ll,bench_tx_latency_ns,19.945
brubru_ll,cell_area_um2,4352.36
brubru_ll,core_area_um2,31652.3
brubru_ll,die_area_um2,32437.9
brubru_ll,excepted_endpoints,588
brubru_ll,exceptions,21
brubru_ll,hold_slack_ns,0.012637
brubru_ll,max_delays_ns,10.941
brubru_ll,period_ns,0.941
brubru_ll,power_mw,34.2318
brubru_ll,setup_slack_ns,0.057326
brubru_ll,synth_cells,23097
brubru_ll,timed_endpoints,24922
brubru_ll,wire_length_um,177979
brubru_ll_1g25,bench_rx_latency_gen2_ns,25.601
brubru_ll_1g25,bench_tx_latency_gen2_ns,22.235
brubru_ll_1g25,cell_area_um2,4413.83
brubru_ll_1g25,core_area_um2,31652.3
brubru_ll_1g25,die_area_um2,32437.9
brubru_ll_1g25,excepted_endpoints,492
brubru_ll_1g25,exceptions,18
brubru_ll_1g25,hold_slack_ns,0.010435
brubru_ll_1g25,max_delays_ns,10.8
brubru_ll_1g25,period_ns,0.8
brubru_ll_1g25,setup_slack_ns,0.01852
brubru_ll_1g25,synth_cells,23217
brubru_ll_1g25,timed_endpoints,24675
brubru_ll_1g25,wire_length_um,175918
brubru_ll_eco,bench_line_rate_pct,99.98
brubru_ll_eco,bench_rx_latency_gen2_ns,27.289
brubru_ll_eco,bench_rx_latency_ns,20.887
brubru_ll_eco,bench_rx_latency_retrain10_ns,20.841
brubru_ll_eco,bench_rx_latency_retrain1_ns,20.643
brubru_ll_eco,bench_rx_latency_retrain2_ns,20.57
brubru_ll_eco,bench_rx_latency_retrain3_ns,20.766
brubru_ll_eco,bench_rx_latency_retrain4_ns,20.564
brubru_ll_eco,bench_rx_latency_retrain5_ns,20.244
brubru_ll_eco,bench_rx_latency_retrain6_ns,20.834
brubru_ll_eco,bench_rx_latency_retrain7_ns,20.805
brubru_ll_eco,bench_rx_latency_retrain8_ns,20.73
brubru_ll_eco,bench_rx_latency_retrain9_ns,20.402
brubru_ll_eco,bench_rx_latency_spread_ns,0.842
brubru_ll_eco,bench_tx_latency_gen2_ns,21.671
brubru_ll_eco,bench_tx_latency_ns,19.952
brubru_ll_eco,cell_area_um2,4947.43
brubru_ll_eco,core_area_um2,31652.3
brubru_ll_eco,die_area_um2,32437.9
brubru_ll_eco,excepted_endpoints,492
brubru_ll_eco,exceptions,18
brubru_ll_eco,hold_slack_ns,0.0128
brubru_ll_eco,max_delays_ns,10.941
brubru_ll_eco,period_ns,0.941
brubru_ll_eco,power_mw,38.486
brubru_ll_eco,setup_slack_ns,0.026118
brubru_ll_eco,synth_cells,26316
brubru_ll_eco,timed_endpoints,24255
brubru_ll_eco,wire_length_um,190028
brubru_ll_grid,bench_line_rate_pct,99.98
brubru_ll_grid,bench_rx_latency_gen2_ns,27.289
brubru_ll_grid,bench_rx_latency_ns,20.887
brubru_ll_grid,bench_rx_latency_retrain10_ns,20.841
brubru_ll_grid,bench_rx_latency_retrain1_ns,20.643
brubru_ll_grid,bench_rx_latency_retrain2_ns,20.57
brubru_ll_grid,bench_rx_latency_retrain3_ns,20.766
brubru_ll_grid,bench_rx_latency_retrain4_ns,20.564
brubru_ll_grid,bench_rx_latency_retrain5_ns,20.244
brubru_ll_grid,bench_rx_latency_retrain6_ns,20.834
brubru_ll_grid,bench_rx_latency_retrain7_ns,20.805
brubru_ll_grid,bench_rx_latency_retrain8_ns,20.73
brubru_ll_grid,bench_rx_latency_retrain9_ns,20.402
brubru_ll_grid,bench_rx_latency_spread_ns,0.842
brubru_ll_grid,bench_tx_latency_gen2_ns,21.671
brubru_ll_grid,bench_tx_latency_ns,19.952
brubru_ll_grid,cell_area_um2,4947.43
brubru_ll_grid,core_area_um2,31652.3
brubru_ll_grid,die_area_um2,32437.9
brubru_ll_grid,excepted_endpoints,492
brubru_ll_grid,exceptions,18
brubru_ll_grid,hold_slack_ns,0.012406
brubru_ll_grid,max_delays_ns,10.941
brubru_ll_grid,period_ns,0.941
brubru_ll_grid,power_mw,38.4888
brubru_ll_grid,setup_slack_ns,0.025618
brubru_ll_grid,synth_cells,26316
brubru_ll_grid,timed_endpoints,24255
brubru_ll_grid,wire_length_um,190028
brubru_ll_metal,bench_line_rate_pct,99.98
brubru_ll_metal,bench_rx_latency_gen2_ns,27.289
brubru_ll_metal,bench_rx_latency_ns,20.887
brubru_ll_metal,bench_rx_latency_retrain10_ns,20.841
brubru_ll_metal,bench_rx_latency_retrain1_ns,20.643
brubru_ll_metal,bench_rx_latency_retrain2_ns,20.57
brubru_ll_metal,bench_rx_latency_retrain3_ns,20.766
brubru_ll_metal,bench_rx_latency_retrain4_ns,20.564
brubru_ll_metal,bench_rx_latency_retrain5_ns,20.244
brubru_ll_metal,bench_rx_latency_retrain6_ns,20.834
brubru_ll_metal,bench_rx_latency_retrain7_ns,20.805
brubru_ll_metal,bench_rx_latency_retrain8_ns,20.73
brubru_ll_metal,bench_rx_latency_retrain9_ns,20.402
brubru_ll_metal,bench_rx_latency_spread_ns,0.842
brubru_ll_metal,bench_tx_latency_gen2_ns,21.671
brubru_ll_metal,bench_tx_latency_ns,19.952
brubru_ll_metal,cell_area_um2,4366.8
brubru_ll_metal,core_area_um2,31652.3
brubru_ll_metal,die_area_um2,32437.9
brubru_ll_metal,excepted_endpoints,490
brubru_ll_metal,exceptions,18
brubru_ll_metal,hold_slack_ns,0.012466
brubru_ll_metal,max_delays_ns,10.941
brubru_ll_metal,period_ns,0.941
brubru_ll_metal,power_mw,33.9385
brubru_ll_metal,setup_slack_ns,0.096619
brubru_ll_metal,synth_cells,22825
brubru_ll_metal,timed_endpoints,24674
brubru_ll_metal,wire_length_um,176948
