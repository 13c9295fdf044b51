# ============================================================================
# abstract_top.tcl : LEF abstract of the routed top
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

read_db $results/final.odb

# Every layer in use is blocked over the die, as in the partition's abstract,
# so the chip's router reaches only the pins at the edges.
write_abstract_lef -bloat_occupied_layers $results/$level.lef
