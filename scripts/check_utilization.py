"""Utilization and core aspect of a finished ircr layout against the floorplan's targets, as the floorplan check counts them."""
# Run as: openroad -python scripts/check_utilization.py DEF [SETTINGS]

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

# The target is met within two points either way. Above it the router runs
# short of room, and below it the core is larger than the design needs.
TOLERANCE = 0.02


def main():
    if len(sys.argv) < 2:
        print("usage: openroad -python scripts/check_utilization.py DEF [SETTINGS]")
        return 2
    check = check_floorplan.Check()
    settings_path = sys.argv[2] if len(sys.argv) > 2 else os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings.tcl")
    if not check.expect(os.path.isfile(sys.argv[1]), "no layout %s" % sys.argv[1]):
        print("utilization: 0 passed, 1 failed")
        return 1
    settings = check_floorplan.read_settings(settings_path)
    target = float(settings["target_utilization"])
    settings["utilization_range"] = [target - TOLERANCE, target + TOLERANCE]
    print("target %.0f%%, held within %.0f points" % (100 * target, 100 * TOLERANCE))

    # The block lives only as long as its design and technology
    tech, design = check_floorplan.load(sys.argv[1], settings)
    block = design.getBlock()
    check.expect(any(inst.getMaster().isBlock() for inst in block.getInsts()), "the layout holds no macro")
    check_floorplan.check_utilization(block, settings, check)
    check_floorplan.check_outline(block, settings, check)
    print("utilization: %d passed, %d failed" % (check.passes, len(check.failures)))
    return 1 if check.failures else 0


if __name__ == "__main__":
    status = main()
    sys.stdout.flush()
    # openroad -python turns every sys.exit into status 1, so leave with os._exit.
    os._exit(status)
