#!/usr/bin/env bash
# ============================================================================
# run_unchanged.sh : partition of this build against the released one
# ============================================================================
# The partition must equal release 1.2's, rebuilt from its commit by
# make base: the routed DEF (cells, places, wires, pins, outline), the
# netlist and the LEF abstract, byte for byte. BASE_PART and PART name
# other folders, for the check's own fault test.
set -uo pipefail
base=${BASE_PART:-build/base/build/gemv_part}
part=${PART:-build/gemv_part}
status=0
for file in final.def final.v gemv_part.lef; do
  if [ ! -f "$base/$file" ] || [ ! -f "$part/$file" ]; then
    echo "missing: $base/$file or $part/$file"
    status=1
    continue
  fi
  released=$(sha256sum < "$base/$file" | cut -d' ' -f1)
  built=$(sha256sum < "$part/$file" | cut -d' ' -f1)
  if [ "$released" = "$built" ]; then
    echo "same      $file  $built"
  else
    echo "DIFFERENT $file  released $released, built $built"
    status=1
  fi
done
if [ "$status" -eq 0 ]; then
  echo "UNCHANGED PASS: gemv_part equals the released partition"
else
  echo "UNCHANGED FAIL"
fi
exit "$status"
