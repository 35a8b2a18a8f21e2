#!/usr/bin/env python3
"""Expand a STIL pattern file into timed vectors for the pattern testbench (dft/pattern_tb.sv)."""

import argparse
import os
import re
import sys

FORMAT_VERSION = 1

DRIVE_EVENTS = {"D", "U", "N", "P"}
COMPARE_EVENTS = {"L", "H", "X"}
LONG_EVENTS = {
    "ForceDown": "D", "ForceUp": "U", "ForceUnknown": "N", "ForcePrior": "P",
    "CompareLow": "L", "CompareHigh": "H", "CompareUnknown": "X",
}
TIME_UNITS = {"s": 10**12, "ms": 10**9, "us": 10**6, "ns": 10**3, "ps": 1}


class StilError(Exception):
    pass


# Tokens

class Token:
    __slots__ = ("kind", "text", "line")

    def __init__(self, kind, text, line):
        self.kind = kind
        self.text = text
        self.line = line

    def __repr__(self):
        return f"{self.kind}:{self.text}@{self.line}"


PUNCTUATION = "{};=:"


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    length = len(text)
    while position < length:
        character = text[position]
        if character == "\n":
            line += 1
            position += 1
        elif character.isspace():
            position += 1
        elif text.startswith("//", position):
            end = text.find("\n", position)
            position = length if end < 0 else end
        elif text.startswith("/*", position):
            end = text.find("*/", position + 2)
            if end < 0:
                raise StilError(f"line {line}: unterminated comment")
            line += text.count("\n", position, end)
            position = end + 2
        elif text.startswith("{*", position):
            end = text.find("*}", position + 2)
            if end < 0:
                raise StilError(f"line {line}: unterminated annotation")
            tokens.append(Token("annotation", text[position + 2:end], line))
            line += text.count("\n", position, end)
            position = end + 2
        elif character == '"':
            end = text.find('"', position + 1)
            if end < 0 or "\n" in text[position:end]:
                raise StilError(f"line {line}: unterminated string")
            tokens.append(Token("string", text[position + 1:end], line))
            position = end + 1
        elif character == "'":
            end = text.find("'", position + 1)
            if end < 0:
                raise StilError(f"line {line}: unterminated expression")
            tokens.append(Token("expression", text[position + 1:end], line))
            line += text.count("\n", position, end)
            position = end + 1
        elif character in PUNCTUATION:
            tokens.append(Token("punctuation", character, line))
            position += 1
        else:
            start = position
            while position < length:
                character = text[position]
                if character.isspace() or character in PUNCTUATION or character in "\"'":
                    break
                if text.startswith("//", position) or text.startswith("/*", position):
                    break
                position += 1
            tokens.append(Token("word", text[start:position], line))
    return tokens


# Statement tree: a statement is its head tokens and, for a block, its body

class Statement:
    __slots__ = ("head", "body", "line", "label")

    def __init__(self, head, body, line, label):
        self.head = head
        self.body = body
        self.line = line
        self.label = label

    def keyword(self):
        return self.head[0].text if self.head else ""

    def fail(self, message):
        raise StilError(f"line {self.line}: {message}")


def parse_statements(tokens):
    stack = [[]]
    head = []
    openers = []
    for token in tokens:
        if token.kind == "punctuation" and token.text == ";":
            if head:
                stack[-1].append(make_statement(head, None))
            head = []
        elif token.kind == "punctuation" and token.text == "{":
            openers.append(head)
            stack.append([])
            head = []
        elif token.kind == "punctuation" and token.text == "}":
            if head:
                raise StilError(f"line {head[0].line}: statement without ';' before '}}'")
            if not openers:
                raise StilError(f"line {token.line}: unbalanced '}}'")
            body = stack.pop()
            block_head = openers.pop()
            if not block_head:
                raise StilError(f"line {token.line}: block without a keyword")
            stack[-1].append(make_statement(block_head, body))
        else:
            head.append(token)
    if openers:
        raise StilError(f"line {openers[-1][0].line if openers[-1] else '?'}: unclosed block")
    if head:
        raise StilError(f"line {head[0].line}: statement without ';' at the end of the file")
    return stack[0]


def make_statement(head, body):
    label = None
    if len(head) >= 2 and head[0].kind == "string" and head[1].kind == "punctuation" and head[1].text == ":":
        label = head[0].text
        head = head[2:]
    line = head[0].line if head else 0
    return Statement(head, body, line, label)


