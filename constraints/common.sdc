# ============================================================================
# common.sdc : uncertainty, derates, port drivers and loads
# ============================================================================

# Uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# Port drivers
# Block timing views are written with BLOCK_VIEWS=1. The clock port then gets
# no driver, because the view would count that driver into every arc.
set driven [all_inputs]
if {[info exists ::env(BLOCK_VIEWS)] && $::env(BLOCK_VIEWS)} {
    set driven [all_inputs -no_clocks]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven

# Port loads
set_load 4 [all_outputs]
