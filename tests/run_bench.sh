#!/usr/bin/env bash
# ============================================================================
# run_bench.sh : build and run every testbench run
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${BENCH_DIR:-$root/build/tb/bench}
build_hook=${SIM_BUILD_HOOK:-$root/tools/hooks/sim_build.sh}
hook=${FOUR_STATE_HOOK:-$root/tools/hooks/sim_four_state.sh}
# The core clock period of the grade, in ns, as the sign-off bench runs it
period=${BENCH_PERIOD_NS:-1.0}
# A run of several tests names them with commas, since sign-off takes twelve runs at most
runs=(workload sparse lanes short_vector stalls,result_rate core_reset,fabric_reset index_busy,bist,bist_back_to_back prefetch tile_count vector_length scan)
four_state_runs=("${runs[@]}")

mkdir -p "$work"
cd "$root"

# ----------------------------------------------------------------------------
# File list: packages first, then the design, the bench and the models
# ----------------------------------------------------------------------------
design=designs/gemv_engine.json
if [ -f "$design" ]; then
  sources=$(python3 -c '
import glob, json, sys
d = json.load(open(sys.argv[1]))
for pattern in d["files"] + d["bench"]["files"]:
    for name in sorted(glob.glob(pattern)):
        print(name)
' "$design")
else
  sources=$(ls rtl/common/*.sv rtl/part/*.sv rtl/top/*.sv tb/gemv_model.sv tb/gemv_tb.sv)
fi
{
  echo "$sources" | grep '_pkg\.sv$' || true
  echo "$sources" | grep -v '_pkg\.sv$'
  ls tb/macros/*.v
  echo tb/cells/kit_cells.v
} | sed "s|^|$root/|" > "$work/files.f"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
if [ ! -x "$build_hook" ]; then
  echo "no simulator build hook at $build_hook"
  exit 1
fi
THREADS=4 "$build_hook" "$work/files.f" gemv_tb "$work" > "$work/build.log" 2>&1 \
  || { tail -30 "$work/build.log"; echo "build failed"; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# A run passes when its last line of its own is BENCH PASS and nothing failed.
check_log() {
  local log=$1
  local last
  last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -1 || true)
  if [ "$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    return 1
  fi
}

failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  log=$work/$run.log
  start=$(date +%s.%N)
  status=0
  timeout 120 "$work/gemv_tb" "+test=$run" "+period_ns=$period" > "$log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if [ "$status" -eq 0 ] && check_log "$log"; then
    verdict=pass
  else
    verdict=FAIL
    failed=1
    grep -e 'BENCH FAIL' "$log" | head -5 || true
  fi
  printf '%-24s %-5s %6.2f s  %s\n' "$run" "$verdict" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'all runs       %6.2f s\n' "$total"
if [ "$(echo "$total > 40" | bc)" -eq 1 ]; then
  echo "runs take more than 40 s together"
  failed=1
fi

# ----------------------------------------------------------------------------
# Four-state simulation of selected runs
# ----------------------------------------------------------------------------
if [ ! -x "$hook" ]; then
  echo "no four-state simulator hook at $hook"
  exit 1
fi
for run in "${four_state_runs[@]}"; do
  log=$work/$run.four_state.log
  status=0
  timeout 600 "$hook" "$work/files.f" gemv_tb "$work" "+test=$run" "+period_ns=$period" > "$log" 2>&1 || status=$?
  if [ "$status" -eq 0 ] && check_log "$log"; then
    printf '%-14s pass  (four-state)\n' "$run"
  else
    printf '%-14s FAIL  (four-state)\n' "$run"
    tail -5 "$log"
    failed=1
  fi
done

# ----------------------------------------------------------------------------
# Four-state check of the control outputs after reset
# ----------------------------------------------------------------------------
if FOUR_STATE_DIR=$work/four_state "$root/tests/four_state/run_four_state.sh" > "$work/four_state.log" 2>&1; then
  printf '%-14s pass  (four-state, idle)\n' reset_outputs
else
  printf '%-14s FAIL  (four-state, idle)\n' reset_outputs
  tail -5 "$work/four_state.log"
  failed=1
fi

exit "$failed"
