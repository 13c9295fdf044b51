#!/usr/bin/env bash
# ============================================================================
# stage.sh : rerun a flow stage when its inputs' content changes
# ============================================================================
# usage: stage.sh STAMP LOG "INPUT FILES" "OUTPUT FILES" COMMAND...
set -euo pipefail

stamp=$1
log=$2
inputs=$3
outputs=$4
shift 4

# Content hash of the inputs and the command
for file in $inputs; do
  if [ ! -f "$file" ]; then
    echo "stage input missing: $file" >&2
    exit 1
  fi
done
hash=$( { sha256sum $inputs; echo "$*"; } | sha256sum | cut -d' ' -f1)

# Up to date only when every output exists and the stamp matches
current=yes
for file in $outputs; do
  [ -f "$file" ] || current=no
done
if [ "$current" = yes ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "up to date: $outputs"
  exit 0
fi

mkdir -p "$(dirname "$stamp")" "$(dirname "$log")"
rm -f "$stamp"
echo "running: $*  (log $log)"
if ! "$@" > "$log" 2>&1; then
  tail -20 "$log" >&2
  echo "stage failed, see $log" >&2
  exit 1
fi
echo "$hash" > "$stamp"
