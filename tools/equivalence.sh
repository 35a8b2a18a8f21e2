#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL: tools/equivalence.sh NETLIST STAGES WORK
# NETLIST is a gate netlist of ircr with its scan chains stitched, STAGES the synthesis stages folder that
# guides the proof, WORK a folder of its own. The scan outputs leave both sides, and scan_en and test_mode
# are held at 0, so the functional logic is compared.
set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$2")
work=$3
root=$(pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# The checker refuses inputs in its working folder and paths through links
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

macros=${GRADE_MACROS:-"RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist"}
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in $macros; do
  libs+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done

# Reference from the RTL
(cd "$root" && gatesyn ref --top ircr "${lib_args[@]}" --ignore-assertions --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $(ls rtl/*.v)) > "$work/ref.log" 2>&1

# The netlist without its scan outputs
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"\bscan_out\)", ")", text, count=1)
text = re.sub(r",\s*\)", ")", text, count=1)
text = text.replace(" output [7:0] scan_out;", " wire [7:0] scan_out;", 1)
open(sys.argv[2], "w").write(text)
PY

cp -r "$stages" "$work/in/stages"

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'ircr'"
  echo "verilog_design2_top: 'ircr'"
  printf "liberty_files: ["
  sep=""
  for lib in "${libs[@]}"; do
    printf "%s'%s'" "$sep" "$lib"
    sep=", "
  done
  echo "]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'aclk', 'tck']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0, test_mode: 0}"
  echo "hints: ['in/stages']"
  echo "budget_wall_s: 1500"
  echo "threads: 8"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