# Time expressions such as '40ns' or '20ns+2ns'

def parse_time(expression, line):
    text = expression.replace(" ", "")
    if not text:
        raise StilError(f"line {line}: empty time")
    total = 0
    for match in re.finditer(r"([+-]?)([^+-]+)", text):
        sign, term = match.groups()
        number = re.fullmatch(r"(\d+(?:\.\d*)?|\.\d+)(?:e([+-]?\d+))?(s|ms|us|ns|ps)?", term)
        if not number:
            raise StilError(f"line {line}: time '{expression}' not understood")
        mantissa, exponent, unit = number.groups()
        value = float(mantissa) * (10 ** int(exponent or 0)) * TIME_UNITS[unit or "s"]
        picoseconds = round(value)
        if abs(value - picoseconds) > 1e-6:
            raise StilError(f"line {line}: time '{expression}' is not a whole number of picoseconds")
        total += -picoseconds if sign == "-" else picoseconds
    if "".join(m.group(0) for m in re.finditer(r"([+-]?)([^+-]+)", text)) != text:
        raise StilError(f"line {line}: time '{expression}' not understood")
    return total


# Pattern data such as 0011, \r12 0 or ##

def expand_data(tokens, line):
    text = " ".join(token.text for token in tokens)
    characters = []
    position = 0
    while position < len(text):
        character = text[position]
        if character == " ":
            position += 1
        elif character == "\\":
            match = re.match(r"\\r(\d+)", text[position:])
            if not match:
                raise StilError(f"line {line}: data escape '{text[position:position + 3]}' not supported")
            position += match.end()
            while position < len(text) and text[position] == " ":
                position += 1
            if position >= len(text):
                raise StilError(f"line {line}: repeat without a character")
            # Only a single repeated character is read, as a longer run is ambiguous
            if position + 1 < len(text) and text[position + 1] != " ":
                raise StilError(f"line {line}: repeat of more than one character not supported")
            characters.extend(text[position] * int(match.group(1)))
            position += 1
        elif character.isalnum() or character == "#":
            characters.append(character)
            position += 1
        else:
            raise StilError(f"line {line}: data character '{character}' not supported")
    return characters


