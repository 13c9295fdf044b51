#!/usr/bin/env bash
# ============================================================================
# run_handoff_sdc.sh : written hand-off SDC against the committed one
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
if [ -z "${TIMER:-}" ]; then
  echo "TIMER is not set: run the check as make check-handoff-sdc, which names the timer"
  echo "HANDOFF SDC FAIL"
  exit 1
fi
sdc_dir=${SDC_DIR:-build/views}
work=${CHECK_DIR:-build/handoff_sdc}
levels=${LEVELS:-gemv_part gemv_engine}
modes=${MODES:-func shift capture}
export PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
export THREADS=${THREADS:-4}
rm -rf "$work"
mkdir -p "$work"

# One session reads one SDC. A session fails on a nonzero exit, on a
# missing end line and on any warning or error while its SDC is read.
# STA-3793 is let through: in shift and capture test_mode holds the
# partitions' rst_n pins constant, which the timer notes about their
# models. It says nothing about how the SDC was read.
allowed='STA-3793'
session() {
  local kind=$1 sdc=$2 out=$3 level=$4 mode=$5
  env LEVEL="$level" RESULTS_DIR="build/$level" PART_DIR=build/gemv_part \
    SIGNOFF_MODE="$mode" CHECK_ROOT="$root" CHECK_SDC="$sdc" CHECK_OUT="$out" CHECK_KIND="$kind" \
    timeout 900 $TIMER tests/handoff_sdc/dump_sdc.tcl > "$out.log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ]; then
    echo "$level $mode: the $kind session failed (exit $status), see $out.log"
    grep -m 5 -i 'error' "$out.log"
    return 1
  fi
  if ! grep -q '^check: dump complete' "$out.log"; then
    echo "$level $mode: the $kind session ended without its dump, see $out.log"
    return 1
  fi
  local read_lines
  read_lines=$(sed -n '/^check: reading/,/^check: read /p' "$out.log" | grep -i -E 'warning|error' | grep -v -E "$allowed")
  if [ -n "$read_lines" ]; then
    echo "$level $mode: the $kind SDC was not read cleanly, see $out.log"
    echo "$read_lines" | head -10
    return 1
  fi
  return 0
}

failed=0
for level in $levels; do
  for mode in $modes; do
    committed=constraints/$level.sdc
    written=$sdc_dir/${level}_$mode.sdc
    run=$work/${level}_$mode
    mkdir -p "$run"
    for file in "$committed" "$written" "build/$level/final.odb" "build/$level/final.spef"; do
      if [ ! -f "$file" ]; then
        echo "$level $mode: no $file"
        failed=1
        continue 2
      fi
    done

    # The written SDC must stand alone.
    helper_lines=$(grep -n -E '^[[:space:]]*source|at_mean_arrival|mean_clock_arrival|clock_arrival' "$written")
    if [ -n "$helper_lines" ]; then
      echo "$level $mode: $written still needs a helper:"
      echo "$helper_lines" | head -5
      failed=1
      continue
    fi

    session committed "$root/$committed" "$run/committed" "$level" "$mode" || { failed=1; continue; }
    session written "$(realpath "$written")" "$run/written" "$level" "$mode" || { failed=1; continue; }

    # Both dumps must hold clocks and port delays before they are compared.
    for kind in committed written; do
      clocks=$(grep -c '^clock ' "$run/$kind")
      delays=$(grep -c -E '^(input|output)_delay port:\S+ (min|max) ' "$run/$kind")
      if [ "$clocks" -eq 0 ] || [ "$delays" -eq 0 ]; then
        echo "$level $mode: the $kind dump holds $clocks clocks and $delays port delays"
        failed=1
        continue 2
      fi
    done

    diff "$run/committed" "$run/written" > "$run/differences.txt"
    count=$(grep -c '^[<>]' "$run/differences.txt")
    summary=$(grep -E '^check: [0-9]+ clocks' "$run/written.log" | sed 's/^check: //')
    if [ "$count" -ne 0 ]; then
      echo "$level $mode: $count lines differ (< committed, > written), see $run/differences.txt"
      grep '^[<>]' "$run/differences.txt" | head -10
      failed=1
    else
      echo "$level $mode: same constraints ($summary, $(wc -l < "$run/written") lines)"
    fi
  done
done

if [ "$failed" -ne 0 ]; then
  echo "HANDOFF SDC FAIL"
  exit 1
fi
echo "HANDOFF SDC PASS"
