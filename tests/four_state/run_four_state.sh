#!/usr/bin/env bash
# ============================================================================
# run_four_state.sh : four-state check of control outputs after reset
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${FOUR_STATE_DIR:-$root/build/tb/four_state}
hook=$root/tools/hooks/sim_four_state.sh
mkdir -p "$work"
cd "$root"

{
  ls rtl/common/*_pkg.sv
  ls rtl/common/*.sv rtl/part/*.sv rtl/top/*.sv | grep -v '_pkg\.sv$'
  ls tb/macros/*.v
  echo tb/cells/kit_cells.v
  echo tests/four_state/four_state_tb.sv
} | sed "s|^|$root/|" > "$work/files.f"

if [ ! -x "$hook" ]; then
  echo "no four-state simulator hook at $hook"
  exit 1
fi

# Extra arguments reach the bench, for example +check_before_reset
status=0
timeout 600 "$hook" "$work/files.f" four_state_tb "$work" "$@" > "$work/run.log" 2>&1 || status=$?
grep -m 10 'FOUR STATE FAIL' "$work/run.log" || true
grep -e '^FIGURE' -e '^FOUR STATE PASS' "$work/run.log" || true
last=$(grep -v '^[[:space:]]*$' "$work/run.log" | tail -1 || true)
if [ "$status" -ne 0 ] || [ "$last" != "FOUR STATE PASS" ] || grep -q 'FOUR STATE FAIL' "$work/run.log"; then
  echo "four-state check failed (exit $status), log in $work/run.log"
  exit 1
fi
