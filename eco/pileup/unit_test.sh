#!/usr/bin/env bash
# usage: eco/pileup/unit_test.sh [BUILD_DIR] [SEED]
# Applies the pile-up revision to a copy and runs the trigger's unit testbench
# in the four-state simulator and in Verilator.
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"
build=${1:-build/pileup_unit}
seed=${2:-1}

eco/pileup/apply.sh "$build"

files="$build/files.f"
{
  for module in jfr_pkg jfr_clock_gate jfr_bc_timing jfr_tower_input jfr_window_sum jfr_local_max \
                jfr_sort_top8 jfr_jet_output jfr_trigger; do
    echo "$build/rtl/$module.sv"
  done
  echo "$build/tb/models/sg13g2_slgcp_1.sv"
  echo "eco/pileup/unit_tb.sv"
} > "$files"

# the testbench reads tests/cases from the repository root
tools/four_state_sim.sh "$files" jfr_pileup_unit_tb "+seed=$seed" | tee "$build/four_state.log"
grep -q '^PASS' "$build/four_state.log"

verilator --binary --timing -Wno-fatal -Wno-DECLFILENAME -Wno-TIMESCALEMOD --top-module jfr_pileup_unit_tb \
  -Mdir "$build/obj" -j 8 -f "$files" > "$build/verilator_build.log" 2>&1
"$build/obj/Vjfr_pileup_unit_tb" "+seed=$seed" | tee "$build/two_state.log"
grep -q '^PASS' "$build/two_state.log"
