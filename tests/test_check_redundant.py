"""The redundancy checker against the pattern generator on the small netlist, and on a fault list with a false claim."""
# Run as: python3 tests/test_check_redundant.py ENGINE WORK

import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASE = os.path.join(ROOT, "tests", "cases", "atpg_small.v")
CHECKER = os.path.join(ROOT, "dft", "check_redundant.py")
SUMMARY = re.compile(r"redundant sample (\d+): (\d+) confirmed, (\d+) refuted, (\d+) undecided; "
                     r"detected sample (\d+): (\d+) testable, (\d+) proved redundant, (\d+) undecided; \d+ s; (PASS|FAIL)$")

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from test_atpg import engine_command  # noqa: E402


def libraries():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        sys.exit("FAIL PDK_ROOT is not set")
    cells = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    macro = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib",
                         "RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib")
    return cells, macro


def check(faults, out, detected):
    cells, macro = libraries()
    command = [sys.executable, CHECKER, "--build", "atpg_small", "--netlist", CASE, "--faults", faults,
               "--top", "atpg_small", "--liberty", cells, "--macro-liberty", macro, "--clock", "clk",
               "--scan-in", "scan_in", "--scan-out", "scan_out", "--scan-data-pin", "SCD",
               "--redundant", "1000000", "--detected", str(detected), "--seed", "1", "--jobs", "2",
               "--timeout", "60", "--out", out]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)
    report = os.path.join(out, "redundant_check.rpt")
    if not os.path.isfile(report):
        print(result.stdout)
        sys.exit("FAIL the checker wrote no report (status %d)" % result.returncode)
    with open(report) as handle:
        lines = handle.read().splitlines()
    match = SUMMARY.search(lines[-1]) if lines else None
    if not match:
        print(result.stdout)
        sys.exit("FAIL the last line of %s cannot be read" % report)
    verdicts = {}
    for line in lines:
        words = line.split()
        if len(words) == 11 and words[0].isdigit():
            verdicts[int(words[0])] = words[6]
    return result.returncode, [int(group) for group in match.groups()[:8]], match.group(9), verdicts


def read_faults(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    return lines[0], [line.split() for line in lines[1:]]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: test_check_redundant.py ENGINE WORK")
    engine, work = sys.argv[1], sys.argv[2]
    if not shutil.which("yosys") or not shutil.which("yosys-abc"):
        sys.exit("FAIL yosys or yosys-abc is not installed")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    failures = []

    # Engine on the small case
    patterns = os.path.join(work, "engine")
    result = subprocess.run(engine_command(engine, patterns, 2), stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True, timeout=120)
    if result.returncode != 0:
        print(result.stdout)
        sys.exit("FAIL engine exited with status %d" % result.returncode)
    faults = os.path.join(patterns, "faults.txt")
    header, rows = read_faults(faults)
    redundant = [int(row[0]) for row in rows if row[3] == "UD" and row[4] == "redundant"]
    detected = [row for row in rows if row[3] == "DT" and row[4] == "capture"]
    if not redundant or not detected:
        sys.exit("FAIL the small case has no redundant or no capture-detected fault")

    # Every redundant fault confirmed
    status, counts, verdict, verdicts = check(faults, os.path.join(work, "good"), 10)
    sample, confirmed, refuted, undecided, drawn, testable, proved, open_detected = counts
    if status != 0 or verdict != "PASS":
        failures.append("checker failed on the engine's own fault list (status %d, %s)" % (status, verdict))
    if sample != len(redundant) or confirmed != len(redundant) or refuted or undecided:
        failures.append("%d redundant faults: checker drew %d, confirmed %d, refuted %d, undecided %d"
                        % (len(redundant), sample, confirmed, refuted, undecided))
    if drawn != 10 or testable != 10 or proved or open_detected:
        failures.append("detected sample: %d drawn, %d testable, %d proved redundant, %d undecided"
                        % (drawn, testable, proved, open_detected))
    missing = [fault for fault in redundant if verdicts.get(fault) != "confirmed"]
    if missing:
        failures.append("redundant faults not confirmed: %s" % " ".join(str(fault) for fault in missing))

    # One detected fault relabelled redundant must be refuted
    false_claim = int(detected[0][0])
    damaged = os.path.join(work, "damaged_faults.txt")
    with open(damaged, "w") as handle:
        handle.write(header + "\n")
        for row in rows:
            if int(row[0]) == false_claim:
                row = row[:3] + ["UD", "redundant"] + row[5:6] + ["-"]
            handle.write(" ".join(row) + "\n")
    status, counts, verdict, verdicts = check(damaged, os.path.join(work, "damaged"), 10)
    if status == 0 or verdict != "FAIL":
        failures.append("checker passed a fault list that calls detected fault %d redundant" % false_claim)
    if verdicts.get(false_claim) != "refuted":
        failures.append("relabelled fault %d came out %s, not refuted" % (false_claim, verdicts.get(false_claim)))
    if counts[2] != 1:
        failures.append("damaged list: %d refuted, expected exactly 1" % counts[2])

    for line in failures:
        print("FAIL " + line)
    if failures:
        sys.exit(1)
    print("pass  %d redundant faults confirmed, relabelled detected fault %d refuted" % (len(redundant), false_claim))


if __name__ == "__main__":
    main()