class PatternFile:
    def __init__(self, text):
        self.signals = []
        self.index = {}
        self.direction = {}
        self.groups = {}
        self.chains = {}
        self.tables = {}
        self.table_order = []
        self.procedures = {}
        self.macros = {}
        self.patterns = {}
        self.bursts = {}
        self.execution = None
        self.read(parse_statements(tokenize(text)))

    # Top level

    def read(self, statements):
        if not statements or statements[0].keyword() != "STIL":
            raise StilError("the file does not start with a STIL statement")
        version = statements[0].head[1].text if len(statements[0].head) > 1 else ""
        if not version.startswith("1.0"):
            raise StilError(f"STIL version {version} not supported")
        readers = {
            "Header": lambda statement: None,
            "UserKeywords": lambda statement: None,
            "Signals": self.read_signals,
            "SignalGroups": self.read_groups,
            "ScanStructures": self.read_scan_structures,
            "Timing": self.read_timing,
            "PatternBurst": self.read_burst,
            "PatternExec": self.read_execution,
            "Procedures": lambda statement: self.read_routines(statement, self.procedures),
            "MacroDefs": lambda statement: self.read_routines(statement, self.macros),
            "Pattern": self.read_pattern,
        }
        for statement in statements[1:]:
            if statement.head and statement.head[0].kind == "annotation":
                continue
            keyword = statement.keyword()
            if keyword == "Ann":
                continue
            if keyword not in readers:
                statement.fail(f"top-level block '{keyword}' not supported")
            readers[keyword](statement)
        if self.execution is None:
            raise StilError("no PatternExec block")

    def read_signals(self, statement):
        for entry in statement.body:
            if len(entry.head) != 2 or entry.head[0].kind not in ("string", "word"):
                entry.fail("signal declaration not understood")
            name, kind = entry.head[0].text, entry.head[1].text
            if kind not in ("In", "Out"):
                entry.fail(f"signal '{name}' of type {kind} not supported")
            if name in self.index:
                entry.fail(f"signal '{name}' declared twice")
            self.index[name] = len(self.signals)
            self.signals.append(name)
            self.direction[name] = kind

    def read_groups(self, statement):
        if len(statement.head) > 1:
            statement.fail("named SignalGroups blocks not supported")
        for entry in statement.body:
            head = entry.head
            if len(head) != 3 or head[1].text != "=" or head[2].kind != "expression":
                entry.fail("signal group not understood")
            name = head[0].text
            if name in self.groups or name in self.index:
                entry.fail(f"group '{name}' declared twice or named as a signal")
            self.groups[name] = self.signal_list(head[2].text, entry.line)

    def signal_list(self, expression, line):
        members = []
        text = expression.strip()
        position = 0
        sign = "+"
        while position < len(text):
            character = text[position]
            if character.isspace():
                position += 1
                continue
            if character in "+-":
                sign = character
                position += 1
                continue
            if character == '"':
                end = text.find('"', position + 1)
                if end < 0:
                    raise StilError(f"line {line}: signal expression '{expression}' not understood")
                name = text[position + 1:end]
                position = end + 1
            else:
                match = re.match(r"[A-Za-z_][\w\[\]]*", text[position:])
                if not match:
                    raise StilError(f"line {line}: signal expression '{expression}' not understood")
                name = match.group(0)
                position += match.end()
            names = self.resolve(name, line)
            if sign == "+":
                members.extend(names)
            else:
                members = [member for member in members if member not in names]
            sign = None
            if position < len(text) and not text[position:].lstrip().startswith(("+", "-")) \
                    and text[position:].strip():
                raise StilError(f"line {line}: signal expression '{expression}' not understood")
        if not members:
            raise StilError(f"line {line}: signal expression '{expression}' is empty")
        return members

    def resolve(self, name, line):
        if name in self.index:
            return [name]
        if name in self.groups:
            return list(self.groups[name])
        raise StilError(f"line {line}: unknown signal or group '{name}'")

    def target(self, token, line):
        if token.kind == "expression":
            return self.signal_list(token.text, line)
        return self.resolve(token.text, line)

    def read_scan_structures(self, statement):
        for chain in statement.body:
            if chain.keyword() != "ScanChain" or len(chain.head) != 2 or chain.body is None:
                chain.fail("scan structure entry not understood")
            record = {"length": None, "in": None, "out": None, "cells": 0}
            for entry in chain.body:
                keyword = entry.keyword()
                if keyword == "ScanLength" and len(entry.head) == 2:
                    record["length"] = int(entry.head[1].text)
                elif keyword in ("ScanIn", "ScanOut") and len(entry.head) == 2:
                    name = entry.head[1].text
                    if name not in self.index:
                        entry.fail(f"scan port '{name}' is not a signal")
                    record["in" if keyword == "ScanIn" else "out"] = name
                elif keyword == "ScanCells":
                    record["cells"] = sum(1 for token in entry.head[1:] if token.kind in ("string", "word")
                                          and token.text != "!")
                elif keyword in ("ScanInversion", "ScanMasterClock", "ScanSlaveClock", "ScanInClock",
                                 "ScanOutClock", "Ann"):
                    pass
                else:
                    entry.fail(f"scan chain statement '{keyword}' not understood")
            if record["length"] is not None and record["cells"] and record["cells"] != record["length"]:
                chain.fail(f"chain {chain.head[1].text}: ScanLength {record['length']} but "
                           f"{record['cells']} cells")
            self.chains[chain.head[1].text] = record

    # Timing

    def read_timing(self, statement):
        if len(statement.head) > 1:
            statement.fail("named Timing blocks not supported")
        for table in statement.body:
            if table.keyword() != "WaveformTable" or len(table.head) != 2 or table.body is None:
                table.fail("timing entry not understood")
            name = table.head[1].text
            period = None
            waveforms = {}
            for entry in table.body:
                keyword = entry.keyword()
                if keyword == "Period" and len(entry.head) == 2 and entry.head[1].kind == "expression":
                    period = parse_time(entry.head[1].text, entry.line)
                elif keyword == "Waveforms" and entry.body is not None:
                    for waveform in entry.body:
                        self.read_waveform(waveform, waveforms)
                elif keyword == "Ann":
                    pass
                else:
                    entry.fail(f"waveform table statement '{keyword}' not understood")
            if period is None or period <= 0:
                table.fail(f"waveform table '{name}' has no period")
            for signal, codes in waveforms.items():
                for code, events in codes.items():
                    times = [time for time, _ in events]
                    if times != sorted(times) or len(set(times)) != len(times):
                        table.fail(f"'{signal}' {code}: event times not in rising order")
                    if times and (times[0] < 0 or times[-1] >= period):
                        table.fail(f"'{signal}' {code}: event outside the period")
                    for _, event in events:
                        allowed = DRIVE_EVENTS if self.direction[signal] == "In" else COMPARE_EVENTS
                        if event not in allowed:
                            table.fail(f"event {event} not supported on {self.direction[signal]} signal "
                                       f"'{signal}'")
            if name in self.tables:
                table.fail(f"waveform table '{name}' declared twice")
            self.tables[name] = {"period": period, "waveforms": waveforms, "index": len(self.table_order)}
            self.table_order.append(name)

    def read_waveform(self, waveform, waveforms):
        if len(waveform.head) != 1 or waveform.body is None:
            waveform.fail("waveform entry not understood")
        signals = self.target(waveform.head[0], waveform.line)
        for block in waveform.body:
            if len(block.head) != 1 or block.body is None:
                block.fail("waveform characters not understood")
            codes = block.head[0].text
            events = {code: [] for code in codes}
            for entry in block.body:
                if not entry.head or entry.head[0].kind != "expression" or entry.body is not None:
                    entry.fail("waveform event not understood")
                time = parse_time(entry.head[0].text, entry.line)
                words = "".join(token.text for token in entry.head[1:])
                alternatives = [LONG_EVENTS.get(word, word) for word in words.split("/")]
                if len(alternatives) == 1:
                    alternatives = alternatives * len(codes)
                if len(alternatives) != len(codes) or any(len(word) != 1 for word in alternatives):
                    entry.fail(f"events '{words}' do not match characters '{codes}'")
                for code, event in zip(codes, alternatives):
                    events[code].append((time, event))
            for signal in signals:
                table = waveforms.setdefault(signal, {})
                for code in codes:
                    if code in table:
                        block.fail(f"'{signal}' waveform character {code} defined twice")
                    table[code] = events[code]

    # Bursts, procedures and patterns

    def read_burst(self, statement):
        if len(statement.head) != 2:
            statement.fail("PatternBurst without a name")
        names = []
        for entry in statement.body:
            if entry.keyword() == "PatList" and entry.body is not None:
                for item in entry.body:
                    if len(item.head) != 1 or item.body is not None:
                        item.fail("PatList entry not understood")
                    names.append(item.head[0].text)
            elif entry.keyword() != "Ann":
                entry.fail(f"PatternBurst statement '{entry.keyword()}' not supported")
        self.bursts[statement.head[1].text] = names

    def read_execution(self, statement):
        if self.execution is not None:
            statement.fail("more than one PatternExec")
        bursts = []
        for entry in statement.body:
            keyword = entry.keyword()
            if keyword == "PatternBurst" and len(entry.head) == 2:
                bursts.append(entry.head[1].text)
            elif keyword in ("Timing", "Ann"):
                pass
            else:
                entry.fail(f"PatternExec statement '{keyword}' not supported")
        self.execution = bursts

    def read_routines(self, statement, routines):
        for routine in statement.body:
            if len(routine.head) != 1 or routine.body is None:
                routine.fail("procedure not understood")
            routines[routine.head[0].text] = routine.body

    def read_pattern(self, statement):
        if len(statement.head) != 2:
            statement.fail("Pattern without a name")
        self.patterns[statement.head[1].text] = statement.body

    def pattern_order(self):
        names = []
        for burst in self.execution:
            if burst not in self.bursts:
                raise StilError(f"PatternBurst '{burst}' not declared")
            for name in self.bursts[burst]:
                if name not in self.patterns:
                    raise StilError(f"Pattern '{name}' not declared")
                names.append(name)
        if not names:
            raise StilError("the PatternExec runs no pattern")
        return names


