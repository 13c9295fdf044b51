# ============================================================================
# gemv_engine.cfg.tcl : top settings by flow stage
# ============================================================================
set platform_lef $::env(PLATFORM_DIR)/lef
set platform_lib $::env(PLATFORM_DIR)/lib/NLDM
set part_dir     $::env(PART_DIR)

# Views
set config(macro_lefs)        [list $platform_lef/fakeram_256x128.lef $platform_lef/fakeram7_256x32.lef \
                                 $part_dir/gemv_part.lef]
set config(macro_libs)        [dict create \
  slow    [list $platform_lib/fakeram_256x128.lib $platform_lib/fakeram7_256x32.lib $part_dir/gemv_part_slow.lib] \
  typical [list $platform_lib/fakeram_256x128.lib $platform_lib/fakeram7_256x32.lib $part_dir/gemv_part_typical.lib] \
  fast    [list $platform_lib/fakeram_256x128.lib $platform_lib/fakeram7_256x32.lib $part_dir/gemv_part_fast.lib]]

# Floorplan
set config(partition)         gemv_part
set config(aspect)            1.4
set config(channel)           10.0
set config(north_strip)       10.0
set config(east_margin)       0.0
set config(vector_west_gap)   8.0
set config(vector_east_gap)   10.0
set config(vector_pair_gap)   0.432
set config(die_margin_x)      0.864
set config(die_margin_y)      2.160
set config(grid_x)            0.432
set config(grid_y)            2.160
set config(row_height)        0.270
set config(site_width)        0.054
set config(macro_halo)        2.0
set config(tap_distance)      25
set config(keepout_size)      30.0
set config(keepout_layers)    {M1 M2 M3 M4 M5 M6}

# Pins
set config(pin_layer_h)       M4
set config(pin_layer_v)       M5
set config(pins_south_west)   {w0_*}
set config(pins_south_east)   {w1_*}
set config(pins_west)         {vec_* res_*}
set config(pins_north)        {ahb_* scan_* test_* core_clk fabric_clk core_rst_n fabric_rst_n}

# Grid
# Bump pattern over the block: pitch, offset of the first row and column
# from the die's lower-left corner, and pad size
set config(bump_pitch)        50.0
set config(bump_offset)       25.0
set config(bump_pad)          16.0

# Routing
set config(signal_layers)     M2-M7
set config(clock_layers)      M4-M7
set config(route_adjustment)  0.2
set config(max_layer)         M7

# Scan
set config(scan_chains)       16
set config(scan_phase)        test_clk0
set config(scan_end)          u_part0

# Placement
set config(max_fanout)        32
set config(layer_rc)          {M8 8.4e-3 M9 8.9e-3}
set config(place_density)     0.55
set config(derate)            0.05

