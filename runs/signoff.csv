name,figure,value
svx_engine,bench_engines,8
svx_engine,bench_latency_cycles,13
svx_engine,bench_tracks_per_cycle,2
svx_engine,cell_area_um2,2738.3
svx_engine,core_area_um2,6631.86
svx_engine,die_area_um2,6809.21
svx_engine,excepted_endpoints,0
svx_engine,exceptions,8
svx_engine,hold_slack_ns,0.007862
svx_engine,period_ns,0.941176
svx_engine,power_mw,35.2714
svx_engine,setup_slack_ns,0.02916
svx_engine,synth_cells,17345
svx_engine,timed_endpoints,17294
svx_engine,wire_length_um,111631
