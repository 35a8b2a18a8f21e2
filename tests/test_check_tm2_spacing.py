"""The TopMetal2 spacing check must fail on wide lines too close, and on fill at a corridor's edge."""
# Run as: python3 tests/test_check_tm2_spacing.py

import os
import subprocess
import sys
import tempfile

import klayout.db as db

CHECKER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "check_tm2_spacing.py")
CORRIDORS = ["--corridor-fractions", "0.1666667", "0.5", "0.8333333", "--corridor-width", "60",
             "--corridor-clearance", "5"]


def draw(path, boxes):
    """A 1200 x 600 um die with TopMetal2 boxes given in um as (left, bottom, right, top, datatype)."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ircr")
    top.shapes(layout.layer(189, 4)).insert(db.DBox(0, 0, 1200, 600))
    for left, bottom, right, top_edge, datatype in boxes:
        top.shapes(layout.layer(134, datatype)).insert(db.DBox(left, bottom, right, top_edge))
    layout.write(path)


def run(path):
    result = subprocess.run([sys.executable, CHECKER, path] + CORRIDORS, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    return result.returncode, result.stdout


# Corridors of this die are centred at x 200, 600 and 1000 um, 60 um wide.
CASES = [
    # name, shapes, whether the check must pass, text that a failure must show
    ("a 10 um line 3 um beside another over 100 um",
     [(400, 100, 410, 300, 0), (413, 150, 415, 250, 0)], False, "wide TopMetal2 at (400.00, 100.00)"),
    ("the same lines 5 um apart",
     [(400, 100, 410, 300, 0), (415, 150, 417, 250, 0)], True, ""),
    ("a 10 um line 3 um beside another over 40 um",
     [(400, 100, 410, 300, 0), (413, 150, 415, 190, 0)], True, ""),
    ("a 10 um fill column 2 um from the middle corridor over 80 um",
     [(632, 100, 642, 180, 22)], False, "TM2.bR"),
    ("a 5 um fill box 3 um from the first corridor",
     [(233, 100, 238, 110, 22)], False, "5 um clearance"),
    ("a 5 um fill box 5 um from the first corridor",
     [(235, 100, 240, 110, 22)], True, ""),
]


def main():
    misses = 0
    with tempfile.TemporaryDirectory() as folder:
        for number, (name, boxes, passes, shown) in enumerate(CASES):
            path = os.path.join(folder, f"case{number}.gds")
            draw(path, boxes)
            status, text = run(path)
            if passes and status != 0:
                misses += 1
                print(f"MISS {name}: the check failed (exit {status})\n{text}")
            elif not passes and (status != 1 or shown not in text or " 0 failed" in text):
                misses += 1
                print(f"MISS {name}: the check did not fail as expected (exit {status})\n{text}")
            else:
                print(f"ok   {name}")
    print(f"{len(CASES) - misses} passed, {misses} failed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
