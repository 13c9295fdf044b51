#!/usr/bin/env bash
# ============================================================================
# sim_scan_shift.sh : scan shift run of the routed netlists
# ============================================================================
# Arguments: file list, top module, work folder, then plusargs.
set -euo pipefail
files=$1
top=$2
work=$3
shift 3
threads=${THREADS:-4}
cd "$work"
exec poppy sim -f "$files" --top "$top" --seed 1 --threads "$threads" --build-threads "$threads" \
  --timescale 1ps/1ps "$@"
