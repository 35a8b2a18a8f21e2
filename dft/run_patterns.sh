#!/usr/bin/env bash
# Pattern run on a gate-level netlist: dft/run_patterns.sh STIL NETLIST OUT_DIR [PATTERN_LIST]
# Without PATTERN_LIST the whole set is played in order. A list such as 0,12,40-42 plays each of those
# patterns alone: its load, its capture and its own unload.
set -uo pipefail

stil=$(realpath -m "$1")
netlist=$(realpath -m "$2")
out=$(realpath -m "$3")
chosen=${4:-}
cd "$(dirname "$0")/.."
mkdir -p "$out"
log=$out/pattern_run.log
vectors=$out/patterns.vec

verdict_fail() {
  echo "FAIL $1"
  echo "patterns: 0 passed, 1 failed"
  exit 1
}

# STIL to vectors
if [ -n "$chosen" ]; then
  selection=(--subset "$vectors=$chosen")
else
  selection=(--out "$vectors")
fi
rm -f "$vectors"
start=$(date +%s)
python3 dft/stil_vectors.py "$stil" --netlist "$netlist" --ports "$out/pattern_ports.svh" "${selection[@]}" \
  > "$out/stil_vectors.log" 2>&1 || { cat "$out/stil_vectors.log"; verdict_fail "the STIL file was not read"; }
cat "$out/stil_vectors.log"
read_seconds=$(( $(date +%s) - start ))

# Vectors in the four-state simulator
bash dft/simulation_files.sh "$out/files.f" "$out" "$netlist" dft/pattern_tb.sv || verdict_fail "no file list"
start=$(date +%s)
SIMULATION_GATE_LEVEL=1 tools/simulate.sh "$out/files.f" pattern_tb 1 0 "+vectors=$vectors" > "$log" 2>&1
status=$?
run_seconds=$(( $(date +%s) - start ))

grep -E "^miss " "$log" | head -n 20
misses_listed=$(grep -c "^miss " "$log")
[ "$misses_listed" -le 20 ] || echo "... $misses_listed misses listed in $log"
grep -E "^(vectors|strobes|misses) " "$log"
echo "read ${read_seconds} s, simulation ${run_seconds} s (exit $status, $log)"
grep -q "^vector file complete" "$log" || verdict_fail "the simulation ended before the last vector"
verdict=$(grep -E "^patterns: [0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1)
[ -n "$verdict" ] || verdict_fail "the simulation gave no verdict"
misses=$(sed -nE 's/^misses ([0-9]+) .*/\1/p' "$log")
[ -n "$misses" ] || verdict_fail "no miss count"
[ "$status" -eq 0 ] || verdict_fail "the simulator exited with status $status"
echo "$verdict"
[ "$misses" -eq 0 ] && [[ "$verdict" =~ " 0 failed"$ ]]
