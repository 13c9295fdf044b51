#!/usr/bin/env bash
# ============================================================================
# run_leakage.sh : leakage and threshold flavours of both levels
# ============================================================================
# Reads LEAKAGE_BUILD/LEVEL/final.odb (default build) at SS, TT and FF,
# one session a level and corner, and writes build/leakage/summary.txt.
# A report, not a check: it judges nothing, but fails on a missing input
# or a report that it can't read.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
given=${LEAKAGE_BUILD:-build}
source_build=$(cd "$given" 2>/dev/null && pwd) || { echo "LEAKAGE FAIL: no build folder $given"; exit 1; }
work=${LEAKAGE_DIR:-build/leakage}
mkdir -p "$work"
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7} THREADS=${THREADS:-2}
pnr=${TIMER:?TIMER names the layout command that reads the databases}
part_dir=$source_build/gemv_part

# Inputs
for file in gemv_part/final.odb gemv_engine/final.odb gemv_part/gemv_part.lef \
            gemv_part/gemv_part_slow.lib gemv_part/gemv_part_typical.lib gemv_part/gemv_part_fast.lib; do
  [ -r "$source_build/$file" ] || { echo "LEAKAGE FAIL: no $given/$file"; exit 1; }
done
for process in SS TT FF; do
  for file in "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_{RVT,LVT,SLVT}_${process}_nldm_*.lib*; do
    [ -r "$file" ] || { echo "LEAKAGE FAIL: no $file"; exit 1; }
  done
done

# Sessions
records=$work/records.txt
: > "$records"
for level in gemv_part gemv_engine; do
  for corner in slow typical fast; do
    base=$work/${level}_$corner
    rm -f "$base.txt"
    env LEVEL=$level RESULTS_DIR="$source_build/$level" PART_DIR="$part_dir" CORNER=$corner \
      DB="$source_build/$level/final.odb" OUT="$base.txt" \
      $pnr tests/leakage/leakage.tcl > "$base.log" 2>&1
    if [ $? -ne 0 ] || [ ! -s "$base.txt" ]; then
      grep -h "LEAKAGE FAIL\|ERROR" "$base.log" | head -3
      echo "LEAKAGE FAIL: $level at $corner, see $base.log"
      exit 1
    fi
    cat "$base.txt" >> "$records"
  done
done

# Summary
# Record fields: level, corner, counts of R, L, SL, unconnected, memory and
# partition instances, then their leakage in uW in the same order.
awk -v build="$source_build" '
  BEGIN {
    split("slow typical fast", order, " ")
    name["slow"] = "SS"; name["typical"] = "TT"; name["fast"] = "FF"
  }
  {
    key = $1 " " $2
    for (i = 3; i <= 14; i++) value[key, i] = $i
    levels[$1] = 1
  }
  END {
    printf "Leakage of %s, final databases, no activity (uW)\n\n", build
    printf "%-12s %-6s %9s %9s %9s %9s %9s %9s %9s %9s\n", "Level", "Corner", "RVT", "LVT", "SLVT", "Unconn.", "Cells", "Macros", "Level", "Views"
    for (l = 1; l <= 2; l++) {
      level = (l == 1) ? "gemv_part" : "gemv_engine"
      for (c = 1; c <= 3; c++) {
        key = level " " order[c]
        cells = value[key, 9] + value[key, 10] + value[key, 11] + value[key, 12]
        printf "%-12s %-6s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f\n", level, name[order[c]], value[key, 9],
          value[key, 10], value[key, 11], value[key, 12], cells, value[key, 13], cells + value[key, 13], value[key, 14]
      }
    }
    printf "\nRVT, LVT, SLVT: standard cells with a signal connection. Unconn.: standard cells\n"
    printf "without one (fill, tap and decap cells have no Liberty view and add 0).\n"
    printf "Cells: all standard cells. Macros: fakeram instances. Level: cells and macros.\n"
    printf "Views: gemv_part instances at the top as their views give them, left out of Level.\n\n"
    printf "Standard cell counts and SLVT share\n\n"
    printf "%-12s %8s %8s %8s %8s %8s %12s %7s %11s\n", "Level", "Cells", "RVT", "LVT", "SLVT", "Share", "Unconnected", "Macros", "Partitions"
    for (l = 1; l <= 2; l++) {
      level = (l == 1) ? "gemv_part" : "gemv_engine"
      key = level " typical"
      cells = value[key, 3] + value[key, 4] + value[key, 5]
      printf "%-12s %8d %8d %8d %8d %7.1f%% %12d %7d %11d\n", level, cells, value[key, 3], value[key, 4], value[key, 5],
        100 * value[key, 5] / cells, value[key, 6], value[key, 7], value[key, 8]
    }
    printf "\nCells: as the SLVT share check counts them. Unconnected: fill, tap, decap and unused\n"
    printf "tie cells, left out of Cells and Share.\n\n"
    printf "Whole engine, the top level and the partition level once for each instance (uW)\n\n"
    printf "%-6s %10s %10s %10s %10s\n", "Corner", "Top", "Partition", "Count", "Engine"
    for (c = 1; c <= 3; c++) {
      top = "gemv_engine " order[c]; part = "gemv_part " order[c]
      top_level = value[top, 9] + value[top, 10] + value[top, 11] + value[top, 12] + value[top, 13]
      part_level = value[part, 9] + value[part, 10] + value[part, 11] + value[part, 12] + value[part, 13]
      printf "%-6s %10.3f %10.3f %10d %10.3f\n", name[order[c]], top_level, part_level, value[top, 8], top_level + value[top, 8] * part_level
    }
  }' "$records" > "$work/summary.txt"
cat "$work/summary.txt"
