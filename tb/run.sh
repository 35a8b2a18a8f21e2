#!/usr/bin/env bash
# Testbench runs: tb/run.sh [verilator|fourstate|all] [build folder]
set -euo pipefail

simulator=${1:-verilator}
build=${2:-build/bench}
seed=${SEED:-7}
cd "$(dirname "$0")/.."

case "$simulator" in
  verilator|fourstate|all) ;;
  *) echo "usage: tb/run.sh [verilator|fourstate|all] [build folder]" >&2; exit 2 ;;
esac

runs=(workload cases resets resets_tap reset_sweep collisions stream bist bist_traffic)

# Sources: the design's own list when there is one
if [ -f design.json ]; then
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
else
  rtl=(rtl/*.v)
fi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=(
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
bench=(tb/ircr_tb_pkg.sv tb/ircr_tb_if.sv tb/ircr_bfm_pkg.sv tb/ircr_bench_pkg.sv tb/ircr_tb.sv)

mkdir -p "$build"
passed=0
failed=0

# A run passes when, before the simulator's closing lines, its last line is BENCH PASS and nothing, the
# block's own assertions included, reported an error
judge() {
  local name=$1 log=$2
  if python3 - "$log" <<'EOF'
import re, sys
text = open(sys.argv[1], errors="replace").read()
body = re.split(r"^- (?:.*: Verilog \$finish|S i m u l a t i o n)", text, maxsplit=1, flags=re.M)[0]
lines = [l.strip() for l in body.splitlines() if l.strip() and not l.startswith("FIGURE ")]
bad = "BENCH FAIL" in text or re.search(r"%(Error|Fatal)|^ERROR|Assertion failed", text, re.M)
sys.exit(0 if lines[-1:] == ["BENCH PASS"] and not bad else 1)
EOF
  then
    echo "pass  $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name ($log)"
    failed=$((failed + 1))
  fi
}

run_verilator() {
  local out=$build/verilator
  echo "building with Verilator in $out"
  verilator --binary --timing -sv -Wno-fatal --assert --timescale 1ns/1ps -DFUNCTIONAL \
    --x-assign unique --x-initial unique --top-module ircr_tb -Mdir "$out" -j 4 \
    "${models[@]}" -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" "${rtl[@]}" "${bench[@]}" \
    > "$build/verilator_build.log" 2>&1 || { echo "FAIL  Verilator build ($build/verilator_build.log)"; failed=$((failed + 1)); return; }

  for run in "${runs[@]}"; do
    timeout 600 "$out/Vircr_tb" "+test=$run" +period_ns=8.695 > "$build/verilator_$run.log" 2>&1 || true
    judge "verilator $run" "$build/verilator_$run.log"
  done

  # the resets from a random start state
  timeout 600 "$out/Vircr_tb" +test=resets +verilator+rand+reset+2 "+verilator+seed+$seed" +period_ns=8.695 \
    > "$build/verilator_resets_random.log" 2>&1 || true
  judge "verilator resets, random start $seed" "$build/verilator_resets_random.log"
}

# The four-state simulator runs through its hook in tools/
run_fourstate() {
  local files=$build/fourstate_files.f
  {
    echo "-DFUNCTIONAL"
    echo "--timescale 1ns/1ps"
    printf '%s\n' "${models[@]}"
    echo "-v $cells/sg13g2_stdcell.v"
    echo "-v $cells/sg13g2_udp.v"
    printf '%s\n' "${rtl[@]}" "${bench[@]}"
  } > "$files"

  for run in "${runs[@]}"; do
    timeout 1200 tools/simulate.sh "$files" ircr_tb "$seed" 0 "+test=$run" +period_ns=8.695 \
      > "$build/fourstate_$run.log" 2>&1 || true
    judge "four-state $run" "$build/fourstate_$run.log"
  done

  timeout 1200 tools/simulate.sh "$files" ircr_tb "$seed" "$seed" +test=resets +period_ns=8.695 \
    > "$build/fourstate_resets_random.log" 2>&1 || true
  judge "four-state resets, random start $seed" "$build/fourstate_resets_random.log"
}

if [ "$simulator" = verilator ] || [ "$simulator" = all ]; then
  run_verilator
fi
if [ "$simulator" = fourstate ] || [ "$simulator" = all ]; then
  run_fourstate
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
