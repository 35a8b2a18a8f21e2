#!/usr/bin/env bash
# Low-power build against release 1.3: tools/equivalence_gates.sh REFERENCE_RTL NETLIST WORK
set -euo pipefail

reference_rtl=$(realpath "$1")
netlist=$(realpath "$2")
work=$3
threads=${THREADS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# The checker refuses inputs in its working folder and paths through links
rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")

macros="RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist"
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in $macros; do
  libs+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done

# The low-power build gates the capture RAMs' address and data pins with their enables. The macros are
# compared at their pins, so the reference takes the same masks, and the check covers everything else.
cp -r "$reference_rtl" "$work/reference_rtl"
python3 - "$work/reference_rtl/ircr.v" <<'PY'
import re, sys
path = sys.argv[1]
text = open(path).read()
ranges = [(8, 0), (17, 9), (26, 18), (35, 27)]
for ram, (high, low) in enumerate(ranges):
    text, addresses = re.subn(r"\.addr(\s+)\(cap_ram_addr\[%d:%d\]\)," % (high, low),
                              r".addr\1(cap_ram_addr[%d:%d] & {9{cap_ram_men[%d]}})," % (high, low, ram), text)
    start = text.index("u_capture_ram_%d (" % ram)
    head, tail = text[:start], text[start:]
    tail, words = re.subn(r"\.din(\s+)\(cap_ram_din\),", r".din\1(cap_ram_din & {32{cap_ram_wen[%d]}})," % ram, tail, count=1)
    text = head + tail
    if addresses != 1 or words != 1:
        sys.exit("capture RAM %d: %d address and %d data connections found" % (ram, addresses, words))
open(path, "w").write(text)
PY

# Reference RTL and its synthesis, as the build synthesizes
gatesyn ref --top ircr "${lib_args[@]}" --ignore-assertions --threads "$threads" \
  --findings "$work/findings.txt" -o "$work/reference.v" $(ls "$work"/reference_rtl/*.v) > "$work/ref.log" 2>&1
RTL_DIR="$work/reference_rtl" SYNTH_BUFFER_RESETS=${SYNTH_BUFFER_RESETS:-1} \
  gatesyn tools/synth.tcl "$work/reference_synth" > "$work/reference_synth.log" 2>&1

# Netlist copies with chosen gates replaced by buffers
bypass() {
  python3 - "$netlist" "$1" "${@:2}" <<'PY'
import re, sys
source, target, *names = sys.argv[1:]
text = open(source).read()
for name in names:
    pattern = re.compile(r"sg13g2_slgcp_1 " + re.escape("\\" + name) +
                         r"\s*\(\s*\.GCLK\(([^)]*)\),\s*\.CLK\(([^)]*)\),\s*\.GATE\([^)]*\),\s*\.SCE\([^)]*\)\s*\);")
    text, count = pattern.subn(lambda m: "sg13g2_buf_1 \\%s (.X(%s), .A(%s));" % (name, m.group(1), m.group(2)), text)
    if count != 1:
        sys.exit("gate %s found %d times" % (name, count))
open(target, "w").write(text)
PY
}

# One job folder with its inputs one level down
write_job() {
  local job=$1 golden=$2 golden_boxes=$3 candidate=$4 hints=$5
  mkdir -p "$work/$job/in"
  cp "$golden" "$work/$job/in/golden.v"
  cp "$golden_boxes" "$work/$job/in/boxes"
  cp "$candidate" "$work/$job/in/candidate.v"
  {
    echo "input_paths:"
    echo "  - ['in/golden.v', 'in/boxes']"
    echo "  - ['in/candidate.v', 'in/boxes']"
    echo "verilog_design1_top: 'ircr'"
    echo "verilog_design2_top: 'ircr'"
    printf "liberty_files: ["
    local sep=""
    for lib in "${libs[@]}"; do
      printf "%s'%s'" "$sep" "$lib"
      sep=", "
    done
    echo "]"
    echo "mode: replace"
    echo "golden_x: free"
    if [ "$golden" = "$work/reference.v" ]; then
      echo "coarse_cells: true"
    fi
    echo "clock: ['clk', 'aclk', 'tck']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0, test_mode: 0}"
    if [ -n "$hints" ]; then
      cp -r "$hints" "$work/$job/in/stages"
      echo "hints: ['in/stages']"
    fi
    echo "budget_wall_s: 1500"
    echo "threads: $threads"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
  } > "$work/$job/job.yaml"
}

pipeline_gate=u_resolver.u_datapath.u_peak.u_cg_pipeline.u_cell
read_gates="u_capture_ram_0.u_cg_read.u_cell u_capture_ram_1.u_cg_read.u_cell u_capture_ram_2.u_cg_read.u_cell u_capture_ram_3.u_cg_read.u_cell"
bypass "$work/without_five.v" $pipeline_gate $read_gates
bypass "$work/without_read.v" $read_gates
bypass "$work/without_pipeline.v" $pipeline_gate

reference_netlist=$work/reference_synth/1_synth.v
write_job synthesis "$work/reference.v" "$work/reference.v.boxes" "$reference_netlist" "$work/reference_synth/stages"
write_job gates "$reference_netlist" "$work/reference.v.boxes" "$netlist" ""
write_job other_gates "$reference_netlist" "$work/reference.v.boxes" "$work/without_five.v" ""
write_job pipeline_gate "$reference_netlist" "$work/reference.v.boxes" "$work/without_read.v" ""
write_job read_gates "$reference_netlist" "$work/reference.v.boxes" "$work/without_pipeline.v" ""

# The first two jobs decide; the other three show which gates hold the second one up
status=0
for job in synthesis gates other_gates pipeline_gate read_gates; do
  set +e
  (cd "$work/$job" && eqcheck --config job.yaml > run.log 2>&1)
  result=$?
  set -e
  verdict=$(grep -h "Verdict:" "$work/$job/run.log" | tail -1 | sed 's/.*\] Verdict: //')
  seconds=$(python3 -c "import json,sys; print('%.0f' % json.load(open(sys.argv[1]))['resources']['wall_s'])" \
    "$work/$job/report.json" 2>/dev/null || echo "?")
  printf "%-14s exit %d  %4s s  %s\n" "$job" "$result" "$seconds" "${verdict:-no verdict line}"
  if [ "$job" = synthesis ] || [ "$job" = gates ]; then
    if [ "$result" -ne 0 ]; then
      status=1
    fi
  fi
done
exit $status
