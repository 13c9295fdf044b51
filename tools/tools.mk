# ============================================================================
# tools.mk : commands of the synthesis, layout and checking tools
# ============================================================================

# Synthesis, by the synthesis script with the level as its argument
SYNTH_RUN    = gatesyn tools/synth.tcl

# Place and route, running one Tcl stage script to its end
PNR_RUN      = laypnr -exit

# Simulation and equivalence
SIMULATE     = poppy
EQUIVALENCE  = eqcheck

# Proof of a netlist against the RTL: level, time budget in seconds, netlist
PROVE_RUN    = sh tools/eqcheck/run.sh

# Reports that only the layout tool has, sourced at the end of placement
export REPORT_HOOK = tools/hooks/place_reports.tcl

# Options of the timing repairs that only the layout tool has, sourced by
# flow/setup.tcl
export REPAIR_HOOK = tools/hooks/repair_options.tcl
