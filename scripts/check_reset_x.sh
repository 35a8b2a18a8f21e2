#!/usr/bin/env bash
# Four-state check that no control output is unknown after reset: scripts/check_reset_x.sh BUILD [RTL FILES]
# The RTL files default to design.json's list.
set -uo pipefail
cd "$(dirname "$0")/.."

build=$1
shift
if [ $# -gt 0 ]; then
  rtl=("$@")
else
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

{
  echo "-DFUNCTIONAL"
  echo "--timescale 1ns/1ps"
  for model in RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
      RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
      RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
    echo "$sram/$model.v"
  done
  echo "-v $cells/sg13g2_stdcell.v"
  echo "-v $cells/sg13g2_udp.v"
  printf '%s\n' "${rtl[@]}" scripts/ircr_reset_x_tb.sv
} > "$build/files.f"

# From an unknown start, so every register holds X until its reset clears it
log=$build/reset_x.log
timeout 600 tools/simulate.sh "$build/files.f" ircr_reset_x_tb 1 0 > "$log" 2>&1
status=$?
grep -E "^(pass|FAIL)  " "$log"

verdict=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1)
if [ -z "$verdict" ]; then
  echo "FAIL the simulation ended without a verdict (exit $status, $log)"
  echo "reset: 0 passed, 1 failed"
  exit 1
fi
echo "reset: $verdict"
failed=$(echo "$verdict" | sed -E 's/.* ([0-9]+) failed$/\1/')
[ "$status" -eq 0 ] && [ "$failed" -eq 0 ]
