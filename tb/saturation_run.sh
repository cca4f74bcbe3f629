#!/usr/bin/env bash
# usage: tb/saturation_run.sh [--netlist NETLIST] [SOURCE_DIR] [WORK_DIR]
#   Builds jfr_slice_tb from SOURCE_DIR/tb in two states and runs +test=saturation, which is too long
#   for the listed runs. The design is SOURCE_DIR/rtl, or with --netlist a final netlist with cells
#   from the kit's Liberty and the bench's clock gate model. SOURCE_DIR defaults to build/metal/base
#   (build/metal/pileup for the pile-up revision) and WORK_DIR to build/saturation_run/<mode>.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "saturation_run: FAIL: $*" >&2
  exit 1
}

netlist=
if [ "${1:-}" = --netlist ]; then
  [ $# -ge 2 ] || fail "--netlist needs a file"
  netlist=$2
  shift 2
fi
source=${1:-build/metal/base}
mode=${netlist:+netlist}
mode=${mode:-rtl}
work=${2:-build/saturation_run/$mode}
simulate=tools/two_state_sim.sh
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# inputs
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -x "$simulate" ] || fail "missing $simulate"
for file in "$source/rtl/jfr_pkg.sv" "$source/tb/jfr_slice_tb.sv" "$source/tb/jfr_slice_tb_pkg.sv" \
            "$source/tb/jfr_slice_tests.svh" "$source/tb/models/sg13g2_slgcp_1.sv" \
            "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"; do
  [ -f "$file" ] || fail "missing $file"
done
grep -q '"saturation"' "$source/tb/jfr_slice_tests.svh" || fail "the bench in $source/tb has no saturation test"
mkdir -p "$work"

# cell models from the kit's Liberty
# Liberty gives the clock gate no function, so the bench's model of it stands in.
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "missing $netlist"
  [ -f "$cell_lib" ] || fail "missing $cell_lib"
  command -v yosys > /dev/null || fail "yosys is not on PATH"
  grep -q '^module jfr_slice' "$netlist" || fail "$netlist has no module jfr_slice"
  yosys -q -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $work/cells.v" \
    > "$work/models.log" 2>&1 || fail "cell models: see $work/models.log"
  grep -q '^module sg13g2_sdfrbpq_1' "$work/cells.v" || fail "no scan flop model in $work/cells.v"
  ! grep -q '^module sg13g2_slgcp_1' "$work/cells.v" || fail "$work/cells.v already models the clock gate"
fi

# file list, packages first
files=$work/files.f
{
  echo "--timescale 1ns/1ps"
  echo "+define+FUNCTIONAL"
  echo "+incdir+$source/tb"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  echo "$source/rtl/jfr_pkg.sv"
  if [ -n "$netlist" ]; then
    echo "$work/cells.v"
    echo "$netlist"
  else
    ls "$source"/rtl/*.sv | grep -v '_pkg\.sv$'
  fi
  echo "$source/tb/models/sg13g2_slgcp_1.sv"
  echo "$source/tb/jfr_slice_tb_pkg.sv"
  echo "$source/tb/jfr_slice_tb.sv"
} > "$files"

# build and run
log=$work/saturation.log
start=$SECONDS
status=0
SIM_START=${SIM_START:-zero} SIM_JOBS=${SIM_JOBS:-4} "$simulate" "$work/sim" "$files" jfr_slice_tb +test=saturation \
  > "$log" 2>&1 || status=$?
finish=$(date +%s)
built=$(stat -c %Y "$work/sim/build.log" 2> /dev/null || echo "$finish")
took="$((SECONDS - start)) s, of which $((finish - built)) s simulation"
grep -E '^(ERROR|SUMMARY|NOTE)' "$log" || true
[ "$status" -eq 0 ] || fail "simulation exited with $status after $took, see $log"
[ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)" = "BENCH PASS" ] || fail "no BENCH PASS at the end of $log ($took)"
echo "saturation_run: PASS (test=saturation on the $mode of $source, $took)"
