#!/usr/bin/env python3
"""The drop-in check on damaged abstracts: test_check_dropin.py RELEASE.lef WORK_FOLDER

A copy passes, and each damaged copy (one pin moved by one track, one pin on another layer, the outline
grown by one site, a TopMetal2 blockage dropped, no macro at all) must fail on the item it damages.
"""
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "check_dropin.py")


def move_first_rect(text, pin, dx):
    start = text.index(f"  PIN {pin}\n")
    end = text.index(f"  END {pin}\n", start)
    body = text[start:end]
    match = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body)
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    moved = f"RECT  {x0 + dx:.3f} {y0} {x1 + dx:.3f} {y1} ;"
    return text[:start] + body[:match.start()] + moved + body[match.end():] + text[end:]


def relayer_first_port(text, pin, layer):
    start = text.index(f"  PIN {pin}\n")
    end = text.index(f"  END {pin}\n", start)
    body = re.sub(r"(PORT\s+LAYER )\S+", r"\g<1>" + layer, text[start:end], count=1)
    return text[:start] + body + text[end:]


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: test_check_dropin.py RELEASE.lef WORK_FOLDER")
    release, work = sys.argv[1], sys.argv[2]
    os.makedirs(work, exist_ok=True)
    text = open(release).read()
    size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    cases = [
        ("copy", text, 0, "dropin: "),
        ("pin moved", move_first_rect(text, "irq", 0.48), 1, "FAIL  pin shapes"),
        ("pin on another layer", relayer_first_port(text, "s_axis_tvalid", "Metal4"), 1, "FAIL  pin shapes"),
        ("outline grown", text.replace(size.group(0), f"SIZE {float(size.group(1)) + 0.48:.2f} BY {size.group(2)} ;"),
         1, "FAIL  outline size"),
        ("TopMetal2 blockage dropped", re.sub(r"(LAYER TopMetal2 ;\s*\n\s*RECT[^\n]*\n)", "LAYER TopMetal2 ;\n", text,
                                              count=1), 1, "FAIL  blockages on TopMetal2"),
        ("no macro", "VERSION 5.8 ;\n", 1, "FAIL"),
    ]
    passed = 0
    failed = 0
    for name, damaged, expected, message in cases:
        path = os.path.join(work, re.sub(r"\W+", "_", name) + ".lef")
        with open(path, "w") as out:
            out.write(damaged)
        if damaged == text and expected:
            print(f"FAIL  {name}: the damage did not change the abstract")
            failed += 1
            continue
        run = subprocess.run([sys.executable, CHECK, release, path], capture_output=True, text=True)
        output = run.stdout + run.stderr
        if (run.returncode != 0) == bool(expected) and message in output:
            print(f"pass  {name}: exit {run.returncode}")
            passed += 1
        else:
            print(f"FAIL  {name}: exit {run.returncode}, expected {'a failure' if expected else 'a pass'} "
                  f"with '{message}'")
            failed += 1
    print(f"dropin damage tests: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
