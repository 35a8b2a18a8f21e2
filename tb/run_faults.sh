#!/usr/bin/env bash
# Fault-injection and clock-gating runs: tb/run_faults.sh [rtl|netlist NETLIST] [build folder]
# RTL_DIR takes the RTL from another folder (a copy with one mutation), CELLS the cell models for a netlist,
# JOBS the number of runs at a time (4 by default).
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: tb/run_faults.sh [rtl|netlist NETLIST] [build folder]" >&2
  exit 2
}

mode=${1:-rtl}
case "$mode" in
  rtl)
    build=${2:-build/faults/rtl}
    ;;
  netlist)
    [ $# -ge 2 ] || usage
    netlist=$2
    build=${3:-build/faults/netlist}
    ;;
  *) usage ;;
esac
rtl_dir=${RTL_DIR:-rtl}
cells=${CELLS:-build/own_checks/cells/sg13g2_cells.v}
jobs=${JOBS:-4}

fail_all() {
  echo "FAIL  $1"
  echo "0 passed, 1 failed"
  exit 1
}

# name, expected verdict, plusargs
runs=(
  "control|pass|+test=bist"
  "stuck capture_ram_2|pass|+fault=stuck +macro=capture_ram_2 +address=37 +bit=5 +value=1"
  "alias capture_ram_0|pass|+fault=alias +macro=capture_ram_0 +address=300 +alias_bit=4"
  "coupling capture_ram_3|pass|+fault=coupling +macro=capture_ram_3 +address=100 +bit=7 +victim=bit"
  "coupling_set capture_ram_3|pass|+fault=coupling_set +macro=capture_ram_3 +address=496 +bit=3 +victim=previous"
  "stuck residual_ram|pass|+fault=stuck +macro=residual_ram +address=511 +bit=0 +value=0"
  "alias residual_ram port A|pass|+fault=alias +macro=residual_ram +port=a +address=12 +alias_bit=8"
  "alias residual_ram port B|pass|+fault=alias +macro=residual_ram +port=b +address=200 +alias_bit=0"
  "coupling residual_ram|pass|+fault=coupling +macro=residual_ram +address=64 +bit=9 +victim=word"
  "stuck estimate_ram_1|pass|+fault=stuck +macro=estimate_ram_1 +address=255 +bit=31 +value=0"
  "alias estimate_ram_3|pass|+fault=alias +macro=estimate_ram_3 +address=0 +alias_bit=7"
  "coupling estimate_ram_0|pass|+fault=coupling +macro=estimate_ram_0 +address=128 +bit=16 +victim=word"
  "stuck preamble_ram|pass|+fault=stuck +macro=preamble_ram +address=63 +bit=63 +value=1"
  "alias preamble_ram|pass|+fault=alias +macro=preamble_ram +address=5 +alias_bit=5"
  "coupling preamble_ram|pass|+fault=coupling +macro=preamble_ram +address=20 +bit=40 +victim=bit"
  "gating|pass|+test=gating"
  "no fault, capture_ram_1 expected to fail|fail|+test=bist +expect=capture_ram_1"
)

# Sources
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
bench=(tb/ircr_tb_pkg.sv tb/ircr_tb_if.sv tb/ircr_bfm_pkg.sv tb/ircr_bench_pkg.sv tb/ircr_fault_pkg.sv
       tb/ircr_fault_tb.sv)

if [ "$mode" = rtl ]; then
  mapfile -t design < <(python3 -c 'import json, sys
for name in json.load(open("design.json"))["files"]:
    print(sys.argv[1] + name[len("rtl"):] if name.startswith("rtl/") else name)' "$rtl_dir") \
    || fail_all "no source list in design.json"
  stdcells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
  design=(-v "$stdcells/sg13g2_stdcell.v" -v "$stdcells/sg13g2_udp.v" "${design[@]}")
  defines=()
else
  [ -f "$cells" ] || fail_all "no cell models $cells (make $cells)"
  design=("$cells" scripts/sg13g2_slgcp_1.v "$netlist")
  defines=(-DNETLIST)
fi
for file in "${models[@]}" "${bench[@]}"; do
  [ -f "$file" ] || fail_all "no file $file"
done
for file in "${design[@]}"; do
  case "$file" in -*) ;; *) [ -f "$file" ] || fail_all "no file $file" ;; esac
done

mkdir -p "$build"
obj=$build/obj
echo "building the fault testbench ($mode) in $obj"
rm -rf "$obj"
verilator --binary --timing -sv -Wno-fatal --assert --timescale 1ns/1ps -DFUNCTIONAL "${defines[@]}" \
  --x-assign unique --x-initial unique --top-module ircr_fault_tb -Mdir "$obj" -j 4 \
  "${models[@]}" "${design[@]}" "${bench[@]}" > "$build/build.log" 2>&1 \
  || fail_all "the fault testbench does not build ($build/build.log)"

# A run ends with BENCH PASS or BENCH FAIL before the simulator's closing lines. An expected pass also needs
# no error anywhere, the block's own assertions included; an expected fail needs the bench's own verdict.
judge() {
  python3 - "$1" "$2" <<'EOF'
import re, sys
log, expected = sys.argv[1], sys.argv[2]
text = open(log, errors="replace").read()
body = re.split(r"^- (?:.*: Verilog \$finish|S i m u l a t i o n)", text, maxsplit=1, flags=re.M)[0]
lines = [l.strip() for l in body.splitlines() if l.strip() and not l.startswith("# ")]
last = lines[-1] if lines else ""
if expected == "pass":
    bad = "BENCH FAIL" in text or re.search(r"%(Error|Fatal)|^ERROR|Assertion failed", text, re.M)
    sys.exit(0 if last == "BENCH PASS" and not bad else 1)
errors = re.findall(r"^ERROR .*", text, re.M)
sys.exit(0 if last == "BENCH FAIL: 1 errors" and len(errors) == 1 and " bench: BIST: BIST_STAT " in errors[0] else 1)
EOF
}

# Up to JOBS runs at a time, each in its own log
index=0
for entry in "${runs[@]}"; do
  IFS='|' read -r name expected plusargs <<< "$entry"
  log=$build/run_$index.log
  # shellcheck disable=SC2086
  ( start=$(date +%s)
    timeout 1800 "$obj/Vircr_fault_tb" $plusargs > "$log" 2>&1
    echo "# $(( $(date +%s) - start )) s: $plusargs" >> "$log" ) &
  index=$((index + 1))
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
done
wait

passed=0
failed=0
index=0
for entry in "${runs[@]}"; do
  IFS='|' read -r name expected plusargs <<< "$entry"
  log=$build/run_$index.log
  seconds=$(sed -n 's/^# \([0-9]*\) s: .*/\1/p' "$log" | tail -n 1)
  if judge "$log" "$expected"; then
    echo "pass  $name (${seconds:-?} s)"
    passed=$((passed + 1))
  else
    echo "FAIL  $name ($log)"
    failed=$((failed + 1))
  fi
  index=$((index + 1))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
