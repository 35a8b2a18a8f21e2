#!/usr/bin/env bash
# Scan shift simulation through every chain: scripts/check_scan.sh NETLIST REFERENCE CELLS BUILD
# The chains, their order and inversions come from REFERENCE, the netlist as stitched. NETLIST is
# simulated with the cell models in CELLS. SCAN_CAPTURE_CASE=1 adds a stuck-at capture through
# every bank clock gate, for builds whose bank gates take the scan enable.
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=$1
reference=$2
cells=$3
build=$4
threads=${THREADS:-4}
capture=${SCAN_CAPTURE_CASE:-0}
bank_gates=22
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

fail() {
  echo "FAIL $1"
  echo "scan: 0 passed, 1 failed"
  exit 1
}

for file in "$netlist" "$reference" "$cells"; do
  [ -f "$file" ] || fail "no file $file"
done
[ -n "${TWO_STATE_SIMULATOR:-}" ] || fail "TWO_STATE_SIMULATOR names no simulator"

[[ "$capture" =~ ^[01]$ ]] || fail "SCAN_CAPTURE_CASE is $capture, not 0 or 1"

# Chains as stitched, and the bank gates with their flops where capture is asked for
gate_options=()
if [ "$capture" = 1 ]; then
  root_pattern=$(sed -n 's/^set root_gate_pattern {\(.*\)}$/\1/p' flow/settings.tcl)
  [ -n "$root_pattern" ] || fail "flow/settings.tcl sets no root_gate_pattern"
  gate_options=(--bank-gates "$build/bank_gates.svh" --root-pattern "$root_pattern" --count "$bank_gates")
fi
rm -f "$build/scan_chains.svh" "$build/bank_gates.svh"
python3 scripts/scan_chains.py "$reference" "$build/scan_chains.svh" "${gate_options[@]}" | tee "$build/chains.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "the chains of $reference cannot be traced"

# The netlist with the kit's SRAM models and cells from Liberty: simulate TOP and read its verdict
passed=0
failed=0
status=0

simulate() {
  local top=$1 name=$2 obj=$build/$2_obj log=$build/$2.log verdict
  shift 2
  rm -rf "$obj"
  $TWO_STATE_SIMULATOR --binary --timing -sv -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL --x-assign unique --x-initial unique \
    --top-module "$top" -Mdir "$obj" -j "$threads" "+incdir+$build" \
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$cells" scripts/sg13g2_slgcp_1.v "$netlist" "scripts/$top.sv" > "$build/${name}_build.log" 2>&1 \
    || fail "the $name testbench does not build on $netlist ($build/${name}_build.log)"

  timeout 1200 "$obj/V$top" +verilator+rand+reset+2 +verilator+seed+1 "$@" > "$log" 2>&1 || status=1
  grep -E "^(pass|FAIL)  " "$log"
  verdict=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1)
  [ -n "$verdict" ] || fail "the $name simulation ended without a verdict ($log)"
  echo "$name: $verdict"
  passed=$((passed + $(echo "$verdict" | sed -E 's/^([0-9]+) passed.*/\1/')))
  failed=$((failed + $(echo "$verdict" | sed -E 's/.* ([0-9]+) failed$/\1/')))
}

simulate ircr_scan_tb scan

# Stuck-at capture: one pulse with scan_en low after each pattern is shifted in
if [ "$capture" = 1 ]; then
  simulate ircr_capture_tb capture +seed=1 "+patterns=${SCAN_CAPTURE_PATTERNS:-5000}"
  echo "scan: $passed passed, $failed failed"
fi
[ "$status" -eq 0 ] && [ "$failed" -eq 0 ]
