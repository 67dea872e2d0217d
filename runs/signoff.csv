name,figure,value
scioto_bmc,bench_iteration_cycles,1313
scioto_bmc,bench_latency_cycles,6
scioto_bmc,bench_samples_per_cycle,8
scioto_bmc,cell_area_um2,7079.51
scioto_bmc,core_area_um2,25868.7
scioto_bmc,die_area_um2,26587.4
scioto_bmc,excepted_endpoints,260
scioto_bmc,exceptions,12
scioto_bmc,hold_slack_ns,0.012142
scioto_bmc,max_delays_ns,10.8888
scioto_bmc,period_ns,0.8888
scioto_bmc,power_mw,46.2565
scioto_bmc,setup_slack_ns,0.02225
scioto_bmc,synth_cells,39263
scioto_bmc,timed_endpoints,27808
scioto_bmc,wire_length_um,378432
scioto_bmc_eco,bench_iteration_cycles,1313
scioto_bmc_eco,bench_latency_cycles,6
scioto_bmc_eco,bench_samples_per_cycle,8
scioto_bmc_eco,cell_area_um2,7216.5
scioto_bmc_eco,core_area_um2,25868.7
scioto_bmc_eco,die_area_um2,26587.4
scioto_bmc_eco,excepted_endpoints,260
scioto_bmc_eco,exceptions,12
scioto_bmc_eco,hold_slack_ns,0.01208
scioto_bmc_eco,max_delays_ns,10.8888
scioto_bmc_eco,period_ns,0.8888
scioto_bmc_eco,power_mw,46.278
scioto_bmc_eco,setup_slack_ns,0.022254
scioto_bmc_eco,synth_cells,40012
scioto_bmc_eco,timed_endpoints,27820
scioto_bmc_eco,wire_length_um,395971
scioto_bmc_release14,bench_iteration_cycles,1313
scioto_bmc_release14,bench_latency_cycles,6
scioto_bmc_release14,bench_samples_per_cycle,8
scioto_bmc_release14,cell_area_um2,7473.47
scioto_bmc_release14,core_area_um2,25868.7
scioto_bmc_release14,die_area_um2,26587.4
scioto_bmc_release14,excepted_endpoints,260
scioto_bmc_release14,exceptions,11
scioto_bmc_release14,hold_slack_ns,0.012097
scioto_bmc_release14,max_delays_ns,10.8888
scioto_bmc_release14,period_ns,0.8888
scioto_bmc_release14,power_mw,47.0772
scioto_bmc_release14,setup_slack_ns,0.025208
scioto_bmc_release14,synth_cells,41795
scioto_bmc_release14,timed_endpoints,35698
scioto_bmc_release14,wire_length_um,409453
scioto_bmc_sg2,cell_area_um2,7504.75
scioto_bmc_sg2,core_area_um2,25868.7
scioto_bmc_sg2,die_area_um2,26587.4
scioto_bmc_sg2,excepted_endpoints,252
scioto_bmc_sg2,exceptions,11
scioto_bmc_sg2,hold_slack_ns,0.011651
scioto_bmc_sg2,max_delays_ns,10.8465
scioto_bmc_sg2,period_ns,0.8465
scioto_bmc_sg2,setup_slack_ns,0.033791
scioto_bmc_sg2,synth_cells,41026
scioto_bmc_sg2,timed_endpoints,35695
scioto_bmc_sg2,wire_length_um,383356
scioto_bmc_timing,bench_iteration_cycles,1313
scioto_bmc_timing,bench_latency_cycles,6
scioto_bmc_timing,bench_samples_per_cycle,8
scioto_bmc_timing,cell_area_um2,7363.57
scioto_bmc_timing,core_area_um2,25868.7
scioto_bmc_timing,die_area_um2,26587.4
scioto_bmc_timing,excepted_endpoints,260
scioto_bmc_timing,exceptions,12
scioto_bmc_timing,hold_slack_ns,0.011669
scioto_bmc_timing,max_delays_ns,10.8888
scioto_bmc_timing,period_ns,0.8888
scioto_bmc_timing,power_mw,46.5863
scioto_bmc_timing,setup_slack_ns,0.02098
scioto_bmc_timing,synth_cells,41095
scioto_bmc_timing,timed_endpoints,28236
scioto_bmc_timing,wire_length_um,407041
scioto_bmc_timing13,bench_iteration_cycles,1313
scioto_bmc_timing13,bench_latency_cycles,6
scioto_bmc_timing13,bench_samples_per_cycle,8
scioto_bmc_timing13,cell_area_um2,7459.07
scioto_bmc_timing13,core_area_um2,25868.7
scioto_bmc_timing13,die_area_um2,26587.4
scioto_bmc_timing13,excepted_endpoints,260
scioto_bmc_timing13,exceptions,12
scioto_bmc_timing13,hold_slack_ns,0.012086
scioto_bmc_timing13,max_delays_ns,10.8888
scioto_bmc_timing13,period_ns,0.8888
scioto_bmc_timing13,power_mw,47.0369
scioto_bmc_timing13,setup_slack_ns,0.02312
scioto_bmc_timing13,synth_cells,41920
scioto_bmc_timing13,timed_endpoints,28892
scioto_bmc_timing13,wire_length_um,405208
