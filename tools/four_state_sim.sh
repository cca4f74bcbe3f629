#!/usr/bin/env bash
# usage: tools/four_state_sim.sh FILELIST TOP [PLUSARGS...]
# Runs a four-state simulation of the listed files, with timing checks of the kit models off.
set -euo pipefail

if ! command -v poppy > /dev/null 2>&1; then
  echo "four_state_sim: the simulator (poppy) is not on PATH" >&2
  exit 2
fi
if [ $# -lt 2 ]; then
  echo "usage: tools/four_state_sim.sh FILELIST TOP [PLUSARGS...]" >&2
  exit 2
fi

filelist=$1
top=$2
shift 2
exec poppy sim -f "$filelist" --top "$top" -nospecify --timescale 1ns/1ps "$@"
