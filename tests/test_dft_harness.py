#!/usr/bin/env python3
"""The pattern run and the fault cross-check, each seen to pass on good input and to fail on damaged input."""

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def run(command, log):
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    return status, open(log).read()


def flip_one_expectation(text):
    """Flip the first expected L or H of a capture's outputs, or else of a scan-out unload."""
    for pattern in (r'Call\s+"capture"\s*\{[^}]*?"_po"\s*=\s*([^;]*);',
                    r'Call\s+"load_unload"\s*\{[^}]*?"scan_out\[\d+\]"\s*=\s*([^;]*);'):
        for match in re.finditer(pattern, text):
            data = match.group(1)
            for offset, character in enumerate(data):
                if character in "LH":
                    position = match.start(1) + offset
                    return text[:position] + ("H" if character == "L" else "L") + text[position + 1:]
    return None


def damaged_copies(text):
    """STIL copies that the reader must refuse."""
    copies = {"truncated": text[:len(text) * 2 // 3]}
    match = re.search(r'"pattern 1"\s*:', text)
    if match:
        copies["unknown statement"] = text[:match.start()] + "Stop;\n  " + text[match.start():]
    match = re.search(r'("scan_in\[\d+\]"\s*=\s*)([01]+)(\s*;)', text[text.find("Pattern "):])
    if match:
        start = text.find("Pattern ") + match.start(2)
        copies["short load"] = text[:start] + text[start + 1:]
    match = re.search(r"'(\d+)ns'\s*D/U", text)
    if match:
        copies["unknown event"] = text[:match.end() - 3] + "D/Q" + text[match.end():]
    return copies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine", help="pattern generator, run on its own small test netlist")
    parser.add_argument("--damaged-engine", help="the generator built with one cell's function complemented")
    parser.add_argument("--netlist", help="netlist of existing output folders")
    parser.add_argument("--good", help="existing output folder of the generator")
    parser.add_argument("--damaged", help="existing output folder of the damaged generator")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", default="3")
    arguments = parser.parse_args()

    out = os.path.abspath(arguments.out)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    passed = 0
    failed = 0

    # The generator's own small case, with the options of its unit test
    if arguments.engine:
        if not arguments.damaged_engine:
            parser.error("--engine needs --damaged-engine")
        sys.path.insert(0, os.path.join(ROOT, "tests"))
        import test_atpg
        arguments.netlist = test_atpg.CASE
        arguments.good = os.path.join(out, "generator_good")
        arguments.damaged = os.path.join(out, "generator_damaged")
        for binary, folder in ((arguments.engine, arguments.good), (arguments.damaged_engine, arguments.damaged)):
            status, log = run(test_atpg.engine_command(os.path.abspath(binary), folder, 4), folder + ".log")
            if status != 0 or not os.path.exists(os.path.join(folder, "patterns.stil")):
                print(log)
                print(f"FAIL  {binary} on {test_atpg.CASE} exited with status {status}")
                print("harness: 0 passed, 1 failed")
                return 1
    elif not (arguments.netlist and arguments.good and arguments.damaged):
        parser.error("give --engine and --damaged-engine, or --netlist, --good and --damaged")

    def verdict(ok, name, detail):
        nonlocal passed, failed
        passed += ok
        failed += not ok
        print(f"{'pass' if ok else 'FAIL'}  {name}: {detail}")

    stil = os.path.join(arguments.good, "patterns.stil")
    text = open(stil).read()

    # Whole set on the netlist
    status, log = run(["bash", "dft/run_patterns.sh", stil, arguments.netlist, os.path.join(out, "good")],
                      os.path.join(out, "good.log"))
    last = log.strip().splitlines()[-1] if log.strip() else ""
    verdict(status == 0 and re.search(r"^misses 0 ", log, re.M) is not None, "pattern run", last)

    # One expected bit flipped
    flipped = flip_one_expectation(text)
    if flipped is None:
        verdict(False, "flipped expectation", "no expected L or H to flip")
    else:
        path = os.path.join(out, "flipped.stil")
        with open(path, "w") as handle:
            handle.write(flipped)
        status, log = run(["bash", "dft/run_patterns.sh", path, arguments.netlist, os.path.join(out, "flipped")],
                          os.path.join(out, "flipped.log"))
        misses = re.search(r"^misses (\d+) \(known (\d+).*$", log, re.M)
        ok = status != 0 and misses is not None and misses.group(1) == "1" and misses.group(2) == "1"
        verdict(ok, "flipped expectation", misses.group(0) if misses else "no miss count")

    # Damaged STIL files the reader must refuse
    for name, copy in damaged_copies(text).items():
        path = os.path.join(out, re.sub(r"\W+", "_", name) + ".stil")
        with open(path, "w") as handle:
            handle.write(copy)
        status, log = run([sys.executable, "dft/stil_vectors.py", path, "--out", path + ".vec"],
                          path + ".log")
        error = [line for line in log.splitlines() if "error" in line]
        verdict(status != 0 and bool(error), f"reader refuses {name}", error[0] if error else "accepted")

    # Fault cross-check with the good and the damaged generator
    for name, folder, wanted in (("cross-check", arguments.good, True),
                                 ("cross-check, damaged cell", arguments.damaged, False)):
        command = [sys.executable, "dft/cross_check.py", "--netlist", arguments.netlist,
                   "--stil", os.path.join(folder, "patterns.stil"), "--faults", os.path.join(folder, "faults.txt"),
                   "--liberty", arguments.liberty, "--out", os.path.join(out, re.sub(r"\W+", "_", name)),
                   "--jobs", arguments.jobs]
        status, log = run(command, os.path.join(out, re.sub(r"\W+", "_", name) + ".log"))
        counts = re.search(r"^cross-check: (\d+) passed, (\d+) failed$", log, re.M)
        ran = counts is not None and "could not run" not in log
        if wanted:
            ok = ran and status == 0 and counts.group(2) == "0"
        else:
            ok = ran and status != 0 and int(counts.group(2)) > 0
        detail = counts.group(0) if counts else "no verdict"
        disagreement = re.search(r"^\s*(\S+\s+\S+\s+sa[01]\s+\S+).*DISAGREE$", log, re.M)
        if not wanted and disagreement:
            detail += f" (first: {' '.join(disagreement.group(1).split())})"
        verdict(ok, name, detail)

    print(f"harness: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
