name,figure,value
xcc_engine,bench_conflict_cycles,236
xcc_engine,bench_frame_cycles,8251
xcc_engine,bench_readout_cycles,1536
xcc_engine,bench_transform_stall_cycles,0
xcc_engine,bench_workload_frames,4
xcc_engine,bench_xform_cycles,4596
xcc_engine,cell_area_um2,12152.2
xcc_engine,core_area_um2,29344.2
xcc_engine,die_area_um2,30051.4
xcc_engine,die_aspect,4.00062
xcc_engine,excepted_endpoints,348
xcc_engine,exceptions,22
xcc_engine,hold_slack_ns,0.005703
xcc_engine,max_delays_ns,0.889
xcc_engine,period_ns,0.889
xcc_engine,power_mw,97.4523
xcc_engine,setup_slack_ns,0.00365
xcc_engine,synth_cells,82385
xcc_engine,timed_endpoints,45320
xcc_engine,wire_length_um,411489
xcc_engine_1250,bench_conflict_cycles,236
xcc_engine_1250,bench_frame_cycles,8251
xcc_engine_1250,bench_readout_cycles,1536
xcc_engine_1250,bench_transform_stall_cycles,0
xcc_engine_1250,bench_workload_frames,4
xcc_engine_1250,bench_xform_cycles,4596
xcc_engine_1250,cell_area_um2,12438.9
xcc_engine_1250,core_area_um2,29344.2
xcc_engine_1250,die_area_um2,30051.4
xcc_engine_1250,die_aspect,4.00062
xcc_engine_1250,excepted_endpoints,348
xcc_engine_1250,exceptions,22
xcc_engine_1250,hold_slack_ns,0.005073
xcc_engine_1250,max_delays_ns,0.8
xcc_engine_1250,period_ns,0.8
xcc_engine_1250,power_mw,106.073
xcc_engine_1250,setup_slack_ns,0.0045
xcc_engine_1250,synth_cells,81834
xcc_engine_1250,timed_endpoints,45328
xcc_engine_1250,wire_length_um,415463
xcc_engine_eco1,bench_conflict_cycles,236
xcc_engine_eco1,bench_frame_cycles,8251
xcc_engine_eco1,bench_readout_cycles,1536
xcc_engine_eco1,bench_transform_stall_cycles,0
xcc_engine_eco1,bench_workload_frames,4
xcc_engine_eco1,bench_xform_cycles,4596
xcc_engine_eco1,cell_area_um2,12180.6
xcc_engine_eco1,core_area_um2,29344.2
xcc_engine_eco1,die_area_um2,30051.4
xcc_engine_eco1,die_aspect,4.00062
xcc_engine_eco1,excepted_endpoints,348
xcc_engine_eco1,exceptions,22
xcc_engine_eco1,hold_slack_ns,0.005398
xcc_engine_eco1,max_delays_ns,0.889
xcc_engine_eco1,period_ns,0.889
xcc_engine_eco1,power_mw,97.4598
xcc_engine_eco1,setup_slack_ns,0.001173
xcc_engine_eco1,synth_cells,81834
xcc_engine_eco1,timed_endpoints,45328
xcc_engine_eco1,wire_length_um,414822
xcc_engine_spare,bench_conflict_cycles,236
xcc_engine_spare,bench_frame_cycles,8251
xcc_engine_spare,bench_readout_cycles,1536
xcc_engine_spare,bench_transform_stall_cycles,0
xcc_engine_spare,bench_workload_frames,4
xcc_engine_spare,bench_xform_cycles,4596
xcc_engine_spare,cell_area_um2,12729.5
xcc_engine_spare,core_area_um2,29344.2
xcc_engine_spare,die_area_um2,30051.4
xcc_engine_spare,die_aspect,4.00062
xcc_engine_spare,excepted_endpoints,348
xcc_engine_spare,exceptions,22
xcc_engine_spare,hold_slack_ns,0.004992
xcc_engine_spare,max_delays_ns,0.8
xcc_engine_spare,period_ns,0.8
xcc_engine_spare,power_mw,106.066
xcc_engine_spare,setup_slack_ns,0.00313
xcc_engine_spare,synth_cells,81834
xcc_engine_spare,timed_endpoints,45328
xcc_engine_spare,wire_length_um,416188
