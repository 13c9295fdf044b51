#!/usr/bin/env bash
# ============================================================================
# landing.sh : checks that every change must pass before it lands
# ============================================================================
# Sign-off's source checks and early checks at both levels, both levels
# through placement with the floorplan and scan check, the proof of the
# placed partition against its RTL, and the project's own checks. The steps
# that share no inputs run side by side. Ends with a line 'N passed, M failed'.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
logs=build/landing
rm -rf "$logs"
mkdir -p "$logs"
threads=${THREADS:-4}

# Thread shares within 15 cores (run times of a landing at 4 threads each:
# engine source checks 1476 s, partition 1275 s, placement 314 s, early
# checks 490 and 374 s). The engine's source checks are the longest step,
# so they get the largest share, and the two early checks run side by side
# once placement is done.
engine_jobs=${ENGINE_JOBS:-6}
part_jobs=${PART_JOBS:-4}
early_jobs=${EARLY_JOBS:-2}

names=()
results=()

record() {
  names+=("$1")
  results+=("$2")
  printf '%-26s %s\n' "$1" "$2"
}

# run NAME COMMAND...: one step, its output in build/landing/NAME.log
run() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    record "$name" "pass ($((SECONDS - start)) s)"
  else
    record "$name" "FAIL ($((SECONDS - start)) s, see $logs/$name.log)"
    tail -20 "$logs/$name.log"
  fi
}

# signoff_only NAME CONFIG CHECKS JOBS: sign-off checks into a folder of their own
signoff_only() {
  signoff run "$2" --only "$3" --out "build/signoff/landing_$1" -j "$4"
}

# ----------------------------------------------------------------------------
# Source checks of both levels, beside the layout
# ----------------------------------------------------------------------------
( run signoff_part   signoff_only part   signoff/gemv_part.toml   lock,design,bench,mutants,coverage "$part_jobs" ) > "$logs/group_part.out" 2>&1 &
part_job=$!
( run signoff_engine signoff_only engine signoff/gemv_engine.toml lock,design,bench,mutants,coverage "$engine_jobs" ) > "$logs/group_engine.out" 2>&1 &
engine_job=$!

# ----------------------------------------------------------------------------
# Layout through placement, floorplan and scan check, proof, early checks
# ----------------------------------------------------------------------------
run place            make place THREADS="$threads"
run check_floorplan  make check-floorplan CHECK_STAGE=4_place
run check_fault      bash tests/floorplan/check_fault.sh
run spares           env SPARE_STAGE=4_place bash tests/spares/run_spares.sh
run macro_corners    python3 constraints/macro_corners.py "${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/lib/NLDM" \
                       --check constraints/macro_timing.tcl
run equivalence      make prove-placed-part THREADS="$threads"
( run early_part     signoff run signoff/gemv_part.toml --early build/gemv_part/4_place.def \
                       --out build/signoff/landing_early_part -j "$early_jobs" ) > "$logs/group_early_part.out" 2>&1 &
early_part_job=$!
( run early_engine   signoff run signoff/gemv_engine.toml --early build/gemv_engine/4_place.def \
                       -D part_views=build/gemv_part --out build/signoff/landing_early_engine -j "$early_jobs" ) \
  > "$logs/group_early_engine.out" 2>&1 &
early_engine_job=$!

# ----------------------------------------------------------------------------
# Own simulation checks
# ----------------------------------------------------------------------------
run latency          bash tests/latency/run_latency.sh
run four_state       bash tests/four_state/run_four_state.sh

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
wait "$early_part_job"
wait "$early_engine_job"

wait "$part_job"
wait "$engine_job"
for group in early_part early_engine part engine; do
  line=$(grep -E '^(signoff|early)_' "$logs/group_$group.out" | tail -1)
  cat "$logs/group_$group.out"
  names+=("${line%% *}")
  if [[ "$line" == *" pass ("* ]]; then
    results+=("pass")
  else
    results+=("FAIL")
  fi
done

passed=0
failed=0
for result in "${results[@]}"; do
  if [[ "$result" == pass* ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
