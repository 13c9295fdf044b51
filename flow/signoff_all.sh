#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh : whole sign-off of both levels and the project's checks
# ============================================================================
# Runs after make has built both levels to GDS. The partition goes first,
# since the top's runs read its report. Steps that share no inputs run side
# by side. Every step runs even after an earlier one failed, and the script
# ends with one line for each level and check, and fails if any failed.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${SIGNOFF_OUT:-build/signoff}
jobs=${SIGNOFF_JOBS:-6}
threads=${THREADS:-4}
args=${SIGNOFF_ARGS:-}
logs=$out/steps
mkdir -p "$logs"
rm -f "$logs"/*.status

# step NAME COMMAND...: one step, its output in LOGS/NAME.log
step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "$logs/$name.log" 2>&1
  local status=$?
  echo "$status $((SECONDS - start))" > "$logs/$name.status"
}

# Whole runs: partition, then the top and the partition's shift load
# shellcheck disable=SC2086
step gemv_part signoff run signoff/gemv_part.toml --out "$out/gemv_part" -j "$jobs" $args
# shellcheck disable=SC2086
step gemv_engine signoff run signoff/gemv_engine.toml --out "$out/gemv_engine" -j "$jobs" $args &
top=$!
step gemv_part_shift signoff run signoff/gemv_part.toml -D load=shift --only power,ir \
  --out "$out/gemv_part-shift" -j 2 &
part_shift=$!

# Own checks on the layouts, beside the top's run
step scan_shift bash tests/scan_shift/run_scan_shift.sh
step scan_checks bash tests/scan_checks/run_scan_checks.sh
step cross_skew bash tests/cross_skew/run_cross_skew.sh
step slvt_share tclsh tests/slvt_share/slvt_share.tcl gemv_part=build/gemv_part/final.v gemv_engine=build/gemv_engine/final.v
step latency bash tests/latency/run_latency.sh
step four_state bash tests/four_state/run_four_state.sh
step check_floorplan make --no-print-directory check-floorplan THREADS="$threads"
step instance_count python3 tests/size/instance_count.py build/gemv_part/final.def build/gemv_engine/final.def
step spares bash tests/spares/run_spares.sh

wait "$part_shift"
step gemv_engine_shift signoff run signoff/gemv_engine.toml -D load=shift --only power,ir \
  --out "$out/gemv_engine-shift" -j 2
wait "$top"

# Flat timing reads the parasitics of both whole runs
step flat_timing env PART_SIGNOFF="$out/gemv_part" TOP_SIGNOFF="$out/gemv_engine" \
  bash tests/flat_timing/run_flat_timing.sh

# One line for each level and check
failed=0
for name in gemv_part gemv_engine gemv_part_shift gemv_engine_shift scan_shift scan_checks cross_skew \
            slvt_share latency four_state check_floorplan instance_count spares flat_timing; do
  if [ ! -f "$logs/$name.status" ]; then
    printf '%-20s %s\n' "$name" "NOT RUN"
    failed=1
    continue
  fi
  read -r status seconds < "$logs/$name.status"
  last=$(grep -v '^[[:space:]]*$' "$logs/$name.log" | tail -1 | cut -c1-90)
  if [ "$status" -eq 0 ]; then
    printf '%-20s pass  %6d s  %s\n' "$name" "$seconds" "$last"
  else
    printf '%-20s FAIL  %6d s  %s\n' "$name" "$seconds" "$last"
    failed=1
  fi
done
exit "$failed"
