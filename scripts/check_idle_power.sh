#!/usr/bin/env bash
# Idle power against full load on a gate netlist: scripts/check_idle_power.sh NETLIST LAYOUT_DB CELLS BUILD
# The workload's two windows are dumped from the netlist, and the layout tool (LAYOUT, a command) reads
# each dump onto the layout for its power.
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=$1
layout_db=$2
cells=$3
build=$4
threads=${THREADS:-4}
mkdir -p "$build"

fail() {
  echo "FAIL $1"
  echo "power: 0 passed, 1 failed"
  exit 1
}

for file in "$netlist" "$layout_db" "$cells"; do
  [ -f "$file" ] || fail "no file $file"
done
[ -n "${LAYOUT:-}" ] || fail "LAYOUT names no layout tool"

# The workload run gives the two windows, and one dump of each
THREADS=$threads bash scripts/dump_activity.sh "$netlist" "$cells" "$build" peak idle || {
  echo "power: 0 passed, 1 failed"
  exit 1
}
window() {
  grep "^$1 " "$build/windows.txt" | cut -d' ' -f"$2"
}
echo "full load from $(window peak 2) to $(window peak 3) ns, idle from $(window idle 2) to $(window idle 3) ns"

LAYOUT_DB=$layout_db PEAK_VCD=$build/peak.vcd IDLE_VCD=$build/idle.vcd $LAYOUT scripts/check_idle_power.tcl \
  > "$build/power.log" 2>&1
status=$?
grep -E "^(FAIL|layout:|parasitics:|peak:|idle|power:)" "$build/power.log"
grep -q -E "^power: [0-9]+ passed, [0-9]+ failed$" "$build/power.log" || fail "the power run ended without a verdict ($build/power.log)"
[ "$status" -eq 0 ]
