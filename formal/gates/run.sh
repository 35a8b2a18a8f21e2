#!/usr/bin/env bash
# Gated pipeline and read registers against release 1.3: formal/gates/run.sh REFERENCE_RTL CANDIDATE_RTL WORK
set -euo pipefail

here=$(dirname "$(realpath "$0")")
reference=$(realpath "$1")
candidate=$(realpath "$2")
work=$3
rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")
cd "$work"

# Golden modules under their own names
sed 's/^module ircr_peak\b/module ircr_peak_golden/' "$reference/ircr_peak.v" > ircr_peak_golden.v
sed 's/^module ircr_ram_512x32\b/module ircr_ram_512x32_golden/' "$reference/ircr_ram_512x32.v" > ircr_ram_512x32_golden.v

# Squaring pipeline
yosys -q -y "$here/ungate.py" -- peak_miter peak_gated.il "$here/gate_cell.v" "$candidate/ircr_clock_gate.v" \
  ircr_peak_golden.v "$candidate/ircr_peak.v" "$here/peak_miter.sv"
yosys -q -y "$here/share_arith.py" -- peak_gated.il peak_miter peak_miter.il
cp "$here/peak.sby" .
sby -f peak.sby > peak.log 2>&1 || true

# Capture RAM read register
yosys -q -y "$here/ungate.py" -- ram_miter ram_miter.il "$here/gate_cell.v" "$here/macro_model.sv" \
  "$candidate/ircr_clock_gate.v" ircr_ram_512x32_golden.v "$candidate/ircr_ram_512x32.v" "$here/ram_miter.sv"
cp "$here/ram.sby" .
sby -f ram.sby > ram.log 2>&1 || true

status=0
for proof in peak ram; do
  if grep -q "DONE (PASS, rc=0)" "$proof.log"; then
    echo "$proof: proved ($(grep -o 'Elapsed clock time.*' "$proof.log" | tail -1))"
  else
    echo "$proof: not proved"
    grep -h "failed assertion\|DONE" "$proof.log" || tail -5 "$proof.log"
    status=1
  fi
done
exit $status
