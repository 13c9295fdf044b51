#!/usr/bin/env bash
# ============================================================================
# run_cross_skew.sh : clock skew across the partition edges
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
part_netlist=${PART_NETLIST:-build/gemv_part/final.v}
part_spef=${PART_SPEF:-build/gemv_part/final.spef}
top_netlist=${TOP_NETLIST:-build/gemv_engine/final.v}
top_spef=${TOP_SPEF:-build/gemv_engine/final.spef}
work=${CROSS_SKEW_DIR:-build/cross_skew}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
threads=${THREADS:-3}
modes=${MODES:-func shift capture}
corners=${CORNERS:-slow fast}
bounds=doc/spec.rst

# Bound overrides
overrides=""
while [ $# -gt 0 ]; do
  case $1 in
    --bound)
      [ $# -ge 2 ] || { echo "--bound needs MODE,PINS,hold|setup=PS"; exit 1; }
      overrides+="$2;"
      shift 2
      ;;
    *)
      echo "unknown argument $1 (only --bound MODE,PINS,hold|setup=PS)"
      exit 1
      ;;
  esac
done

for file in "$part_netlist" "$part_spef" "$top_netlist" "$top_spef" "$bounds"; do
  if [ ! -f "$file" ]; then
    echo "no file $file"
    echo "CROSS SKEW FAIL"
    exit 1
  fi
done
abs() { echo "$(cd "$(dirname "$1")" && pwd)/$(basename "$1")"; }
part_netlist=$(abs "$part_netlist")
part_spef=$(abs "$part_spef")
top_netlist=$(abs "$top_netlist")
top_spef=$(abs "$top_spef")
rm -rf "$work"
mkdir -p "$work/liberty"
work=$(cd "$work" && pwd)

# Cell views
# The kit gives the clock gate's arcs a condition on ENA and SE, under which
# the timer passes no clock while scan_en is held at 1. The condition is
# dropped in a copy of each register library, as for flat timing.
for process in SS FF; do
  libs=()
  for vt in RVT LVT SLVT; do
    for group in INVBUF_${vt}_${process}_nldm_220122.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                 AO_${vt}_${process}_nldm_211120.lib.gz OA_${vt}_${process}_nldm_211120.lib.gz; do
      libs+=("$platform/lib/NLDM/asap7sc7p5t_$group")
    done
    source_lib=$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    copy=$work/liberty/$(basename "$source_lib")
    [ -f "$source_lib" ] || { echo "no library $source_lib"; echo "CROSS SKEW FAIL"; exit 1; }
    grep -v 'when : "(ENA) + (!ENA \* SE)";' "$source_lib" > "$copy"
    if [ "$(wc -l < "$source_lib")" -eq "$(wc -l < "$copy")" ]; then
      echo "no clock gate condition found in $source_lib"
      echo "CROSS SKEW FAIL"
      exit 1
    fi
    libs+=("$copy")
  done
  libs+=("$platform/lib/NLDM/fakeram_256x128.lib" "$platform/lib/NLDM/fakeram7_256x32.lib")
  for lib in "${libs[@]}"; do
    [ -f "$lib" ] || { echo "no library $lib"; echo "CROSS SKEW FAIL"; exit 1; }
  done
  printf '%s\n' "${libs[@]}" > "$work/liberty/$process.list"
done

# Sessions
# One session for each mode and corner, with one corner loaded. Every group
# and direction below must give exactly one well-formed line.
expected="weight_lane_in descriptors_in results_out credits_in credits_out bist_in bist_out scan_in scan_out"
number='-?[0-9]+\.[0-9]'
pattern="^SKEW [a-z]+ [a-z]+ [a-z_]+ (in|out) launch [0-9]+ $number $number capture [0-9]+ $number $number hold $number -?[0-9]+ setup $number -?[0-9]+ (ok|OVER)$"
failed=0
summary=$work/summary.txt
: > "$summary"
for mode in $modes; do
  for corner in $corners; do
    process=$([ "$corner" = slow ] && echo SS || echo FF)
    run=$work/${mode}_$corner
    mkdir -p "$run"
    env SIGNOFF_MODE="$mode" SIGNOFF_ROLE="$corner" SKEW_CORNER="$corner" SKEW_ROOT="$root" SKEW_OUT="$run" \
      SKEW_BOUNDS="$root/$bounds" SKEW_OVERRIDE="$overrides" \
      SKEW_LIBS="$(cat "$work/liberty/$process.list")" \
      SKEW_PART_NETLIST="$part_netlist" SKEW_PART_SPEF="$part_spef" \
      SKEW_TOP_NETLIST="$top_netlist" SKEW_TOP_SPEF="$top_spef" \
      timeout 3600 sta -no_splash -no_init -threads "$threads" -exit tests/cross_skew/cross_skew.tcl \
      > "$run/sta.log" 2>&1
    status=$?
    session=$(grep -E '^SESSION ' "$run/sta.log" | tail -1)
    if [ "$status" -ne 0 ] || [ -z "$session" ] || grep -q '^Error' "$run/sta.log"; then
      echo "$mode $corner: the timing session failed (exit $status), see $run/sta.log"
      grep -m 5 '^Error' "$run/sta.log"
      failed=1
      continue
    fi
    grep '^override:' "$run/sta.log" | tee -a "$summary"

    # Result lines
    lines=$(grep -E '^SKEW ' "$run/sta.log")
    found=""
    while read -r line; do
      if ! [[ $line =~ $pattern ]] || [ "$(cut -d' ' -f2,3 <<< "$line")" != "$mode $corner" ]; then
        echo "$mode $corner: unparsed result line: $line"
        failed=1
        continue
      fi
      read -r -a words <<< "$line"
      found+="${words[3]}_${words[4]} "
      echo "$line" | tee -a "$summary"
      if [ "${words[19]}" != ok ]; then
        echo "$mode $corner: ${words[3]} ${words[4]} over its bound (hold ${words[14]} of ${words[15]} ps, setup ${words[17]} of ${words[18]} ps)"
        failed=1
      fi
    done <<< "$lines"
    if [ "$(tr ' ' '\n' <<< "$found" | sed '/^$/d' | sort)" != "$(tr ' ' '\n' <<< "$expected" | sort)" ]; then
      echo "$mode $corner: groups found ($found) differ from those expected ($expected)"
      failed=1
    fi
    read -r -a words <<< "$session"
    if [ "${#words[@]}" -ne 6 ] || [ "${words[4]}" -ne 9 ] || ! [[ ${words[5]} =~ ^(PASS|FAIL)$ ]]; then
      echo "$mode $corner: unparsed session line: $session"
      failed=1
    elif [ "${words[5]}" = FAIL ]; then
      failed=1
    fi
  done
done

if [ "$failed" -ne 0 ]; then
  echo "CROSS SKEW FAIL"
  exit 1
fi
echo "CROSS SKEW PASS"
