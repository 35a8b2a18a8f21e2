#!/usr/bin/env python3
"""Power of a layout by group and by unit, from the tables of scripts/power_estimate.tcl.

Registers, macros and the cells named after them belong to the unit in their name. A logic
or repair cell belongs to the units of the registers and macros that its output reaches,
shared in proportion to how many of them each unit has. Clock buffers and gates form the
clock tree. A register holds when its clock toggled in the window and its output did not.
"""
import argparse
import collections
import csv
import re
import sys

UNIT_PATTERNS = [
    (r"^u_resolver\.u_datapath\.lanes\[(\d)\]\.", "lane {0}"),
    (r"^u_resolver\.u_datapath\.u_strip\.", "strip"),
    (r"^u_resolver\.u_datapath\.u_peak\.", "peak detector"),
    (r"^u_resolver\.u_datapath\.u_rotator\.", "rotator"),
    (r"^u_resolver\.u_datapath\.u_estimator\.", "estimator"),
    (r"^u_resolver\.u_datapath\.u_regen\.", "regenerator"),
    (r"^u_resolver\.u_datapath\.", "datapath control"),
    (r"^u_resolver\.", "engine"),
    (r"^u_capture_ram_(\d)\.u_macro$", "capture RAM {0} macro"),
    (r"^u_capture_ram_(\d)\.", "capture RAM {0} read register"),
    (r"^u_estimate_ram_(\d)\.u_macro$", "estimate RAM {0} macro"),
    (r"^u_estimate_ram_(\d)\.", "estimate RAM {0} read register"),
    (r"^u_estimate_ram\.u_macro$", "estimate RAM macro"),
    (r"^u_estimate_ram\.", "estimate RAM read register"),
    (r"^u_residual_ram\.u_macro$", "residual RAM macro"),
    (r"^u_residual_ram\.", "residual RAM read register"),
    (r"^u_preamble_ram\.u_macro$", "preamble RAM macro"),
    (r"^u_preamble_ram\.", "preamble RAM read register"),
    (r"^u_capture\.", "capture"),
    (r"^(u_regs|u_axil|u_window|u_bus_reset_sync)\.", "register block"),
    (r"^(u_bist|u_collar_\w+|u_tap)\.", "BIST and TAP"),
    (r"^u_core_reset_sync\.", "engine"),
    (r"^u_cg_\w+\.", "clock tree"),
    (r"^spare_", "spares"),
]
CLOCK_CELL = re.compile(r"^(clkbuf_|clkload)|_clock_tap_|(^|\.)u_cg_\w+\.u_cell$")
PHYSICAL = re.compile(r"^sg13g2_(decap|fill|antenna)")


def named_unit(name):
    for pattern, unit in UNIT_PATTERNS:
        match = re.match(pattern, name)
        if match:
            return unit.format(*match.groups())
    return None


