#!/usr/bin/env bash
# ============================================================================
# sim_build.sh : two-state build of a simulation executable
# ============================================================================
# Arguments: file list, top module, work folder. The executable is left at
# WORK/TOP.
set -euo pipefail
files=$1
top=$2
work=$3
threads=${THREADS:-4}

poppy verilate --binary --timing -j "$threads" --top-module "$top" \
  -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$work/obj" -f "$files"
ln -sf "obj/V$top" "$work/$top"
