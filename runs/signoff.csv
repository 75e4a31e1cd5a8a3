name,figure,value
maglic_cce,bench_bank_cycles_per_line,5.015
maglic_cce,bench_covered_write_wait_max,12
maglic_cce,bench_cycles_per_line,4.999
maglic_cce,bench_dirty_writes_per_cycle,1
maglic_cce,bench_host_accesses_per_cycle,0.882
maglic_cce,bench_hot_line_accesses_per_cycle,0.8
maglic_cce,bench_lookup_wait_max,29
maglic_cce,bench_read_rate_per_cycle,1
maglic_cce,cell_area_um2,13781.1
maglic_cce,core_area_um2,98858.5
maglic_cce,die_area_um2,101613
maglic_cce,excepted_endpoints,884
maglic_cce,exceptions,16
maglic_cce,hold_slack_ns,0.005903
maglic_cce,max_delays_ns,0.7407
maglic_cce,period_ns,0.7407
maglic_cce,power_mw,170.566
maglic_cce,setup_slack_ns,0.013922
maglic_cce,synth_cells,61379
maglic_cce,timed_endpoints,86568
maglic_cce,wire_length_um,1.4071e+06
maglic_cce_eco1,bench_bank_cycles_per_line,4.987
maglic_cce_eco1,bench_cycles_per_line,4.999
maglic_cce_eco1,bench_dirty_writes_per_cycle,1
maglic_cce_eco1,bench_host_accesses_per_cycle,0.88
maglic_cce_eco1,bench_hot_line_accesses_per_cycle,0.8
maglic_cce_eco1,cell_area_um2,14947.7
maglic_cce_eco1,core_area_um2,98858.5
maglic_cce_eco1,die_area_um2,101613
maglic_cce_eco1,excepted_endpoints,882
maglic_cce_eco1,exceptions,16
maglic_cce_eco1,hold_slack_ns,0.005198
maglic_cce_eco1,max_delays_ns,0.7407
maglic_cce_eco1,period_ns,0.7407
maglic_cce_eco1,power_mw,274.013
maglic_cce_eco1,setup_slack_ns,0.008237
maglic_cce_eco1,synth_cells,81434
maglic_cce_eco1,timed_endpoints,83830
maglic_cce_eco1,wire_length_um,1.4795e+06
maglic_cce_eco2,bench_bank_cycles_per_line,5.01
maglic_cce_eco2,bench_covered_write_wait_max,12
maglic_cce_eco2,bench_cycles_per_line,4.999
maglic_cce_eco2,bench_dirty_writes_per_cycle,1
maglic_cce_eco2,bench_host_accesses_per_cycle,0.882
maglic_cce_eco2,bench_hot_line_accesses_per_cycle,0.8
maglic_cce_eco2,bench_lookup_wait_max,29
maglic_cce_eco2,cell_area_um2,13443.2
maglic_cce_eco2,core_area_um2,98858.5
maglic_cce_eco2,die_area_um2,101613
maglic_cce_eco2,excepted_endpoints,884
maglic_cce_eco2,exceptions,16
maglic_cce_eco2,hold_slack_ns,0.008399
maglic_cce_eco2,max_delays_ns,0.7407
maglic_cce_eco2,period_ns,0.7407
maglic_cce_eco2,power_mw,169.986
maglic_cce_eco2,setup_slack_ns,0.010121
maglic_cce_eco2,synth_cells,59507
maglic_cce_eco2,timed_endpoints,84388
maglic_cce_eco2,wire_length_um,1.40127e+06
