name,figure,value
tern_pair,cell_area_um2,108.592
tern_pair,core_area_um2,93919.8
tern_pair,die_area_um2,95342
tern_pair,excepted_endpoints,1496
tern_pair,exceptions,8
tern_pair,hold_slack_ns,-0.279244
tern_pair,max_delays_ns,18.333
tern_pair,period_ns,1.111
tern_pair,power_mw,109.223
tern_pair,setup_slack_ns,-0.368147
tern_pair,synth_cells,0
tern_pair,timed_endpoints,2992
tern_pair,wire_length_um,10368.7
tern_sa,bench_step_cycles,26
tern_sa,bench_workload_cycles,57430
tern_sa,bench_workload_flips,2150
tern_sa,cell_area_um2,9318.92
tern_sa,chain_flip_rate_mhz,33.6966
tern_sa,core_area_um2,28610.9
tern_sa,die_area_um2,29347.1
tern_sa,excepted_endpoints,7674
tern_sa,exceptions,12
tern_sa,hold_slack_ns,0.008229
tern_sa,max_delays_ns,18.333
tern_sa,period_ns,1.111
tern_sa,power_mw,35.8741
tern_sa,setup_slack_ns,0.046124
tern_sa,synth_cells,58672
tern_sa,timed_endpoints,52624
tern_sa,wire_length_um,408178