# Expansion into vectors

BLOCK_LABEL = re.compile(r"^(?:chain_test|pattern[ _]?(\d+)|end)$")


class Vector:
    __slots__ = ("table", "state", "block", "first_load", "sequence", "changed")

    def __init__(self, table, state, block, first_load, sequence, changed):
        self.table = table
        self.state = state
        self.block = block
        self.first_load = first_load
        self.sequence = sequence
        self.changed = changed


class Assignment:
    __slots__ = ("key", "positions", "names", "data", "substitutions")

    def __init__(self, stil, entry):
        head = entry.head
        if len(head) < 3 or head[1].kind != "punctuation" or head[1].text != "=":
            entry.fail("assignment not understood")
        signals = stil.target(head[0], entry.line)
        data = expand_data(head[2:], entry.line)
        if len(data) != len(signals):
            entry.fail(f"{len(data)} characters for {len(signals)} signals of '{head[0].text}'")
        self.key = head[0].text
        self.names = signals
        self.positions = [stil.index[signal] for signal in signals]
        self.data = [ord(character) for character in data]
        self.substitutions = [position for position, character in enumerate(data) if character == "#"]


class Argument:
    __slots__ = ("data", "position", "line")

    def __init__(self, data, line):
        self.data = data
        self.position = 0
        self.line = line


