#!/usr/bin/env python3
"""Logic that only holds the registers behind each bank clock gate, in a final netlist."""

import argparse
import collections
import concurrent.futures
import csv
import itertools
import os
import random
import re
import subprocess
import sys

MACRO_OUTPUTS = ("A_DOUT", "B_DOUT")
HELD_LOW = ("scan_en",)


# Liberty functions

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!()*+^&|']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&"):
            take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text}")
    return tree


def python_of(node):
    kind = node[0]
    if kind == "pin":
        return node[1]
    if kind == "const":
        return "FULL" if node[1] else "0"
    if kind == "not":
        return f"(FULL ^ {python_of(node[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_of(node[1])} {operator} {python_of(node[2])})"


def smt_of(node, names):
    kind = node[0]
    if kind == "pin":
        return names[node[1]]
    if kind == "const":
        return "true" if node[1] else "false"
    if kind == "not":
        return f"(not {smt_of(node[1], names)})"
    return f"({kind} {smt_of(node[1], names)} {smt_of(node[2], names)})"


def liberty_cells(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S).replace("\\\n", " ")
    cells = {}
    stack = []
    pattern = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;]*);')
    for match in pattern.finditer(text):
        if match.group(0) == "}":
            stack.pop()
            continue
        if match.group(1):
            stack.append((match.group(1), match.group(2).strip().strip('"')))
            if len(stack) == 2 and stack[1][0] == "cell":
                cells[stack[1][1]] = {"area": 0.0, "pins": {}, "next_state": None, "statetable": False}
            continue
        key, value = match.group(3), match.group(4).strip().strip('"')
        groups = [group for group, _ in stack]
        if groups[1:] == ["cell"] and key == "area":
            cells[stack[1][1]]["area"] = float(value)
        elif groups[1:] == ["cell", "pin"] and key in ("direction", "function"):
            cells[stack[1][1]]["pins"].setdefault(stack[2][1], {})[key] = value
        elif groups[1:] == ["cell", "ff"] and key == "next_state":
            cells[stack[1][1]]["next_state"] = value
        elif groups[1:] == ["cell", "statetable"]:
            cells[stack[1][1]]["statetable"] = True
    if not cells:
        sys.exit(f"no cells in {path}")
    return cells


# Netlist

def read_netlist(path):
    text = open(path).read()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in (name.strip() for name in names.split(",")):
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+|[^\s()]*)\s*\)")
    for cell, name, body in statement.findall(text):
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, expression in connection.findall(body):
            if expression.startswith("{"):
                pins[pin] = [net.strip().lstrip("\\") for net in expression[1:-1].split(",")]
            elif expression:
                pins[pin] = expression.lstrip("\\")
        instances[name.lstrip("\\")] = (cell, pins)
    return ports, instances


