name,figure,value
slv_tile,bench_round_trip_cycles,5
slv_tile,cell_area_um2,3841.49
slv_tile,core_area_um2,7001.17
slv_tile,die_area_um2,7367.3
slv_tile,excepted_endpoints,0
slv_tile,exceptions,1
slv_tile,hold_slack_ns,0.009673
slv_tile,period_ns,1.25
slv_tile,power_mw,4.96993
slv_tile,setup_slack_ns,0.036143
slv_tile,synth_cells,21555
slv_tile,timed_endpoints,20994
slv_tile,wire_length_um,163882
