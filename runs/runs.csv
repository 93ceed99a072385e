run,level,stage,rtl,cells,area_um2,utilization,setup_wns_core_ps,setup_wns_lane_ps,setup_tns_ps,hold_wns_ps,overflow,drc,record
lane_synth_depth8,brubru_lane,synthesis,97f7590,9246,1465.1,,,,,,,,lane_first_synthesis.rst
lane_synth_depth16,brubru_lane,synthesis,97f7590,11039,1866.5,,,,,,,,lane_first_synthesis.rst
lane_synth_depth24,brubru_lane,synthesis,97f7590,12722,2268.0,,,,,,,,lane_first_synthesis.rst
lane_place_unfenced,brubru_lane,detailed placement,c5bf176,12010,2229,0.68,80.5,246.3,0.0,18.6,0.099,not routed,lane_domain_fences.rst
lane_place_fenced,brubru_lane,detailed placement,c5bf176,12008,2227,0.68,120.7,164.8,0.0,18.4,0.097,not routed,lane_domain_fences.rst
lane_global_depth24,brubru_lane,global placement (stopped),477674b,,,,,,,,,,lane_scan_chains.rst
top_global_first,brubru_ll,global placement (stopped),01d7fae,23969,4247.6,,,,,,,,top_scan_chains.rst
lane_place_depth24,brubru_lane,detailed placement,8f40ec3,13733,2719,0.68,96.6,202.9,0.0,18.4,0.095,not routed,lane_placement.rst
lane_place_no_gpl_repair,brubru_lane,detailed placement,8f40ec3,13330,2697,0.68,85.0,225.8,0.0,18.4,0.097,not routed,lane_placement.rst
top_place,brubru_ll,detailed placement,f8e5bf4,25759,4062,0.32,51.8,686.4,0.0,43.6,0.098,not routed,top_placement.rst
lane_place_tx_fill,brubru_lane,detailed placement,f8e5bf4,13386,2702,0.68,53.3,204.9,0.0,18.5,0.094,not routed,lane_placement.rst
lane_groute_first,brubru_lane,global routing (rejected),f4aa3a8,,,0.70,-63.3,121.0,-4749.2,13.8,291 edges,not routed,lane_routing.rst
lane_signoff_first,brubru_lane,sign-off (whole),c340cd2,16524,2970,0.75,50.5,151.9,0.0,13.4,0,0,lane_signoff.rst
lane_signoff_second,brubru_lane,sign-off (whole),6bc674c,15723,2910,0.74,83.9,174.9,0.0,11.6,0,0,lane_signoff.rst
top_global_merge,brubru_ll,global placement (stopped),93ccec7,,,,,,,,,not routed,top_scan_chains.rst
top_fill_merge_15_chains,brubru_ll,fill (15 top chains in a package copy),93ccec7,34519,4904,0.36,14.7,480.5,0.0,11.8,0,0,top_scan_chains.rst
top_route_pin_access,brubru_ll,detailed routing (stopped),c340cd2,,,,,,,,0,no access to 1872 block pins,top_routing.rst
top_route_strap_spacing,brubru_ll,fill,c340cd2,,,,0.6,510.0,0.0,-74.0,0,17,top_routing.rst
top_routed_first,brubru_ll,fill,e79aae2,31424,4389,0.34,49.7,449.1,0.0,12.5,0,0,top_routing.rst
top_routed_16_chains,brubru_ll,fill,b62083c,34719,4918,0.36,41.0,462.6,0.0,12.4,0,0,top_routing.rst
lane_signoff_third,brubru_lane,sign-off (whole; SIGNOFF PASS),b62083c,15723,2910,0.74,83.9,174.9,0.0,11.6,0,0,lane_signoff.rst
top_signoff_16_chains,brubru_ll,sign-off (whole),b62083c,34719,4918,0.36,50.6,462.6,0.0,12.2,0,0,top_signoff.rst
lane_shift_window,brubru_lane,fill (shift window 45-95 / 0-30 ps),6f1a9bb,,3075,0.77,14.9,98.9,0.0,12.1,0,0,shift_hold.rst
lane_shift_95,brubru_lane,fill (shift latency 95 / 0 ps),323d56f,,3001,0.76,41.8,118.3,0.0,12.4,0,0,shift_hold.rst
top_shift_95,brubru_ll,fill,323d56f,,23087,0.73,15.8,435.6,0.0,13.2,0,0,shift_hold.rst
lane_shift_93_28,brubru_lane,fill (shift latency 93 / 28 ps),f5d9b4e,15954,2943,0.74,33.2,140.8,0.0,13.5,0,0,shift_hold.rst
top_shift_93_28,brubru_ll,fill,f5d9b4e,35131,23078,0.73,24.0,427.9,0.0,13.6,0,0,shift_hold.rst
lane_signoff_fourth,brubru_lane,sign-off (whole; SIGNOFF PASS),c7984c3,15954,2926,0.74,42.1,,0.0,13.0,0,0,closing.rst
top_signoff_closing,brubru_ll,sign-off (whole; SIGNOFF PASS),c7984c3,35123,4947,0.73,26.1,,0.0,12.8,0,0,closing.rst
lane_release,brubru_lane,sign-off (whole; --release; SIGNOFF PASS),2626d26,15954,2926,0.74,42.1,,0.0,13.0,0,0,release.rst
top_release,brubru_ll,sign-off (whole; --release; SIGNOFF PASS),789d479,35123,4947,0.73,26.1,,0.0,12.8,0,0,release.rst
lane_eco_layout,brubru_lane,ECO (cones placed and routed; flow report),8c395fd,16063,2939,0.74,33.1,99.5,0.0,13.4,0,0,eco_1_1.rst
lane_eco_logic,brubru_lane,sign-off (logic; FAIL: equiv 43 undecided against the patched synthesis; frozen except),8c395fd,16063,2939,0.74,,,,,,,eco_1_1.rst
lane_eco_rest,brubru_lane,sign-off (all but function; FAIL: goals nets_rerouted 346 over 330; equiv; record),8c395fd,16063,2939,0.74,41.9,,0.0,13.0,0,0,eco_1_1.rst
lane_eco_equiv,brubru_lane,sign-off (equiv against the ECO netlist; PASS),8c395fd,16063,2939,0.74,,,,,,,eco_1_1.rst
lane_eco_record,brubru_lane,sign-off (whole; --record; SIGNOFF PASS),8c395fd,16063,2939,0.74,41.9,,0.0,13.0,0,0,eco_1_1.rst
top_eco_record,brubru_ll,sign-off (figure checks; --record; all 18 pass),8c395fd,35123,4947,0.73,26.1,,0.0,12.8,0,not run,eco_1_1.rst
lane_eco_release,brubru_lane,sign-off (whole; --release; SIGNOFF PASS),a1fdac5,16063,2939,0.74,41.9,,0.0,13.0,0,0,eco_1_1.rst
top_eco_release,brubru_ll,sign-off (whole; --release; SIGNOFF PASS),a1fdac5,35123,4947,0.73,26.1,,0.0,12.8,0,0,eco_1_1.rst
top_grid_record,brubru_ll,sign-off (whole; --record; SIGNOFF FAIL on the goal nets_rerouted 2 of 0),63304e3,35123,4947,0.73,25.6,,0.0,12.4,0,0,grid_1_2.rst
top_grid_whole,brubru_ll,sign-off (whole; SIGNOFF PASS),f6b262a,35123,4947,0.73,25.6,,0.0,12.4,0,0,grid_1_2.rst
lane_eco_release_1_2,brubru_lane,sign-off (whole; --release; SIGNOFF PASS),f6b262a,16063,2939,0.74,41.9,,0.0,13.0,0,0,grid_1_2.rst
top_grid_release,brubru_ll,sign-off (whole; --release; SIGNOFF PASS),f6b262a,35123,4947,0.73,25.6,,0.0,12.4,0,0,grid_1_2.rst
lane_trial_2_0_order,brubru_lane,route (trial; chain order by clock gate and 52 lockup latches; area is the router's design area),37ad100+,,2852,,65.1,,0.0,14.2,0,0,recovery_2_0.rst
lane_trial_2_0_gates,brubru_lane,route (trial; clock gates from enables and delay cells; no lockup latch),37ad100+,13194,2718.7,,48.6,,0.0,14.4,0,0,recovery_2_0.rst
top_trial_2_0_gates,brubru_ll,route (trial; SRAM clock lead 2 and the changes above),37ad100+,32695,4680.1,,24.2,,0.0,12.9,0,0,recovery_2_0.rst
lane_record_2_0a,brubru_lane,sign-off (whole; --record; SIGNOFF FAIL on the goal cell_area_um2 2719.6 of 2645),ae302a9,13165,2719.6,,52.2,,0.0,13.9,0,0,recovery_2_0.rst
lane_trial_2_0_xp,brubru_lane,route (trial; the kit's weakest gates allowed),e21750e+,14282,2623.0,,71.0,,0.0,11.9,0,0,recovery_2_0.rst
top_trial_2_0_xp,brubru_ll,route (trial; the kit's weakest gates allowed),e21750e+,32439,4397.0,,41.1,,0.0,12.5,0,0,recovery_2_0.rst
lane_record_2_0b,brubru_lane,sign-off (whole; --record; SIGNOFF PASS; CI's floorplan check then failed on its fences),d031e6d,14279,2622.2,,96.2,,0.0,14.4,0,0,recovery_2_0.rst
lane_record_2_0,brubru_lane,sign-off (whole; --record; SIGNOFF PASS),9d44d3a,14044,2615.4,0.66,114.9,,0.0,9.6,0,0,recovery_2_0.rst
lane_whole_2_0a,brubru_lane,sign-off (whole; SIGNOFF PASS; read by the levels check of top_record_2_0),531a64d,14044,2615.4,0.66,114.9,,0.0,9.6,0,0,recovery_2_0.rst
top_record_2_0,brubru_ll,sign-off (whole; --record; SIGNOFF PASS),531a64d,31986,4366.8,0.71,96.6,,0.0,12.5,0,0,recovery_2_0.rst
lane_whole_2_0,brubru_lane,sign-off (whole; SIGNOFF PASS),42e0002,14044,2615.4,0.66,114.9,,0.0,9.6,0,0,recovery_2_0.rst
top_whole_2_0,brubru_ll,sign-off (whole; SIGNOFF PASS),42e0002,31986,4366.8,0.71,96.6,,0.0,12.5,0,0,recovery_2_0.rst
lane_release_2_0,brubru_lane,sign-off (whole; --release; SIGNOFF PASS),42e0002,14044,2615.4,0.66,114.9,,0.0,9.6,0,0,recovery_2_0.rst
top_release_2_0,brubru_ll,sign-off (whole; --release; SIGNOFF PASS),42e0002,31986,4366.8,0.71,96.6,,0.0,12.5,0,0,recovery_2_0.rst
lane_metal_quick,brubru_lane,sign-off (--only lock structure frozen equiv rtl routing slack goals on the first build; goals need the checks left out),041e936,14044,2615.4,0.66,114.4,,0.0,9.6,0,0,metal_2_1.rst
lane_metal_equiv_2_0,brubru_lane,sign-off (--only equiv on the 2.0 layout; FAIL on u_rx_buffer.core_rx_overflow as it must),b6d5af8,14044,2615.4,,,,,,,,metal_2_1.rst
lane_record_2_1,brubru_lane,sign-off (whole; --record; SIGNOFF PASS),b6d5af8,14044,2615.4,0.66,114.4,,0.0,9.6,0,0,metal_2_1.rst
top_record_2_1a,brubru_ll,sign-off (whole; --record; SIGNOFF FAIL: frozen start byte-equal to the final DEF),b6d5af8,31986,4366.8,0.71,96.6,,0.0,12.5,0,0,metal_2_1.rst
top_record_2_1,brubru_ll,sign-off (whole; --record; SIGNOFF PASS),eecdbe8,31986,4366.8,0.71,96.6,,0.0,12.5,0,0,metal_2_1.rst
lane_whole_2_1,brubru_lane,sign-off (whole; SIGNOFF PASS),03ed938,14044,2615.4,0.66,114.4,,0.0,9.6,0,0,metal_2_1.rst
top_whole_2_1,brubru_ll,sign-off (whole; SIGNOFF PASS),03ed938,31986,4366.8,0.71,96.6,,0.0,12.5,0,0,metal_2_1.rst
lane_release_2_1,brubru_lane,sign-off (whole; --release; SIGNOFF PASS),03ed938,14044,2615.4,0.66,114.4,,0.0,9.6,0,0,metal_2_1.rst
top_release_2_1,brubru_ll,sign-off (whole; --release; SIGNOFF PASS),03ed938,31986,4366.8,0.71,96.6,,0.0,12.5,0,0,metal_2_1.rst
ci_2_1a,brubru_lane,CI (FAIL: floorplan check fences/rx_sync on the base flow's placement of the 2.1 RTL),03ed938,,,,,,,,,,metal_2_1.rst
ci_try_2_1,brubru_lane,CI layout steps (full-height synchronizer fences; floorplan check PASS),6f2f268,,,,,,,,,,metal_2_1.rst
ci_2_1,brubru_lane,CI (clean clone; empty home; passed),9b2bca4,,,,,,,,,,metal_2_1.rst
bench_2_1_800,brubru_ll,sign-off (--only design and bench at 0.8 ns on 2.1's RTL; FAIL: 11 of 12 runs; transmit latency 19.263 to 20.776 ns against 19.2 and the fec run's time-out),ef2f97d+,,,,,,,,,,grade_1g25.rst
timing_2_1_800_lane,brubru_lane,timing by class of the routed 2.1 partition at 0.8 ns (make grade-timing),ef2f97d+,14044,2615.4,,-35.1,,-937.1,9.6,,,grade_1g25.rst
timing_2_1_800_top,brubru_ll,timing by class of the routed 2.1 top at 0.8 ns (make grade-timing); flat func slow setup -49.3 ps over 753 endpoints,ef2f97d+,31986,4366.8,,-49.3,,-5145.9,12.5,,,grade_1g25.rst
lane_trial_1g25_1,brubru_lane,route (trial 1; 2.0's flow synthesized for 0.8 ns; flow report),287cb5d+,14404,,,38.8,,0.0,14.1,0,,grade_1g25.rst
top_trial_1g25_1,brubru_ll,route (trial 1; flow report; flat setup +18.1 and hold +13.1 ps),287cb5d+,32150,,,26.4,,0.0,13.1,0,,grade_1g25.rst
lane_trial_1g25_1_signoff,brubru_lane,sign-off (--only layout logic and timing checks of trial 1; all pass but power and ir on the workload's latency),287cb5d+,,,,38.8,,0.0,,0,0,grade_1g25.rst
top_trial_1g25_1_signoff,brubru_ll,sign-off (--only 17 layout logic and timing checks of trial 1; all 17 pass),287cb5d+,,4358.8,,26.6,,0.0,12.9,0,,grade_1g25.rst
lane_trial_1g25_lead,brubru_lane,route (trial; PHY capture registers two buffers ahead; rx_clk skew 74.1 ps; not kept),287cb5d+,,,,30.4,,0.0,14.7,0,,grade_1g25.rst
top_trial_1g25_lead,brubru_ll,route (trial; with the early-branch partition; 2154 hold buffers; not kept),287cb5d+,,,,15.9,,0.0,12.5,0,,grade_1g25.rst
bench_sweep_period,brubru_ll,locked testbench on 2.1's RTL at 0.941 to 0.8 ns (all 12 runs pass down to 0.935 ns),e0c89c4,,,,,,,,,,grade_1g25.rst
lane_grade_1g25,brubru_lane,sign-off (whole; --record; SIGNOFF FAIL on bench coverage mutants gatesim power ir rebuilt and the power goal; every layout logic and timing check passes),e0c89c4,14408,2635.7,,54.3,,0.0,12.4,0,0,grade_1g25.rst
top_grade_1g25,brubru_ll,sign-off (whole; --record; SIGNOFF FAIL on bench coverage mutants gatesim power ir rebuilt levels goals and the port_bits_swapped fault; every layout logic and timing check passes),e0c89c4,,4413.8,,18.5,,0.0,10.4,0,0,grade_1g25.rst
lane_grade_1g25_open,brubru_lane,sign-off (whole; SIGNOFF OPEN on the listed items; record 16 of 16),71b377a,14408,2635.7,,54.3,,0.0,12.4,0,0,grade_1g25.rst
top_grade_1g25_open,brubru_ll,sign-off (whole; SIGNOFF OPEN on the listed items; record 16 of 16),71b377a,,4413.8,,18.5,,0.0,10.4,0,0,grade_1g25.rst
releases_check_3,brubru_ll,make releases in a clean clone (1.0 1.1 1.2 2.0 and 2.1 equal to their release builds; 2195 s),e0c89c4,,,,,,,,,,grade_1g25.rst
ci_grade,brubru_lane,CI (clean clone; empty home; passed in 1027 s),d0a3485,,,,,,,,,,grade_1g25.rst
model_lane_init_2_2,brubru_ll,lane initialization model with the common start and coupled retrain (122807 states; no error; about 30 s),292d850,,,,,,,,,,revision_2_2.rst
bench_sweep_2_1,brubru_ll,locked testbench seed sweep at 0.941 ns on 2.1's RTL (254 of 280 pass; fec 20 gen2 3 channel 1 lane_resets 1 lanes 1 fail; 323 s),b2fd43c,,,,,,,,,,revision_2_2.rst
bench_sweep_2_2a,brubru_ll,locked testbench seed sweep at 0.941 ns on 2.2's RTL before the power change (278 of 280 pass; lane_resets seeds 7 and 14 fail; 365 s),uncommitted,,,,,,,,,,revision_2_2.rst
bench_sweep_2_2,brubru_ll,locked testbench seed sweep at 0.941 ns on 2.2's RTL (280 of 280 pass; 344 s),cca37c5,,,,,,,,,,revision_2_2.rst
unit_2_2,brubru_lane,unit benches at 941 ps (43 of 43 pass; worst lead 1.56 ns Gen 3 and 3.16 ns Gen 2),65f6969,,,,,,,,,,revision_2_2.rst
grade_bench_2_2,brubru_ll,locked testbench seed sweep at 0.8 ns on 2.2's RTL with 5 entries at Gen 3 (260 of 280 pass; lane_resets fails all 20 seeds; 190 s),65f6969,,,,,,,,,,grade_1g25.rst
hold_breakdown_2_1,brubru_ll,hold buffers by check and path ends on 2.1's top (1689; 833 for shift),b2fd43c,,,,,,,,,,hold_buffers_2_2.rst
hold_breakdown_2_2,brubru_ll,hold buffers by check and path ends on 2.2's top (1402; 45 for shift),457b098,,,,,,,,,,hold_buffers_2_2.rst
checks_2_2,brubru_ll,make checks on 2.2's build (10 of 10 pass; flat setup +62.4 ps and hold +13.0 ps; start skew 75.0 ps),457b098,,,,,,,,,,revision_2_2.rst
lane_record_2_2,brubru_lane,sign-off (whole; --record; SIGNOFF FAIL on the design check alone: 13 bench runs where 12 are allowed),65f6969,14445,2660.4,,126.8,,0.0,13.0,0,0,revision_2_2.rst
lane_whole_2_2,brubru_lane,sign-off (whole; SIGNOFF PASS; 996 s),2886a35,14445,2660.4,,126.8,,0.0,13.0,0,0,revision_2_2.rst
top_record_2_2,brubru_ll,sign-off (whole; --record; SIGNOFF FAIL on mutants alone: 24 of 30 caught against 26; 1435 s),2886a35,31803,4367.7,,60.1,,0.0,13.3,0,0,revision_2_2.rst
top_record_2_2b,brubru_ll,sign-off (whole; --record; SIGNOFF PASS; mutants 26 of 30; about 1250 s),d382e12,31803,4367.7,,60.1,,0.0,13.3,0,0,revision_2_2.rst
ci_2_2,brubru_lane,CI (clean clone; empty home; passed in 866 s),8fb0e4a,,,,,,,,,,revision_2_2.rst
lane_release_2_2,brubru_lane,sign-off (--release; clean clone beside the lock; empty build; SIGNOFF PASS),8fb0e4a,14445,2660.4,,126.8,,0.0,13.0,0,0,revision_2_2.rst
top_release_2_2,brubru_ll,sign-off (--release; clean clone beside the lock; empty build; SIGNOFF PASS),8fb0e4a,31803,4367.7,,60.1,,0.0,13.3,0,0,revision_2_2.rst
checks_release_2_2,brubru_ll,make checks in the release run (10 of 10 pass; make signoff in 4634 s),8fb0e4a,,,,,,,,,,revision_2_2.rst
releases_check_4,brubru_ll,make releases in the clean clone beside the release run (1.0 1.1 1.2 2.0 and 2.1 equal to their release builds; 2151 s),8fb0e4a,,,,,,,,,,revision_2_2.rst
release_2_2_rebuilt,brubru_ll,make release-2.2 (2.2 rebuilt from 8fb0e4a equal to releases/2.2.sha256 and its views; 184 s),8fb0e4a,,,,,,,,,,revision_2_3.rst
release_build_2_2,brubru_ll,make check-clocks check-slvt on the build of make release-2.2 (lane clock insertion 172.6 ps and skew 17.8 ps; SLVT 1.4% and 8.6%),8fb0e4a,,,,,,,,,,revision_2_3.rst
unit_2_3,brubru_lane,unit benches at 941 ps on 2.3's RTL (54 of 54 pass; worst first SKIP_END margin 76.8 ns Gen 3 and 60.8 ns Gen 2),8c5d45f,,,,,,,,,,revision_2_3.rst
bench_sweep_2_3,brubru_ll,locked testbench seed sweep at 0.941 ns on 2.3's RTL (280 of 280 pass; 227 s),8c5d45f,,,,,,,,,,revision_2_3.rst
lane_resets_21_40,brubru_ll,locked testbench lane_resets seeds 21 to 40 (2.3's RTL fails 21 31 36; 2.2's fails 35; all E35),8c5d45f,,,,,,,,,,revision_2_3.rst
lane_mutant_scan_2_3,brubru_lane,survivors 7 14 21 over seeds 1-5 of twelve runs and 6-30 of five (none caught),8c5d45f,,,,,,,,,,revision_2_3.rst
lane_record_2_3,brubru_lane,sign-off (whole; --record; SIGNOFF PASS; mutants 28 of 30 with the second bench and 25 of 30 with the locked testbench alone),befbdd8,14372,2675.5,,99.7,,0.0,13.8,0,0,revision_2_3.rst
top_record_2_3,brubru_ll,sign-off (whole; --record; SIGNOFF PASS; mutants 26 of 30; 15 of 20 control),befbdd8,31444,4329.6,,68.5,,0.0,11.2,0,0,revision_2_3.rst
checks_2_3,brubru_ll,make checks on 2.3's build (10 of 10 pass; flat setup +68.3 ps and hold +13.0 ps; start skew 68.9 ps; hold buffers 385 and 1018),befbdd8,,,,,,,,,,revision_2_3.rst
ci_2_3,brubru_lane,CI (clean clone; empty home; passed in 748 s with coverage at both levels),88e179b,,,,,,,,,,revision_2_3.rst
lane_clean_2_3,brubru_lane,make signoff in a clean clone beside the lock (empty build; SIGNOFF PASS; record equal),88e179b,14372,2675.5,,99.7,,0.0,13.8,0,0,revision_2_3.rst
top_clean_2_3,brubru_ll,make signoff in a clean clone beside the lock (empty build; SIGNOFF PASS; record equal; own checks 10 of 10; 2955 s),88e179b,31444,4329.6,,68.5,,0.0,11.2,0,0,revision_2_3.rst
unit_2_4,brubru_lane,unit benches at 941 ps on 2.4's RTL (64 of 64 pass; the four clock_return benches and lane_init_fsm fail on 2.3's RTL),7fb9be0,,,,,,,,,,revision_2_4.rst
bench_sweep_2_4,brubru_ll,locked testbench (channel run with damaged SKIP ordered sets) seed sweep at 0.941 ns on 2.4's RTL (280 of 280 pass; 276 s),a44f947,,,,,,,,,,revision_2_4.rst
lane_resets_21_40_2_4,brubru_ll,locked testbench lane_resets seeds 21 to 40 on 2.4's RTL (fails 21 31 36 as on 2.3; E35),7fb9be0,,,,,,,,,,revision_2_4.rst
lane_signoff_2_4a,brubru_lane,sign-off (whole; --record not committed; SIGNOFF PASS; layout equal to lane_record_2_4),a44f947,14304,2667.2,,126.2,,0.0,11.3,0,0,revision_2_4.rst
lane_record_2_4,brubru_lane,sign-off (whole; --record; SIGNOFF PASS; mutants 26 of 30 with the locked testbench alone and 28 of 30 with the second bench; 20 of 20 control),9e24bdf,14304,2667.2,,126.2,,0.0,11.3,0,0,revision_2_4.rst
top_record_2_4,brubru_ll,sign-off (whole; --record; SIGNOFF PASS; mutants 26 of 30; 15 of 20 control),9e24bdf,31777,4371.4,,83.4,,0.0,13.1,0,0,revision_2_4.rst
checks_2_4,brubru_ll,make checks on 2.4's build (10 of 10 pass; flat setup +80.0 ps and hold +11.3 ps; start skew 84.0 ps; hold buffers 373 and 1038),9e24bdf,,,,,,,,,,revision_2_4.rst
ci_2_4,brubru_lane,CI (clean clone; empty home; passed in 750 s with coverage at both levels),54b5d1f,,,,,,,,,,revision_2_4.rst
lane_release_2_4,brubru_lane,make signoff SIGNOFF_FLAGS=--release in a clean clone beside the lock (empty build; SIGNOFF PASS; record equal; mutants 26 of 30 with the locked testbench alone),54b5d1f,14304,2667.2,,126.2,,0.0,11.3,0,0,revision_2_4.rst
top_release_2_4,brubru_ll,make signoff SIGNOFF_FLAGS=--release in a clean clone beside the lock (empty build; SIGNOFF PASS; record equal; own checks 10 of 10; 4473 s),54b5d1f,31777,4371.4,,83.4,,0.0,13.1,0,0,revision_2_4.rst
release_2_4_rebuilt,brubru_ll,make release-2.4 (2.4 rebuilt from 54b5d1f equal to releases/2.4.sha256 and its views; 233 s),54b5d1f,,,,,,,,,,revision_2_4.rst
unit_2_5,brubru_lane,unit benches at 941 ps on 2.5's RTL (70 of 70 pass; lane_tx_fifo_exit and _gen2 and brubru_ll_underrun_link_down and _gen2 fail on 2.4's RTL; 25.9 min),fe4de6e,,,,,,,,,,revision_2_5.rst
unit_2_5_pair,brubru_ll,the nine pair benches at 941 ps with the changed pair bench (9 of 9 pass; brubru_ll_pair_lane_reset_gen2 fails 12 of 256 resets on 2.4's RTL),b9fbdaa,,,,,,,,,,revision_2_5.rst
bench_sweep_2_5,brubru_ll,locked testbench seed sweep at 0.941 ns on 2.5's RTL (280 of 280 pass; 251 s),8b612ad,,,,,,,,,,revision_2_5.rst
probe_resets_2_5,brubru_ll,locked testbench lane_resets seeds 41 to 340 on 2.4's and 2.5's RTL (the same 11 seeds fail with the same messages on both; E35 and E36),8b612ad,,,,,,,,,,revision_2_5.rst
lane_record_2_5,brubru_lane,sign-off (whole; --record; SIGNOFF PASS; mutants 26 of 30 with the locked testbench alone and 28 of 30 with the second bench; 20 of 20 control),b56316d,14470,2662.5,,124.9,,0.0,14.7,0,0,revision_2_5.rst
top_record_2_5,brubru_ll,sign-off (whole; --record; SIGNOFF PASS; mutants 26 of 30; 15 of 20 control),b56316d,31413,4352.4,,57.3,,0.0,12.6,0,0,revision_2_5.rst
checks_2_5,brubru_ll,make checks on 2.5's build (10 of 10 pass; flat setup +60.7 ps and hold +12.3 ps; start skew 61.9 ps; hold buffers 391 and 1009),b56316d,,,,,,,,,,revision_2_5.rst
lane_release_2_5,brubru_lane,make signoff SIGNOFF_FLAGS=--release in a clean clone beside the lock (empty build; SIGNOFF PASS; record equal; mutants 26 of 30 with the locked testbench alone),fe4de6e,14470,2662.5,,124.9,,0.0,14.7,0,0,revision_2_5.rst
top_release_2_5,brubru_ll,make signoff SIGNOFF_FLAGS=--release in a clean clone beside the lock (empty build; SIGNOFF PASS; record equal; own checks 10 of 10; 4231 s),fe4de6e,31413,4352.4,,57.3,,0.0,12.6,0,0,revision_2_5.rst
release_2_5_rebuilt,brubru_ll,make release-2.5 (2.5 rebuilt from fe4de6e equal to releases/2.5.sha256 and its views; 244 s),fe4de6e,,,,,,,,,,revision_2_5.rst
ci_2_5,brubru_lane,CI (clean clone; empty home; passed in 788 s with coverage at both levels),fe4de6e,,,,,,,,,,revision_2_5.rst
