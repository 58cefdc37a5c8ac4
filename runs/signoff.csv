name,figure,value
slv_cluster,bench_substep_cycles,32
slv_cluster,bench_workload_end_ns,36279
slv_cluster,bench_workload_start_ns,28114
slv_cluster,cell_area_um2,3960
slv_cluster,core_area_um2,112446
slv_cluster,die_area_um2,115720
slv_cluster,excepted_endpoints,372
slv_cluster,exceptions,7
slv_cluster,hold_slack_ns,0.002975
slv_cluster,max_delays_ns,1.25
slv_cluster,period_ns,1.25
slv_cluster,power_mw,86.9928
slv_cluster,setup_slack_ns,0.154344
slv_cluster,synth_cells,19089
slv_cluster,timed_endpoints,30218
slv_cluster,wire_length_um,458118
slv_cluster_900,bench_substep_cycles,32
slv_cluster_900,bench_workload_end_ns,33616
slv_cluster_900,bench_workload_start_ns,26342
slv_cluster_900,cell_area_um2,3970.06
slv_cluster_900,core_area_um2,112446
slv_cluster_900,die_area_um2,115720
slv_cluster_900,excepted_endpoints,372
slv_cluster_900,exceptions,7
slv_cluster_900,hold_slack_ns,0.003129
slv_cluster_900,max_delays_ns,1.111
slv_cluster_900,period_ns,1.111
slv_cluster_900,power_mw,98.5966
slv_cluster_900,setup_slack_ns,0.078681
slv_cluster_900,synth_cells,19149
slv_cluster_900,timed_endpoints,30286
slv_cluster_900,wire_length_um,462497
slv_cluster_900_eco2,bench_substep_cycles,32
slv_cluster_900_eco2,bench_workload_end_ns,33616
slv_cluster_900_eco2,bench_workload_start_ns,26342
slv_cluster_900_eco2,cell_area_um2,3979.93
slv_cluster_900_eco2,core_area_um2,112446
slv_cluster_900_eco2,die_area_um2,115720
slv_cluster_900_eco2,excepted_endpoints,372
slv_cluster_900_eco2,exceptions,7
slv_cluster_900_eco2,hold_slack_ns,0.003129
slv_cluster_900_eco2,max_delays_ns,1.111
slv_cluster_900_eco2,period_ns,1.111
slv_cluster_900_eco2,power_mw,98.5973
slv_cluster_900_eco2,setup_slack_ns,0.078599
slv_cluster_900_eco2,synth_cells,19192
slv_cluster_900_eco2,timed_endpoints,30286
slv_cluster_900_eco2,wire_length_um,463150
slv_cluster_900_eco3,bench_substep_cycles,32
slv_cluster_900_eco3,bench_workload_end_ns,33616
slv_cluster_900_eco3,bench_workload_start_ns,26342
slv_cluster_900_eco3,cell_area_um2,3987.27
slv_cluster_900_eco3,core_area_um2,112446
slv_cluster_900_eco3,die_area_um2,115720
slv_cluster_900_eco3,excepted_endpoints,376
slv_cluster_900_eco3,exceptions,7
slv_cluster_900_eco3,hold_slack_ns,0.003185
slv_cluster_900_eco3,max_delays_ns,1.111
slv_cluster_900_eco3,period_ns,1.111
slv_cluster_900_eco3,power_mw,98.6419
slv_cluster_900_eco3,setup_slack_ns,0.077321
slv_cluster_900_eco3,synth_cells,19200
slv_cluster_900_eco3,timed_endpoints,30322
slv_cluster_900_eco3,wire_length_um,473757
slv_cluster_eco,bench_substep_cycles,32
slv_cluster_eco,bench_workload_end_ns,36334
slv_cluster_eco,bench_workload_start_ns,28169
slv_cluster_eco,cell_area_um2,3986.24
slv_cluster_eco,core_area_um2,112446
slv_cluster_eco,die_area_um2,115720
slv_cluster_eco,excepted_endpoints,372
slv_cluster_eco,exceptions,7
slv_cluster_eco,hold_slack_ns,0.002975
slv_cluster_eco,max_delays_ns,1.25
slv_cluster_eco,period_ns,1.25
slv_cluster_eco,power_mw,87.0211
slv_cluster_eco,setup_slack_ns,0.154448
slv_cluster_eco,synth_cells,19177
slv_cluster_eco,timed_endpoints,30286
slv_cluster_eco,wire_length_um,460908
slv_cluster_eco2,bench_substep_cycles,32
slv_cluster_eco2,bench_workload_end_ns,36334
slv_cluster_eco2,bench_workload_start_ns,28169
slv_cluster_eco2,cell_area_um2,3993
slv_cluster_eco2,core_area_um2,112446
slv_cluster_eco2,die_area_um2,115720
slv_cluster_eco2,excepted_endpoints,372
slv_cluster_eco2,exceptions,7
slv_cluster_eco2,hold_slack_ns,0.002975
slv_cluster_eco2,max_delays_ns,1.25
slv_cluster_eco2,period_ns,1.25
slv_cluster_eco2,power_mw,87.0219
slv_cluster_eco2,setup_slack_ns,0.154329
slv_cluster_eco2,synth_cells,19177
slv_cluster_eco2,timed_endpoints,30286
slv_cluster_eco2,wire_length_um,461477
slv_cluster_eco3,bench_substep_cycles,32
slv_cluster_eco3,bench_workload_end_ns,36334
slv_cluster_eco3,bench_workload_start_ns,28169
slv_cluster_eco3,cell_area_um2,3996.26
slv_cluster_eco3,core_area_um2,112446
slv_cluster_eco3,die_area_um2,115720
slv_cluster_eco3,excepted_endpoints,376
slv_cluster_eco3,exceptions,7
slv_cluster_eco3,hold_slack_ns,0.002973
slv_cluster_eco3,max_delays_ns,1.25
slv_cluster_eco3,period_ns,1.25
slv_cluster_eco3,power_mw,87.0448
slv_cluster_eco3,setup_slack_ns,0.118317
slv_cluster_eco3,synth_cells,19219
slv_cluster_eco3,timed_endpoints,30322
slv_cluster_eco3,wire_length_um,469428
slv_tile,bench_round_trip_cycles,5
slv_tile,cell_area_um2,3857.82
slv_tile,core_area_um2,7001.17
slv_tile,die_area_um2,7367.3
slv_tile,excepted_endpoints,0
slv_tile,exceptions,1
slv_tile,hold_slack_ns,0.010729
slv_tile,period_ns,1.25
slv_tile,power_mw,4.99256
slv_tile,setup_slack_ns,0.065216
slv_tile,synth_cells,21555
slv_tile,timed_endpoints,20994
slv_tile,wire_length_um,161961
slv_tile_900,bench_round_trip_cycles,5
slv_tile_900,cell_area_um2,3895.16
slv_tile_900,core_area_um2,7001.17
slv_tile_900,die_area_um2,7367.3
slv_tile_900,excepted_endpoints,0
slv_tile_900,exceptions,1
slv_tile_900,hold_slack_ns,0.011775
slv_tile_900,period_ns,1.111
slv_tile_900,power_mw,5.66013
slv_tile_900,setup_slack_ns,0.054958
slv_tile_900,synth_cells,22069
slv_tile_900,timed_endpoints,20994
slv_tile_900,wire_length_um,161268
slv_tile_900_eco3,bench_round_trip_cycles,5
slv_tile_900_eco3,cell_area_um2,3900.73
slv_tile_900_eco3,core_area_um2,7001.17
slv_tile_900_eco3,die_area_um2,7367.3
slv_tile_900_eco3,excepted_endpoints,0
slv_tile_900_eco3,exceptions,1
slv_tile_900_eco3,hold_slack_ns,0.011361
slv_tile_900_eco3,period_ns,1.111
slv_tile_900_eco3,power_mw,5.66143
slv_tile_900_eco3,setup_slack_ns,0.047791
slv_tile_900_eco3,synth_cells,21879
slv_tile_900_eco3,timed_endpoints,20974
slv_tile_900_eco3,wire_length_um,162856
slv_tile_eco3,bench_round_trip_cycles,5
slv_tile_eco3,cell_area_um2,3863.12
slv_tile_eco3,core_area_um2,7001.17
slv_tile_eco3,die_area_um2,7367.3
slv_tile_eco3,excepted_endpoints,0
slv_tile_eco3,exceptions,1
slv_tile_eco3,hold_slack_ns,0.010729
slv_tile_eco3,period_ns,1.25
slv_tile_eco3,power_mw,4.99331
slv_tile_eco3,setup_slack_ns,0.059263
slv_tile_eco3,synth_cells,21913
slv_tile_eco3,timed_endpoints,20974
slv_tile_eco3,wire_length_um,163599
