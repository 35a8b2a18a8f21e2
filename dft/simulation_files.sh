#!/usr/bin/env bash
# File list of a gate-level run: dft/simulation_files.sh LIST INCLUDE_DIR NETLIST TESTBENCH
set -euo pipefail

list=$1
include=$2
netlist=$3
testbench=$4
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

for file in "$netlist" "$testbench" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
  [ -f "$file" ] || { echo "simulation_files: missing $file" >&2; exit 1; }
done

{
  echo "-DFUNCTIONAL"
  echo "--timescale 1ns/1ps"
  echo "+incdir+$(realpath "$include")"
  for model in RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
      RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
      RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
    echo "$sram/$model.v"
  done
  echo "-v $cells/sg13g2_stdcell.v"
  echo "-v $cells/sg13g2_udp.v"
  realpath "$netlist"
  realpath "$testbench"
} > "$list"
