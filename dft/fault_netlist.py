#!/usr/bin/env python3
"""Copy of a gate-level netlist with stuck-at faults on chosen cell pins, one selected at run time by +fault=N."""

import argparse
import re
import sys

SELECT = "fault_select"
PREFIX = "fault_pin_"

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<symbol>.)
""", re.S | re.X)

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify", "endspecify"}


class NetlistError(Exception):
    pass


def tokens_of(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        yield kind, match.group(kind), match.start(), match.end()


def plain(name):
    return name[1:] if name.startswith("\\") else name


def liberty_directions(path):
    """Pin directions of every cell, from the Liberty groups cell (...) { pin (...) { direction : ...; } }."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    cells = {}
    stack = []
    for match in re.finditer(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|direction\s*:\s*\"?(\w+)\"?\s*;", text):
        if match.group(0) == "}":
            if stack:
                stack.pop()
            continue
        if match.group(3) is not None:
            if len(stack) >= 2 and stack[-1][0] == "pin" and stack[-2][0] == "cell":
                cells[stack[-2][1]][stack[-1][1]] = match.group(3)
            continue
        group, name = match.group(1), match.group(2).strip().strip('"')
        stack.append((group, name))
        if group == "cell":
            cells.setdefault(name, {})
    if not cells:
        raise NetlistError(f"{path}: no cells")
    return cells


def read_instances(text, module):
    """Instances of the top module: name -> (cell, {pin: (start, end, expression)}, close offset)."""
    tokens = list(tokens_of(text))
    position = 0
    found = None
    while position < len(tokens):
        kind, value, _, _ = tokens[position]
        if kind == "name" and value == "module":
            name = plain(tokens[position + 1][1])
            if module is None or name == module:
                if found is not None:
                    raise NetlistError("more than one module, name the top one with --module")
                found = position
        position += 1
    if found is None:
        raise NetlistError(f"module {module or ''} not found")
    module_name = plain(tokens[found + 1][1])
    position = found
    while tokens[position][1] != ";":
        position += 1
    position += 1

    instances = {}
    names = set()
    end_offset = None
    while position < len(tokens):
        kind, value, start, _ = tokens[position]
        if kind == "name" and value == "endmodule":
            end_offset = start
            break
        statement = []
        while position < len(tokens) and tokens[position][1] != ";":
            statement.append(tokens[position])
            position += 1
        if position >= len(tokens):
            raise NetlistError("statement without ';'")
        position += 1
        for token in statement:
            if token[0] in ("name", "escaped"):
                names.add(plain(token[1]))
        if not statement or statement[0][0] != "name" or statement[0][1] in KEYWORDS:
            continue
        read_instance(statement, instances)
    if end_offset is None:
        raise NetlistError(f"module {module_name} has no endmodule")
    return module_name, instances, names, end_offset


def read_instance(statement, instances):
    cell = statement[0][1]
    index = 1
    if statement[index][1] == "#":
        depth = 0
        index += 1
        while True:
            depth += {"(": 1, ")": -1}.get(statement[index][1], 0)
            index += 1
            if depth == 0:
                break
    name_token = statement[index]
    if name_token[0] not in ("name", "escaped") or statement[index + 1][1] != "(":
        raise NetlistError(f"statement at offset {statement[0][2]} not understood")
    name = plain(name_token[1])
    pins = {}
    index += 2
    while index < len(statement) and statement[index][1] != ")":
        if statement[index][1] == ",":
            index += 1
            continue
        if statement[index][1] != "." or statement[index + 2][1] != "(":
            raise NetlistError(f"instance {name}: only named connections are supported")
        pin = plain(statement[index + 1][1])
        index += 3
        depth = 1
        first = index
        while depth:
            depth += {"(": 1, ")": -1}.get(statement[index][1], 0)
            index += 1
        inner = statement[first:index - 1]
        if inner:
            # An escaped name ends at white space, so it keeps its trailing blank
            expression = "".join(token[1] + " " if token[0] == "escaped" else token[1] for token in inner)
            pins[pin] = (inner[0][2], inner[-1][3], expression)
        else:
            opening = statement[first - 1][3]
            pins[pin] = (opening, opening, "")
    if name in instances:
        raise NetlistError(f"instance {name} declared twice")
    close = statement[index][2] if index < len(statement) else statement[-1][3]
    instances[name] = (cell, pins, close)