class Design:
    def __init__(self, netlist, liberty):
        self.library = liberty_cells(liberty)
        self.ports, self.instances = read_netlist(netlist)
        self.flops, self.gates, self.logic = {}, {}, {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            if cell not in self.library:
                if not cell.startswith("RM_IHPSG13"):
                    sys.exit(f"cell {cell} of {name} is in no Liberty")
                for pin, nets in pins.items():
                    for net in (nets if isinstance(nets, list) else [nets]):
                        if pin in MACRO_OUTPUTS:
                            self.driver[net] = (name, pin)
                        else:
                            self.loads[net].append((name, pin))
                continue
            entry = self.library[cell]
            for pin, net in pins.items():
                if pin not in entry["pins"]:
                    sys.exit(f"pin {pin} of {name} ({cell}) is not in the Liberty")
                if entry["pins"][pin].get("direction") == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            if entry["next_state"]:
                self.flops[name] = cell
            elif entry["statetable"]:
                self.gates[name] = cell
            elif any(pin.get("direction") == "output" for pin in entry["pins"].values()):
                self.logic[name] = cell
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))

        self.functions = {}
        for cell in set(self.logic.values()):
            entry = self.library[cell]
            inputs = sorted(pin for pin, data in entry["pins"].items() if data.get("direction") == "input")
            outputs = [pin for pin, data in entry["pins"].items() if data.get("direction") == "output"]
            if len(outputs) != 1 or "function" not in entry["pins"][outputs[0]]:
                sys.exit(f"{cell}: expected one output with a function")
            tree = parse_function(entry["pins"][outputs[0]]["function"])
            self.functions[cell] = (inputs, outputs[0], tree)

    def inputs(self, name):
        return self.functions[self.logic[name]][0]

    def output(self, name):
        return self.instances[name][1].get(self.functions[self.logic[name]][1])

    def net(self, name, pin):
        return self.instances[name][1][pin]

    def source(self, net):
        found = self.driver.get(net)
        return found[0] if found and found[0] in self.logic else None

    def fanin(self, nets):
        cone = set()
        stack = list(nets)
        while stack:
            name = self.source(stack.pop())
            if name and name not in cone:
                cone.add(name)
                stack += [self.net(name, pin) for pin in self.inputs(name)]
        return cone

    def fanout_sinks(self, name):
        reached, seen, stack = set(), set(), [name]
        while stack:
            cell = stack.pop()
            if cell in seen:
                continue
            seen.add(cell)
            if cell in self.logic:
                if self.output(cell):
                    stack += [load for load, _ in self.loads[self.output(cell)]]
            else:
                reached.add(cell)
        return reached

    def clock_sinks(self, net):
        found = []
        for load, pin in self.loads[net]:
            if load in self.flops and pin == "CLK":
                found.append(load)
            elif load in self.logic and len(self.inputs(load)) == 1 and self.output(load):
                found += self.clock_sinks(self.output(load))
        return found


# Signatures under random values, functional mode

class Signatures:
    def __init__(self, design, width, seed):
        self.design = design
        self.full = (1 << width) - 1
        self.evaluators = {cell: eval(f"lambda FULL, {', '.join(inputs)}: {python_of(tree)}" if inputs
                                      else f"lambda FULL: {python_of(tree)}")
                           for cell, (inputs, _, tree) in design.functions.items()}
        generator = random.Random(seed)
        self.value = {}
        for net, (name, pin) in sorted(design.driver.items()):
            if name == "port" or name in design.flops or name in design.gates or pin in MACRO_OUTPUTS:
                self.value[net] = generator.getrandbits(width)
        for port in HELD_LOW:
            self.value[port] = 0
        self.order = self.topological_order()
        for name in self.order:
            if design.output(name):
                self.value[design.output(name)] = self.evaluate(name, self.value)
        self.position = {name: index for index, name in enumerate(self.order)}

    def topological_order(self):
        design = self.design
        pending = {}
        ready = collections.deque()
        for name in design.logic:
            pending[name] = sum(1 for pin in design.inputs(name) if design.net(name, pin) not in self.value
                                and design.source(design.net(name, pin)))
            undriven = [pin for pin in design.inputs(name) if design.driver.get(design.net(name, pin)) is None]
            if undriven:
                sys.exit(f"{name}: undriven inputs {undriven}")
            if pending[name] == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.popleft()
            order.append(name)
            if not self.design.output(name):
                continue
            for load, pin in design.loads[design.output(name)]:
                if load in pending:
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
        if len(order) != len(design.logic):
            sys.exit(f"{len(design.logic) - len(order)} cells lie on a combinational loop")
        return order

    def evaluate(self, name, values, tied=None):
        tied = tied or {}
        arguments = [(self.full if tied[pin] else 0) if pin in tied else values[self.design.net(name, pin)]
                     for pin in self.design.inputs(name)]
        return self.evaluators[self.design.logic[name]](self.full, *arguments) & self.full


# Proofs with an SMT solver, one session for each gate

