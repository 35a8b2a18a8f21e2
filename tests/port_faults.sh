#!/usr/bin/env bash
# Port runs of the patched bench: tests/port_faults.sh SRC BUILD [NETLIST]
# SRC holds the patched tb/ and the design's rtl/ with its design.json. PERIOD_NS sets the clk period (the
# design.json's by default), CELLS the cell models for a netlist, JOBS the number of runs at a time (4 by default).
set -uo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: tests/port_faults.sh SRC BUILD [NETLIST]" >&2
  exit 2
fi
src=$(cd "$1" 2>/dev/null && pwd) || { echo "FAIL  no source folder $1"; echo "0 passed, 1 failed"; exit 1; }
mkdir -p "$2"
build=$(cd "$2" && pwd)
netlist=${3:-}
root=$(cd "$(dirname "$0")/.." && pwd)
cells=${CELLS:-$root/build/own_checks/cells/sg13g2_cells.v}
jobs=${JOBS:-4}

fail_all() {
  echo "FAIL  $1"
  echo "0 passed, 1 failed"
  exit 1
}

# name, plusargs. Flops that no reset reaches start random in refused_window_read and bist_status_resets, so
# that a refused read or a BIST_STAT capture straight after power-up cannot pass on a register that happens to
# hold 0.
runs=(
  "release_at_completion|"
  "withdrawn_write|"
  "bist_status_request|"
  "refused_window_read|+verilator+rand+reset+2 +verilator+seed+7"
  "pre_lost_core_reset|"
  "bist_status_resets|+verilator+rand+reset+2 +verilator+seed+11"
)

# Sources: the design's file list and macros from its design.json, relative to SRC
[ -f "$src/design.json" ] || fail_all "no design.json in $src"
listing=$(python3 -c 'import json, sys
design = json.load(open(sys.argv[1] + "/design.json"))
print(next(c["period_ns"] for c in design["clocks"] if c["port"] == "clk"))
for name in design["macros"]:
    print("macro " + name)
for name in design["files"]:
    print("file " + name)' "$src" 2>/dev/null) || fail_all "unreadable design.json in $src"
mapfile -t listed <<< "$listing"
period=${PERIOD_NS:-${listed[0]}}

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
rtl=()
for entry in "${listed[@]:1}"; do
  case "$entry" in
    macro\ *) models+=("$sram/${entry#macro }.v") ;;
    file\ *) rtl+=("$src/${entry#file }") ;;
  esac
done
[ ${#rtl[@]} -gt 0 ] || fail_all "no design files in $src/design.json"

if [ -z "$netlist" ]; then
  stdcells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
  design=(-v "$stdcells/sg13g2_stdcell.v" -v "$stdcells/sg13g2_udp.v" "${rtl[@]}")
  defines=()
  mode=rtl
else
  [ -f "$cells" ] || fail_all "no cell models $cells (make $cells)"
  design=("$cells" "$root/scripts/sg13g2_slgcp_1.v" "$netlist")
  defines=(-DNETLIST)
  mode="netlist $netlist"
fi
bench=("$src/tb/ircr_tb_pkg.sv" "$src/tb/ircr_tb_if.sv" "$src/tb/ircr_bfm_pkg.sv" "$src/tb/ircr_bench_pkg.sv"
       "$src/tb/ircr_port_pkg.sv" "$src/tb/ircr_tb.sv")
for file in "${models[@]}" "${design[@]}" "${bench[@]}"; do
  case "$file" in -*) ;; *) [ -f "$file" ] || fail_all "no file $file" ;; esac
done
grep -q 'PortBench' "$src/tb/ircr_tb.sv" || fail_all "$src/tb/ircr_tb.sv does not run the port runs (patch not applied)"

obj=$build/obj
echo "building the bench ($mode, clk $period ns) in $obj"
rm -rf "$obj"
start=$(date +%s)
verilator --binary --timing -sv -Wno-fatal --assert --timescale 1ns/1ps -DFUNCTIONAL "${defines[@]}" \
  --x-assign unique --x-initial unique --top-module ircr_tb -Mdir "$obj" -j 4 \
  "${models[@]}" "${design[@]}" "${bench[@]}" > "$build/build.log" 2>&1 \
  || fail_all "the bench does not build ($build/build.log)"
echo "built in $(( $(date +%s) - start )) s"

# Up to JOBS runs at a time, each in its own log
for entry in "${runs[@]}"; do
  IFS='|' read -r name plusargs <<< "$entry"
  log=$build/$name.log
  # shellcheck disable=SC2086
  ( begin=$(date +%s.%N)
    timeout 600 "$obj/Vircr_tb" "+test=$name" "+period_ns=$period" "+cases_dir=$root/tests/cases" $plusargs \
      > "$log" 2>&1
    awk -v begin="$begin" -v end="$(date +%s.%N)" 'BEGIN { printf "# %.1f s\n", end - begin }' >> "$log" ) &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
done
wait

# A run passes when, before the simulator's closing lines, its last line is BENCH PASS and nothing, the
# block's own assertions included, reported an error
judge() {
  python3 - "$1" <<'EOF'
import re, sys
text = open(sys.argv[1], errors="replace").read()
body = re.split(r"^- (?:.*: Verilog \$finish|S i m u l a t i o n)", text, maxsplit=1, flags=re.M)[0]
lines = [l.strip() for l in body.splitlines() if l.strip() and not l.startswith("# ")]
bad = "BENCH FAIL" in text or re.search(r"%(Error|Fatal)|^ERROR|Assertion failed", text, re.M)
sys.exit(0 if lines[-1:] == ["BENCH PASS"] and not bad else 1)
EOF
}

passed=0
failed=0
for entry in "${runs[@]}"; do
  IFS='|' read -r name plusargs <<< "$entry"
  log=$build/$name.log
  seconds=$(sed -n 's/^# \([0-9.]*\) s$/\1/p' "$log" | tail -n 1)
  if judge "$log"; then
    echo "pass  $name (${seconds:-?} s)"
    passed=$((passed + 1))
  else
    echo "FAIL  $name (${seconds:-?} s, $log)"
    grep -m 3 '^ERROR' "$log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
