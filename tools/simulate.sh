#!/usr/bin/env bash
# Four-state simulation hook: tools/simulate.sh FILELIST TOP SEED RANDOM_START PLUSARGS...
# RANDOM_START is 0 for a run from X, else the seed of a random two-state start of the design.
# SIMULATION_THREADS (default 4) caps the threads of one run, for runs that go side by side.
# SIMULATION_REGISTER_START (0 or 1, unset for X) starts every sequential primitive at that value.
# SIMULATION_GATE_LEVEL=1 leaves out the cell models' specify blocks, for netlists run without delays.
set -euo pipefail

files=$1
top=$2
seed=$3
random_start=$4
shift 4

options=(sim -f "$files" --top "$top" --seed "$seed" --threads "${SIMULATION_THREADS:-4}")
if [ "${SIMULATION_GATE_LEVEL:-0}" = 1 ]; then
  options+=(-nospecify)
fi
if [ -n "${SIMULATION_REGISTER_START:-}" ]; then
  options+=(-initreg "$SIMULATION_REGISTER_START")
fi
if [ "$random_start" != 0 ]; then
  options+=("--two-state=random:$random_start" --two-state-module ircr)
fi

exec poppy "${options[@]}" "$@"
