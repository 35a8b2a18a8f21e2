"""The floorplan check must fail on a placed layout whose residual RAM is turned over."""
# Run as: LAYOUT_PYTHON="openroad -python" python3 tests/test_check_floorplan.py DEF SETTINGS

import os
import re
import shlex
import subprocess
import sys
import tempfile

RESIDUAL = "RM_IHPSG13_2P_512x32_c2_bm_bist"


def main():
    layout_def, settings = sys.argv[1], sys.argv[2]
    command = shlex.split(os.environ.get("LAYOUT_PYTHON", "openroad -python"))
    checker = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "check_floorplan.py")

    # The residual is mirrored so that its pins face north; R0 turns them to the die edge.
    text = open(layout_def).read()
    damaged, count = re.subn(r"(- \S+ %s \+ \w+ \( -?\d+ -?\d+ \) )FS ;" % RESIDUAL, r"\1N ;", text)
    if count != 1:
        print("the residual RAM is not mirrored in %s, so the test has no layout to damage" % layout_def)
        return 1

    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "damaged.def")
        with open(path, "w") as handle:
            handle.write(damaged)
        result = subprocess.run(command + [checker, path, settings], stdin=subprocess.DEVNULL,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    for line in failures:
        print(line)

    expected = ["residual is R0, not MX", "face the die edge"]
    missing = [message for message in expected if not any(message in line for line in failures)]
    if result.returncode == 0 or missing:
        print("the check passed a turned residual RAM (exit %d, missing: %s)" % (result.returncode, missing))
        return 1
    print("1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
