"""The pattern generator on a small netlist whose fault classes were worked out by hand."""
# Run as: python3 tests/test_atpg.py ENGINE WORK

import filecmp
import os
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASE = os.path.join(ROOT, "tests", "cases", "atpg_small.v")
EXPECTED = os.path.join(ROOT, "tests", "cases", "atpg_small_expected.txt")


def engine_command(engine, out, threads):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        sys.exit("FAIL PDK_ROOT is not set")
    cells = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    macro = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib",
                         "RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib")
    return [engine, "--netlist", CASE, "--top", "atpg_small", "--liberty", cells, "--macro-liberty", macro,
            "--clock", "clk", "--scan-enable", "scan_en", "--scan-in", "scan_in", "--scan-out", "scan_out",
            "--hold", "test_mode=1", "--reset", "rst_n", "--threads", str(threads), "--seed", "1",
            "--backtracks", "100", "--out", out]


def run(engine, out, threads):
    result = subprocess.run(engine_command(engine, out, threads), stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True, timeout=120)
    if result.returncode != 0:
        print(result.stdout)
        sys.exit("FAIL engine exited with status %d" % result.returncode)


def read_expected():
    classes, counts = {}, {}
    with open(EXPECTED) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] in ("uncollapsed", "collapsed") and len(words) == 2:
                counts[words[0]] = int(words[1])
            elif len(words) == 4:
                classes[(words[0], words[1])] = (words[2], words[3])
            else:
                sys.exit("FAIL %s:%d cannot be read" % (EXPECTED, number))
    return classes, counts


def read_faults(path):
    classes, representatives = {}, set()
    with open(path) as handle:
        header = handle.readline()
        if not header.startswith("#"):
            sys.exit("FAIL %s has no header line" % path)
        for number, line in enumerate(handle, 2):
            words = line.split()
            if len(words) != 7:
                sys.exit("FAIL %s:%d cannot be read" % (path, number))
            key = (words[1], words[2])
            if key in classes:
                sys.exit("FAIL %s lists %s %s twice" % (path, words[1], words[2]))
            classes[key] = (words[3], words[4])
            representatives.add(words[5])
            if words[3] == "DT" and not words[6].isdigit():
                sys.exit("FAIL %s:%d is DT without a pattern" % (path, number))
    return classes, len(representatives)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: test_atpg.py ENGINE WORK")
    engine, work = sys.argv[1], sys.argv[2]
    os.makedirs(work, exist_ok=True)
    first, second = os.path.join(work, "first"), os.path.join(work, "second")
    run(engine, first, 2)
    run(engine, second, 2)

    failures = []
    for name in ("patterns.stil", "faults.txt", "coverage.rpt", "summary.json", "engine.log"):
        if not os.path.isfile(os.path.join(first, name)):
            failures.append("missing %s" % name)
    for name in ("patterns.stil", "faults.txt", "coverage.rpt"):
        if not filecmp.cmp(os.path.join(first, name), os.path.join(second, name), shallow=False):
            failures.append("%s differs between two runs with the same seed and threads" % name)

    expected, counts = read_expected()
    found, collapsed = read_faults(os.path.join(first, "faults.txt"))
    if len(found) != counts.get("uncollapsed"):
        failures.append("uncollapsed faults: expected %s, found %d" % (counts.get("uncollapsed"), len(found)))
    if collapsed != counts.get("collapsed"):
        failures.append("collapsed faults: expected %s, found %d" % (counts.get("collapsed"), collapsed))
    for key in sorted(set(expected) | set(found)):
        if expected.get(key) != found.get(key):
            failures.append("%s %s: expected %s, found %s" % (key[0], key[1], " ".join(expected.get(key, ("none",))),
                                                              " ".join(found.get(key, ("none",)))))
    for line in failures:
        print("FAIL " + line)
    if failures:
        sys.exit(1)
    print("pass  %d faults (%d collapsed) in their expected classes, outputs repeat exactly" % (len(found), collapsed))


if __name__ == "__main__":
    main()
