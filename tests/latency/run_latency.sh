#!/usr/bin/env bash
# ============================================================================
# run_latency.sh : build and run the beat-to-bank latency check
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${LATENCY_DIR:-$root/build/tb/latency}
build_hook=${SIM_BUILD_HOOK:-$root/tools/hooks/sim_build.sh}
mkdir -p "$work"
cd "$root"

{
  ls rtl/common/*_pkg.sv
  ls rtl/common/*.sv rtl/part/*.sv rtl/top/*.sv | grep -v '_pkg\.sv$'
  ls tb/macros/*.v
  echo tb/cells/kit_cells.v
  echo tests/latency/latency_tb.sv
} | sed "s|^|$root/|" > "$work/files.f"

if [ ! -x "$build_hook" ]; then
  echo "no simulator build hook at $build_hook"
  exit 1
fi
THREADS=4 "$build_hook" "$work/files.f" latency_tb "$work" > "$work/build.log" 2>&1 \
  || { tail -30 "$work/build.log"; echo "build failed"; exit 1; }

# Extra arguments reach the bench, for example +limit=4
status=0
timeout 60 "$work/latency_tb" "$@" > "$work/run.log" 2>&1 || status=$?
grep -m 10 'LATENCY FAIL' "$work/run.log" || true
grep -e '^FIGURE' -e '^LATENCY PASS' "$work/run.log" || true
last=$(grep -v '^- ' "$work/run.log" | grep -v '^[[:space:]]*$' | tail -1 || true)
if [ "$status" -ne 0 ] || [ "$last" != "LATENCY PASS" ]; then
  exit 1
fi
