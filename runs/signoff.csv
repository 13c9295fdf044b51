name,figure,value
gemv_part,bench_prefetch_tile_interval,8.092
gemv_part,bench_sparse_tile_interval,8.777
gemv_part,bench_tile_interval,8.054
gemv_part,bench_workload_end_ns,37000
gemv_part,bench_workload_start_ns,315
gemv_part,cell_area_um2,4357.93
gemv_part,core_area_um2,16698.1
gemv_part,die_area_um2,16987.5
gemv_part,excepted_endpoints,0
gemv_part,exceptions,2
gemv_part,hold_slack_ns,0.008648
gemv_part,period_ns,1.111
gemv_part,power_mw,34.2858
gemv_part,setup_slack_ns,0.073587
gemv_part,synth_cells,19294
gemv_part,timed_endpoints,45283
gemv_part,wire_length_um,200466
