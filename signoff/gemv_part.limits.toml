# gemv_part: one of the four row partitions of the GEMV engine

kind = "block"
kit = "asap7"
cells = 50000                      # ceiling: twice the planned 25,000

[limits]
ir_drop_pct = 0.4                  # 0.5% of the supply at 1.25 times the load; static drop scales with load

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["test_clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.035]

# Outline at RTL freeze: the core that 54% starting utilization gives
[[goal]]
figure = "die_area_um2"
max = 17000
