name,figure,value
cabac_tile,bench_bypass_lanes,8
cabac_tile,bench_tile_bypass_bins_per_cycle,7.9946
cabac_tile,bench_tile_ctx_bins_per_cycle,0.9985
cabac_tile,bench_workload_cycles,8391
cabac_tile,cell_area_um2,2798.32
cabac_tile,core_area_um2,8452.03
cabac_tile,die_area_um2,8855.94
cabac_tile,excepted_endpoints,0
cabac_tile,exceptions,4
cabac_tile,hold_slack_ns,0.007308
cabac_tile,period_ns,1.25
cabac_tile,power_mw,17.0909
cabac_tile,setup_slack_ns,0.113756
cabac_tile,synth_cells,15716
cabac_tile,timed_endpoints,17596
cabac_tile,wire_length_um,94557.2
gisors_cabac,bench_bypass_lanes,8
gisors_cabac,bench_tile_bypass_bins_per_cycle,7.9946
gisors_cabac,bench_tile_ctx_bins_per_cycle,0.9985
gisors_cabac,bench_workload_cycles,8391
gisors_cabac,bypass_lane_efficiency,0.999325
gisors_cabac,cell_area_um2,9794.32
gisors_cabac,core_area_um2,20504.9
gisors_cabac,die_area_um2,107303
gisors_cabac,excepted_endpoints,18
gisors_cabac,exceptions,9
gisors_cabac,hold_slack_ns,0.00659
gisors_cabac,max_delays_ns,1
gisors_cabac,period_ns,1.25
gisors_cabac,power_mw,153.915
gisors_cabac,setup_slack_ns,0.067322
gisors_cabac,synth_cells,46454
gisors_cabac,timed_endpoints,81628
gisors_cabac,wire_length_um,618066
gisors_cabac-north_off,power_mw,153.044
gisors_cabac_eco,bench_bypass_lanes,8
gisors_cabac_eco,bench_tile_bypass_bins_per_cycle,7.9946
gisors_cabac_eco,bench_tile_ctx_bins_per_cycle,0.9985
gisors_cabac_eco,bench_workload_cycles,8391
gisors_cabac_eco,bypass_lane_efficiency,0.999325
gisors_cabac_eco,cell_area_um2,9794.32
gisors_cabac_eco,core_area_um2,20504.9
gisors_cabac_eco,die_area_um2,107303
gisors_cabac_eco,excepted_endpoints,18
gisors_cabac_eco,exceptions,9
gisors_cabac_eco,hold_slack_ns,0.006035
gisors_cabac_eco,max_delays_ns,1
gisors_cabac_eco,period_ns,1.25
gisors_cabac_eco,power_mw,153.942
gisors_cabac_eco,setup_slack_ns,0.065932
gisors_cabac_eco,synth_cells,46439
gisors_cabac_eco,timed_endpoints,81700
gisors_cabac_eco,wire_length_um,621813
gisors_cabac_eco-north_off,power_mw,153.069
