# ============================================================================
# handoff_sdc.tcl : one mode's constraints for the hand-off views
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

read_db $results/final.odb
read_spef $results/final.spef

# The committed SDC reads SIGNOFF_MODE, which the caller sets. Port delays
# are written against the reference register that it picks on the built
# tree, so the written file needs no helper of its own.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_SDC)
