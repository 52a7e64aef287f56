name,figure,value
rlcrx,bench_latency_max_cycles,10
rlcrx,bench_mbist_cycles,2575
rlcrx,bench_segments_per_kcycle,4000
rlcrx,cell_area_um2,9697.04
rlcrx,core_area_um2,222448
rlcrx,die_area_um2,222448
rlcrx,excepted_endpoints,0
rlcrx,exceptions,5
rlcrx,hold_slack_ns,0.012977
rlcrx,period_ns,1.176
rlcrx,power_mw,251.987
rlcrx,setup_slack_ns,0.038695
rlcrx,synth_cells,31630
rlcrx,timed_endpoints,41835
rlcrx,wire_length_um,2.22247e+06
rlcrx_bank,bench_latency_max_cycles,10
rlcrx_bank,bench_mbist_cycles,2575
rlcrx_bank,bench_segments_per_kcycle,4000
rlcrx_bank,cell_area_um2,3122.18
rlcrx_bank,core_area_um2,8696.1
rlcrx_bank,die_area_um2,14284
rlcrx_bank,excepted_endpoints,0
rlcrx_bank,exceptions,9
rlcrx_bank,hold_slack_ns,0.008313
rlcrx_bank,period_ns,1.176
rlcrx_bank,power_mw,26.9756
rlcrx_bank,setup_slack_ns,0.01598
rlcrx_bank,synth_cells,15465
rlcrx_bank,timed_endpoints,27198
rlcrx_bank,wire_length_um,151243
