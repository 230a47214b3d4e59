name,figure,value
hopak_hra,bench_merged_segments_per_cycle,1
hopak_hra,bench_recirculated_share,0.5312
hopak_hra,bench_uncontended_hairpin_latency_cycles,11
hopak_hra,cell_area_um2,27411.7
hopak_hra,core_area_um2,101860
hopak_hra,die_area_um2,104714
hopak_hra,excepted_endpoints,1104
hopak_hra,exceptions,12
hopak_hra,hold_slack_ns,0.005227
hopak_hra,max_delays_ns,3.18
hopak_hra,period_ns,0.68
hopak_hra,power_mw,134.064
hopak_hra,setup_slack_ns,0.002271
hopak_hra,synth_cells,123396
hopak_hra,timed_endpoints,188428
hopak_hra,wire_length_um,2.30032e+06
