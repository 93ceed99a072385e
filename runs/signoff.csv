name,figure,value
brubru_lane,bench_line_rate_pct,99.98
brubru_lane,bench_rx_latency_ns,20.887
brubru_lane,bench_rx_latency_spread_ns,0.842
brubru_lane,bench_tx_latency_ns,19.952
brubru_lane,cell_area_um2,2909.86
brubru_lane,core_area_um2,3971.81
brubru_lane,die_area_um2,4265.28
brubru_lane,excepted_endpoints,650
brubru_lane,exceptions,18
brubru_lane,hold_slack_ns,0.011563
brubru_lane,max_delays_ns,3.241
brubru_lane,period_ns,0.941
brubru_lane,power_mw,3.70409
brubru_lane,setup_slack_ns,0.083945
brubru_lane,synth_cells,12848
brubru_lane,timed_endpoints,18792
brubru_lane,wire_length_um,83359.3
brubru_ll,bench_line_rate_pct,99.98
brubru_ll,bench_rx_latency_ns,20.887
brubru_ll,bench_rx_latency_spread_ns,0.842
brubru_ll,bench_tx_latency_ns,19.952
brubru_ll,cell_area_um2,4918.33
brubru_ll,core_area_um2,31652.3
brubru_ll,die_area_um2,32437.9
brubru_ll,excepted_endpoints,492
brubru_ll,exceptions,18
brubru_ll,hold_slack_ns,0.012211
brubru_ll,max_delays_ns,10.941
brubru_ll,period_ns,0.941
brubru_ll,power_mw,23.6693
brubru_ll,setup_slack_ns,0.050569
brubru_ll,synth_cells,26316
brubru_ll,timed_endpoints,24255
brubru_ll,wire_length_um,189077
