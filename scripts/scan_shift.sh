#!/usr/bin/env bash
# usage: scripts/scan_shift.sh [NETLIST] [CHAIN_LIST]
#   Shifts a pseudo-random pattern through every scan chain of the final netlist in scan mode and
#   fails unless each scan_out repeats its scan_in delayed by the chain's length from CHAIN_LIST.
#   Both default to the final layout of build/flow/base, and SCAN_SHIFT_WORK (default build/scan_shift)
#   holds the models and the simulation. To see it fail, give a copy of the
#   netlist with two chains' scan inputs swapped:
#     sed 's/scan_in\[3\]/scan_in@/; s/scan_in\[4\]/scan_in[3]/; s/scan_in@/scan_in[4]/' NETLIST > bad.v
#   or a copy of the chain list with the last flop of chain 5 listed at the end of chain 6.
#   On a layout with spares, a copy with one spare flop clocked from a clock net fails the count.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "scan_shift: FAIL: $*" >&2
  exit 1
}

results=build/flow/base/results/ihp-sg13g2/jfr_slice/base
netlist=${1:-$results/6_final.v}
chains=${2:-build/flow/base/jfr_slice.chains}
bench=tb/jfr_slice_scan_tb.sv
simulate=tools/two_state_sim.sh
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# inputs
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
command -v yosys > /dev/null || fail "yosys is not on PATH"
[ -x "$simulate" ] || fail "missing $simulate"
for file in "$bench" "$netlist" "$chains" "$cell_lib" "$sram_lib"; do
  [ -f "$file" ] || fail "missing $file"
done

# chain lengths
# Positions must run from 0 without a gap, 15 chains on core_clk and chain 15 on axi_clk.
summary=$(awk '!/^#/ {
    count[$1]++; clock[$1] = $3
    if ($2 + 1 > top[$1]) top[$1] = $2 + 1
  }
  END { for (chain in count) print chain, clock[chain], count[chain], top[chain] }' "$chains" | sort -n)
[ "$(echo "$summary" | wc -l)" -eq 16 ] || fail "$chains does not list 16 chains"
echo "$summary" | awk '$1 < 15 && $2 != "core_clk" || $1 == 15 && $2 != "axi_clk" || $1 > 15 || $3 != $4 { bad = 1 }
  END { exit bad }' || fail "$chains has a chain on the wrong clock or a gap in its positions"
listed=$(grep -vc '^#' "$chains")

# scan flops and tied spares
# A spare flop (spare_*) whose clock pin is on a tie net stays out of every
# chain until a change clocks it, so it is left out of the count. Any other
# spare flop still counts and fails the comparison.
counts=$(awk -v RS=';' '
  {
    sub(/^[ \t\n]+/, "")
    cell = $1
    if (cell !~ /^sg13g2_/)
      next
    name = $2
    sub(/^\\/, "", name)
    rest = substr($0, index($0, "("))
    delete pins
    while (match(rest, /\.[A-Za-z0-9_]+\(/)) {
      pin = substr(rest, RSTART + 1, RLENGTH - 2)
      rest = substr(rest, RSTART + RLENGTH)
      sub(/^[ \t\n]+/, "", rest)
      # an escaped name ends at white space and may hold brackets
      match(rest, substr(rest, 1, 1) == "\\" ? "[ \t\n]" : "[ \t\n)]")
      pins[pin] = substr(rest, 1, RSTART - 1)
      rest = substr(rest, RSTART)
    }
    if (cell ~ /^sg13g2_tie/)
      for (pin in pins)
        tie[pins[pin]] = 1
    if (cell ~ /^sg13g2_sdf/) {
      flops++
      if (name ~ /^spare_/)
        spare_clock[name] = pins["CLK"]
    }
  }
  END {
    for (name in spare_clock) {
      spares++
      if (spare_clock[name] != "" && spare_clock[name] in tie)
        tied++
    }
    print flops + 0, spares + 0, tied + 0
  }' "$netlist") || fail "could not read the cells of $netlist"
read -r all_flops spare_flops tied_spares <<< "$counts"
scan_flops=$((all_flops - tied_spares))
if [ "$spare_flops" -gt 0 ]; then
  echo "scan_shift: $tied_spares of $spare_flops spare flops left out, their clock pins on tie nets"
fi
[ "$listed" -eq "$scan_flops" ] || fail "$chains lists $listed flops, $netlist has $scan_flops scan flops"
gates=$(grep -cE '^ *sg13g2_slgcp_1 ' "$netlist" || true)
plusargs=$(echo "$summary" | awk '{ printf "+length%d=%d ", $1, $3 }')

# cell models from the kit's Liberty
# Liberty gives the clock gate no function, so its model is written here.
# Its functional enable is left out, so a register behind a gate shifts only
# if the gate's test enable follows scan_enable.
work=${SCAN_SHIFT_WORK:-build/scan_shift}
mkdir -p "$work"
yosys -q -p "read_liberty -ignore_miss_func $cell_lib; read_liberty -lib $sram_lib; \
  write_verilog -noattr $work/cells.v; write_verilog -noattr -blackboxes $work/sram.v" \
  > "$work/models.log" 2>&1 || fail "cell models: see $work/models.log"
grep -q '^module sg13g2_sdfrbpq_1' "$work/cells.v" || fail "no scan flop model in $work/cells.v"
cat > "$work/clock_gate.v" <<'MODEL'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable;
  always @(CLK or SCE)
    if (!CLK)
      enable <= SCE;
  assign GCLK = CLK & enable;
endmodule
MODEL
printf '%s\n' "$work/cells.v" "$work/sram.v" "$work/clock_gate.v" "$netlist" "$bench" > "$work/files.f"

# shift
log=$work/scan_shift.log
start=$SECONDS
status=0
"$simulate" "$work/sim" "$work/files.f" jfr_slice_scan_tb $plusargs > "$log" 2>&1 || status=$?
grep '^SCAN' "$log" || true
[ "$status" -eq 0 ] || fail "simulation exited with $status, see $log"
[ "$(grep -c '^SCAN chain .*: pass' "$log")" -eq 16 ] || fail "not every chain passed, see $log"
grep -q '^SCAN PASS' "$log" || fail "no result in $log"
echo "scan_shift: PASS ($listed flops in 16 chains, $gates clock gates on their test enable, $((SECONDS - start)) s)"
