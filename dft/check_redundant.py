#!/usr/bin/env python3
# Second opinion on the pattern generator's redundant faults, by SAT on the relaxed capture frame
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor


# Liberty pin directions, functions and state elements

GROUP = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;', re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state_names = []
        self.state = {}
        self.state_functions = {}
        self.table_inputs = []
        self.sequential = False
        self.macro = False


def read_liberty(path, cells, macro=False):
    with open(path) as handle:
        text = re.sub(r'/\*.*?\*/', ' ', handle.read(), flags=re.S)
    text = text.replace('\\\n', ' ')
    stack = []
    cell = None
    for match in GROUP.finditer(text):
        if match.group(1):
            kind, argument = match.group(1), match.group(2).strip().strip('"')
            stack.append((kind, argument))
            if kind == 'cell' and len(stack) == 2:
                cell = Cell(argument)
                cell.macro = macro
                cells[argument] = cell
            elif cell is not None and kind in ('ff', 'latch', 'statetable', 'ff_bank', 'latch_bank'):
                cell.sequential = True
                cell.state['kind'] = kind
                if kind in ('ff', 'latch'):
                    cell.state_names = [name.strip().strip('"') for name in argument.split(',')]
                if kind == 'statetable':
                    cell.table_inputs = re.findall(r'"([^"]*)"', match.group(2))[0].split()
                    cell.state_names = re.findall(r'"([^"]*)"', match.group(2))[1].split()
        elif match.group(3):
            if cell is None or len(stack) < 3:
                continue
            attribute, value = match.group(3), match.group(4).strip().strip('"')
            kind, argument = stack[-1]
            if attribute == 'direction' and kind in ('pin', 'bus') and len(stack) == 3:
                cell.directions[argument] = value
            elif attribute == 'function' and kind == 'pin' and len(stack) == 3:
                cell.functions[argument] = value
            elif attribute == 'state_function' and kind == 'pin':
                cell.sequential = True
                cell.state_functions[argument] = value
            elif kind in ('ff', 'latch', 'statetable') and len(stack) == 3:
                cell.state[attribute] = value
        else:
            if not stack:
                raise SystemExit(f'FAIL unbalanced braces in {path}')
            kind, _ = stack.pop()
            if kind == 'cell' and len(stack) == 1:
                cell = None
    if stack:
        raise SystemExit(f'FAIL unbalanced braces in {path}')


# Flat netlist with named connections

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]")


class Netlist:
    def __init__(self):
        self.net_index = {}
        self.net_names = []
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.instances = {}
        self.aliases = []

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_index[name] = index
            self.net_names.append(name)
        return index


def bits_of(name, declared):
    if name in declared:
        msb, lsb = declared[name]
        step = -1 if msb >= lsb else 1
        return [f'{name}[{bit}]' for bit in range(msb, lsb + step, step)]
    return [name]


