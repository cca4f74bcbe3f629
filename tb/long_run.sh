#!/usr/bin/env bash
# usage: tb/long_run.sh [SOURCE_DIR] [WORK_DIR]
#   Builds jfr_slice_tb from SOURCE_DIR/rtl and SOURCE_DIR/tb in two states and runs +test=event_count,
#   which is too long for the listed runs. SOURCE_DIR defaults to the repository, and build/pileup holds
#   the pile-up revision. WORK_DIR defaults to build/long_run.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "long_run: FAIL: $*" >&2
  exit 1
}

source=${1:-.}
work=${2:-build/long_run}
simulate=tools/two_state_sim.sh
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# inputs
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -x "$simulate" ] || fail "missing $simulate"
for file in "$source/rtl/jfr_pkg.sv" "$source/tb/jfr_slice_tb.sv" "$source/tb/jfr_slice_tb_pkg.sv" \
            "$source/tb/jfr_slice_tests.svh" "$source/tb/models/sg13g2_slgcp_1.sv" \
            "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"; do
  [ -f "$file" ] || fail "missing $file"
done

# file list, packages first
mkdir -p "$work"
files=$work/files.f
{
  echo "--timescale 1ns/1ps"
  echo "+define+FUNCTIONAL"
  echo "+incdir+$source/tb"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  ls "$source"/rtl/*_pkg.sv
  ls "$source"/rtl/*.sv | grep -v '_pkg\.sv$'
  echo "$source/tb/models/sg13g2_slgcp_1.sv"
  echo "$source/tb/jfr_slice_tb_pkg.sv"
  echo "$source/tb/jfr_slice_tb.sv"
} > "$files"

# build and run
log=$work/event_count.log
start=$SECONDS
status=0
SIM_START=zero "$simulate" "$work/sim" "$files" jfr_slice_tb +test=event_count > "$log" 2>&1 || status=$?
grep -E '^(ERROR|SUMMARY)' "$log" || true
[ "$status" -eq 0 ] || fail "simulation exited with $status, see $log"
[ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)" = "BENCH PASS" ] || fail "no BENCH PASS at the end of $log"
echo "long_run: PASS (test=event_count, $((SECONDS - start)) s with the build)"
