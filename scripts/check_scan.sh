#!/usr/bin/env bash
# Scan shift simulation through every chain: scripts/check_scan.sh NETLIST REFERENCE CELLS BUILD
# The chains, their order and inversions come from REFERENCE, the netlist as stitched. NETLIST is
# simulated with the cell models in CELLS.
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=$1
reference=$2
cells=$3
build=$4
threads=${THREADS:-4}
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

# Chains as stitched
python3 scripts/scan_chains.py "$reference" "$build/scan_chains.svh" | tee "$build/chains.log" \
  || fail "the chains of $reference cannot be traced"

# The netlist with the kit's SRAM models and cells from Liberty
rm -rf "$build/obj"
$TWO_STATE_SIMULATOR --binary --timing -sv -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL --x-assign unique --x-initial unique \
  --top-module ircr_scan_tb -Mdir "$build/obj" -j "$threads" "+incdir+$build" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$cells" scripts/sg13g2_slgcp_1.v "$netlist" scripts/ircr_scan_tb.sv > "$build/build.log" 2>&1 \
  || fail "the scan testbench does not build on $netlist ($build/build.log)"

log=$build/scan.log
timeout 1200 "$build/obj/Vircr_scan_tb" +verilator+rand+reset+2 +verilator+seed+1 > "$log" 2>&1
status=$?
grep -E "^(pass|FAIL)  " "$log"
verdict=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1)
[ -n "$verdict" ] || fail "the simulation ended without a verdict (exit $status, $log)"
echo "scan: $verdict"
failed=$(echo "$verdict" | sed -E 's/.* ([0-9]+) failed$/\1/')
[ "$status" -eq 0 ] && [ "$failed" -eq 0 ]
