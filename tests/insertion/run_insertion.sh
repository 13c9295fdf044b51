#!/usr/bin/env bash
# ============================================================================
# run_insertion.sh : clock insertion of both levels, by mode and corner
# ============================================================================
# Writes build/insertion/LEVEL_MODE_CORNER_PARASITICS.txt (one line a clock
# sink) and prints the summary of each mode and corner: the top's
# registers against the partitions' registers, which are the partition
# clock pins with the partition's own mean insertion added, as its views
# give it at the pin's slew (gemv_part_CORNER.insertion). The partition's
# own registers are timed with an ideal clock port, as for its views.
# STAGE names the top's database (default final); the partition is read
# at its final stage, whose views the top is built with, unless
# PART_STAGE names another. PARASITICS is estimated (from the placement),
# extracted (each level's STAGE.spef, which only the final stage writes)
# or both. A report, not a check: it judges nothing.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
stage=${STAGE:-final}
part_stage=${PART_STAGE:-final}
work=${INSERTION_DIR:-build/insertion}
mkdir -p "$work"
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7} THREADS=${THREADS:-2}
pnr=${TIMER:?TIMER names the layout command that reads the databases, as make insertion sets it}
case ${PARASITICS:-estimated} in
  estimated) kinds=estimated ;;
  extracted) kinds=extracted ;;
  both)      kinds="estimated extracted" ;;
  *)         echo "PARASITICS is estimated, extracted or both, not ${PARASITICS}"; exit 1 ;;
esac

# SPEF of a level, empty for estimated parasitics
spef_of() {
  if [ "$2" = extracted ]; then
    if [ "$1" = gemv_part ]; then echo "build/$1/$part_stage.spef"; else echo "build/$1/$stage.spef"; fi
  fi
}

status=0
for kind in $kinds; do
  for level in gemv_part gemv_engine; do
    spef=$(spef_of $level $kind)
    if [ -n "$spef" ] && [ ! -f "$spef" ]; then
      echo "no $spef: extracted parasitics need a stage that wrote them"
      exit 1
    fi
  done
  for corner in slow fast; do
    part=$work/gemv_part_func_${corner}_$kind
    env LEVEL=gemv_part RESULTS_DIR=build/gemv_part SDC=constraints/gemv_part.sdc CORNER=$corner BLOCK_VIEWS=1 \
      DB=build/gemv_part/$part_stage.odb SPEF=$(spef_of gemv_part $kind) OUT=$part.txt \
      $pnr tests/insertion/insertion.tcl > "$part.log" 2>&1 || { echo "partition $corner $kind failed, see $part.log"; status=1; continue; }
    for mode in func shift capture; do
      top=$work/gemv_engine_${mode}_${corner}_$kind
      env LEVEL=gemv_engine RESULTS_DIR=build/gemv_engine PART_DIR=build/gemv_part SDC=constraints/gemv_engine.sdc \
        SIGNOFF_MODE=$mode CORNER=$corner DB=build/gemv_engine/$stage.odb SPEF=$(spef_of gemv_engine $kind) OUT=$top.txt \
        $pnr tests/insertion/insertion.tcl > "$top.log" 2>&1 || { echo "top $mode $corner $kind failed, see $top.log"; status=1; continue; }
      python3 tests/insertion/summary.py "$part.txt" "$top.txt" build/gemv_part/gemv_part_$corner.insertion \
        "$stage, $mode, $corner, $kind parasitics" || status=1
    done
  done
done
exit $status
