#!/usr/bin/env bash
# Activity of a gate netlist over the workload's windows: scripts/dump_activity.sh NETLIST CELLS BUILD WINDOW...
# The workload run gives each window (peak, idle), one more run a window dumps the block's nets to
# BUILD/WINDOW.vcd, and BUILD/windows.txt lists each window as its name and its start and end in ns.
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=$1
cells=$2
build=$3
shift 3
windows=("$@")
threads=${THREADS:-4}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
mkdir -p "$build"

fail() {
  echo "FAIL $1"
  exit 1
}

[ "${#windows[@]}" -gt 0 ] || fail "no window named to dump"
for file in "$netlist" "$cells"; do
  [ -f "$file" ] || fail "no file $file"
done
[ -n "${TWO_STATE_SIMULATOR:-}" ] || fail "TWO_STATE_SIMULATOR names no simulator"

# The testbench on the netlist, under a top that can dump it. Nets whose names start with an
# underscore are dumped too, as most of the netlist's are.
rm -rf "$build/obj"
$TWO_STATE_SIMULATOR --binary --timing -sv -Wno-fatal --assert --timescale 1ns/1ps -DFUNCTIONAL --x-assign unique \
  --x-initial unique --trace --trace-underscore --top-module ircr_trace_tb -Mdir "$build/obj" -j "$threads" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$cells" scripts/sg13g2_slgcp_1.v "$netlist" $bench scripts/ircr_trace_tb.sv > "$build/build.log" 2>&1 \
  || fail "the testbench does not build on $netlist ($build/build.log)"

# Workload run, which must pass on the netlist and gives the windows
run=("$build/obj/Vircr_trace_tb" +test=workload "+period_ns=${CORE_PERIOD_NS:-8.695}")
timeout 1800 "${run[@]}" > "$build/workload.log" 2>&1
if ! grep -q "^BENCH PASS" "$build/workload.log" || grep -q -E "BENCH FAIL|%Error|Assertion failed" "$build/workload.log"; then
  fail "the workload run does not pass on the netlist ($build/workload.log)"
fi
figure() {
  grep -E "^FIGURE $1 [0-9]+$" "$build/workload.log" | tail -n 1 | cut -d' ' -f3
}
rm -f "$build/windows.txt"
for window in "${windows[@]}"; do
  for end in from to; do
    [ -n "$(figure ${window}_${end}_ns)" ] || fail "the workload run printed no FIGURE ${window}_${end}_ns"
  done
done

# One dump a window, all at once
for window in "${windows[@]}"; do
  rm -f "$build/$window.vcd"
  timeout 1800 "${run[@]}" "+trace_from_ns=$(figure ${window}_from_ns)" "+trace_to_ns=$(figure ${window}_to_ns)" \
    "+trace_file=$build/$window.vcd" > "$build/${window}_dump.log" 2>&1 &
done
wait
for window in "${windows[@]}"; do
  [ -s "$build/$window.vcd" ] || fail "no $window activity dump ($build/${window}_dump.log)"
done
for window in "${windows[@]}"; do
  echo "$window $(figure ${window}_from_ns) $(figure ${window}_to_ns)"
done > "$build/windows.txt"
