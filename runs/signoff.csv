name,figure,value
gemv_engine,bench_prefetch_tile_interval,8.078
gemv_engine,bench_shift_load_end_ns,3310
gemv_engine,bench_shift_load_start_ns,1310
gemv_engine,bench_sparse_tile_interval,8.873
gemv_engine,bench_tile_interval,8.05
gemv_engine,bench_workload_end_ns,33262
gemv_engine,bench_workload_start_ns,286
gemv_engine,cell_area_um2,5095.96
gemv_engine,core_area_um2,113425
gemv_engine,die_area_um2,115643
gemv_engine,excepted_endpoints,513
gemv_engine,exceptions,14
gemv_engine,hold_slack_ns,0.005912
gemv_engine,max_delays_ns,11
gemv_engine,period_ns,1
gemv_engine,power_mw,135.994
gemv_engine,setup_slack_ns,0.01322
gemv_engine,synth_cells,19374
gemv_engine,timed_endpoints,50273
gemv_engine,wire_length_um,470684
gemv_part,bench_prefetch_tile_interval,8.078
gemv_part,bench_sparse_tile_interval,8.873
gemv_part,bench_tile_interval,8.05
gemv_part,bench_workload_end_ns,33262
gemv_part,bench_workload_start_ns,286
gemv_part,cell_area_um2,4264.04
gemv_part,core_area_um2,16692.7
gemv_part,die_area_um2,16982.1
gemv_part,excepted_endpoints,0
gemv_part,exceptions,2
gemv_part,hold_slack_ns,0.00717
gemv_part,period_ns,1
gemv_part,power_mw,26.863
gemv_part,setup_slack_ns,0.040363
gemv_part,synth_cells,19759
gemv_part,timed_endpoints,45283
gemv_part,wire_length_um,216734