def read_faults(path):
    faults = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) < 3 or fields[2] not in ("sa0", "sa1"):
            raise NetlistError(f"{path}:{number}: fault line not understood")
        faults.append((fields[0], fields[1], int(fields[2][2])))
    return faults


def rewrite(text, module, faults, directions):
    module_name, instances, names, end_offset = read_instances(text, module)
    if any(name.startswith(PREFIX) for name in names) or SELECT in names:
        raise NetlistError(f"the netlist already uses the names {PREFIX}* or {SELECT}")

    # Faults grouped by pin, each with its select number
    by_pin = {}
    selects = []
    for number, (identifier, site, value) in enumerate(faults, 1):
        if site.startswith("port:"):
            raise NetlistError(f"fault {identifier}: port faults act in the testbench, not in the netlist")
        instance, _, pin = site.rpartition("/")
        if instance not in instances:
            raise NetlistError(f"fault {identifier}: no instance {instance}")
        cell, pins, _ = instances[instance]
        if cell not in directions:
            raise NetlistError(f"fault {identifier}: cell {cell} not in the Liberty")
        if pin not in directions[cell]:
            raise NetlistError(f"fault {identifier}: cell {cell} has no pin {pin}")
        by_pin.setdefault((instance, pin), []).append((number, value))
        selects.append((number, identifier, site, value))

    edits = []
    declarations = []
    assignments = []
    for wire, ((instance, pin), chosen) in enumerate(sorted(by_pin.items())):
        cell, pins, close = instances[instance]
        direction = directions[cell][pin]
        local = f"{PREFIX}{wire}"
        declarations.append(f" wire {local};")
        if pin in pins:
            start, end, expression = pins[pin]
            edits.append((start, end, local))
        else:
            expression = ""
            edits.append((close, close, f", .{pin}({local})"))
        choice = " : ".join(f"({SELECT} == {number}) ? 1'b{value}" for number, value in chosen)
        if direction == "input":
            source = expression or "1'bz"
            assignments.append(f" assign {local} = {choice} : {source};")
        elif direction == "output":
            # The cell drives the new wire and the old net is driven through the fault choice
            if expression:
                if re.fullmatch(r"\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+", expression) or "{" in expression:
                    raise NetlistError(f"{instance}/{pin}: output connected to '{expression}'")
                assignments.append(f" assign {expression} = {choice} : {local};")
        else:
            raise NetlistError(f"{instance}/{pin}: direction {direction} not supported")

    output = []
    last = 0
    for start, end, replacement in sorted(edits):
        if start < last:
            raise NetlistError("overlapping edits")
        output.append(text[last:start])
        output.append(replacement)
        last = end
    output.append(text[last:end_offset])
    output.append(" // Fault injection, written by dft/fault_netlist.py\n")
    output.append(f" integer {SELECT};\n")
    output.append(f" initial if (!$value$plusargs(\"fault=%d\", {SELECT})) {SELECT} = 0;\n")
    output.append("\n".join(declarations + assignments) + "\n")
    output.append(text[end_offset:])
    return module_name, "".join(output), selects


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("faults", help="fault lines: <id> <instance>/<pin> <sa0|sa1> ...")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--module")
    parser.add_argument("--out", required=True)
    parser.add_argument("--map", required=True, help="select number, fault id, site and value of each fault")
    arguments = parser.parse_args()
    try:
        directions = liberty_directions(arguments.liberty)
        text = open(arguments.netlist).read()
        faults = read_faults(arguments.faults)
        module, result, selects = rewrite(text, arguments.module, faults, directions)
        with open(arguments.out, "w") as handle:
            handle.write(result)
        with open(arguments.map, "w") as handle:
            handle.write("# select id site value\n")
            for number, identifier, site, value in selects:
                handle.write(f"{number} {identifier} {site} {value}\n")
        print(f"{arguments.out}: module {module}, {len(selects)} faults on {len(set(s[2] for s in selects))} pins")
    except (NetlistError, OSError) as error:
        print(f"fault_netlist: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
