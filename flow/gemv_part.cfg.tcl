# ============================================================================
# gemv_part.cfg.tcl : partition settings by flow stage
# ============================================================================
set platform_lef $::env(PLATFORM_DIR)/lef
set platform_lib $::env(PLATFORM_DIR)/lib/NLDM

# Views
set config(macro_lefs)        [list $platform_lef/fakeram_256x128.lef]
set config(macro_libs)        [dict create \
  slow    [list $platform_lib/fakeram_256x128.lib] \
  typical [list $platform_lib/fakeram_256x128.lib] \
  fast    [list $platform_lib/fakeram_256x128.lib]]

# Floorplan
# The outline of release 2.0, sized by its netlist at 54% start
# utilization, is kept by the 1 GHz grade, which drops into its place.
set config(utilization)       0.54
set config(core_width)        166.644
set config(routing_strip)     8.0
set config(row_height)        0.270
set config(site_width)        0.054
set config(macro_grid_y)      2.160
set config(macro_halo)        2.0
set config(hold_buffers)      5
set config(tap_distance)      25

# Pins
set config(pin_layer_h)       M4
set config(pin_layer_v)       M5
set config(pins_south)        {wt_* desc_*}
set config(pins_west)         {res_*}
set config(pins_north)        {bist_* scan_* clk rst_n test_mode}

# Routing
set config(signal_layers)     M2-M6
set config(clock_layers)      M4-M6
set config(route_adjustment)  0.2
set config(max_layer)         M6

# Scan
set config(scan_chains)       16
# The phase is the clock pin, which the top maps to one of its test clocks
set config(scan_phase)        clk
set config(scan_end)          port

# Placement
set config(max_fanout)        32
set config(layer_rc)          {}
set config(place_density)     0.62
set config(derate)            0.05

# Clock tree
set config(clock_buffers)     {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set config(clock_root)        BUFx16f_ASAP7_75t_L
set config(clock_rc_layer)    M5
set config(clock_skew)        30
set config(memory_driver)     BUFx12f_ASAP7_75t_L
set config(tree_memories)     {fakeram_256x128}

# Modes
# Modes timed beside func from the tree on, each in every loaded corner
set config(test_modes)        {}
# Ports that the case analysis of every mode holds, whose nets get a repair
# step of their own
set config(control_ports)     {scan_en test_mode}

set config(balance_roots)     {}
set config(balance_partition_muxes) {}

# Timing repair
# Hold margins by need: flat timing read every path inside the partition
# as the partition alone did (run 15, within 0.1 ps at FF in func and
# shift), so the partition keeps only the margin of gemv_engine.cfg.tcl,
# 5 ps at every stage. Its edge paths get theirs at the top. The ECO aims
# at 9 ps, as the top's: the sign-off command read the partition's hold at
# FF +1.6 ps in release 1.1 (run 16, the wt_data input path), where the
# flow had aimed at 5 ps, so sign-off's extraction reads up to 3.4 ps
# tighter here too, and 9 ps leaves the +3 ps that the release keeps.
set config(setup_margin)      10
set config(hold_margin)       5
set config(hold_cells)        {HB*xp67_ASAP7_75t_*}
set config(eco_hold_margin)   9
set config(edge_early_derate) {}
set config(port_hold_extra)   {}
set config(mend_cell)         HB2xp67_ASAP7_75t_R
set config(mend_rounds)       4
# Repairs keep 15% of each slew limit in hand, which covers the step from
# their estimates to extracted wires (run 07: 0.377 ns against 0.32 at SS).
set config(slew_margin)       15
set config(port_buffer)       BUFx2_ASAP7_75t_R
set config(hold_buffers_pct)  20

# Fill
set config(fill_cells)        {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}

# Spares
# One cluster of 14 cells for each 30 um square that holds registers: 21
# clusters, 294 cells, 1.3% of the partition's cells, with every register
# within 21.9 um of a cluster (run 17), a short route on M2 and M3 for a
# fix. A wider bin would leave registers by the banks farther away.
set config(spare_pitch)       30
