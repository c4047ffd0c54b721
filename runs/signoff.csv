name,figure,value
tern_pair,cell_area_um2,108.781
tern_pair,core_area_um2,66844.9
tern_pair,die_area_um2,68044
tern_pair,excepted_endpoints,2202
tern_pair,exceptions,13
tern_pair,hold_slack_ns,-0.20835
tern_pair,max_delays_ns,25.6995
tern_pair,period_ns,1.111
tern_pair,power_mw,71.8568
tern_pair,setup_slack_ns,-0.160929
tern_pair,synth_cells,0
tern_pair,timed_endpoints,3001
tern_pair,wire_length_um,9659.74
tern_pair_1ghz,cell_area_um2,108.781
tern_pair_1ghz,core_area_um2,66844.9
tern_pair_1ghz,die_area_um2,68044
tern_pair_1ghz,excepted_endpoints,2202
tern_pair_1ghz,exceptions,13
tern_pair_1ghz,hold_slack_ns,-0.204942
tern_pair_1ghz,max_delays_ns,25.3665
tern_pair_1ghz,period_ns,1
tern_pair_1ghz,power_mw,79.9002
tern_pair_1ghz,setup_slack_ns,-0.176555
tern_pair_1ghz,synth_cells,0
tern_pair_1ghz,timed_endpoints,3001
tern_pair_1ghz,wire_length_um,9659.74
tern_sa,bench_step_cycles,26
tern_sa,bench_workload_cycles,57430
tern_sa,bench_workload_flips,2150
tern_sa,cell_area_um2,8716.43
tern_sa,chain_flip_rate_mhz,33.6966
tern_sa,core_area_um2,28619.6
tern_sa,die_area_um2,29356
tern_sa,excepted_endpoints,7538
tern_sa,exceptions,14
tern_sa,hold_slack_ns,0.005064
tern_sa,max_delays_ns,18.8885
tern_sa,period_ns,1.111
tern_sa,power_mw,35.7929
tern_sa,setup_slack_ns,0.085489
tern_sa,synth_cells,58948
tern_sa,timed_endpoints,52672
tern_sa,wire_length_um,376946
tern_sa_1ghz,bench_step_cycles,25
tern_sa_1ghz,bench_workload_cycles,57438
tern_sa_1ghz,bench_workload_flips,2150
tern_sa_1ghz,cell_area_um2,8715.36
tern_sa_1ghz,chain_flip_rate_mhz,37.4317
tern_sa_1ghz,core_area_um2,28619.6
tern_sa_1ghz,die_area_um2,29356
tern_sa_1ghz,excepted_endpoints,7438
tern_sa_1ghz,exceptions,14
tern_sa_1ghz,hold_slack_ns,0.004828
tern_sa_1ghz,max_delays_ns,18.6665
tern_sa_1ghz,period_ns,1
tern_sa_1ghz,power_mw,39.7998
tern_sa_1ghz,setup_slack_ns,0.027621
tern_sa_1ghz,synth_cells,58948
tern_sa_1ghz,timed_endpoints,52594
tern_sa_1ghz,wire_length_um,382201
