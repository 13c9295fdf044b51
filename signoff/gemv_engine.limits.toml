# gemv_engine: top level of the block-sparse GEMV engine

kind = "block"
kit = "asap7"
cells = 30000                      # ceiling: twice the planned 15,000 of the top's own logic

[limits]
ir_drop_pct = 2.0                  # 2.5% of the supply at 1.25 times the load; static drop scales with load

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["test_clk0", "test_clk1", "test_clk2", "test_clk3"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.035]

# Functional port budgets
[[timing.port]]
name = ["w0_*", "w1_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["vec_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Sustained throughput of the dense workload
[[goal]]
figure = "bench_tile_interval"
max = 8.2

# Outline at RTL freeze: four partitions, 12 um channels, south strip and
# west column, about 1.4 times as wide as tall
[[goal]]
figure = "die_area_um2"
max = 116000
