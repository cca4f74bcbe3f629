#!/usr/bin/env bash
# usage: scripts/xcheck.sh [RTL_DIR] [CYCLES]
#   Runs jfr_slice from an unknown state through both resets at their minimum length and fails if a
#   control output is unknown on any clock edge after reset has acted. RTL_DIR defaults to rtl, the
#   bench to tb/jfr_slice_xcheck_tb.sv (XCHECK_BENCH) and the work folder to build/xcheck (XCHECK_WORK),
#   so the pile-up revision runs as XCHECK_BENCH=build/pileup/tb/jfr_slice_xcheck_tb.sv
#   XCHECK_WORK=build/xcheck/pileup scripts/xcheck.sh build/pileup/rtl.
#   To see it fail, copy rtl/ to build/xcheck/bad_rtl, delete the reset of one control register
#   there (b_valid in jfr_axi_slave.sv, say) and run scripts/xcheck.sh build/xcheck/bad_rtl.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "xcheck: FAIL: $*" >&2
  exit 1
}

rtl=${1:-rtl}
cycles=${2:-2000}
bench=${XCHECK_BENCH:-tb/jfr_slice_xcheck_tb.sv}
simulate=tools/four_state_sim.sh
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref

# inputs
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -x "$simulate" ] || fail "missing $simulate"
[ -f "$bench" ] || fail "missing $bench"
[ -d "$rtl" ] || fail "missing $rtl"
for module in jfr_pkg jfr_slice jfr_trigger jfr_readout jfr_registers; do
  [ -f "$rtl/$module.sv" ] || fail "missing $rtl/$module.sv"
done
models=(
  sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  sg13g2_stdcell/verilog/sg13g2_udp.v
  sg13g2_stdcell/verilog/sg13g2_stdcell.v
)
for model in "${models[@]}"; do
  [ -f "$kit/$model" ] || fail "missing $kit/$model"
done

# file list, packages first
work=${XCHECK_WORK:-build/xcheck}
mkdir -p "$work"
files=$work/files.f
{
  echo "+define+FUNCTIONAL"
  ls "$rtl"/*_pkg.sv
  ls "$rtl"/*.sv | grep -v '_pkg\.sv$'
  echo "$kit/${models[0]}"
  echo "$kit/${models[1]}"
  echo "$kit/${models[2]}"
  echo "-v $kit/${models[3]}"
  echo "$bench"
} > "$files"

# simulation
log=$work/xcheck.log
status=0
"$simulate" "$files" jfr_slice_xcheck_tb "+cycles=$cycles" > "$log" 2>&1 || status=$?
grep '^XCHECK' "$log" || true
if [ "$status" -ne 0 ]; then
  tail -n 5 "$log" >&2
  fail "simulation exited with $status, see $log"
fi
grep -q '^XCHECK PASS' "$log" || fail "no result in $log"
echo "xcheck: PASS"