class Expander:
    def __init__(self, stil):
        self.stil = stil
        self.state = bytearray(b"?" * len(stil.signals))
        self.table = None
        self.checked = False
        self.block = None
        self.block_calls = 0
        self.first_load = False
        self.sequence = 0
        self.changed = set()
        self.assignments = {}
        self.plans = {}
        self.valid = None

    def run(self):
        for name in self.stil.pattern_order():
            yield from self.body(self.stil.patterns[name], None, top=True)

    def set_block(self, label, line):
        match = BLOCK_LABEL.match(label)
        if not match:
            return
        if label == "chain_test":
            block = 0
        elif label == "end":
            block = "end"
        else:
            block = int(match.group(1))
        if self.block is not None and (self.block == "end" or (block != "end" and block <= self.block)):
            raise StilError(f"line {line}: pattern label '{label}' out of order")
        self.block = block
        self.block_calls = 0

    def body(self, statements, parameters, top=False):
        for statement in statements:
            if top and statement.label is not None:
                self.set_block(statement.label, statement.line)
            if statement.head and statement.head[0].kind == "annotation":
                continue
            keyword = statement.keyword()
            if keyword in ("V", "Vector", "C", "Condition"):
                assign = self.assign
                for entry, assignment in self.plan(statement):
                    assign(entry, assignment, parameters)
                if keyword in ("V", "Vector"):
                    yield self.vector(statement)
            elif keyword in ("W", "WaveformTable"):
                if len(statement.head) != 2 or statement.head[1].text not in self.stil.tables:
                    statement.fail("unknown waveform table")
                if statement.head[1].text != self.table:
                    self.table = statement.head[1].text
                    self.checked = False
            elif keyword in ("Call", "Macro"):
                yield from self.call(statement, parameters, keyword, top)
            elif keyword == "Loop":
                if len(statement.head) != 2 or not statement.head[1].text.isdigit() or statement.body is None:
                    statement.fail("Loop not understood")
                for _ in range(int(statement.head[1].text)):
                    yield from self.body(statement.body, parameters)
            elif keyword == "Shift":
                if parameters is None or statement.body is None:
                    statement.fail("Shift outside a procedure")
                yield from self.shift(statement, parameters)
            elif keyword in ("Ann", "ScanChain"):
                pass
            else:
                statement.fail(f"pattern statement '{keyword}' not supported")

    def call(self, statement, parameters, keyword, top):
        if len(statement.head) != 2:
            statement.fail(f"{keyword} not understood")
        name = statement.head[1].text
        routines = self.stil.procedures if keyword == "Call" else self.stil.macros
        if name not in routines:
            statement.fail(f"{keyword} of unknown '{name}'")
        arguments = {}
        for entry in statement.body or []:
            if entry.keyword() == "Ann" or (entry.head and entry.head[0].kind == "annotation"):
                continue
            head = entry.head
            if len(head) < 2 or head[1].text != "=":
                entry.fail("parameter not understood")
            signals = self.stil.target(head[0], entry.line)
            data = expand_data(head[2:], entry.line)
            if "#" in data:
                entry.fail("'#' in a parameter")
            key = head[0].text
            if key in arguments:
                entry.fail(f"parameter '{key}' given twice")
            if len(data) % len(signals):
                entry.fail(f"{len(data)} characters do not fill the {len(signals)} signals of '{key}'")
            arguments[key] = Argument(bytes(ord(character) for character in data), entry.line)
        if top:
            self.block_calls += 1
            self.first_load = self.block_calls == 1 and name == "load_unload"
        saved_table = self.table
        yield from self.body(routines[name], arguments)
        for key, argument in arguments.items():
            if argument.position != len(argument.data):
                raise StilError(f"line {argument.line}: parameter '{key}' of {name}: "
                                f"{len(argument.data) - argument.position} of "
                                f"{len(argument.data)} characters not used")
        if top:
            self.first_load = False
        if keyword == "Call" and saved_table is not None and saved_table != self.table:
            self.table = saved_table
            self.checked = False

    def shift(self, statement, parameters):
        used = set()
        self.collect_parameters(statement.body, parameters, used)
        if not used:
            statement.fail("Shift uses no parameter")
        while True:
            left = {key: len(parameters[key].data) - parameters[key].position for key in used}
            if all(count == 0 for count in left.values()):
                break
            if any(count == 0 for count in left.values()):
                statement.fail("Shift parameters of different lengths: "
                               + ", ".join(f"{key} {count}" for key, count in sorted(left.items())))
            yield from self.body(statement.body, parameters)

    def collect_parameters(self, statements, parameters, used):
        for entry in statements:
            if entry.body is not None:
                self.collect_parameters(entry.body, parameters, used)
                continue
            if entry.keyword() == "Ann" or not entry.head or entry.head[0].kind == "annotation":
                continue
            assignment = self.compiled(entry)
            for position in assignment.substitutions:
                if assignment.key in parameters:
                    used.add(assignment.key)
                elif assignment.names[position] in parameters:
                    used.add(assignment.names[position])

    def compiled(self, entry):
        assignment = self.assignments.get(id(entry))
        if assignment is None:
            assignment = Assignment(self.stil, entry)
            self.assignments[id(entry)] = assignment
        return assignment

    def plan(self, statement):
        plan = self.plans.get(id(statement))
        if plan is None:
            if statement.body is None:
                statement.fail(f"{statement.keyword()} without a block")
            plan = [(entry, self.compiled(entry)) for entry in statement.body
                    if entry.keyword() != "Ann" and not (entry.head and entry.head[0].kind == "annotation")]
            self.plans[id(statement)] = plan
        return plan

    def assign(self, entry, assignment, parameters):
        data = assignment.data
        if assignment.substitutions:
            if parameters is None:
                entry.fail("'#' outside a procedure")
            data = list(data)
            group = parameters.get(assignment.key)
            for position in assignment.substitutions:
                argument = group or parameters.get(assignment.names[position])
                if argument is None:
                    entry.fail(f"no parameter for '{assignment.names[position]}'")
                if argument.position >= len(argument.data):
                    entry.fail(f"parameter for '{assignment.names[position]}' used up")
                data[position] = argument.data[argument.position]
                argument.position += 1
        state = self.state
        changed = self.changed
        if self.checked:
            valid = self.valid
            for position, code in zip(assignment.positions, data):
                if code not in valid[position]:
                    entry.fail(f"'{self.stil.signals[position]}' has no waveform for '{chr(code)}' in table "
                               f"{self.table}")
                if state[position] != code:
                    state[position] = code
                    changed.add(position)
        else:
            for position, code in zip(assignment.positions, data):
                if state[position] != code:
                    state[position] = code
                    changed.add(position)

    def vector(self, statement):
        if self.table is None:
            statement.fail("vector before any W statement")
        if not self.checked:
            waveforms = self.stil.tables[self.table]["waveforms"]
            for position, code in enumerate(self.state):
                signal = self.stil.signals[position]
                if code == ord("?"):
                    if self.stil.direction[signal] == "In":
                        statement.fail(f"input '{signal}' has no value yet")
                    continue
                if chr(code) not in waveforms.get(signal, {}):
                    statement.fail(f"'{signal}' has no waveform for '{chr(code)}' in table {self.table}")
            if all(code != ord("?") for code, signal in zip(self.state, self.stil.signals)
                   if self.stil.direction[signal] == "In"):
                self.checked = True
                self.valid = [set(ord(code) for code in waveforms.get(signal, {}))
                              for signal in self.stil.signals]
        self.sequence += 1
        vector = Vector(self.table, bytes(self.state), self.block, self.first_load, self.sequence,
                        self.changed)
        self.changed = set()
        return vector


