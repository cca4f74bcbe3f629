#!/usr/bin/env bash
# usage: scripts/reset_runs.sh SOURCE_DIR [WORK_DIR]
#   Builds jfr_slice_tb once from SOURCE_DIR/rtl and SOURCE_DIR/tb in two states, with every register
#   starting from a random value, and repeats the bench's reset runs from several start seeds: the run
#   of tb/bench.json that names test=resets on RESET_SEEDS seeds (default 32), and the one that names
#   test=clear, where the bench has it, on CLEAR_SEEDS seeds (default 8). The seed also goes to the
#   bench's +seed, so the traffic differs too. WORK_DIR defaults to build/reset_runs, and
#   RESET_RUNS_JOBS (default 4) runs go side by side, the build taking as many threads.
#   A run passes only if it exits 0, prints no error or failed assertion, and ends with BENCH PASS.
#   To see it fail, give it release 1.0, whose bench has no reset edge before the first clock edge:
#     scripts/reset_runs.sh . build/reset_runs/release-1.0
set -euo pipefail

[ $# -ge 1 ] && [ $# -le 2 ] || { echo "usage: scripts/reset_runs.sh SOURCE_DIR [WORK_DIR]" >&2; exit 2; }

fail() {
  echo "reset_runs: FAIL: $*" >&2
  exit 1
}

[ -d "$1" ] || fail "missing $1"
source=$(cd "$1" && pwd)
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

work=${2:-build/reset_runs}
reset_seeds=${RESET_SEEDS:-32}
clear_seeds=${CLEAR_SEEDS:-8}
jobs=${RESET_RUNS_JOBS:-4}
run_limit_s=${RESET_RUNS_TIMEOUT:-300}
build_limit_s=1800
simulate=tools/two_state_sim.sh
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for number in "$reset_seeds" "$clear_seeds" "$jobs" "$run_limit_s"; do
  [[ $number =~ ^[0-9]+$ ]] || fail "RESET_SEEDS, CLEAR_SEEDS, RESET_RUNS_JOBS and RESET_RUNS_TIMEOUT take whole numbers"
done
[ "$reset_seeds" -ge 1 ] && [ "$jobs" -ge 1 ] && [ "$run_limit_s" -ge 1 ] \
  || fail "RESET_SEEDS, RESET_RUNS_JOBS and RESET_RUNS_TIMEOUT must be 1 or more"

# inputs
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -x "$simulate" ] || fail "missing $simulate"
command -v python3 > /dev/null || fail "python3 is not on PATH"
for file in "$source/rtl/jfr_pkg.sv" "$source/tb/jfr_slice_tb.sv" "$source/tb/jfr_slice_tb_pkg.sv" \
            "$source/tb/jfr_slice_tests.svh" "$source/tb/models/sg13g2_slgcp_1.sv" "$source/tb/bench.json" \
            "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"; do
  [ -f "$file" ] || fail "missing $file"
done

# the bench's own runs that hold the reset cases, by the tests that each names
listed=$(python3 - "$source/tb/bench.json" <<'PY'
import json
import sys

for entry in json.load(open(sys.argv[1]))["plusargs"]:
    words = [word for word in entry.split() if not word.startswith("+seed=")]
    tests = [name for word in words if word.startswith("+test=") for name in word[6:].split(",")]
    for kind in ("resets", "clear"):
        if kind in tests:
            print(kind, " ".join(words))
PY
) || fail "cannot read the runs of $source/tb/bench.json"
resets_run=$(echo "$listed" | awk '$1 == "resets" { $1 = ""; print substr($0, 2); exit }')
clear_run=$(echo "$listed" | awk '$1 == "clear" { $1 = ""; print substr($0, 2); exit }')
[ -n "$resets_run" ] || fail "$source/tb/bench.json lists no run of test=resets"
[ -n "$clear_run" ] || clear_seeds=0

# file list, packages first
rm -rf "$work/logs"
mkdir -p "$work/logs"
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

# one run: NAME SEED REUSE TIME_LIMIT PLUSARGS..., its verdict in NAME-SEED.result
run() {
  local name=$1 seed=$2 reuse=$3 limit=$4
  shift 4
  local log=$work/logs/$name-$seed.log
  local begin=$EPOCHREALTIME status=0 verdict=pass first_error
  SIM_JOBS=$jobs SIM_SEED=$seed SIM_REUSE=$reuse timeout "$limit" \
    "$simulate" "$work/sim" "$files" jfr_slice_tb "$@" "+seed=$seed" > "$log" 2>&1 || status=$?
  first_error=$(grep -m 1 -E '^ERROR|%Error|%Fatal|Assertion failed|BENCH FAIL' "$log" || true)
  if [ "$status" -eq 124 ]; then
    verdict="timed out after $limit s"
  elif [ "$status" -ne 0 ]; then
    verdict="exited with $status${first_error:+: $first_error}"
  elif [ -n "$first_error" ]; then
    verdict=$first_error
  elif ! grep -q '^SUMMARY ' "$log"; then
    verdict="no SUMMARY line"
  elif [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)" != "BENCH PASS" ]; then
    verdict="no BENCH PASS at the end"
  fi
  echo "$(awk -v begin="$begin" -v end="$EPOCHREALTIME" 'BEGIN { printf "%.1f", end - begin }') $verdict" \
    > "$work/logs/$name-$seed.result"
}

start=$SECONDS
read -ra resets_args <<< "$resets_run"
read -ra clear_args <<< "$clear_run"

# the build, with the first run
run resets 1 0 "$build_limit_s" "${resets_args[@]}"
[ -x "$work/sim/Vjfr_slice_tb" ] || { tail -n 20 "$work/logs/resets-1.log" >&2; fail "build failed, see $work/sim/build.log"; }
build_s=$((SECONDS - start))

# the other seeds, side by side
running=0
for ((seed = 2; seed <= reset_seeds; seed++)); do
  run resets "$seed" 1 "$run_limit_s" "${resets_args[@]}" &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n || true
    running=$((running - 1))
  fi
done
for ((seed = 1; seed <= clear_seeds; seed++)); do
  run clear "$seed" 1 "$run_limit_s" "${clear_args[@]}" &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n || true
    running=$((running - 1))
  fi
done
wait

# one line a run, then the summary
runs=0
failed=0
for name in resets clear; do
  count=$reset_seeds
  plusargs=$resets_run
  if [ "$name" = clear ]; then
    count=$clear_seeds
    plusargs=$clear_run
  fi
  for ((seed = 1; seed <= count; seed++)); do
    result=$work/logs/$name-$seed.result
    runs=$((runs + 1))
    if [ ! -f "$result" ]; then
      failed=$((failed + 1))
      printf '%-22s seed %3d  FAIL  no result\n' "$plusargs" "$seed"
      continue
    fi
    read -r seconds verdict < "$result"
    if [ "$verdict" = pass ]; then
      printf '%-22s seed %3d  pass  %5s s\n' "$plusargs" "$seed" "$seconds"
    else
      failed=$((failed + 1))
      printf '%-22s seed %3d  FAIL  %5s s  %s\n' "$plusargs" "$seed" "$seconds" "$verdict"
    fi
  done
done
what="$reset_seeds of $resets_run"
[ "$clear_seeds" -eq 0 ] || what="$what, $clear_seeds of $clear_run"
if [ "$failed" -gt 0 ]; then
  fail "$failed of $runs runs failed from a random start ($what), logs in $work/logs"
fi
echo "reset_runs: PASS ($runs runs from a random start, $what; build and first run $build_s s, all $((SECONDS - start)) s)"
