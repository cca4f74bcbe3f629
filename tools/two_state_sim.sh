#!/usr/bin/env bash
# usage: tools/two_state_sim.sh WORK_DIR FILELIST TOP [PLUSARGS...]
# Builds a two-state simulation of the listed files in WORK_DIR, with every
# register starting from a random value, and runs it with the plusargs given.
# SIM_START=zero starts every register from 0 instead, as sign-off's bench
# does, for benches whose assertions hold only from a known start.
# SIM_SEED=N (default 1) picks the random start state. SIM_REUSE=1 runs the
# simulation already built in WORK_DIR and builds nothing, so that one build
# serves many seeds.
set -euo pipefail

if ! command -v poppy > /dev/null 2>&1; then
  echo "two_state_sim: the simulator (poppy) is not on PATH" >&2
  exit 2
fi
if [ $# -lt 3 ]; then
  echo "usage: tools/two_state_sim.sh WORK_DIR FILELIST TOP [PLUSARGS...]" >&2
  exit 2
fi

work=$1
filelist=$2
top=$3
shift 3

case "${SIM_START:-random}" in
  random) start=2 ;;
  zero) start=0 ;;
  *) echo "two_state_sim: SIM_START must be random or zero" >&2; exit 2 ;;
esac

# the simulator takes a seed of 0 as a request for a seed of its own choice
seed=${SIM_SEED:-1}
if ! [[ $seed =~ ^[1-9][0-9]*$ ]]; then
  echo "two_state_sim: SIM_SEED must be a positive integer" >&2
  exit 2
fi

if [ "${SIM_REUSE:-0}" = 1 ]; then
  if [ ! -x "$work/V$top" ]; then
    echo "two_state_sim: SIM_REUSE=1 but $work holds no build of $top" >&2
    exit 2
  fi
else
  rm -rf "$work"
  mkdir -p "$work"
  poppy verilate --binary --timing --top-module "$top" -f "$filelist" -Mdir "$work" \
    --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --build-jobs "${SIM_JOBS:-8}" > "$work/build.log" 2>&1 \
    || { tail -n 20 "$work/build.log" >&2; exit 1; }
fi
exec "$work/V$top" +verilator+rand+reset+$start +verilator+seed+$seed "$@"
