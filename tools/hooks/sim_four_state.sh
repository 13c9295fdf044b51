#!/usr/bin/env bash
# ============================================================================
# sim_four_state.sh : one four-state simulation run
# ============================================================================
# Arguments: file list, top module, work folder, then plusargs.
set -euo pipefail
files=$1
top=$2
work=$3
shift 3
cd "$work"
exec poppy sim -f "$files" --top "$top" --seed 1 --threads 4 "$@"
