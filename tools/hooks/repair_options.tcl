# ============================================================================
# repair_options.tcl : laypnr's own options of the timing repairs
# ============================================================================
# Sourced by flow/setup.tcl when REPAIR_HOOK names this file.
#
# Hold repair: -hold_missed_only pads only the ends that miss the hold
# margin. Without it, laypnr's repair_timing also pads ends that meet the
# margin narrowly, which took most of the delay cells of release 1.0 (at
# the top's global route 7,348 cells for 79 ends that missed, in its ECO
# 7,774 for one).
proc hold_repair_options {} {
  return {-hold_missed_only}
}
