# ============================================================================
# finish.tcl : final database, extraction and timing report
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report_stage.tcl]

read_db $results/7_eco.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] place_settings.tcl]
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] test_modes.tcl]
define_test_scenes

# Final database
# Both are written before extraction, which drops the router's patches.
global_connect
check_placement -verbose
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# Extracted timing
# Shorts that the router left are counted by its checker and by sign-off.
# The extraction goes on past them, so that timing can still be read.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $results/final.spef
read_spef $results/final.spef
read_modes
report_stage final
