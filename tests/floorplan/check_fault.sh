#!/usr/bin/env bash
# ============================================================================
# check_fault.sh : the floorplan check must fail on a doctored layout
# ============================================================================
# Moves partition u_part2 east in a copy of the top's placed DEF, so the
# channel between the columns grows past 12 um, and expects the floorplan
# check to report that channel as a failure.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=build/landing/floorplan_fault
mkdir -p "$work"
placed=build/gemv_engine/4_place.def
[ -f "$placed" ] || { echo "no placed top at $placed"; exit 1; }

python3 - "$placed" "$work/doctored.def" <<'PY'
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
pattern = r"(- u_part2 gemv_part \+ \w+ \( )(\d+) (\d+)( \))"
match = re.search(pattern, text)
if not match:
    sys.exit("check_fault: no placed u_part2 in the DEF")
moved = int(match.group(2)) + 5 * units
text = text[:match.start()] + f"{match.group(1)}{moved} {match.group(3)}{match.group(4)}" + text[match.end():]
open(target, "w").write(text)
PY
[ $? -eq 0 ] || exit 1

status=0
make --no-print-directory check-floorplan-top PLACED_OVERRIDE="$work/doctored.def" > "$work/check.log" 2>&1 || status=$?
if [ "$status" -eq 0 ]; then
  echo "the floorplan check passed a top whose channel was widened by 5 um"
  exit 1
fi
if ! grep -q '^FAIL channel between columns' "$work/check.log"; then
  echo "the floorplan check failed, but not on the widened channel"
  tail -20 "$work/check.log"
  exit 1
fi
grep '^FAIL' "$work/check.log"
echo "the floorplan check failed on the doctored layout, as it should"
