name,figure,value
gemv_engine,bench_prefetch_tile_interval,8.092
gemv_engine,bench_shift_load_end_ns,3310
gemv_engine,bench_shift_load_start_ns,1310
gemv_engine,bench_sparse_tile_interval,8.777
gemv_engine,bench_tile_interval,8.054
gemv_engine,bench_workload_end_ns,37000
gemv_engine,bench_workload_start_ns,315
gemv_engine,cell_area_um2,5010.13
gemv_engine,core_area_um2,113425
gemv_engine,die_area_um2,115643
gemv_engine,excepted_endpoints,432
gemv_engine,exceptions,13
gemv_engine,hold_slack_ns,0.00473
gemv_engine,max_delays_ns,11.111
gemv_engine,period_ns,1.111
gemv_engine,power_mw,122.485
gemv_engine,setup_slack_ns,0.064053
gemv_engine,synth_cells,18543
gemv_engine,timed_endpoints,48713
gemv_engine,wire_length_um,469667
gemv_part,bench_prefetch_tile_interval,8.092
gemv_part,bench_sparse_tile_interval,8.777
gemv_part,bench_tile_interval,8.054
gemv_part,bench_workload_end_ns,37000
gemv_part,bench_workload_start_ns,315
gemv_part,cell_area_um2,4233.52
gemv_part,core_area_um2,16692.7
gemv_part,die_area_um2,16982.1
gemv_part,excepted_endpoints,0
gemv_part,exceptions,2
gemv_part,hold_slack_ns,0.007663
gemv_part,period_ns,1.111
gemv_part,power_mw,24.1379
gemv_part,setup_slack_ns,0.049653
gemv_part,synth_cells,19277
gemv_part,timed_endpoints,45283
gemv_part,wire_length_um,219860
