name,figure,value
tern_pair,cell_area_um2,54.121
tern_pair,core_area_um2,93919.8
tern_pair,die_area_um2,95342
tern_pair,excepted_endpoints,1496
tern_pair,exceptions,8
tern_pair,hold_slack_ns,-0.276256
tern_pair,max_delays_ns,18.333
tern_pair,period_ns,1.111
tern_pair,power_mw,0.239447
tern_pair,setup_slack_ns,-0.301856
tern_pair,synth_cells,0
tern_pair,timed_endpoints,2992
tern_pair,wire_length_um,10350.4
tern_sa,bench_step_cycles,29
tern_sa,bench_workload_cycles,58627
tern_sa,bench_workload_flips,2152
tern_sa,cell_area_um2,14716.8
tern_sa,chain_flip_rate_mhz,33.0393
tern_sa,core_area_um2,41230
tern_sa,die_area_um2,42112.9
tern_sa,excepted_endpoints,11146
tern_sa,exceptions,12
tern_sa,hold_slack_ns,-0.003615
tern_sa,max_delays_ns,18.333
tern_sa,period_ns,1.111
tern_sa,power_mw,54.8973
tern_sa,setup_slack_ns,0.050868
tern_sa,synth_cells,101137
tern_sa,timed_endpoints,91699
tern_sa,wire_length_um,665422
