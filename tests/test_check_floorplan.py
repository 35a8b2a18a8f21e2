"""The floorplan check must fail on a placed layout whose residual RAM is turned over, on a core
that is not the planned rectangle, and on two pins that trade places along an edge."""
# Run as: LAYOUT_PYTHON="openroad -python" python3 tests/test_check_floorplan.py DEF SETTINGS PINS

import os
import re
import shlex
import subprocess
import sys
import tempfile

RESIDUAL = "RM_IHPSG13_2P_512x32_c2_bm_bist"


def main():
    layout_def, settings, reference_pins = sys.argv[1], sys.argv[2], sys.argv[3]
    command = shlex.split(os.environ.get("LAYOUT_PYTHON", "openroad -python"))
    checker = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "check_floorplan.py")

    # The residual is mirrored so that its pins face north; R0 turns them to the die edge.
    text = open(layout_def).read()
    damaged, count = re.subn(r"(- \S+ %s \+ \w+ \( -?\d+ -?\d+ \) )FS ;" % RESIDUAL, r"\1N ;", text)
    if count != 1:
        print("the residual RAM is not mirrored in %s, so the test has no layout to damage" % layout_def)
        return 1

    # A square core: the same layout held to a plan of 1:1
    plan = open(settings).read()
    square, ratios = re.subn(r"^set aspect_ratio .*$", "set aspect_ratio 1.00", plan, flags=re.M)
    if ratios != 1:
        print("%s sets no aspect_ratio, so the test has no plan to damage" % settings)
        return 1

    # Two register-bus pins on the north edge trade places
    places = {}
    for name in ("s_axil_araddr[2]", "s_axil_araddr[3]"):
        found = re.search(r"^ *- %s .*?\+ (?:PLACED|FIXED) \( (-?\d+ -?\d+) \)" % re.escape(name), text, re.M | re.S)
        if found is None:
            print("%s has no placed pin in %s, so the test has no pins to swap" % (name, layout_def))
            return 1
        places[name] = found
    first, second = places["s_axil_araddr[2]"], places["s_axil_araddr[3]"]
    spans = sorted([(first.start(1), first.end(1), second.group(1)), (second.start(1), second.end(1), first.group(1))])
    swapped = text
    for start, end, value in reversed(spans):
        swapped = swapped[:start] + value + swapped[end:]

    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        damaged_def = os.path.join(folder, "damaged.def")
        with open(damaged_def, "w") as handle:
            handle.write(damaged)
        square_settings = os.path.join(folder, "square.tcl")
        with open(square_settings, "w") as handle:
            handle.write(square)
        swapped_def = os.path.join(folder, "swapped.def")
        with open(swapped_def, "w") as handle:
            handle.write(swapped)
        order = ["--pin-order", reference_pins]
        cases = [
            ("the layout as placed", layout_def, [settings] + order, []),
            ("a turned residual RAM", damaged_def, [settings], ["residual is R0, not MX", "face the die edge"]),
            ("a core off the planned ratio", layout_def, [square_settings], ["core aspect"]),
            ("two pins out of the reference's order", swapped_def, [settings] + order, ["not in the reference's order"]),
        ]
        for name, path, plan_arguments, expected in cases:
            result = subprocess.run(command + [checker, path] + plan_arguments, stdin=subprocess.DEVNULL,
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
            for line in failures:
                print(line)
            if not expected:
                if result.returncode != 0 or failures:
                    print("the check failed %s (exit %d)" % (name, result.returncode))
                    failed += 1
                else:
                    passed += 1
                continue
            missing = [message for message in expected if not any(message in line for line in failures)]
            if result.returncode == 0 or missing:
                print("the check passed %s (exit %d, missing: %s)" % (name, result.returncode, missing))
                failed += 1
            else:
                passed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