class Solver:
    def __init__(self, design, cone, enable, transcript):
        self.design = design
        self.names = {}
        self.transcript = open(transcript, "w") if transcript else None
        self.process = subprocess.Popen(["z3", "-in", "-smt2"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        stderr=subprocess.STDOUT, text=True)
        lines = ["(set-option :print-success false)"]
        for name in sorted(cone):
            for net in [self.design.net(name, pin) for pin in design.inputs(name)] + [design.output(name)]:
                lines += self.declare(net)
        lines += self.declare(enable)
        for name in sorted(cone):
            lines.append(f"(assert (= {self.names[design.output(name)]} {self.expression(name, self.names)}))")
        for port in HELD_LOW:
            if port in self.names:
                lines.append(f"(assert (not {self.names[port]}))")
        self.enable = self.names[enable]
        self.send(lines)
        self.queries = 0

    def declare(self, net):
        if net in self.names:
            return []
        self.names[net] = f"n{len(self.names)}"
        return [f"(declare-const {self.names[net]} Bool)"]

    def expression(self, name, names, tied=None):
        tied = tied or {}
        inputs, _, tree = self.design.functions[self.design.logic[name]]
        pins = {pin: ("true" if tied[pin] else "false") if pin in tied else names[self.design.net(name, pin)]
                for pin in inputs}
        return smt_of(tree, pins)

    def send(self, lines):
        text = "\n".join(lines) + "\n"
        self.process.stdin.write(text)
        if self.transcript:
            self.transcript.write(text)

    def unsatisfiable(self, lines):
        self.queries += 1
        self.send(["(push 1)"] + lines + ["(check-sat)", "(pop 1)"])
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat"):
            sys.exit(f"z3: {answer} {self.process.stdout.read()[:300]}")
        return answer == "unsat"

    def close(self):
        self.process.stdin.close()
        self.process.wait()
        if self.transcript:
            self.transcript.close()


def replaced_value(signatures, name, option, values):
    kind, detail = option
    if kind == "tie":
        return signatures.evaluate(name, values, detail)
    if kind == "constant":
        return signatures.full if detail else 0
    source = values[detail if kind == "wire" else signatures.design.net(name, detail)]
    return source ^ signatures.full if kind == "inverter" else source


def replaced_expression(solver, name, option, names):
    kind, detail = option
    if kind == "tie":
        return solver.expression(name, names, detail)
    if kind == "constant":
        return "true" if detail else "false"
    source = names[detail if kind == "wire" else solver.design.net(name, detail)]
    return f"(not {source})" if kind == "inverter" else source


# One bank gate

def analyse_gate(design, signatures, gate, transcript):
    value = signatures.value
    enable = design.net(gate, "GATE")
    care = value[enable]
    registers = sorted(set(design.clock_sinks(design.net(gate, "GCLK"))))
    register_set = set(registers)
    register_nets = {design.net(register, "D") for register in registers}

    # Cells whose every load is a D pin of these registers or another such cell
    region = set()
    for name in sorted(design.fanin(register_nets), key=lambda cell: -signatures.position[cell]):
        sinks = design.loads[design.output(name)]
        if sinks and all((load in register_set and pin == "D") or load in region for load, pin in sinks):
            region.add(name)
    ordered = sorted(region, key=lambda cell: signatures.position[cell])
    downstream_of = {}
    for name in reversed(ordered):
        later = set()
        for load, _ in design.loads[design.output(name)]:
            if load in region:
                later |= {load} | downstream_of[load]
        downstream_of[name] = later

    def touched_by(replacements):
        touched = set(replacements)
        for name in replacements:
            touched |= downstream_of[name]
        return sorted(touched, key=lambda cell: signatures.position[cell])

    def unchanged_on_samples(replacements, open_only=True):
        changed = {}
        current = collections.ChainMap(changed, value)
        for name in touched_by(replacements):
            changed[design.output(name)] = (replaced_value(signatures, name, replacements[name], current)
                                            if name in replacements else signatures.evaluate(name, current))
        mask = care if open_only else signatures.full
        return all((changed[net] ^ value[net]) & mask == 0 for net in register_nets if net in changed)

    solver = Solver(design, design.fanin(register_nets | {enable}), enable, transcript)

    def unchanged_always(replacements, open_only=True):
        copies = collections.ChainMap({}, solver.names)
        lines = [f"(assert {solver.enable})"] if open_only else []
        for index, name in enumerate(touched_by(replacements)):
            expression = (replaced_expression(solver, name, replacements[name], copies) if name in replacements
                          else solver.expression(name, copies))
            lines += [f"(declare-const c{index} Bool)", f"(assert (= c{index} {expression}))"]
            copies.maps[0][design.output(name)] = f"c{index}"
        differences = [f"(distinct {solver.names[net]} {copies[net]})"
                       for net in register_nets if net in copies.maps[0]]
        return solver.unsatisfiable(lines + [f"(assert (or false {' '.join(differences)}))"])

    def options(name, changes):
        inputs, _, tree = design.functions[design.logic[name]]
        if not inputs:
            return
        if name not in changes:
            yield ("constant", 0)
            yield ("constant", 1)
            if len(inputs) > 1:
                for pin in inputs:
                    yield ("buffer", pin)
                    yield ("inverter", pin)
            source = design.source(design.net(name, inputs[0]))
            if tree == ("not", ("pin", inputs[0])) and changes.get(source, ("",))[0] == "inverter":
                yield ("wire", design.net(source, changes[source][1]))
        if len(inputs) > 1 and changes.get(name, ("tie",))[0] == "tie":
            tied = changes.get(name, ("tie", {}))[1]
            for pin in inputs:
                if pin not in tied and len(tied) < len(inputs) - 1:
                    yield ("tie", {**tied, pin: 0})
                    yield ("tie", {**tied, pin: 1})

    # Replace cells by constants, by one of their inputs or with inputs tied, one proof at a time,
    # each together with every replacement taken before it, until nothing more is taken
    changes = {}
    refuted = 0
    independent = set()
    taken = True
    while taken:
        taken = False
        for name in reversed(ordered):
            for option in options(name, changes):
                trial = {**changes, name: option}
                if not unchanged_on_samples(trial):
                    continue
                # A change that holds with the gate closed too is not the gate's doing
                alone = {name: option}
                if unchanged_on_samples(alone, open_only=False) and unchanged_always(alone, open_only=False):
                    independent.add(name)
                    continue
                if unchanged_always(trial):
                    changes = trial
                    taken = True
                    break
                refuted += 1
    if changes and not unchanged_always(changes):
        sys.exit(f"{gate}: the changes taken together alter a register input while the gate is open")
    solver.close()
    accepted = {name: option for name, option in changes.items() if option[0] != "tie"}
    shrunk = {name: option[1] for name, option in changes.items() if option[0] == "tie"}

    # Registers whose own output reaches a pin that a change drops
    def kept_inputs(name):
        option = changes.get(name)
        if option is None:
            return design.inputs(name)
        if option[0] == "tie":
            return [pin for pin in design.inputs(name) if pin not in option[1]]
        if option[0] in ("buffer", "inverter"):
            return [option[1]]
        return []

    def reaches(net, targets, changed):
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in targets:
                return True
            name = design.source(current)
            if name is None or name in seen:
                continue
            seen.add(name)
            if changed and changes.get(name, ("",))[0] == "wire":
                stack.append(changes[name][1])
                continue
            stack += [design.net(name, pin) for pin in (kept_inputs(name) if changed else design.inputs(name))]
        return False

    holding = set()
    feeding_back = set()
    feedback = set()
    for register in registers:
        own = {design.net(register, "Q")}
        feedback |= own
        if not reaches(design.net(register, "D"), own, changed=False):
            continue
        feeding_back.add(register)
        for name in design.fanin([design.net(register, "D")]) & set(changes):
            if changes[name][0] == "wire":
                continue
            dropped = set(design.inputs(name)) - set(kept_inputs(name))
            if any(reaches(design.net(name, pin), own, changed=False) for pin in dropped):
                holding.add(register)
                break
    stack = list(feedback)
    while stack:
        for load, _ in design.loads[stack.pop()]:
            if load in design.logic and len(design.inputs(load)) == 1 and design.output(load) not in feedback:
                feedback.add(design.output(load))
                stack.append(design.output(load))

    # Region cells that the registers' own outputs reach
    behind_feedback = set()
    for name in ordered:
        for pin in design.inputs(name):
            net = design.net(name, pin)
            if net in feedback or design.source(net) in behind_feedback:
                behind_feedback.add(name)

    def role(name, option):
        if option[0] == "wire":
            return "multiplexer output inverter"
        if option[0] == "constant":
            return "hold term" if name in behind_feedback else "select copy or decode"
        return "multiplexer" if name in behind_feedback else "other"
    kinds = {name: role(name, option) for name, option in accepted.items()}
    scan = sum(1 for register in registers if "SCE" in design.instances[register][1])
    return {"gate": gate, "registers": registers, "scan": scan, "region": region, "kinds": kinds,
            "holding": holding, "feeding_back": feeding_back, "shrunk": shrunk, "refuted": refuted,
            "independent": len(independent), "care_ones": bin(care).count("1"), "queries": solver.queries}


def smallest_equivalent(design, signatures, name, tied, used):
    inputs = design.inputs(name)
    free = [pin for pin in inputs if pin not in tied]
    rows = 1 << len(free)
    full = (1 << rows) - 1
    variables = {pin: sum(1 << row for row in range(rows) if row >> index & 1) for index, pin in enumerate(free)}
    evaluator = signatures.evaluators[design.logic[name]]
    table = evaluator(full, *[(full if tied[pin] else 0) if pin in tied else variables[pin] for pin in inputs]) & full
    support = [pin for pin in free if any((table >> row & 1) != (table >> (row ^ (1 << free.index(pin))) & 1)
                                          for row in range(rows))]
    if len(support) <= 1:
        return 0.0
    best = None
    for cell in used:
        cell_inputs, _, _ = design.functions[cell]
        if len(cell_inputs) != len(support) or (best is not None and design.library[cell]["area"] >= best):
            continue
        for order in itertools.permutations(support):
            candidate = signatures.evaluators[cell](full, *[variables[pin] for pin in order]) & full
            if candidate == table:
                best = design.library[cell]["area"]
                break
    return best if best is not None else design.library[design.logic[name]]["area"]


# Report

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/ircr_compact")
    parser.add_argument("--netlist", default="", help="in place of the build's final.v")
    parser.add_argument("--power", default="build/signoff/ircr_compact/power/instances.tsv")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
    parser.add_argument("--bits", type=int, default=4096, help="random patterns for the signatures")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3, help="gates proved side by side, one solver each")
    parser.add_argument("--work", default="", help="keep the solver scripts in this folder")
    parser.add_argument("--cells-out", default="", help="list every cell found in this file")
    arguments = parser.parse_args()

    netlist = arguments.netlist or os.path.join(arguments.build, "final.v")
    design = Design(netlist, arguments.liberty)
    print(f"netlist {netlist}: {len(design.instances)} instances, {len(design.flops)} flops, "
          f"{len(design.logic)} logic cells, {len(design.gates)} clock gates")
    print(f"liberty {arguments.liberty}")
    signatures = Signatures(design, arguments.bits, arguments.seed)
    print(f"signatures: {arguments.bits} random patterns, seed {arguments.seed}, {' and '.join(HELD_LOW)} at 0")

    bank_gates = sorted(name for name in design.gates
                        if re.search(r"\.u_cg_\w+\.u_cell$", name) and name.count(".") > 1)
    if len(bank_gates) != 22:
        sys.exit(f"expected 22 bank gates, found {len(bank_gates)}")
    for gate in bank_gates:
        net = design.net(gate, "SCE")
        while design.source(net):
            name = design.source(net)
            if len(design.inputs(name)) != 1:
                break
            net = design.net(name, design.inputs(name)[0])
        if net != "scan_en":
            sys.exit(f"{gate}: test input traces to {net}, not scan_en")
    print(f"bank gates: {len(bank_gates)}, each with scan_en on its test input")

    if arguments.work:
        os.makedirs(arguments.work, exist_ok=True)
    transcript = lambda gate: os.path.join(arguments.work, re.sub(r"\W", "_", gate) + ".smt2") if arguments.work else ""
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda gate: analyse_gate(design, signatures, gate, transcript(gate)), bank_gates))

    # Power and area
    power = {}
    with open(arguments.power) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            power[row["instance"]] = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
    removed = {name: (result["gate"], kind) for result in results for name, kind in result["kinds"].items()}
    reduced = {name: (result["gate"], tied) for result in results for name, tied in result["shrunk"].items()}
    missing = [name for name in list(removed) + list(reduced) if name not in power]
    if missing:
        sys.exit(f"{len(missing)} cells found have no power line, {missing[:3]}")
    design_power = [sum(row[index] for row in power.values()) for index in range(4)]
    area_of = {name: design.library[cell]["area"] for name, (cell, _) in design.instances.items()
               if cell in design.library}
    decap = sum(area for name, area in area_of.items() if design.instances[name][0].startswith("sg13g2_decap"))
    standard = sum(area_of.values()) - decap
    used = sorted(set(design.logic.values()))
    reduced_area = {name: smallest_equivalent(design, signatures, name, tied, used)
                    for name, (_, tied) in reduced.items()}

    # Redundant faults
    fault_file = os.path.join(arguments.build, "dft/faults.txt")
    redundant = []
    with open(fault_file) as faults:
        header = faults.readline().split()
        if header[:8] != ["#", "id", "site", "fault", "class", "reason", "representative", "pattern"]:
            sys.exit(f"{fault_file}: unexpected header {' '.join(header)}")
        for line in faults:
            fields = line.split()
            if len(fields) != 7:
                sys.exit(f"{fault_file}: cannot read {line.strip()}")
            if fields[0] == fields[5] and fields[4] == "redundant":
                if fields[3] != "UD":
                    sys.exit(f"{fault_file}: redundant fault outside class UD, {line.strip()}")
                redundant.append((fields[1], fields[2]))
    site_of = lambda site: None if site.startswith("port:") else site.rsplit("/", 1)[0]
    per_instance = collections.Counter(site_of(site) for site, _ in redundant)
    on_tied = collections.Counter(site_of(site) for site, _ in redundant
                                  if site_of(site) in reduced and site.rsplit("/", 1)[1] in reduced[site_of(site)][1])

    print()
    print(f"{'bank gate':54s} {'regs':>4s} {'held':>4s} {'cells':>5s} {'area um2':>9s} {'total uW':>9s} "
          f"{'faults':>6s} {'reduced':>7s} {'saved um2':>9s} {'faults':>6s} {'proofs':>6s} {'refuted':>7s}")
    totals = collections.Counter()
    for result in results:
        cells = result["kinds"]
        shrunk = result["shrunk"]
        row = collections.Counter({
            "registers": len(result["registers"]), "holding": len(result["holding"]), "cells": len(cells),
            "area": sum(area_of[name] for name in cells),
            "internal": sum(power[name][0] for name in cells), "switching": sum(power[name][1] for name in cells),
            "leakage": sum(power[name][2] for name in cells), "total": sum(power[name][3] for name in cells),
            "faults": sum(per_instance[name] for name in cells), "reduced": len(shrunk),
            "saved": sum(area_of[name] - reduced_area[name] for name in shrunk),
            "reduced faults": sum(on_tied[name] for name in shrunk),
            "queries": result["queries"], "refuted": result["refuted"]})
        totals.update(row)
        print(f"{result['gate'][:-len('.u_cell')]:54s} {row['registers']:4d} {row['holding']:4d} {row['cells']:5d} "
              f"{row['area']:9.1f} {row['total'] * 1e6:9.3f} {row['faults']:6d} {row['reduced']:7d} "
              f"{row['saved']:9.1f} {row['reduced faults']:6d} {row['queries']:6d} {row['refuted']:7d}")
    print(f"{'total':54s} {totals['registers']:4d} {totals['holding']:4d} {totals['cells']:5d} "
          f"{totals['area']:9.1f} {totals['total'] * 1e6:9.3f} {totals['faults']:6d} {totals['reduced']:7d} "
          f"{totals['saved']:9.1f} {totals['reduced faults']:6d} {totals['queries']:6d} {totals['refuted']:7d}")
    print()
    print("registers: all scan flops" if all(r["scan"] == len(r["registers"]) for r in results)
          else f"registers without scan: {sum(len(r['registers']) - r['scan'] for r in results)}")
    print(f"registers whose own output reaches their D pin: {sum(len(r['feeding_back']) for r in results)}, "
          f"of which a change cuts a path from it: {sum(len(r['holding']) for r in results)}")
    samples = [result["care_ones"] for result in results]
    print(f"open-gate samples per gate: {min(samples)} to {max(samples)} of {arguments.bits}")
    print(f"changes that hold with the gate closed too, left out: {sum(r['independent'] for r in results)}")
    print(f"removed cells by role: {dict(collections.Counter(kind for _, kind in removed.values()).most_common())}")
    others = collections.Counter(gate for gate, kind in removed.values() if kind == "other")
    print(f"removed cells of role other, by gate: {dict(others.most_common())}")
    for label, cells in (("removed", removed), ("reduced", reduced)):
        types = collections.Counter(design.instances[name][0] for name in cells)
        print(f"{label} cells by type: {dict(types.most_common())}")
    print(f"area removed: {totals['area']:.1f} um2, {100 * totals['area'] / standard:.2f}% of {standard:.1f} um2 of "
          f"standard cells without decap ({100 * totals['area'] / (standard + decap):.2f}% of {standard + decap:.1f} "
          f"um2 with it); reduced cells {sum(area_of[name] for name in reduced):.1f} um2 now, "
          f"{sum(reduced_area.values()):.1f} um2 as their smallest equivalents in use")
    print("power of the removed cells (uW): internal {:.3f}, switching {:.3f}, leakage {:.4f}, total {:.3f}".format(
        *[totals[key] * 1e6 for key in ("internal", "switching", "leakage", "total")]))
    print("power of the reduced cells (uW): total {:.3f}".format(sum(power[name][3] for name in reduced) * 1e6))
    print("power of the design (mW): internal {:.3f}, switching {:.3f}, leakage {:.4f}, total {:.3f}".format(
        *[watt * 1e3 for watt in design_power]))
    print(f"share of total power: {100 * totals['total'] / design_power[3]:.3f}%")

    # Redundant faults against the cells found
    print()
    on_removed = sum(1 for site, _ in redundant if site_of(site) in removed)
    on_reduced = sum(on_tied.values())
    print(f"redundant collapsed faults: {len(redundant)}; on removed cells {on_removed}, on the tied pins of reduced "
          f"cells {on_reduced}, together {on_removed + on_reduced}")
    gated = {register for result in results for register in result["registers"]}
    region_of = {name: result["gate"] for result in results for name in result["region"]}
    categories = collections.Counter()
    examples = collections.defaultdict(list)
    for site, stuck in redundant:
        name = site_of(site)
        if name in removed or on_tied[name] and site.rsplit("/", 1)[1] in reduced[name][1]:
            continue
        if name is None:
            category = "port"
        elif name in reduced:
            category = "reduced cell, pin not tied"
        elif name in design.flops:
            category = "register pin, behind a bank gate" if name in gated else "register pin"
        elif name in design.gates:
            category = "clock gate pin"
        elif name in region_of:
            category = "logic feeding only one gate's registers"
        else:
            reached = design.fanout_sinks(name)
            if name.startswith("spare"):
                category = "spare cell"
            elif reached and reached <= gated:
                category = "logic reaching only registers behind bank gates"
            elif reached & gated:
                category = "logic reaching registers behind bank gates and others"
            else:
                category = "logic reaching no register behind a bank gate"
        categories[category] += 1
        if len(examples[category]) < 3:
            examples[category].append(f"{site} {stuck}")
    for category, count in categories.most_common():
        print(f"  {count:5d}  {category} (e.g. {', '.join(examples[category])})")

    if arguments.cells_out:
        with open(arguments.cells_out, "w") as out:
            out.write("# written by enable_muxes.py\n"
                      "# instance cell gate kind area_um2 internal_w switching_w leakage_w total_w redundant_faults\n")
            for name in sorted(removed):
                gate, kind = removed[name]
                out.write(f"{name} {design.instances[name][0]} {gate} {kind.replace(' ', '_')} {area_of[name]:.4f} "
                          + " ".join(f"{watt:.4e}" for watt in power[name]) + f" {per_instance[name]}\n")
            for name in sorted(reduced):
                gate, tied = reduced[name]
                pins = ",".join(f"{pin}={level}" for pin, level in sorted(tied.items()))
                out.write(f"{name} {design.instances[name][0]} {gate} reduced:{pins} {area_of[name]:.4f} "
                          + " ".join(f"{watt:.4e}" for watt in power[name]) + f" {per_instance[name]}\n")

if __name__ == "__main__":
    main()