# Selection of patterns and the vector file

def blocks(expander):
    current = None
    vectors = []
    for vector in expander.run():
        if vector.block != current and vectors:
            yield current, vectors
            vectors = []
        current = vector.block
        vectors.append(vector)
    if vectors:
        yield current, vectors


class Selection:
    """Vectors of the whole set (chosen None) or of chosen patterns, each run alone."""

    def __init__(self, chosen, writer):
        self.chosen = chosen
        self.writer = writer
        self.previous = None
        self.pending = None
        self.seen = set()

    def feed(self, block, vectors):
        write = self.writer.write
        if block is not None:
            if block in self.seen:
                raise StilError(f"pattern block {block} appears twice")
            self.seen.add(block)
        if self.chosen is None:
            for vector in vectors:
                if block is None:
                    owner = "setup"
                elif vector.first_load and block != 0:
                    owner = self.previous if self.previous is not None else "setup"
                else:
                    owner = block
                write(vector, owner, True, block)
        else:
            # The unload of a chosen pattern is the next block's first load_unload, whose scan-in
            # data belongs to that block and is not observed here.
            if self.pending is not None:
                unload = [vector for vector in vectors if vector.first_load]
                if not unload:
                    raise StilError(f"pattern {self.pending} has no unload after it")
                for vector in unload:
                    write(vector, self.pending, True, block)
                self.pending = None
            if block is None or block in self.chosen:
                for vector in vectors:
                    compared = not (vector.first_load and block != 0)
                    write(vector, block if block is not None else "setup", compared, block)
                if block not in (None, 0, "end"):
                    self.pending = block
        if block not in (None, "end"):
            self.previous = block

    def finish(self):
        if self.chosen is not None:
            missing = sorted(self.chosen - self.seen)
            if missing:
                raise StilError("patterns not in the file: " + " ".join(map(str, missing)))
            if self.pending is not None:
                raise StilError(f"pattern {self.pending} has no unload after it")
        elif not any(isinstance(block, int) for block in self.seen):
            raise StilError("no pattern labels (chain_test, pattern N, end) in the pattern block")
        self.writer.close()


