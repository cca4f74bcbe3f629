#!/usr/bin/env bash
# usage: eco/pileup/apply.sh BUILD_DIR
# Copies rtl/ and tb/ into BUILD_DIR and applies the pile-up revision to the copy.
set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: eco/pileup/apply.sh BUILD_DIR" >&2
  exit 2
fi

eco_dir=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$eco_dir/../.." && pwd)
build=$1

mkdir -p "$build"
rm -rf "$build/rtl" "$build/tb"
cp -r "$root/rtl" "$build/rtl"
cp -r "$root/tb" "$build/tb"

# A dry run first, so that a reject leaves no half-patched copy behind.
for patch_file in "$eco_dir/rtl.patch" "$eco_dir/tb.patch"; do
  if [ ! -f "$patch_file" ]; then
    continue
  fi
  if ! patch -p1 --fuzz=0 --dry-run --batch -d "$build" < "$patch_file" > "$build/patch.log" 2>&1; then
    cat "$build/patch.log" >&2
    echo "apply: $(basename "$patch_file") does not apply to this checkout" >&2
    rm -rf "$build/rtl" "$build/tb"
    exit 1
  fi
  patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d "$build" < "$patch_file" > "$build/patch.log" 2>&1 || {
    cat "$build/patch.log" >&2
    echo "apply: $(basename "$patch_file") failed" >&2
    exit 1
  }
done