# Clock tree
set config(clock_buffers)     {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set config(clock_root)        BUFx16f_ASAP7_75t_L
set config(clock_rc_layer)    M5
set config(clock_skew)        30
set config(memory_driver)     BUFx12f_ASAP7_75t_L
set config(tree_memories)     {fakeram_256x128 fakeram7_256x32}

# Modes
# Modes timed beside func from the tree on, each in every loaded corner
set config(test_modes)        {shift capture}
# Ports that the case analysis of every mode holds, whose nets get a repair
# step of their own
set config(control_ports)     {scan_en test_mode}

# Test-mode balance of the fabric tree against the core tree, at SS
set config(balance_roots)     {u_clk_fabric u_clk_core}
set config(balance_mode)      shift
set config(balance_buffer)    BUFx4_ASAP7_75t_L
set config(balance_tolerance) 10
set config(balance_most)      24
set config(balance_sample)    400
# Test-mode balance of the partitions' clock muxes against the top's
# registers, at SS and FF
set config(balance_partition_muxes) {u_clk_part0 u_clk_part1 u_clk_part2 u_clk_part3}
# Functional balance of the top's registers against the partitions'
# registers, whose insertion the partition's views carry, at SS and FF.
# Each partition's branch takes a chain of up to four cells, the top's
# flops on a partition's branch up to two.
set config(level_muxes)       {u_clk_core u_clk_fabric u_clk_part0 u_clk_part1 u_clk_part2 u_clk_part3}
set config(level_core_mux)    u_clk_core
set config(level_clock)       core_clk
set config(level_partitions)  {u_part0 u_part1 u_part2 u_part3}
set config(level_partition_muxes) $config(balance_partition_muxes)
set config(level_insertion)   $part_dir/gemv_part
set config(level_delay_cells) {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_L \
                               BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL HB1xp67_ASAP7_75t_R \
                               HB2xp67_ASAP7_75t_R}
set config(level_flop_most)   2
set config(level_most)        4
# The top's test-clock branch is lengthened in the ECO only where a
# partition on test_clk0 would stay later than the top's registers by more
# than this, in ps. Half the 10 ps target leaves room for the error of
# the estimates.
set config(level_top_goal)    5

# The weight port registers' clock gates, whose enables come from the
# ports, one group for each port
set config(gates_at_registers) {u_ingress_w0.g_port*.u_gate/u_icg u_ingress_w1.g_port*.u_gate/u_icg}

# Useful skew, {name pattern target_ps most_cells}
# The register read's response registers capture the engine's idle state,
# in which a weight beat accepted in the same cycle counts, so w1_tvalid
# reaches them through the idle and response logic in the 365 ps that the
# port leaves at 1 GHz (the worst top path of the first 1 GHz builds, 0 to
# +12 ps). Their outputs cross to fabric_clk under a bound that ignores
# clock latency, and their other inputs come from fabric_clk the same way,
# so a later clock costs no other path. The sign-off command keeps port
# registers within 50 ps of the mean at 1 GHz.
set config(useful_skew)       {response {u_host.u_core_handshake.response_*/CLK} 20 3}
set config(useful_skew_cells) {BUFx2_ASAP7_75t_R}

# Timing repair
# Hold margins by need. Every stage aims at 5 ps, the top's ECO at 9 ps.
# Flat timing reads the paths inside a level as the level does, so the
# level's own margin is the flat engine's. The flow's own extraction read
# hold within 0.3 ps of the sign-off command's in release 1.0, and up to
# 3.5 ps looser in release 1.1 (run 16: a scan hop of the top at 5.6 ps in
# the flow and 2.4 ps at sign-off, flat +2.4 ps at FF in func against the
# +3 ps of release 1.0). With the ECO at 9 ps on run 16's database the
# sign-off command read the top's hold at +6.7 ps and flat timing at FF in
# func +4.0 ps (run 16, third attempt). Flat timing needs more only on the
# paths of flow/edge_margins.tcl, which get it there. With the top's
# registers balanced to the partitions' (flow/balance_levels.tcl), the flat
# reference at the ports moves by a few ps only, so the input ports keep
# 4 ps in every mode: 12 ps in func had padded the weight inputs with
# 300 to 370 ps of hold cells and cost their setup, and 0 in shift left
# flat hold at scan_in at +2 ps (run 21). The top's repairs aim setup at
# 40 ps, above the +38.6 ps of release 1.1.
set config(setup_margin)      40
set config(hold_margin)       5
set config(hold_cells)        {HB*xp67_ASAP7_75t_*}
set config(eco_hold_margin)   9
set config(edge_early_derate) 0.79
set config(port_hold_extra)   {func 4 shift 4 capture 4}
set config(mend_cell)         HB2xp67_ASAP7_75t_R
set config(mend_rounds)       4
# Repairs keep 15% of each slew limit in hand, which covers the step from
# their estimates to extracted wires (run 07: 0.377 ns against 0.32 at SS).
set config(slew_margin)       15
set config(port_buffer)       BUFx2_ASAP7_75t_R
# The new trees and chains took 2,926 delay cells at the tree stage, 9% of
# the top's cells (run 15, first trial): 20 leaves twice that.
set config(hold_buffers_pct)  20

# Fill
set config(fill_cells)        {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}

# Spares
# One cluster of 14 cells for each 50 um square that holds registers of the
# top's own logic. The top's registers lie thinly along its strips and
# channels, so a bin holds fewer of them than the partition's: at 40 um the
# top took 43 clusters (602 cells, 1.8% of its own cells, every register
# within 29.7 um); at 50 um it takes 33 clusters (462 cells, 1.4%), and
# every register stays within 50 um, a short route on M2 to M5 (run 17).
set config(spare_pitch)       50
