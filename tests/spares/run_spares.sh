#!/usr/bin/env bash
# ============================================================================
# run_spares.sh : spare cells of both routed levels
# ============================================================================
# Each level against its stated distance: the partition's clusters stand in
# 30 um bins and the top's in 50 um bins (flow/gemv_*.cfg.tcl), and every
# register must lie within that bin's side of a cluster. SPARE_STAGE names
# the layout stage (final by default; the landing checks read 4_place).
set -uo pipefail
part_bound=${SPARE_BOUND_PART:-30}
top_bound=${SPARE_BOUND_TOP:-50}
stage=${SPARE_STAGE:-final}
status=0
python3 tests/spares/spare_report.py "build/gemv_part/$stage.def" "$part_bound" || status=1
python3 tests/spares/spare_report.py "build/gemv_engine/$stage.def" "$top_bound" "build/gemv_part/$stage.def" || status=1
if [ "$status" -eq 0 ]; then
  echo "SPARES PASS: gemv_part and gemv_engine"
else
  echo "SPARES FAIL"
fi
exit "$status"
