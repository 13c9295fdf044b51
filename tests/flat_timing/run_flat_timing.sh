#!/usr/bin/env bash
# ============================================================================
# run_flat_timing.sh : flat timing of the engine with its partitions
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
part_out=${PART_SIGNOFF:-build/signoff/gemv_part}
top_out=${TOP_SIGNOFF:-build/signoff/gemv_engine}
work=${FLAT_TIMING_DIR:-build/flat_timing}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
threads=${THREADS:-4}
rm -rf "$work"
mkdir -p "$work/liberty"
work=$(cd "$work" && pwd)

# Parasitics
# The timer is given absolute paths: it could not read the SPEF of the
# sign-off folders by a path relative to the project's root.
for dir in "$part_out" "$top_out"; do
  [ -d "$dir/parasitics" ] || { echo "no parasitics folder in $dir: the sign-off run of that level has not extracted yet"; exit 1; }
done
part_out=$(cd "$part_out" && pwd)
top_out=$(cd "$top_out" && pwd)
for spef in "$part_out"/parasitics/{SS,FF}.spef "$top_out"/parasitics/{SS,FF}.spef; do
  if [ ! -f "$spef" ]; then
    echo "no SPEF at $spef: the sign-off run of that level has not extracted parasitics yet"
    exit 1
  fi
done

# Netlists
# Sign-off's own export is preferred. Without it the netlist is written
# here from the routed DEF, without the fill and tap cells.
lefs="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_256x32.lef"
for vt in R L SL; do
  lefs+=" $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
done
netlist_of() {
  local level=$1 out=$2 extra=${3:-}
  if [ -f "$out/layout/final.v" ]; then
    echo "$out/layout/final.v"
    return
  fi
  [ -f "build/$level/final.def" ] || { echo "no $out/layout/final.v and no build/$level/final.def" >&2; return 1; }
  env LEFS="$lefs $extra" LAYOUT="build/$level/final.def" NETLIST="$work/$level.v" \
    openroad -no_splash -no_init -threads "$threads" -exit tests/flat_timing/write_netlist.tcl \
    > "$work/$level.netlist.log" 2>&1 || { echo "writing the netlist of $level failed, see $work/$level.netlist.log" >&2; return 1; }
  echo "$work/$level.v"
}
part_netlist=$(netlist_of gemv_part "$part_out") || exit 1
top_netlist=$(netlist_of gemv_engine "$top_out" build/gemv_part/gemv_part.lef) || exit 1

# Cell views
# The kit gives the clock gate's arcs a condition on ENA and SE. With
# scan_en held at 1 in shift, the timer would then pass no clock through
# the gates, so the condition is dropped in a copy of each register library.
for process in SS FF; do
  libs=()
  for vt in RVT LVT SLVT; do
    for group in INVBUF_${vt}_${process}_nldm_220122.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                 AO_${vt}_${process}_nldm_211120.lib.gz OA_${vt}_${process}_nldm_211120.lib.gz; do
      libs+=("$platform/lib/NLDM/asap7sc7p5t_$group")
    done
    source_lib=$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    copy=$work/liberty/$(basename "$source_lib")
    [ -f "$source_lib" ] || { echo "no library $source_lib"; exit 1; }
    grep -v 'when : "(ENA) + (!ENA \* SE)";' "$source_lib" > "$copy"
    if [ "$(wc -l < "$source_lib")" -eq "$(wc -l < "$copy")" ]; then
      echo "no clock gate condition found in $source_lib"
      exit 1
    fi
    libs+=("$copy")
  done
  libs+=("$platform/lib/NLDM/fakeram_256x128.lib" "$platform/lib/NLDM/fakeram7_256x32.lib")
  for lib in "${libs[@]}"; do
    [ -f "$lib" ] || { echo "no library $lib"; exit 1; }
  done
  printf '%s\n' "${libs[@]}" > "$work/liberty/$process.list"
done

# Sessions
# One session for each mode and corner, as sign-off runs them.
failed=0
summary=$work/summary.txt
: > "$summary"
for mode in func shift capture; do
  for corner in slow fast; do
    process=$([ "$corner" = slow ] && echo SS || echo FF)
    run=$work/${mode}_$corner
    mkdir -p "$run"
    env SIGNOFF_MODE="$mode" SIGNOFF_ROLE="$corner" FLAT_CORNER="$corner" FLAT_ROOT="$root" FLAT_OUT="$run" \
      FLAT_LIBS="$(cat "$work/liberty/$process.list")" \
      FLAT_PART_NETLIST="$part_netlist" FLAT_TOP_NETLIST="$top_netlist" \
      FLAT_PART_SPEF="$part_out/parasitics/$process.spef" FLAT_TOP_SPEF="$top_out/parasitics/$process.spef" \
      timeout 3600 sta -no_splash -no_init -threads "$threads" -exit tests/flat_timing/flat_timing.tcl \
      > "$run/sta.log" 2>&1
    status=$?
    line=$(grep '^FLAT ' "$run/sta.log" | tail -1)
    if [ "$status" -ne 0 ] || [ -z "$line" ] || grep -q '^Error' "$run/sta.log"; then
      echo "$mode $corner: the timing session failed (exit $status), see $run/sta.log"
      grep -m 5 '^Error' "$run/sta.log"
      failed=1
      continue
    fi
    echo "$line" | tee -a "$summary"
    grep 'nets across partition edges' "$run/sta.log" >> "$summary"
    read -r -a words <<< "$line"
    for ((i = 3; i < ${#words[@]}; i += 2)); do
      if awk -v slack="${words[i + 1]}" 'BEGIN { exit !(slack < 0) }'; then
        echo "$mode $corner: negative ${words[i]} slack ${words[i + 1]} ns, see $run"
        failed=1
      fi
    done
  done
done

if [ "$failed" -ne 0 ]; then
  echo "FLAT TIMING FAIL"
  exit 1
fi
echo "FLAT TIMING PASS"
