# ============================================================================
# hold_test.tcl : hold repair in one test mode after the clock trees
# ============================================================================
# In shift and capture the top's core and fabric logic both run on
# test_clk0 through two clock muxes, whose trees arrive about 0.3 ns apart.
# Paths between them, which are asynchronous in func, then become hold
# paths of one clock, and so does the hop from a top scan segment into its
# lockup latch. The func repair never sees them, so each test mode is
# repaired for hold in a session of its own (SIGNOFF_MODE).
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report_stage.tcl]

set mode $::env(SIGNOFF_MODE)
read_db $results/$::env(STAGE_IN).odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] place_settings.tcl]
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells */$config(hold_cells)]

estimate_parasitics -placement
report_stage 5_${mode}_before

# Hold only: these modes run at 100 MHz, so setup has nanoseconds to spare.
repair_timing -hold -hold_margin $config(hold_margin) -max_buffer_percent $config(hold_buffers_pct)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 5_${mode}

write_db $results/$::env(STAGE_OUT).odb
write_def $results/$::env(STAGE_OUT).def