def read_instances(path):
    rows = []
    with open(path, newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        for row in reader:
            for key in ("internal_w", "switching_w", "leakage_w", "total_w"):
                row[key] = float(row[key])
            row["drives"] = row["drives"].split() if row["drives"] else []
            row["reads"] = row["reads"].split() if row["reads"] else []
            rows.append(row)
    if not rows:
        raise SystemExit(f"FAIL no instances in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", help="folder of groups.tsv and instances.tsv")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = read_instances(f"{args.tables}/instances.tsv")
    groups = {}
    with open(f"{args.tables}/groups.tsv", newline="") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            groups[row["group"]] = {k: float(v) for k, v in row.items() if k != "group"}
    for group in ("total", "sequential", "combinational", "clock", "macro"):
        if group not in groups:
            raise SystemExit(f"FAIL no {group} group in {args.tables}/groups.tsv")

    by_name = {row["instance"]: row for row in rows}
    loads = collections.defaultdict(list)
    for row in rows:
        for net in row["reads"]:
            loads[net].append(row["instance"])

    # Units of the named cells, then of every other cell by the sinks that its output reaches
    unit_of = {}
    for row in rows:
        name = row["instance"]
        if PHYSICAL.match(row["cell"]):
            unit_of[name] = {"physical": 1.0}
        elif CLOCK_CELL.match(name):
            unit_of[name] = {"clock tree": 1.0}
        elif row["kind"] in ("register", "macro") or named_unit(name):
            unit = named_unit(name)
            unit_of[name] = {unit or "other registers": 1.0}

    def sinks_of(name, seen):
        found = collections.Counter()
        stack = [name]
        while stack:
            current = stack.pop()
            for net in by_name[current]["drives"]:
                for load in loads.get(net, ()):
                    if load in seen:
                        continue
                    seen.add(load)
                    if load in unit_of:
                        for unit, share in unit_of[load].items():
                            found[unit] += share
                    else:
                        stack.append(load)
        return found

    for row in rows:
        name = row["instance"]
        if name in unit_of:
            continue
        found = sinks_of(name, {name})
        total = sum(found.values())
        unit_of[name] = {unit: count / total for unit, count in found.items()} if total else {"outputs": 1.0}

    # Power by unit and kind, and registers that hold while clocked
    power = collections.defaultdict(lambda: collections.defaultdict(float))
    registers = collections.defaultdict(lambda: [0, 0, 0, 0.0])
    for row in rows:
        name = row["instance"]
        kind = row["kind"]
        if kind == "other":
            kind = "clock" if "clock tree" in unit_of[name] else "logic"
        for unit, share in unit_of[name].items():
            power[unit][kind] += share * row["total_w"]
            if kind == "register":
                power[unit]["register internal"] += share * row["internal_w"]
        if row["kind"] == "register" and not name.startswith("spare_"):
            entry = registers[next(iter(unit_of[name]))]
            clocked = row["clock_toggles"] not in ("-", "") and float(row["clock_toggles"]) > 0
            if not clocked:
                entry[2] += 1
            elif row["q_toggles"] not in ("-", "") and float(row["q_toggles"]) == 0:
                entry[0] += 1
                entry[3] += row["total_w"]
            else:
                entry[1] += 1

    total = sum(sum(v for k, v in kinds.items() if k != "register internal") for kinds in power.values())
    reported = groups["total"]["total_w"]
    if abs(total - reported) > 1e-3 * reported:
        print(f"FAIL units add up to {total * 1e3:.3f} mW, the groups to {reported * 1e3:.3f} mW")
        sys.exit(1)

    with open(args.out, "w") as out:
        out.write("# Power by group (mW)\n")
        out.write(f"{'group':<16}{'internal':>10}{'switching':>10}{'leakage':>10}{'total':>10}\n")
        for group in ("sequential", "combinational", "clock", "macro", "total"):
            g = groups[group]
            out.write(f"{group:<16}{g['internal_w'] * 1e3:>10.3f}{g['switching_w'] * 1e3:>10.3f}"
                      f"{g['leakage_w'] * 1e3:>10.4f}{g['total_w'] * 1e3:>10.3f}\n")
        out.write("\n# Power by unit (mW); registers holding, moving and unclocked in the window\n")
        out.write(f"{'unit':<34}{'registers':>10}{'of which int.':>14}{'logic':>8}{'clock':>8}{'macro':>8}"
                  f"{'total':>8}{'hold':>7}{'move':>7}{'still':>7}{'hold mW':>9}\n")
        order = sorted(power, key=lambda unit: -sum(v for k, v in power[unit].items() if k != "register internal"))
        for unit in order:
            kinds = power[unit]
            unit_total = sum(v for k, v in kinds.items() if k != "register internal")
            hold, move, still, hold_w = registers.get(unit, [0, 0, 0, 0.0])
            out.write(f"{unit:<34}{kinds['register'] * 1e3:>10.3f}{kinds['register internal'] * 1e3:>14.3f}"
                      f"{kinds['logic'] * 1e3:>8.3f}{kinds['clock'] * 1e3:>8.3f}{kinds['macro'] * 1e3:>8.3f}"
                      f"{unit_total * 1e3:>8.3f}{hold:>7d}{move:>7d}{still:>7d}{hold_w * 1e3:>9.3f}\n")
        hold = sum(r[0] for r in registers.values())
        move = sum(r[1] for r in registers.values())
        still = sum(r[2] for r in registers.values())
        hold_w = sum(r[3] for r in registers.values())
        out.write(f"{'all':<34}{'':>10}{'':>14}{'':>8}{'':>8}{'':>8}{total * 1e3:>8.3f}{hold:>7d}{move:>7d}"
                  f"{still:>7d}{hold_w * 1e3:>9.3f}\n")
    print(open(args.out).read())


if __name__ == "__main__":
    main()
