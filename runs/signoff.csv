name,figure,value
grf_slice,bench_cycles_per_1000_instructions,1214
grf_slice,bench_read_latency_cycles,6
grf_slice,cell_area_um2,7462.92
grf_slice,core_area_um2,21443.7
grf_slice,die_area_um2,21800
grf_slice,excepted_endpoints,0
grf_slice,exceptions,2
grf_slice,hold_slack_ns,-0.003006
grf_slice,period_ns,0.909
grf_slice,power_mw,87.2167
grf_slice,setup_slack_ns,-0.062576
grf_slice,synth_cells,39485
grf_slice,timed_endpoints,34020
grf_slice,wire_length_um,496024
monza_grf,bench_cycles_per_1000_instructions,1214
monza_grf,bench_read_latency_cycles,6
monza_grf,cell_area_um2,6876.96
monza_grf,core_area_um2,241653
monza_grf,die_area_um2,242880
monza_grf,excepted_endpoints,8
monza_grf,exceptions,7
monza_grf,hold_slack_ns,-0.032945
monza_grf,max_delays_ns,0.455
monza_grf,period_ns,0.909
monza_grf,power_mw,716.776
monza_grf,setup_slack_ns,-0.166875
monza_grf,synth_cells,25754
monza_grf,timed_endpoints,40021
monza_grf,wire_length_um,936271
