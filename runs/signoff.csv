name,figure,value
zrop,bench_alternate_tile_interval,3
zrop,bench_cycles_per_hit_quad,2.999
zrop,bench_hit_mask_latency,13
zrop,bench_same_tile_interval,3
zrop,bench_window_end_ns,5029
zrop,bench_window_start_ns,1746.6
zrop,cell_area_um2,9370.42
zrop,core_area_um2,33019.7
zrop,die_area_um2,33831.1
zrop,excepted_endpoints,19
zrop,exceptions,9
zrop,hold_slack_ns,0.007976
zrop,max_delays_ns,2.727
zrop,period_ns,0.909
zrop,power_mw,70.3512
zrop,setup_slack_ns,0.025618
zrop,synth_cells,52042
zrop,timed_endpoints,48476
zrop,wire_length_um,817316
zrop8,bench_alternate_tile_interval,2
zrop8,bench_cycles_per_hit_quad,2
zrop8,bench_hit_mask_latency,11
zrop8,bench_same_tile_interval,4
zrop8,bench_window_end_ns,3880.1
zrop8,bench_window_start_ns,1688.5
zrop8,cell_area_um2,10854.1
zrop8,core_area_um2,35548.7
zrop8,die_area_um2,36390.5
zrop8,excepted_endpoints,19
zrop8,exceptions,9
zrop8,hold_slack_ns,0.008115
zrop8,max_delays_ns,2.727
zrop8,period_ns,0.909
zrop8,power_mw,74.0018
zrop8,setup_slack_ns,0.03532
zrop8,synth_cells,60336
zrop8,timed_endpoints,55130
zrop8,wire_length_um,906372
zrop8_eco1,bench_alternate_tile_interval,2
zrop8_eco1,bench_cycles_per_hit_quad,2
zrop8_eco1,bench_hit_mask_latency,11
zrop8_eco1,bench_same_tile_interval,4
zrop8_eco1,bench_window_end_ns,3880.1
zrop8_eco1,bench_window_start_ns,1688.5
zrop8_eco1,cell_area_um2,10871.6
zrop8_eco1,core_area_um2,35548.7
zrop8_eco1,die_area_um2,36390.5
zrop8_eco1,excepted_endpoints,19
zrop8_eco1,exceptions,9
zrop8_eco1,hold_slack_ns,0.008115
zrop8_eco1,max_delays_ns,2.727
zrop8_eco1,period_ns,0.909
zrop8_eco1,power_mw,74.0036
zrop8_eco1,setup_slack_ns,0.03532
zrop8_eco1,synth_cells,59827
zrop8_eco1,timed_endpoints,55130
zrop8_eco1,wire_length_um,907024
