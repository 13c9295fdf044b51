#!/usr/bin/env bash
# ============================================================================
# run_scan_shift.sh : scan shift simulation of the routed netlists
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
part_netlist=${PART_NETLIST:-build/gemv_part/final.v}
top_netlist=${TOP_NETLIST:-build/gemv_engine/final.v}
part_chains=${PART_CHAINS:-build/gemv_part/scan_chains.txt}
top_chains=${TOP_CHAINS:-build/gemv_engine/scan_chains.txt}
work=${SCAN_SHIFT_DIR:-build/tb/scan_shift}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
threads=${THREADS:-4}
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

for file in "$part_netlist" "$top_netlist" "$part_chains" "$top_chains"; do
  [ -f "$file" ] || { echo "no $file"; exit 1; }
done

# Chain lengths
# Chain i runs through top segment i and then chain i of each partition
# in turn, so its length is the top's plus four times the partition's.
lengths() {
  awk 'NR == 1 { if ($1 != "chain" || $3 != "length") exit 1; next }
       NF == 0 { next }
       $1 !~ /^[0-9]+$/ || $3 !~ /^[0-9]+$/ || ($1 in seen) { exit 1 }
       { seen[$1] = 1; print $1, $3 }' "$1" | sort -n
}
part_lengths=$(lengths "$part_chains") || { echo "cannot read the chains in $part_chains"; exit 1; }
top_lengths=$(lengths "$top_chains") || { echo "cannot read the chains in $top_chains"; exit 1; }
plusargs=$(join <(echo "$top_lengths") <(echo "$part_lengths") | awk '{ printf "+length%d=%d ", $1, $2 + 4 * $3 }')
if [ "$(echo "$plusargs" | wc -w)" -ne 16 ] || [ "$(echo "$top_lengths" | wc -l)" -ne 16 ] \
   || [ "$(echo "$part_lengths" | wc -l)" -ne 16 ]; then
  echo "expected chains 0 to 15 at both levels in $top_chains and $part_chains"
  exit 1
fi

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

cat "$part_netlist" "$top_netlist" | awk '$NF == "();" { print $1 }' | sort -u > "$work/physical.txt"
while read -r cell; do
  if grep -q "^module $cell\b" "$work/cells.v"; then
    echo "$cell has signal pins in its model but none in the netlist"
    exit 1
  fi
  printf 'module %s;\nendmodule\n' "$cell"
done < "$work/physical.txt" > "$work/physical.v" || exit 1

# Build
{
  echo "$work/cells.v"
  echo "$work/physical.v"
  ls "$root"/tb/cells/*.v "$root"/tb/macros/*.v
  echo "$part_netlist"
  echo "$top_netlist"
  echo "$root/tests/scan_shift/scan_shift_tb.sv"
} > "$work/files.f"
verilator --binary --timing -j "$threads" --top-module scan_shift_tb --timescale 1ps/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --Mdir "$work/obj" -f "$work/files.f" > "$work/build.log" 2>&1 \
  || { tail -30 "$work/build.log"; echo "build failed"; exit 1; }

# Run
# Extra arguments reach the bench, for example +bits=512
status=0
# shellcheck disable=SC2086
timeout 1800 "$work/obj/Vscan_shift_tb" $plusargs "$@" > "$work/run.log" 2>&1 || status=$?
grep -e '^CHAIN' -e '^SCAN SHIFT' "$work/run.log"
last=$(grep -v '^- ' "$work/run.log" | grep -v '^[[:space:]]*$' | tail -1)
if [ "$status" -ne 0 ] || [ "$last" != "SCAN SHIFT PASS" ] || [ "$(grep -c '^CHAIN' "$work/run.log")" -ne 16 ]; then
  echo "scan shift check failed (exit $status), log in $work/run.log"
  exit 1
fi
