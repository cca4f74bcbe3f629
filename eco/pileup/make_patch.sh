#!/usr/bin/env bash
# usage: eco/pileup/make_patch.sh BASE_DIR PATCHED_DIR SUBDIR > PATCH
# Writes a patch of PATCHED_DIR/SUBDIR against BASE_DIR/SUBDIR, for patch -p1 at the repository root.
set -euo pipefail

base=$(cd "$1" && pwd)
patched=$(cd "$2" && pwd)
subdir=$3
stage=$(mktemp -d)
trap 'rm -rf "$stage"' EXIT

mkdir -p "$stage/a" "$stage/b"
cp -r "$base/$subdir" "$stage/a/$subdir"
cp -r "$patched/$subdir" "$stage/b/$subdir"

# timestamps are dropped so that the patch changes only with its content
cd "$stage"
{ diff -ruN "a/$subdir" "b/$subdir" || true; } | sed -E 's/^((---|\+\+\+) [^\t]+)\t.*$/\1/'
