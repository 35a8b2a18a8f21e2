#!/usr/bin/env bash
# Four-state simulation hook: tools/simulate.sh FILELIST TOP SEED RANDOM_START PLUSARGS...
# RANDOM_START is 0 for a run from X, else the seed of a random two-state start of the design.
set -euo pipefail

files=$1
top=$2
seed=$3
random_start=$4
shift 4

options=(sim -f "$files" --top "$top" --seed "$seed" --threads 4)
if [ "$random_start" != 0 ]; then
  options+=("--two-state=random:$random_start" --two-state-module ircr)
fi

exec poppy "${options[@]}" "$@"
