# ============================================================================
# balance_partitions.tcl : partition clocks in test mode as in func
# ============================================================================
# In func core_clk reaches each partition through the tree's trunk and the
# partition's clock mux, and flow/balance_levels.tcl sets each partition's
# registers on the top's. In shift and capture each partition's test clock
# enters the same mux from its port, with none of that delay, so the
# partitions' registers were clocked well before the top's (run 15, second
# trial: 95.5 ps at SS and 64.4 ps at FF in shift). Here each partition
# mux's test-clock pins get a chain of delay cells that sets its registers
# on the top's test_clk0 registers at SS and FF. Capture has the clocks
# of shift.

balance_mode $config(balance_mode) $config(scan_phase) \
  [lmap prefix $config(balance_partition_muxes) {
    lindex [lsearch -all -inline -glob [dict keys [mux_inputs $prefix]] test_clk*] 0
  }]