def read_netlist_ports(path, module):
    text = open(path).read()
    modules = re.findall(r"^\s*module\s+([A-Za-z_][\w$]*)", text, re.M)
    if module is None:
        if len(modules) != 1:
            raise StilError(f"{path}: {len(modules)} modules, name the top one with --module")
        module = modules[0]
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not match:
        raise StilError(f"{path}: module {module} not found")
    body_start = match.end()
    end = text.find("endmodule", body_start)
    ports = []
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?"
                                   r"([^;]+);", text[body_start:end], re.M):
        direction, _, high, low, names = declaration.groups()
        for name in names.split(","):
            name = name.strip()
            if high is None:
                ports.append((name, direction, None))
            else:
                ports.append((name, direction, (int(high), int(low))))
    if not ports:
        raise StilError(f"{path}: no port declarations in module {module}")
    return module, ports


def write_ports(path, stil, ports, module):
    lines = ["// Written by dft/stil_vectors.py", f"localparam int SIGNALS = {len(stil.signals)};", "",
             "wire [SIGNALS-1:0] stimulus;", "wire [SIGNALS-1:0] response;", "", f"{module} dut ("]
    connections = []
    used = set()
    for name, direction, bounds in ports:
        kind = {"input": "In", "output": "Out"}.get(direction)
        if kind is None:
            raise StilError(f"port {name}: direction {direction} not supported")
        bits = [name] if bounds is None else [
            f"{name}[{bit}]" for bit in (range(bounds[0], bounds[1] - 1, -1) if bounds[0] >= bounds[1]
                                         else range(bounds[0], bounds[1] + 1))]
        references = []
        for bit in bits:
            if bit not in stil.index:
                raise StilError(f"port bit {bit} of the netlist is not a STIL signal")
            if stil.direction[bit] != kind:
                raise StilError(f"port bit {bit}: {direction} in the netlist, {stil.direction[bit]} in the STIL")
            used.add(bit)
            array = "stimulus" if kind == "In" else "response"
            references.append(f"{array}[{stil.index[bit]}]")
        value = references[0] if len(references) == 1 else "{" + ", ".join(references) + "}"
        escaped = name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "
        connections.append(f"  .{escaped}({value})")
    extra = sorted(set(stil.signals) - used)
    if extra:
        raise StilError("STIL signals that are not netlist ports: " + " ".join(extra))
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def event_slots(stil):
    times = set()
    for table in stil.tables.values():
        for codes in table["waveforms"].values():
            for events in codes.values():
                times.update(time for time, _ in events)
    return sorted(times)


def write_header(handle, stil, slots, label):
    handle.write(f"stil_vectors {FORMAT_VERSION} {label}\n")
    handle.write(f"signals {len(stil.signals)}\n")
    for position, name in enumerate(stil.signals):
        handle.write(f"signal {position} {stil.direction[name]} {name}\n")
    handle.write(f"slots {len(slots)} " + " ".join(str(time) for time in slots) + "\n")
    handle.write(f"tables {len(stil.table_order)}\n")
    for name in stil.table_order:
        table = stil.tables[name]
        handle.write(f"table {table['index']} {table['period']} {name}\n")
        for signal, codes in table["waveforms"].items():
            for code, events in sorted(codes.items()):
                for time, event in events:
                    handle.write(f"event {table['index']} {stil.index[signal]} {code} {slots.index(time)} "
                                 f"{event}\n")
    handle.write("vectors\n")


