name,figure,value
rlcrx,bench_latency_max_cycles,10
rlcrx,bench_mbist_cycles,2575
rlcrx,bench_segments_per_kcycle,4000
rlcrx,cell_area_um2,10028
rlcrx,core_area_um2,217906
rlcrx,die_area_um2,217906
rlcrx,excepted_endpoints,0
rlcrx,exceptions,5
rlcrx,hold_slack_ns,0.012929
rlcrx,period_ns,1.176
rlcrx,power_mw,249.454
rlcrx,setup_slack_ns,0.021687
rlcrx,synth_cells,32211
rlcrx,timed_endpoints,40863
rlcrx,wire_length_um,2.25877e+06
rlcrx_bank,bench_latency_max_cycles,10
rlcrx_bank,bench_mbist_cycles,2575
rlcrx_bank,bench_segments_per_kcycle,4000
rlcrx_bank,cell_area_um2,2979.38
rlcrx_bank,core_area_um2,8303.37
rlcrx_bank,die_area_um2,13888
rlcrx_bank,excepted_endpoints,0
rlcrx_bank,exceptions,9
rlcrx_bank,hold_slack_ns,0.009614
rlcrx_bank,period_ns,1.176
rlcrx_bank,power_mw,26.674
rlcrx_bank,setup_slack_ns,0.018714
rlcrx_bank,synth_cells,14410
rlcrx_bank,timed_endpoints,26616
rlcrx_bank,wire_length_um,142070
