#!/usr/bin/env bash
# ============================================================================
# base_build.sh : rebuild a released layout from its commit
# ============================================================================
# usage: base_build.sh COMMIT FOLDER THREADS TARGET...
# The release's sources are taken from git into FOLDER/src, whose build
# folder is FOLDER/build, and its own Makefile builds the targets there.
set -euo pipefail

commit=$1
folder=$2
threads=$3
shift 3

root=$(cd "$(dirname "$0")/.." && pwd)
full=$(git -C "$root" rev-parse --verify "$commit^{commit}")
source_dir=$folder/src

# Sources of the release
if [ ! -f "$source_dir/.commit" ] || [ "$(cat "$source_dir/.commit")" != "$full" ]; then
  rm -rf "$source_dir"
  mkdir -p "$source_dir" "$folder/build"
  git -C "$root" archive "$full" | tar -x -C "$source_dir"
  ln -s ../build "$source_dir/build"
  echo "$full" > "$source_dir/.commit"
fi

# The release's own build, at its thread count, with nothing of this
# checkout's make settings
env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C "$source_dir" --no-print-directory THREADS="$threads" "$@"
