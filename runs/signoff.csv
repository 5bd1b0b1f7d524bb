name,figure,value
cabac_tile,bench_bypass_lanes,8
cabac_tile,bench_tile_bypass_bins_per_cycle,7.9946
cabac_tile,bench_tile_ctx_bins_per_cycle,0.9985
cabac_tile,bench_workload_cycles,8391
cabac_tile,cell_area_um2,2826.14
cabac_tile,core_area_um2,8452.03
cabac_tile,die_area_um2,8855.94
cabac_tile,excepted_endpoints,0
cabac_tile,exceptions,4
cabac_tile,hold_slack_ns,0.007293
cabac_tile,period_ns,1.25
cabac_tile,power_mw,17.1155
cabac_tile,setup_slack_ns,0.161476
cabac_tile,synth_cells,15917
cabac_tile,timed_endpoints,17596
cabac_tile,wire_length_um,95413.5
cabac_tile_900,excepted_endpoints,0
cabac_tile_900,exceptions,4
cabac_tile_900,hold_slack_ns,0.007293
cabac_tile_900,period_ns,1.111
cabac_tile_900,power_mw,19.248
cabac_tile_900,setup_slack_ns,0.047476
cabac_tile_900,timed_endpoints,17596
gisors_cabac,bench_bypass_lanes,8
gisors_cabac,bench_tile_bypass_bins_per_cycle,7.9946
gisors_cabac,bench_tile_ctx_bins_per_cycle,0.9985
gisors_cabac,bench_workload_cycles,8391
gisors_cabac,bypass_lane_efficiency,0.999325
gisors_cabac,cell_area_um2,10179.3
gisors_cabac,core_area_um2,20504.9
gisors_cabac,die_area_um2,107303
gisors_cabac,excepted_endpoints,18
gisors_cabac,exceptions,9
gisors_cabac,hold_slack_ns,0.005629
gisors_cabac,max_delays_ns,1
gisors_cabac,period_ns,1.25
gisors_cabac,power_mw,154.482
gisors_cabac,setup_slack_ns,0.103082
gisors_cabac,synth_cells,46917
gisors_cabac,timed_endpoints,81979
gisors_cabac,wire_length_um,810823
gisors_cabac-north_off,power_mw,153.299
gisors_cabac_900,excepted_endpoints,18
gisors_cabac_900,exceptions,9
gisors_cabac_900,hold_slack_ns,0.005629
gisors_cabac_900,max_delays_ns,1
gisors_cabac_900,period_ns,1.111
gisors_cabac_900,power_mw,173.72
gisors_cabac_900,setup_slack_ns,0.033082
gisors_cabac_900,timed_endpoints,81979
gisors_cabac_900-north_off,power_mw,172.389
