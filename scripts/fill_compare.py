# Slack change from the metal fill at the worst endpoints: setup at the slow corner, hold at the fast one
import argparse
import os
import statistics
import sys

CORNERS = [("slow", "max", "setup"), ("fast", "min", "hold")]
KEYS = {"fill_boxes": int, "square_twins": int, "corner": str, "side": str, "nets": int, "total_cap_pf": float,
        "worst_ns": float}

parser = argparse.ArgumentParser(description="Compare the timing runs with and without the metal fill.")
parser.add_argument("--without", required=True, help="folder of the runs without fill")
parser.add_argument("--with", dest="filled", required=True, help="folder of the runs with fill")
parser.add_argument("--count", type=int, default=100)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"error: {message}")


def read(path):
    """Summary and the worst slack of each endpoint, {pin: (slack, role)}."""
    if not os.path.exists(path):
        fail(f"no timing table {path}")
    summary, ends = {}, {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "end" and len(fields) == 4:
                    slack, role, pin = float(fields[1]), fields[2], fields[3]
                    if pin not in ends or slack < ends[pin][0]:
                        ends[pin] = (slack, role)
                elif fields[0] in KEYS and len(fields) == 2:
                    summary[fields[0]] = KEYS[fields[0]](fields[1])
                else:
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: cannot read '{line.rstrip()}'")
    missing = [key for key in KEYS if key not in summary]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    return summary, ends


rows = []
for corner, side, check in CORNERS:
    base, base_ends = read(os.path.join(args.without, f"{corner}.tsv"))
    filled, filled_ends = read(os.path.join(args.filled, f"{corner}.tsv"))

    # Both runs must be what they claim to be
    for name, summary in (("without", base), ("with", filled)):
        if summary["corner"] != corner or summary["side"] != side:
            fail(f"the {name} run at {corner} is of {summary['corner']} {summary['side']}, not {corner} {side}")
    if base["fill_boxes"] != 0:
        fail(f"the run without fill at {corner} holds {base['fill_boxes']} fill boxes")
    if filled["fill_boxes"] == 0:
        fail(f"the run with fill at {corner} holds no fill box")
    if filled["nets"] != base["nets"]:
        fail(f"{filled['nets']} nets with fill against {base['nets']} without at {corner}")
    added = filled["total_cap_pf"] - base["total_cap_pf"]
    if added <= 0:
        fail(f"the fill added no capacitance at {corner} ({base['total_cap_pf']:.3f} pF without, "
             f"{filled['total_cap_pf']:.3f} pF with), so the extraction did not see it")

    # Worst endpoints without fill, each looked up with fill
    if len(base_ends) < args.count:
        fail(f"only {len(base_ends)} {check} endpoints at {corner}")
    worst = sorted(base_ends, key=lambda pin: (base_ends[pin][0], pin))[:args.count]
    lost = [pin for pin in worst if pin not in filled_ends]
    if lost:
        fail(f"{len(lost)} of the worst {check} endpoints at {corner} are not timed with fill, such as {lost[0]}")
    changes = {pin: filled_ends[pin][0] - base_ends[pin][0] for pin in worst}
    loss_pin = min(changes, key=lambda pin: (changes[pin], pin))
    rows.append({
        "corner": corner, "check": check,
        "worst_without": base["worst_ns"], "worst_with": filled["worst_ns"],
        "largest_loss": changes[loss_pin], "loss_pin": loss_pin, "largest_gain": max(changes.values()),
        "median": statistics.median(changes.values()),
        "cap_without": base["total_cap_pf"], "cap_with": filled["total_cap_pf"],
        "left": base["worst_ns"] + changes[loss_pin],
        "boxes": filled["fill_boxes"], "twins": filled["square_twins"],
    })

lines = []
for row in rows:
    lines += [
        f"{row['corner']} corner, {row['check']}, worst {args.count} endpoints without fill "
        f"({row['boxes']} fill boxes, {row['twins']} square twins)",
        f"  worst slack without fill       {row['worst_without']:8.3f} ns",
        f"  worst slack with fill          {row['worst_with']:8.3f} ns",
        f"  largest loss                   {row['largest_loss']:8.3f} ns at {row['loss_pin']}",
        f"  largest gain                   {row['largest_gain']:8.3f} ns",
        f"  median change                  {row['median']:8.3f} ns",
        f"  worst slack less largest loss  {row['left']:8.3f} ns",
        f"  total net capacitance          {row['cap_without']:8.1f} pF without, {row['cap_with']:.1f} pF with "
        f"(+{100 * (row['cap_with'] / row['cap_without'] - 1):.1f}%)",
    ]
negative = [row for row in rows if min(row["worst_with"], row["left"]) < 0]
lines.append(f"fill coupling estimate: {len(rows)} corners compared, {len(negative)} with a negative slack left")
with open(args.out, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if negative else 0)
