#!/usr/bin/env bash
# ============================================================================
# run_scan_shift.sh : scan shift simulation of the routed netlists
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
part_netlist=${PART_NETLIST:-build/gemv_part/final.v}
top_netlist=${TOP_NETLIST:-build/gemv_engine/final.v}
chains=${CHAINS:-build/gemv_engine/scan_chains.txt}
work=${SCAN_SHIFT_DIR:-build/tb/scan_shift}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
hook=$root/tools/hooks/sim_scan_shift.sh
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

for file in "$part_netlist" "$top_netlist" "$chains"; do
  [ -f "$file" ] || { echo "no $file"; exit 1; }
done
[ -x "$hook" ] || { echo "no simulator hook at $hook"; exit 1; }
chains=$(cd "$(dirname "$chains")" && pwd)/$(basename "$chains")

# Cell models
# Models come from the kit's Liberty, except the cells that tb/cells
# models by hand (the clock gate, which Liberty leaves without a function).
# Fill, tap and decap cells get empty modules.
libraries=()
for vt in RVT LVT SLVT; do
  for group in INVBUF_${vt}_TT_nldm_220122.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
               AO_${vt}_TT_nldm_211120.lib.gz OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
    library=$platform/lib/NLDM/asap7sc7p5t_$group
    [ -f "$library" ] || { echo "no library $library"; exit 1; }
    libraries+=("read_liberty -nooverwrite -ignore_miss_func $library;")
  done
done
yosys -q -l "$work/cells.log" -p "read_verilog -lib $root/tb/cells/kit_cells.v; ${libraries[*]} \
  delete =A:blackbox; write_verilog -noattr $work/cells.v" > /dev/null 2>&1 \
  || { echo "writing the cell models failed, see $work/cells.log"; exit 1; }

# A cell with no connection is a physical cell, unless it is a spare, whose
# outputs are open by design: a spare tie-high cell has no connection at all
# and keeps its model.
cat "$part_netlist" "$top_netlist" | awk '$NF == "();" && $2 !~ /^spare_c[0-9]+_/ { print $1 }' | sort -u > "$work/physical.txt"
while read -r cell; do
  if grep -q "^module $cell\b" "$work/cells.v"; then
    echo "$cell has signal pins in its model but none in the netlist"
    exit 1
  fi
  printf 'module %s;\nendmodule\n' "$cell"
done < "$work/physical.txt" > "$work/physical.v" || exit 1

# Run
# The bench reads the chain lengths and inversions from the top's chain
# definitions. Extra arguments reach the bench, for example +bits=512.
{
  echo "$work/cells.v"
  echo "$work/physical.v"
  ls "$root"/tb/cells/*.v "$root"/tb/macros/*.v
  echo "$(cd "$(dirname "$part_netlist")" && pwd)/$(basename "$part_netlist")"
  echo "$(cd "$(dirname "$top_netlist")" && pwd)/$(basename "$top_netlist")"
  echo "$root/tests/scan_shift/scan_shift_tb.sv"
} > "$work/files.f"
status=0
timeout 1800 "$hook" "$work/files.f" scan_shift_tb "$work" "+chains=$chains" "$@" > "$work/run.log" 2>&1 || status=$?
grep -e '^CHAIN' -e '^SCAN SHIFT' "$work/run.log"
last=$(grep -v '^[[:space:]]*$' "$work/run.log" | tail -1)
if [ "$status" -ne 0 ] || [ "$last" != "SCAN SHIFT PASS" ] || [ "$(grep -c '^CHAIN' "$work/run.log")" -ne 16 ]; then
  echo "scan shift check failed (exit $status), log in $work/run.log"
  exit 1
fi
