#!/usr/bin/env bash
# ============================================================================
# run_insertion.sh : clock insertion of both levels, by mode and corner
# ============================================================================
# Writes build/insertion/LEVEL_MODE_CORNER.txt (one line a clock sink) and
# prints the summary of each mode and corner: the top's registers against
# the partitions' registers, which are the partition clock pins with the
# partition's own mean insertion added. STAGE names the database (default
# final). A report, not a check: it judges nothing.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
stage=${STAGE:-final}
work=${INSERTION_DIR:-build/insertion}
mkdir -p "$work"
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7} THREADS=${THREADS:-2}
pnr=${TIMER:?TIMER names the layout command that reads the databases, as make insertion sets it}
status=0
for corner in slow fast; do
  env LEVEL=gemv_part RESULTS_DIR=build/gemv_part SDC=constraints/gemv_part.sdc CORNER=$corner \
    DB=build/gemv_part/$stage.odb OUT=$work/gemv_part_func_$corner.txt \
    $pnr tests/insertion/insertion.tcl > "$work/gemv_part_func_$corner.log" 2>&1 || { echo "partition $corner failed, see $work"; status=1; continue; }
  for mode in func shift; do
    env LEVEL=gemv_engine RESULTS_DIR=build/gemv_engine PART_DIR=build/gemv_part SDC=constraints/gemv_engine.sdc \
      SIGNOFF_MODE=$mode CORNER=$corner DB=build/gemv_engine/$stage.odb OUT=$work/gemv_engine_${mode}_$corner.txt \
      $pnr tests/insertion/insertion.tcl > "$work/gemv_engine_${mode}_$corner.log" 2>&1 || { echo "top $mode $corner failed, see $work"; status=1; continue; }
    python3 tests/insertion/summary.py "$work/gemv_part_func_$corner.txt" "$work/gemv_engine_${mode}_$corner.txt" \
      "$stage, $mode, $corner" || status=1
  done
done
exit $status
