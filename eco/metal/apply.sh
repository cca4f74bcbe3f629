#!/usr/bin/env bash
# usage: eco/metal/apply.sh REVISION CLEAR_DIR BUILD_DIR
# Copies the rtl, testbench and model of CLEAR_DIR (a copy that already holds
# the counter clear of that revision) into BUILD_DIR, and applies the
# saturating dropped BC count and release 1.3 ID of that revision to the copy.
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: eco/metal/apply.sh REVISION CLEAR_DIR BUILD_DIR" >&2
  exit 2
fi

eco_dir=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
revision=$1
source=$(cd "$2" && pwd)
build=$3
patch_dir="$eco_dir/$revision"

if [ ! -d "$patch_dir" ]; then
  echo "apply: no release 1.3 patches for revision $revision" >&2
  exit 2
fi
for part in rtl tb model; do
  if [ ! -d "$source/$part" ]; then
    echo "apply: $source has no $part folder" >&2
    exit 2
  fi
done

mkdir -p "$build"
rm -rf "$build/rtl" "$build/tb" "$build/model"
cp -r "$source/rtl" "$build/rtl"
cp -r "$source/tb" "$build/tb"
cp -r "$source/model" "$build/model"

# A dry run first, so that a reject leaves no half-patched copy behind.
applied=0
for patch_file in "$patch_dir"/*.patch; do
  if [ ! -f "$patch_file" ]; then
    continue
  fi
  if ! patch -p1 --fuzz=0 --dry-run --batch -d "$build" < "$patch_file" > "$build/patch.log" 2>&1; then
    cat "$build/patch.log" >&2
    echo "apply: $revision/$(basename "$patch_file") does not apply to $source" >&2
    rm -rf "$build/rtl" "$build/tb" "$build/model"
    exit 1
  fi
  patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d "$build" < "$patch_file" > "$build/patch.log" 2>&1 || {
    cat "$build/patch.log" >&2
    echo "apply: $revision/$(basename "$patch_file") failed" >&2
    exit 1
  }
  applied=$((applied + 1))
done
if [ "$applied" -eq 0 ]; then
  echo "apply: $patch_dir holds no patch" >&2
  rm -rf "$build/rtl" "$build/tb" "$build/model"
  exit 1
fi
