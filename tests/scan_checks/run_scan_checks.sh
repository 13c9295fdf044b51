#!/usr/bin/env bash
# ============================================================================
# run_scan_checks.sh : partition scan port checks of the routed top
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
top_netlist=${TOP_NETLIST:-build/gemv_engine/final.v}
top_spef=${TOP_SPEF:-build/gemv_engine/final.spef}
part_lib=${PART_LIB:-build/gemv_part/gemv_part_slow.lib}
work=${SCAN_CHECKS_DIR:-build/scan_checks}
mkdir -p "$work"

libs=()
for vt in RVT LVT SLVT; do
  for group in INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
               AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    libs+=("$platform/lib/NLDM/asap7sc7p5t_$group")
  done
done
libs+=("$platform/lib/NLDM/fakeram_256x128.lib" "$platform/lib/NLDM/fakeram7_256x32.lib" "$part_lib")
for file in "${libs[@]}" "$top_netlist" "$top_spef"; do
  [ -f "$file" ] || { echo "no $file"; exit 1; }
done

env SIGNOFF_ROLE=slow CHECK_ROOT="$root" CHECK_LIBS="${libs[*]}" CHECK_TOP_NETLIST="$top_netlist" CHECK_TOP_SPEF="$top_spef" \
  timeout 1800 sta -no_splash -no_init -exit tests/scan_checks/scan_checks.tcl > "$work/sta.log" 2>&1
status=$?
grep -e '^MISSING' -e '^SCAN CHECKS' "$work/sta.log"
if [ "$status" -ne 0 ] || [ "$(tail -1 "$work/sta.log" | cut -c1-16)" != "SCAN CHECKS PASS" ]; then
  echo "scan port check failed (exit $status), log in $work/sta.log"
  exit 1
fi