class VectorWriter:
    def __init__(self, path, stil, slots, label):
        self.path = path
        self.handle = open(path + ".partial", "w")
        self.stil = stil
        write_header(self.handle, stil, slots, label)
        self.previous = None
        self.table = None
        self.owner = None
        self.block = object()
        self.count = 0
        self.compared = 0
        self.owners = set()

    def write(self, vector, owner, compared, block):
        handle = self.handle
        if block != self.block:
            handle.write(f"B {block if block is not None else 'setup'}\n")
            self.block = block
        if owner != self.owner:
            handle.write(f"O {owner}\n")
            self.owner = owner
        if vector.table != self.table:
            handle.write(f"W {self.stil.tables[vector.table]['index']}\n")
            self.table = vector.table
            self.previous = None
        state = vector.state
        previous = self.previous
        if previous is None:
            segments = [f"0:{state.decode()}"]
        else:
            if previous.sequence == vector.sequence - 1:
                candidates = sorted(vector.changed)
            else:
                candidates = range(len(state))
            old = previous.state
            segments = []
            start = end = None
            for position in candidates:
                if state[position] == old[position]:
                    continue
                if start is not None and position == end:
                    end += 1
                    continue
                if start is not None:
                    segments.append(f"{start}:{state[start:end].decode()}")
                start, end = position, position + 1
            if start is not None:
                segments.append(f"{start}:{state[start:end].decode()}")
        handle.write(("V " if compared else "U ") + " ".join(segments) + "\n")
        self.previous = vector
        self.count += 1
        if compared:
            self.compared += 1
            self.owners.add(owner)

    def close(self):
        self.handle.write(f"E {self.count}\n")
        self.handle.close()
        os.replace(self.path + ".partial", self.path)


def parse_list(text):
    chosen = set()
    for item in re.split(r"[,\s]+", text.strip()):
        if not item:
            continue
        match = re.fullmatch(r"(\d+)(?:-(\d+))?", item)
        if not match:
            raise StilError(f"pattern list item '{item}' not understood")
        first = int(match.group(1))
        last = int(match.group(2) or first)
        chosen.update(range(first, last + 1))
    if not chosen:
        raise StilError("empty pattern list")
    return chosen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stil")
    parser.add_argument("--netlist", help="netlist whose top module's ports are bound to the signals")
    parser.add_argument("--module", help="top module, where the netlist has more than one")
    parser.add_argument("--ports", help="testbench include with the design instance")
    parser.add_argument("--out", help="vector file of the whole set")
    parser.add_argument("--subset", action="append", default=[], metavar="FILE=LIST",
                        help="vector file of chosen patterns, each run alone (LIST such as 0,5,7-9)")
    parser.add_argument("--summary", action="store_true", help="print the signals, tables and pattern count")
    arguments = parser.parse_args()

    try:
        stil = PatternFile(open(arguments.stil).read())
        slots = event_slots(stil)
        if arguments.ports:
            if not arguments.netlist:
                raise StilError("--ports needs --netlist")
            module, ports = read_netlist_ports(arguments.netlist, arguments.module)
            write_ports(arguments.ports, stil, ports, module)

        outputs = []
        if arguments.out:
            outputs.append((None, VectorWriter(arguments.out, stil, slots, "all")))
        for request in arguments.subset:
            path, _, text = request.partition("=")
            chosen = parse_list(text)
            outputs.append((chosen, VectorWriter(path, stil, slots, ",".join(map(str, sorted(chosen))))))

        selections = [Selection(chosen, writer) for chosen, writer in outputs]
        for block, vectors in blocks(Expander(stil)):
            for selection in selections:
                selection.feed(block, vectors)
        for selection in selections:
            selection.finish()
            writer = selection.writer
            print(f"{writer.path}: {writer.count} vectors, {writer.compared} compared, "
                  f"{len([owner for owner in writer.owners if owner != 'setup'])} patterns")
        if arguments.summary:
            print(f"signals {len(stil.signals)}, tables {len(stil.tables)}, slots {slots}, "
                  f"chains {len(stil.chains)}")
    except (StilError, OSError) as error:
        print(f"stil_vectors: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
