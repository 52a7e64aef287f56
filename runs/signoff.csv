name,figure,value
rlcrx,bench_latency_max_cycles,10
rlcrx,bench_mbist_cycles,2575
rlcrx,bench_segments_per_kcycle,4000
rlcrx,cell_area_um2,8911.09
rlcrx,core_area_um2,217440
rlcrx,die_area_um2,217440
rlcrx,excepted_endpoints,0
rlcrx,exceptions,5
rlcrx,hold_slack_ns,0.011036
rlcrx,period_ns,1.176
rlcrx,power_mw,245.429
rlcrx,setup_slack_ns,0.030606
rlcrx,synth_cells,27556
rlcrx,timed_endpoints,38001
rlcrx,wire_length_um,2.07571e+06
rlcrx_bank,bench_latency_max_cycles,10
rlcrx_bank,bench_mbist_cycles,2575
rlcrx_bank,bench_segments_per_kcycle,4000
rlcrx_bank,cell_area_um2,2926
rlcrx_bank,core_area_um2,8247.26
rlcrx_bank,die_area_um2,13831.5
rlcrx_bank,excepted_endpoints,0
rlcrx_bank,exceptions,9
rlcrx_bank,hold_slack_ns,0.006517
rlcrx_bank,period_ns,1.176
rlcrx_bank,power_mw,26.5281
rlcrx_bank,setup_slack_ns,0.029511
rlcrx_bank,synth_cells,14173
rlcrx_bank,timed_endpoints,26322
rlcrx_bank,wire_length_um,141173