def read_netlist(path, top):
    with open(path) as handle:
        text = re.sub(r'//[^\n]*|/\*.*?\*/', ' ', handle.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token != expected:
            raise SystemExit(f'FAIL netlist: expected {expected!r}, found {token!r} at token {position}')
        position += 1
        return token

    def expression():
        token = take()
        if token == '{':
            bits = []
            while True:
                bits += expression()
                if take() == '}':
                    return bits
        if "'" in token:
            width, value = token.split("'")
            digits = int(value[1:].replace('_', ''), {'b': 2, 'h': 16, 'd': 10, 'o': 8}[value[0].lower()])
            count = int(width) if width else 1
            return [f"1'b{(digits >> bit) & 1}" for bit in range(count - 1, -1, -1)]
        if tokens[position] == '[':
            take('[')
            high = int(take())
            if tokens[position] == ':':
                take(':')
                low = int(take())
                take(']')
                step = -1 if high >= low else 1
                return [f'{token}[{bit}]' for bit in range(high, low + step, step)]
            take(']')
            return [f'{token}[{high}]']
        return bits_of(token, netlist.widths)

    while tokens[position] != 'module' or tokens[position + 1] != top:
        position += 1
    take('module')
    take(top)
    while take() != ';':
        pass
    while True:
        keyword = take()
        if keyword == 'endmodule':
            break
        if keyword in ('input', 'output', 'inout', 'wire', 'tri', 'supply0', 'supply1'):
            declared = None
            if tokens[position] == '[':
                take('[')
                msb = int(take())
                take(':')
                lsb = int(take())
                take(']')
                declared = (msb, lsb)
            while True:
                name = take()
                if declared:
                    netlist.widths[name] = declared
                if keyword in ('input', 'output', 'inout'):
                    for bit in bits_of(name, netlist.widths):
                        (netlist.inputs if keyword == 'input' else netlist.outputs).append(bit)
                        if keyword == 'inout':
                            raise SystemExit(f'FAIL netlist: inout port {name} is not handled')
                if take() == ';':
                    break
            continue
        if keyword == 'assign':
            left = expression()
            take('=')
            right = expression()
            take(';')
            if len(left) != len(right):
                raise SystemExit(f'FAIL netlist: assign of unequal widths at token {position}')
            netlist.aliases += list(zip(left, right))
            continue
        cell_name = keyword
        if tokens[position] == '#':
            raise SystemExit(f'FAIL netlist: parameters on {cell_name} are not handled')
        instance = take()
        instance = instance[1:] if instance.startswith('\\') else instance
        take('(')
        connections = {}
        while tokens[position] != ')':
            take('.')
            pin = take()
            take('(')
            connections[pin] = [] if tokens[position] == ')' else expression()
            take(')')
            if tokens[position] == ',':
                take(',')
        take(')')
        take(';')
        netlist.instances[instance] = (cell_name, connections)
    return netlist


# Relaxed capture frame
# Every input is free except the clocks, which are 0 in the settle copy and 1 in the clock-high copy of the clock
# network. Scan flops are observed at the value they capture, with their state free. Non-scan flops and macros
# are cut, so their outputs are free and their inputs are observed in both copies. Output ports are observed in the
# settle copy.

IDENTIFIER = re.compile(r'[A-Za-z_][A-Za-z0-9_]*')


class Gate:
    def __init__(self, cell, inputs, outputs, single=False):
        self.cell = cell
        self.inputs = inputs
        self.outputs = outputs
        self.single = single


def next_state_function(cell):
    state = cell.state
    if 'clocked_on' not in state or 'next_state' not in state:
        raise SystemExit(f'FAIL {cell.name}: ff group without clocked_on or next_state')
    clock_pins = sorted({name for name in IDENTIFIER.findall(state['clocked_on']) if name in cell.directions})
    high = IDENTIFIER.sub(lambda match: match.group(0) + '__high' if match.group(0) in clock_pins else match.group(0),
                          state['clocked_on'])
    edge = f'(!({state["clocked_on"]}))*({high})'
    clear = state.get('clear', '0')
    preset = state.get('preset', '0')
    function = (f'!({clear})*(({preset})+(({edge})*({state["next_state"]}))+'
                f'(!({edge})*{cell.state_names[0]}))')
    return function, clock_pins


def latch_function(cell):
    rows = [row.split(':') for row in cell.state.get('table', '').split(',') if row.strip()]
    if not rows or any(len(row) != 3 or len(row[0].split()) != len(cell.table_inputs) for row in rows):
        raise SystemExit(f'FAIL {cell.name}: unreadable statetable')
    settled = [(row[0].split(), row[2].strip()) for row in rows if row[2].strip() in ('L', 'H')]
    enables = [column for column in range(len(cell.table_inputs))
               if all(values[column] == 'L' for values, _ in settled)]
    data = [column for column in range(len(cell.table_inputs)) if column not in enables]
    products = []
    for values, output in settled:
        if any(values[column] not in ('L', 'H', '-') for column in data):
            raise SystemExit(f'FAIL {cell.name}: statetable entry {values} not handled')
        if output == 'H':
            terms = [cell.table_inputs[column] if values[column] == 'H' else '!' + cell.table_inputs[column]
                     for column in data if values[column] != '-']
            products.append('(' + ('*'.join(terms) if terms else '1') + ')')
    return [cell.table_inputs[column] for column in data], '+'.join(products) if products else '0'


class Frame:
    def __init__(self, netlist, cells, clocks, scan_in, scan_out, scan_data):
        self.netlist = netlist
        parent = {}

        def find(name):
            while parent.get(name, name) != name:
                name = parent[name]
            return name

        for left, right in netlist.aliases:
            parent[find(left)] = find(right)
        net = lambda name: netlist.net(find(name))

        self.driver = {}
        self.loads = {}
        self.observers = {}
        self.gates = {}
        self.free = set()
        self.inverted = {}
        self.constant = {}
        self.input_ports = {}
        self.output_ports = {}
        self.pin_gates = {}
        self.observed_pins = {}
        self.extra_cells = {}
        for value in (0, 1):
            self.constant[net(f"1'b{value}")] = value
            self.driver[net(f"1'b{value}")] = ('constant',)
        for name in netlist.inputs:
            index = net(name)
            self.input_ports[name] = index
            self.driver[index] = ('port', name)
            self.free.add(index)
        self.clock_nets = {self.input_ports[name] for name in netlist.inputs
                           if name in clocks or name.split('[')[0] in clocks}
        if not self.clock_nets:
            raise SystemExit('FAIL no clock port found')
        self.free -= self.clock_nets
        for name in netlist.outputs:
            index = net(name)
            self.output_ports[name] = index
            self.observers.setdefault(index, []).append((f'port:{name}', (0,)))

        self.cell_of = {}
        self.pin_nets = {}
        self.flops = {}
        missing = set()
        for instance, (cell_name, connections) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                missing.add(cell_name)
                continue
            self.cell_of[instance] = cell
            pins = {}
            for pin, bits in connections.items():
                if pin not in cell.directions:
                    raise SystemExit(f'FAIL {cell_name} has no pin {pin} in the Liberty')
                pins[pin] = [net(bit) for bit in bits]
            self.pin_nets[instance] = pins
            outputs = [pin for pin in pins if cell.directions[pin] == 'output' and pins[pin]]
            inputs = [pin for pin in pins if cell.directions[pin] == 'input' and pins[pin]]
            for pin in outputs:
                for index in pins[pin]:
                    if index in self.driver:
                        raise SystemExit(f'FAIL net {netlist.net_names[index]} has two drivers')

            if cell.macro:
                for pin in outputs:
                    for index in pins[pin]:
                        self.driver[index] = ('state', instance, pin)
                        self.free.add(index)
                for pin in inputs:
                    self.cut_input(instance, pin)
            elif cell.state.get('kind') == 'ff':
                self.flops[instance] = cell
                state = None
                for pin in outputs:
                    if cell.functions.get(pin) == cell.state_names[0]:
                        state = pins[pin][0]
                for pin in outputs:
                    for index in pins[pin]:
                        self.driver[index] = ('state', instance, pin)
                        if state is not None and index != state and len(cell.state_names) > 1 \
                                and cell.functions.get(pin) == cell.state_names[1]:
                            self.inverted[index] = state
                        else:
                            self.free.add(index)
            elif cell.state.get('kind') == 'statetable':
                # Clock gate: its latch follows the enables in the settle copy and holds in the clock-high copy
                latch_inputs, function = latch_function(cell)
                held = netlist.net(f'{instance}/{cell.state_names[0]}')
                latch_cell = f'{cell_name}__latch'
                self.extra_cells[latch_cell] = (latch_inputs, 'STATE', function)
                self.add_gate(f'latch:{instance}', Gate(latch_cell, [(pin, pins[pin][0], 'low', pin) for pin in latch_inputs
                                                                     if pin in pins and pins[pin]],
                                                        [('STATE', held)], single=True))
                for pin in outputs:
                    if pin not in cell.state_functions:
                        raise SystemExit(f'FAIL {cell_name}/{pin} has no state_function')
                    names = sorted(set(IDENTIFIER.findall(cell.state_functions[pin])))
                    out_cell = f'{cell_name}__{pin}'
                    self.extra_cells[out_cell] = (names, 'OUT', cell.state_functions[pin])
                    connections = []
                    for name in names:
                        if name in cell.state_names:
                            connections.append((name, held, 'same', None))
                        elif name in pins and pins[name]:
                            connections.append((name, pins[name][0], 'same', name))
                        else:
                            raise SystemExit(f'FAIL {cell_name}: {name} of {pin} is unconnected')
                    self.add_gate(instance if pin == outputs[0] else f'{instance}:{pin}',
                                  Gate(out_cell, connections, [('OUT', pins[pin][0])]))
            elif cell.sequential:
                raise SystemExit(f'FAIL {cell_name} ({instance}): state element not handled')
            elif outputs:
                for pin in outputs:
                    if pin not in cell.functions:
                        raise SystemExit(f'FAIL {cell_name}/{pin} has no function in the Liberty')
                self.add_gate(instance, Gate(cell_name, [(pin, pins[pin][0], 'same', pin) for pin in inputs],
                                             [(pin, pins[pin][0]) for pin in outputs]))
        if missing:
            raise SystemExit('FAIL cells missing from the Liberty: ' + ' '.join(sorted(missing)))

        # Scan flops from the chains, the rest cut
        self.chains = self.trace_chains(scan_in, scan_out, scan_data)
        self.scan_flops = {instance for chain in self.chains for instance in chain}
        for instance, cell in self.flops.items():
            pins = self.pin_nets[instance]
            inputs = [pin for pin in pins if cell.directions[pin] == 'input' and pins[pin]]
            if instance not in self.scan_flops:
                for pin in inputs:
                    self.cut_input(instance, pin)
                continue
            function, clock_pins = next_state_function(cell)
            state_name = cell.state_names[0]
            next_cell = f'{cell.name}__next'
            state = next((pins[pin][0] for pin in pins if cell.directions[pin] == 'output'
                          and cell.functions.get(pin) == state_name and pins[pin]), None)
            if state is None:
                state = netlist.net(f'{instance}/{state_name}')
                self.free.add(state)
            cell_inputs = sorted(pin for pin in cell.directions if cell.directions[pin] == 'input')
            self.extra_cells[next_cell] = (cell_inputs + [pin + '__high' for pin in clock_pins] + [state_name],
                                           'NEXT', function)
            connections = [(pin, pins[pin][0], 'low', pin) for pin in inputs]
            connections += [(pin + '__high', pins[pin][0], 'high', pin) for pin in clock_pins if pin in inputs]
            connections.append((state_name, state, 'low', None))
            captured = netlist.net(f'{instance}/{next_cell}')
            self.add_gate(f'next:{instance}', Gate(next_cell, connections, [('NEXT', captured)], single=True))
            self.observers.setdefault(captured, []).append((f'{instance}:capture', (0,)))

        self.undriven = [index for index in self.loads if index not in self.driver]
        # Floating nets are free, as any value may settle on them
        self.free.update(self.undriven)
        self.order = self.check_acyclic()
        self.clocked = set(self.clock_nets)
        for gate_id in self.order:
            gate = self.gates[gate_id]
            if not gate.single and any(net in self.clocked for _, net, mode, _ in gate.inputs if mode == 'same'):
                self.clocked.update(net for _, net in gate.outputs)

    def add_gate(self, gate_id, gate):
        self.gates[gate_id] = gate
        for cell_pin, index, mode, pin in gate.inputs:
            self.loads.setdefault(index, []).append((gate_id, cell_pin, mode))
        for _, index in gate.outputs:
            self.driver[index] = ('gate', gate_id)

    def cut_input(self, instance, pin):
        for index in self.pin_nets[instance][pin]:
            self.observers.setdefault(index, []).append((f'{instance}/{pin}', (0, 1)))
            self.observed_pins[(instance, pin)] = index

    def trace_chains(self, scan_in, scan_out, scan_data):
        def follow(index):
            for _ in range(10000):
                driver = self.driver.get(index)
                if not driver or driver[0] != 'gate':
                    return index
                gate = self.gates[driver[1]]
                if len(gate.inputs) != 1 or gate.single:
                    return index
                pin = gate.inputs[0][0]
                function = re.sub(r'[ ()]', '', self.cell_of[driver[1]].functions.get(gate.outputs[0][0], ''))
                if function not in (pin, '!' + pin, pin + "'"):
                    return index
                index = gate.inputs[0][1]
            raise SystemExit('FAIL buffer loop on a scan path')

        chains = []
        for port in self.netlist.outputs:
            if port.split('[')[0] != scan_out:
                continue
            chain = []
            index = follow(self.output_ports[port])
            while True:
                driver = self.driver.get(index)
                if driver and driver[0] == 'port' and driver[1].split('[')[0] == scan_in:
                    break
                if not driver or driver[0] != 'state' or driver[1] not in self.flops \
                        or scan_data not in self.pin_nets[driver[1]] or driver[1] in chain:
                    raise SystemExit(f'FAIL chain of {port} broken at {self.netlist.net_names[index]}')
                chain.append(driver[1])
                index = follow(self.pin_nets[driver[1]][scan_data][0])
            chains.append(chain)
        if not chains:
            raise SystemExit(f'FAIL no scan outputs named {scan_out}')
        return chains

    def check_acyclic(self):
        pending = {}
        for gate_id, gate in self.gates.items():
            pending[gate_id] = sum(1 for _, index, _, _ in gate.inputs if self.driver.get(index, ('x',))[0] == 'gate')
        ready = sorted(gate_id for gate_id, count in pending.items() if count == 0)
        order = []
        while ready:
            gate_id = ready.pop()
            order.append(gate_id)
            for _, index in self.gates[gate_id].outputs:
                for load, _, _ in self.loads.get(index, []):
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
        if len(order) != len(self.gates):
            raise SystemExit(f'FAIL combinational loop through {len(self.gates) - len(order)} gates')
        return order

    def write_cells(self, path):
        lines = ['library (frame_cells) {']
        for name, (inputs, output, function) in sorted(self.extra_cells.items()):
            lines.append(f'  cell ({name}) {{')
            lines += [f'    pin ({pin}) {{ direction : input; }}' for pin in inputs]
            lines.append(f'    pin ({output}) {{ direction : output; function : "{function}"; }}')
            lines.append('  }')
        lines.append('}')
        with open(path, 'w') as handle:
            handle.write('\n'.join(lines) + '\n')

    def copies(self, gate_id):
        gate = self.gates[gate_id]
        if gate.single or not any(index in self.clocked for _, index in gate.outputs):
            return (0,)
        return (0, 1)

    def node(self, index, copy):
        return (index, copy if index in self.clocked else 0)

    def pin_node(self, index, mode, copy):
        return self.node(index, {'same': copy, 'low': 0, 'high': 1}[mode])

    def miter(self, site, stuck, module):
        tied = f"1'b{stuck}"
        stem = None
        tied_pins = set()
        faulty_gates = set()
        compared = []
        if site.startswith('port:'):
            port = site[5:]
            if port in self.input_ports:
                stem = self.input_ports[port]
            elif port in self.output_ports:
                compared.append(((self.output_ports[port], 0), None, site))
            else:
                raise KeyError(site)
        else:
            instance, pin = site.rsplit('/', 1)
            if instance not in self.pin_nets or pin not in self.pin_nets[instance]:
                raise KeyError(site)
            cell = self.cell_of[instance]
            if len(self.pin_nets[instance][pin]) != 1:
                raise KeyError(site)
            index = self.pin_nets[instance][pin][0]
            if cell.directions[pin] == 'output':
                stem = index
            elif (instance, pin) in self.observed_pins:
                for copy in sorted({self.node(index, 0)[1], self.node(index, 1)[1]}):
                    compared.append(((index, copy), None, site))
            else:
                for gate_id in (instance, f'latch:{instance}', f'next:{instance}'):
                    gate = self.gates.get(gate_id)
                    if gate is None:
                        continue
                    for cell_pin, _, _, origin in gate.inputs:
                        if origin == pin:
                            tied_pins.add((gate_id, cell_pin))
                            faulty_gates.update((gate_id, copy) for copy in self.copies(gate_id))
                if not tied_pins:
                    raise KeyError(site)

        # Fault effect forward to the observed points
        faulty = set()
        work = []
        if stem is not None:
            for copy in ((0, 1) if stem in self.clocked else (0,)):
                faulty.add((stem, copy))
                work.append((stem, copy))
        for gate_id, copy in list(faulty_gates):
            for _, index in self.gates[gate_id].outputs:
                item = (index, copy)
                if item not in faulty:
                    faulty.add(item)
                    work.append(item)
        while work:
            index, copy = work.pop()
            for label, copies in self.observers.get(index, []):
                if copy in copies:
                    compared.append(((index, copy), (index, copy), label))
            for gate_id, cell_pin, mode in self.loads.get(index, []):
                for gate_copy in self.copies(gate_id):
                    if self.pin_node(index, mode, gate_copy) != (index, copy) or (gate_id, gate_copy) in faulty_gates:
                        continue
                    faulty_gates.add((gate_id, gate_copy))
                    for _, output in self.gates[gate_id].outputs:
                        item = (output, gate_copy)
                        if item not in faulty:
                            faulty.add(item)
                            work.append(item)

        # Good machine: fanin of the compared points and of every faulty gate
        needed = [good for good, _, _ in compared]
        for gate_id, copy in faulty_gates:
            needed += [self.pin_node(index, mode, copy) for _, index, mode, _ in self.gates[gate_id].inputs]
        visited = set()
        good_gates = set()
        inputs = set()
        while needed:
            item = needed.pop()
            if item in visited:
                continue
            visited.add(item)
            index, copy = item
            if index in self.clock_nets or index in self.constant:
                continue
            if index in self.inverted:
                inputs.add(self.inverted[index])
                continue
            if index in self.free:
                inputs.add(index)
                continue
            driver = self.driver.get(index)
            if driver is None or driver[0] != 'gate':
                raise SystemExit(f'FAIL {self.netlist.net_names[index]} has no driver in the frame')
            if (driver[1], copy) in good_gates:
                continue
            good_gates.add((driver[1], copy))
            needed += [self.pin_node(source, mode, copy) for _, source, mode, _ in self.gates[driver[1]].inputs]

        def literal(item):
            index, copy = item
            if index in self.clock_nets:
                return f"1'b{copy}"
            if index in self.constant:
                return f"1'b{self.constant[index]}"
            return None

        def good(item):
            return literal(item) or (f'n{item[0]}' if item[1] == 0 else f'm{item[0]}')

        def bad(item):
            if item[0] == stem:
                return tied
            if item in faulty:
                return f'f{item[0]}' if item[1] == 0 else f'e{item[0]}'
            return good(item)

        lines = [f'module {module} (' + ', '.join([f'input n{index}' for index in sorted(inputs)] + ['output diff']) + ');']
        for item in sorted(visited):
            if literal(item) is None and not (item[1] == 0 and item[0] in inputs):
                lines.append(f'  wire {good(item)};')
        for item in sorted(faulty):
            if item[0] != stem:
                lines.append(f'  wire {bad(item)};')
        for index, copy in sorted(visited):
            if index in self.inverted:
                lines.append(f'  assign {good((index, copy))} = ~n{self.inverted[index]};')
        count = 0
        for gate_id, copy in sorted(good_gates):
            gate = self.gates[gate_id]
            connections = [f'.{cell_pin}({good(self.pin_node(index, mode, copy))})'
                           for cell_pin, index, mode, _ in gate.inputs]
            connections += [f'.{cell_pin}({good((index, copy))})' for cell_pin, index in gate.outputs
                            if (index, copy) in visited]
            count += 1
            lines.append(f'  {gate.cell} g{count} (' + ', '.join(connections) + ');')
        for gate_id, copy in sorted(faulty_gates):
            gate = self.gates[gate_id]
            connections = []
            for cell_pin, index, mode, _ in gate.inputs:
                value = tied if (gate_id, cell_pin) in tied_pins else bad(self.pin_node(index, mode, copy))
                connections.append(f'.{cell_pin}({value})')
            connections += [f'.{cell_pin}({bad((index, copy))})' for cell_pin, index in gate.outputs]
            count += 1
            lines.append(f'  {gate.cell} h{count} (' + ', '.join(connections) + ');')
        terms = [f'({good(point)} ^ {tied if other is None else bad(other)})' for point, other, _ in compared]
        lines.append('  assign diff = ' + (' | '.join(terms) if terms else "1'b0") + ';')
        lines.append('endmodule')
        names = self.netlist.net_names
        return '\n'.join(lines) + '\n', {
            'observed': len({label for _, _, label in compared}),
            'gates': len(good_gates) + len(faulty_gates),
            'inputs': {f'n{index}': names[index] for index in inputs},
        }


# Faults and sampling

def read_faults(path):
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith('#') or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 7 or fields[2] not in ('sa0', 'sa1'):
                raise SystemExit(f'FAIL {path}:{number}: unparsed line: {line.strip()}')
            faults.append({'id': int(fields[0]), 'site': fields[1], 'stuck': int(fields[2][2]), 'class': fields[3],
                           'reason': fields[4], 'representative': int(fields[5])})
    if not faults:
        raise SystemExit(f'FAIL {path}: no faults')
    return faults


# Yosys maps each miter to an AIG from the Liberty functions and ABC proves it. Yosys's own SAT solver then gives
# the input values of every miter that ABC satisfies.

UNSATISFIED = re.compile(r'^UNSATISFIABLE\b', re.M)
SATISFIED = re.compile(r'^SATISFIABLE\b', re.M)
PROVED = 'SAT proof finished - no model found: SUCCESS!'
FOUND = 'SAT proof finished - model found: FAIL!'


def run_yosys(script, path, timeout, yosys):
    with open(path + '.ys', 'w') as handle:
        handle.write('\n'.join(script) + '\n')
    try:
        subprocess.run([yosys, '-q', '-l', path + '.log', '-s', path + '.ys'], stdout=subprocess.DEVNULL,
                       stderr=subprocess.DEVNULL, timeout=timeout, check=False)
    except subprocess.TimeoutExpired:
        pass
    if not os.path.isfile(path + '.log'):
        return ''
    with open(path + '.log', errors='replace') as handle:
        return handle.read()


def run_batch(batch, liberty, folder, timeout, yosys, abc):
    cells = os.path.join(folder, 'frame_cells.lib')
    started = time.time()
    script = [f'read_liberty -ignore_miss_func {liberty}', f'read_liberty {cells}', 'design -save cells']
    for item in batch:
        module = item['module']
        item['aig'] = os.path.join(folder, module + '.aig')
        script += ['design -load cells', f'read_verilog {item["file"]}', f'hierarchy -top {module}', 'flatten',
                   'aigmap', 'opt_clean -purge', f'write_aiger {item["aig"]}']
    run_yosys(script, os.path.join(folder, batch[0]['module'] + '.map'), 60 + 30 * len(batch), yosys)

    results = []
    for item in batch:
        outcome = 'undecided'
        if os.path.isfile(item['aig']):
            try:
                run = subprocess.run([abc, '-c', f'read_aiger {item["aig"]}; print_stats; iprove'],
                                     capture_output=True, text=True, timeout=timeout, check=False)
                text = run.stdout
            except subprocess.TimeoutExpired:
                text = 'timed out\n'
            with open(os.path.join(folder, item['module'] + '.abc'), 'w') as handle:
                handle.write(text)
            unsatisfied, satisfied = bool(UNSATISFIED.search(text)), bool(SATISFIED.search(text))
            if unsatisfied != satisfied:
                outcome = 'proved' if unsatisfied else 'found'
        results.append([item, outcome, {}])

    # Witnesses from a second solver
    witnesses = [entry for entry in results if entry[1] == 'found' and entry[0]['side'] == 'redundant']
    if witnesses:
        script = [f'read_liberty -ignore_miss_func {liberty}', f'read_liberty {cells}', 'design -save cells']
        for item, _, _ in witnesses:
            module = item['module']
            script += [f'log CHECK-BEGIN {module}', 'design -load cells', f'read_verilog {item["file"]}',
                       f'hierarchy -top {module}', 'flatten', f'sat -prove diff 0 -timeout {timeout} -show-inputs',
                       f'log CHECK-END {module}']
        text = run_yosys(script, os.path.join(folder, witnesses[0][0]['module'] + '.sat'),
                         60 + timeout * len(witnesses), yosys)
        bodies = {match.group(1): match.group(2)
                  for match in re.finditer(r'CHECK-BEGIN (\S+)\n(.*?)CHECK-END \1\n', text, re.S)}
        for entry in witnesses:
            body = bodies.get(entry[0]['module'], '')
            if PROVED in body:
                entry[1] = 'disagree'
            elif FOUND in body:
                for line in body.splitlines():
                    row = line.split()
                    if len(row) == 4 and row[0].startswith('\\n') and row[3] in ('0', '1'):
                        entry[2][row[0][1:]] = int(row[3])
    elapsed = (time.time() - started) / len(batch)
    return [(item, (outcome, values), elapsed) for item, outcome, values in results]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--faults', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--macro-liberty', action='append', default=[])
    parser.add_argument('--top', default='ircr')
    parser.add_argument('--clock', action='append', default=[])
    parser.add_argument('--scan-in', default='scan_in')
    parser.add_argument('--scan-out', default='scan_out')
    parser.add_argument('--scan-data-pin', default='SCD')
    parser.add_argument('--tie', action='append', default=[], help='PORT=VALUE held in the frame')
    parser.add_argument('--fault', action='append', type=int, default=[], help='check these fault ids only')
    parser.add_argument('--build', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--redundant', type=int, default=50)
    parser.add_argument('--detected', type=int, default=20)
    parser.add_argument('--jobs', type=int, default=3)
    parser.add_argument('--batch', type=int, default=8)
    parser.add_argument('--timeout', type=int, default=300)
    parser.add_argument('--yosys', default='yosys')
    parser.add_argument('--abc', default='yosys-abc')
    options = parser.parse_args()
    started = time.time()

    for path in [options.netlist, options.faults, options.liberty] + options.macro_liberty:
        if not os.path.isfile(path):
            raise SystemExit(f'FAIL missing file {path}')
    cells = {}
    read_liberty(options.liberty, cells)
    for path in options.macro_liberty:
        read_liberty(path, cells, macro=True)
    netlist = read_netlist(options.netlist, options.top)
    if not options.clock:
        raise SystemExit('FAIL no --clock given')
    frame = Frame(netlist, cells, options.clock, options.scan_in, options.scan_out, options.scan_data_pin)
    for tie in options.tie:
        port, _, value = tie.partition('=')
        if port not in frame.input_ports or value not in ('0', '1'):
            raise SystemExit(f'FAIL --tie {tie}: no such input port or value')
        frame.free.discard(frame.input_ports[port])
        frame.constant[frame.input_ports[port]] = int(value)
    faults = read_faults(options.faults)
    print(f'{options.build}: {len(netlist.instances)} instances, {len(frame.gates)} gates in the frame, '
          f'{len(frame.chains)} chains of ' + '/'.join(str(len(chain)) for chain in frame.chains) + ' scan flops, '
          f'{len(frame.flops) - len(frame.scan_flops)} non-scan flops, {len(frame.clocked)} clock nets, '
          f'{len(frame.free)} free nets, {len(frame.observed_pins)} cut pins, {len(frame.undriven)} floating nets, '
          f'{len(faults)} faults', flush=True)

    # Seeded sample, drawn from the uncollapsed list
    generator = random.Random(f'{options.build}:{options.seed}')
    redundant = [fault for fault in faults if fault['class'] == 'UD' and fault['reason'] == 'redundant']
    detected = [fault for fault in faults if fault['class'] == 'DT']
    if len(redundant) < 1 or len(detected) < options.detected:
        raise SystemExit(f'FAIL {options.faults}: too few faults to sample')
    sample = [('redundant', fault) for fault in generator.sample(redundant, min(options.redundant, len(redundant)))]
    sample += [('detected', fault) for fault in generator.sample(detected, options.detected)]
    if options.fault:
        chosen = set(options.fault)
        sample = [('redundant' if fault['class'] == 'UD' else 'detected', fault) for fault in faults
                  if fault['id'] in chosen and (fault['reason'] == 'redundant' or fault['class'] == 'DT')]
        if len(sample) != len(chosen):
            raise SystemExit('FAIL --fault names an id that is neither redundant nor detected')
    sample.sort(key=lambda entry: (entry[0] != 'redundant', entry[1]['id']))

    os.makedirs(options.out, exist_ok=True)
    folder = os.path.join(options.out, 'miters')
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    frame.write_cells(os.path.join(folder, 'frame_cells.lib'))
    items = []
    for side, fault in sample:
        module = f'fault_{fault["id"]}'
        try:
            text, facts = frame.miter(fault['site'], fault['stuck'], module)
        except KeyError as error:
            raise SystemExit(f'FAIL fault {fault["id"]}: site {error} not in the netlist')
        path = os.path.join(folder, f'{module}.v')
        with open(path, 'w') as handle:
            handle.write(text)
        items.append({'module': module, 'file': path, 'side': side, 'fault': fault, **facts})

    batches = [items[start:start + options.batch] for start in range(0, len(items), options.batch)]
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        outcomes = [entry for result in pool.map(
            lambda batch: run_batch(batch, options.liberty, folder, options.timeout, options.yosys, options.abc), batches)
            for entry in result]

    # Verdicts
    counts = {'confirmed': 0, 'refuted': 0, 'undecided': 0, 'testable': 0, 'proved-redundant': 0,
              'detected-undecided': 0}
    report = [f'# {options.build} netlist {options.netlist} faults {options.faults} seed {options.seed}',
              '# id site fault class reason side verdict observed-points gates inputs seconds']
    witnesses = []
    for item, (outcome, values), seconds in outcomes:
        fault = item['fault']
        if item['side'] == 'redundant':
            verdict = {'proved': 'confirmed', 'found': 'refuted'}.get(outcome, 'undecided')
            counts[verdict] += 1
        else:
            verdict = {'proved': 'proved-redundant', 'found': 'testable'}.get(outcome, 'detected-undecided')
            counts[verdict] += 1
        report.append(f'{fault["id"]} {fault["site"]} sa{fault["stuck"]} {fault["class"]} {fault["reason"]} '
                      f'{item["side"]} {verdict} {item["observed"]} {item["gates"]} {len(item["inputs"])} '
                      f'{seconds:.1f}')
        if verdict == 'refuted':
            ports = sorted(f'{item["inputs"][name]}={value}' for name, value in values.items()
                           if item['inputs'].get(name) in frame.input_ports)
            witnesses.append(f'{fault["id"]} {fault["site"]} sa{fault["stuck"]}: ports ' + ' '.join(ports))
    failed = counts['refuted'] + counts['undecided'] + counts['proved-redundant'] + counts['detected-undecided']
    options.detected = sum(1 for item in items if item['side'] == 'detected')
    summary = (f'{options.build}: redundant sample {counts["confirmed"] + counts["refuted"] + counts["undecided"]}: '
               f'{counts["confirmed"]} confirmed, {counts["refuted"]} refuted, {counts["undecided"]} undecided; '
               f'detected sample {options.detected}: {counts["testable"]} testable, '
               f'{counts["proved-redundant"]} proved redundant, {counts["detected-undecided"]} undecided; '
               f'{time.time() - started:.0f} s; {"FAIL" if failed else "PASS"}')
    report += [f'# refuted {line}' for line in witnesses]
    report.append(summary)
    with open(os.path.join(options.out, 'redundant_check.rpt'), 'w') as handle:
        handle.write('\n'.join(report) + '\n')
    for line in report[2:]:
        if ' confirmed ' not in line and ' testable ' not in line:
            print(line)
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
