name,figure,value
svx_engine,bench_engines,8
svx_engine,bench_latency_cycles,13
svx_engine,bench_tracks_per_cycle,2
svx_engine,cell_area_um2,2727.01
svx_engine,core_area_um2,6631.86
svx_engine,die_area_um2,6809.21
svx_engine,excepted_endpoints,0
svx_engine,exceptions,7
svx_engine,hold_slack_ns,0.007711
svx_engine,period_ns,0.941176
svx_engine,power_mw,22.2921
svx_engine,setup_slack_ns,0.025635
svx_engine,synth_cells,17200
svx_engine,timed_endpoints,17304
svx_engine,wire_length_um,114518
svx_engine_1125,bench_engines,8
svx_engine_1125,bench_latency_cycles,13
svx_engine_1125,bench_tracks_per_cycle,2
svx_engine_1125,cell_area_um2,2796.58
svx_engine_1125,core_area_um2,6631.86
svx_engine_1125,die_area_um2,6809.21
svx_engine_1125,excepted_endpoints,0
svx_engine_1125,exceptions,7
svx_engine_1125,hold_slack_ns,0.007481
svx_engine_1125,period_ns,0.888888
svx_engine_1125,power_mw,23.6235
svx_engine_1125,setup_slack_ns,0.012324
svx_engine_1125,synth_cells,17889
svx_engine_1125,timed_endpoints,17304
svx_engine_1125,wire_length_um,120451
svx_top,bench_engines,8
svx_top,bench_latency_cycles,13
svx_top,bench_tracks_per_cycle,2
svx_top,cell_area_um2,2844.84
svx_top,core_area_um2,83223.4
svx_top,die_area_um2,83862.6
svx_top,excepted_endpoints,772
svx_top,exceptions,14
svx_top,hold_slack_ns,0.00586
svx_top,max_delays_ns,0.941176
svx_top,period_ns,0.941176
svx_top,power_mw,188.981
svx_top,setup_slack_ns,0.024644
svx_top,synth_cells,9497
svx_top,timed_endpoints,23559
svx_top,tracks_per_engine_cycle,0.25
svx_top,wire_length_um,453533
svx_top6,bench_engines,6
svx_top6,bench_latency_cycles,14
svx_top6,bench_tracks_per_cycle,1.5
svx_top6,cell_area_um2,2502.96
svx_top6,core_area_um2,62433.2
svx_top6,die_area_um2,62975.6
svx_top6,excepted_endpoints,692
svx_top6,exceptions,14
svx_top6,hold_slack_ns,0.007539
svx_top6,max_delays_ns,0.941176
svx_top6,period_ns,0.941176
svx_top6,power_mw,152.527
svx_top6,setup_slack_ns,0.032395
svx_top6,synth_cells,9331
svx_top6,timed_endpoints,22151
svx_top6,tracks_per_engine_cycle,0.25
svx_top6,wire_length_um,370041
svx_top_1125,bench_engines,8
svx_top_1125,bench_latency_cycles,13
svx_top_1125,bench_tracks_per_cycle,2
svx_top_1125,cell_area_um2,2558.86
svx_top_1125,core_area_um2,83223.4
svx_top_1125,die_area_um2,83862.6
svx_top_1125,excepted_endpoints,772
svx_top_1125,exceptions,14
svx_top_1125,hold_slack_ns,0.000453
svx_top_1125,max_delays_ns,0.888888
svx_top_1125,period_ns,0.888888
svx_top_1125,power_mw,201.195
svx_top_1125,setup_slack_ns,0.005003
svx_top_1125,synth_cells,9521
svx_top_1125,timed_endpoints,23559
svx_top_1125,tracks_per_engine_cycle,0.25
svx_top_1125,tracks_per_ns,2.25
svx_top_1125,wire_length_um,461112
svx_top_eco,bench_engines,8
svx_top_eco,bench_latency_cycles,13
svx_top_eco,bench_tracks_per_cycle,2
svx_top_eco,cell_area_um2,2845.21
svx_top_eco,core_area_um2,83223.4
svx_top_eco,die_area_um2,83862.6
svx_top_eco,excepted_endpoints,772
svx_top_eco,exceptions,14
svx_top_eco,hold_slack_ns,0.006147
svx_top_eco,max_delays_ns,0.941176
svx_top_eco,period_ns,0.941176
svx_top_eco,power_mw,188.981
svx_top_eco,setup_slack_ns,0.024639
svx_top_eco,synth_cells,9548
svx_top_eco,timed_endpoints,23559
svx_top_eco,tracks_per_engine_cycle,0.25
svx_top_eco,wire_length_um,453651
svx_top_metal_eco,bench_engines,8
svx_top_metal_eco,bench_latency_cycles,13
svx_top_metal_eco,bench_tracks_per_cycle,2
svx_top_metal_eco,cell_area_um2,2845.21
svx_top_metal_eco,core_area_um2,83223.4
svx_top_metal_eco,die_area_um2,83862.6
svx_top_metal_eco,excepted_endpoints,772
svx_top_metal_eco,exceptions,14
svx_top_metal_eco,hold_slack_ns,0.006147
svx_top_metal_eco,max_delays_ns,0.941176
svx_top_metal_eco,period_ns,0.941176
svx_top_metal_eco,power_mw,188.981
svx_top_metal_eco,setup_slack_ns,0.024639
svx_top_metal_eco,synth_cells,9491
svx_top_metal_eco,timed_endpoints,23559
svx_top_metal_eco,tracks_per_engine_cycle,0.25
svx_top_metal_eco,wire_length_um,453651
