#!/usr/bin/env bash
# Idle power against full load on a gate netlist: scripts/check_idle_power.sh NETLIST LAYOUT_DB CELLS BUILD
# The workload run gives the two windows, two more runs dump the block's activity over them, and the
# layout tool (LAYOUT, a command) reads each dump onto the layout for its power.
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=$1
layout_db=$2
cells=$3
build=$4
threads=${THREADS:-4}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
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

# The testbench on the netlist, under a top that can dump it. Nets whose names start with an
# underscore are dumped too, as most of the netlist's are.
rm -rf "$build/obj"
verilator --binary --timing -sv -Wno-fatal --assert --timescale 1ns/1ps -DFUNCTIONAL --x-assign unique \
  --x-initial unique --trace --trace-underscore --top-module ircr_trace_tb -Mdir "$build/obj" -j "$threads" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$cells" scripts/sg13g2_slgcp_1.v "$netlist" $bench scripts/ircr_trace_tb.sv > "$build/build.log" 2>&1 \
  || fail "the testbench does not build on $netlist ($build/build.log)"

# Workload run, which must pass on the netlist and gives the windows
run=("$build/obj/Vircr_trace_tb" +test=workload +period_ns=8.695)
timeout 1800 "${run[@]}" > "$build/workload.log" 2>&1
if ! grep -q "^BENCH PASS" "$build/workload.log" || grep -q -E "BENCH FAIL|%Error|Assertion failed" "$build/workload.log"; then
  fail "the workload run does not pass on the netlist ($build/workload.log)"
fi
figure() {
  grep -E "^FIGURE $1 [0-9]+$" "$build/workload.log" | tail -n 1 | cut -d' ' -f3
}
for name in peak_from_ns peak_to_ns idle_from_ns idle_to_ns; do
  [ -n "$(figure $name)" ] || fail "the workload run printed no FIGURE $name"
done
echo "full load from $(figure peak_from_ns) to $(figure peak_to_ns) ns, idle from $(figure idle_from_ns) to $(figure idle_to_ns) ns"

# One dump a window, both at once
for window in peak idle; do
  rm -f "$build/$window.vcd"
  timeout 1800 "${run[@]}" "+trace_from_ns=$(figure ${window}_from_ns)" "+trace_to_ns=$(figure ${window}_to_ns)" \
    "+trace_file=$build/$window.vcd" > "$build/${window}_dump.log" 2>&1 &
done
wait
for window in peak idle; do
  [ -s "$build/$window.vcd" ] || fail "no $window activity dump ($build/${window}_dump.log)"
done

LAYOUT_DB=$layout_db PEAK_VCD=$build/peak.vcd IDLE_VCD=$build/idle.vcd $LAYOUT scripts/check_idle_power.tcl \
  > "$build/power.log" 2>&1
status=$?
grep -E "^(FAIL|layout:|parasitics:|peak:|idle|power:)" "$build/power.log"
grep -q -E "^power: [0-9]+ passed, [0-9]+ failed$" "$build/power.log" || fail "the power run ended without a verdict ($build/power.log)"
[ "$status" -eq 0 ]
