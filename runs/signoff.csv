name,figure,value
zrop,bench_alternate_tile_interval,3
zrop,bench_cycles_per_hit_quad,2.999
zrop,bench_hit_mask_latency,13
zrop,bench_same_tile_interval,3
zrop,bench_window_end_ns,5029
zrop,bench_window_start_ns,1746.6
zrop,cell_area_um2,9336.39
zrop,core_area_um2,33019.7
zrop,die_area_um2,33831.1
zrop,excepted_endpoints,16
zrop,exceptions,8
zrop,hold_slack_ns,0.008137
zrop,max_delays_ns,2.727
zrop,period_ns,0.909
zrop,power_mw,69.9475
zrop,setup_slack_ns,0.041289
zrop,synth_cells,51862
zrop,timed_endpoints,48476
zrop,wire_length_um,807328
zrop8,bench_alternate_tile_interval,2
zrop8,bench_cycles_per_hit_quad,2
zrop8,bench_hit_mask_latency,11
zrop8,bench_same_tile_interval,4
zrop8,bench_window_end_ns,3880.1
zrop8,bench_window_start_ns,1688.5
zrop8,cell_area_um2,10839.5
zrop8,core_area_um2,35548.7
zrop8,die_area_um2,36390.5
zrop8,excepted_endpoints,16
zrop8,exceptions,8
zrop8,hold_slack_ns,0.006492
zrop8,max_delays_ns,2.727
zrop8,period_ns,0.909
zrop8,power_mw,74.1455
zrop8,setup_slack_ns,0.037651
zrop8,synth_cells,60010
zrop8,timed_endpoints,55130
zrop8,wire_length_um,906391
zrop8_eco1,bench_alternate_tile_interval,2
zrop8_eco1,bench_cycles_per_hit_quad,2
zrop8_eco1,bench_hit_mask_latency,11
zrop8_eco1,bench_same_tile_interval,4
zrop8_eco1,bench_window_end_ns,3880.1
zrop8_eco1,bench_window_start_ns,1688.5
zrop8_eco1,cell_area_um2,10828.3
zrop8_eco1,core_area_um2,35548.7
zrop8_eco1,die_area_um2,36390.5
zrop8_eco1,excepted_endpoints,16
zrop8_eco1,exceptions,8
zrop8_eco1,hold_slack_ns,0.008099
zrop8_eco1,max_delays_ns,2.727
zrop8_eco1,period_ns,0.909
zrop8_eco1,power_mw,73.8023
zrop8_eco1,setup_slack_ns,0.041688
zrop8_eco1,synth_cells,59939
zrop8_eco1,timed_endpoints,55130
zrop8_eco1,wire_length_um,891664
