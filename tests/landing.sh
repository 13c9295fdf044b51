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

# signoff_only NAME CONFIG CHECKS: sign-off checks into a folder of their own
signoff_only() {
  signoff run "$2" --only "$3" --out "build/signoff/landing_$1" -j "$threads"
}

# ----------------------------------------------------------------------------
# Source checks of both levels, beside the layout
# ----------------------------------------------------------------------------
( run signoff_part   signoff_only part   signoff/gemv_part.toml   lock,design,bench,mutants,coverage ) > "$logs/group_part.out" 2>&1 &
part_job=$!
( run signoff_engine signoff_only engine signoff/gemv_engine.toml lock,design,bench,mutants,coverage ) > "$logs/group_engine.out" 2>&1 &
engine_job=$!

# ----------------------------------------------------------------------------
# Layout through placement, floorplan and scan check, proof, early checks
# ----------------------------------------------------------------------------
run place            make place THREADS="$threads"
run check_floorplan  make check-floorplan CHECK_STAGE=4_place
run check_fault      bash tests/floorplan/check_fault.sh
run equivalence      make prove-placed-part THREADS="$threads"
run early_part       signoff run signoff/gemv_part.toml --early build/gemv_part/4_place.def \
                       --out build/signoff/landing_early_part -j "$threads"
run early_engine     signoff run signoff/gemv_engine.toml --early build/gemv_engine/4_place.def \
                       -D part_views=build/gemv_part --out build/signoff/landing_early_engine -j "$threads"

# ----------------------------------------------------------------------------
# Own simulation checks
# ----------------------------------------------------------------------------
run latency          bash tests/latency/run_latency.sh
run four_state       bash tests/four_state/run_four_state.sh

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
wait "$part_job"
wait "$engine_job"
for group in part engine; do
  line=$(grep -E '^signoff_' "$logs/group_$group.out" | tail -1)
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
