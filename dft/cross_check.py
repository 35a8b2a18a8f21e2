#!/usr/bin/env python3
"""Check a sample of the pattern generator's fault verdicts by injecting each fault in the four-state simulator."""

import argparse
import concurrent.futures
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fault_netlist  # noqa: E402
import stil_vectors  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CLASSES = ("DT", "PT", "UD", "AU", "ND")


class CheckError(Exception):
    pass


class Fault:
    __slots__ = ("identifier", "site", "value", "fault_class", "reason", "pattern", "select", "patterns",
                 "vectors", "starts", "results")

    def __init__(self, fields):
        self.identifier, self.site, value, self.fault_class, self.reason, _, pattern = fields
        self.value = int(value[2])
        self.pattern = None if pattern == "-" else int(pattern)
        self.select = None
        self.patterns = None
        self.vectors = None
        self.starts = [None]
        self.results = {}


def read_faults(path):
    faults = []
    header = False
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text:
            continue
        if text.startswith("#"):
            header = True
            continue
        fields = text.split()
        if len(fields) != 7 or fields[2] not in ("sa0", "sa1") or fields[3] not in CLASSES:
            raise CheckError(f"{path}:{number}: fault line not understood: {text}")
        if fields[3] == "DT" and not fields[6].isdigit():
            raise CheckError(f"{path}:{number}: detected fault without its pattern")
        if fields[3] != "DT" and fields[6] != "-":
            raise CheckError(f"{path}:{number}: pattern given for a {fields[3]} fault")
        faults.append(Fault(fields))
    if not header:
        raise CheckError(f"{path}: no header line")
    if not faults:
        raise CheckError(f"{path}: no faults")
    return faults


def pattern_count(stil):
    numbers = []
    for name in stil.pattern_order():
        for statement in stil.patterns[name]:
            match = statement.label and stil_vectors.BLOCK_LABEL.match(statement.label)
            if match and match.group(1):
                numbers.append(int(match.group(1)))
    if not numbers:
        raise CheckError("no 'pattern N' labels in the STIL file")
    if sorted(numbers) != list(range(1, len(numbers) + 1)):
        raise CheckError("pattern labels are not 1 to N in order")
    return len(numbers)


def draw(faults, seed, detected_count, undetected_count):
    generator = random.Random(seed)
    detected = [fault for fault in faults if fault.fault_class == "DT"]
    undetected = [fault for fault in faults if fault.fault_class in ("AU", "ND")]
    chosen = generator.sample(detected, min(detected_count, len(detected)))
    chosen += generator.sample(undetected, min(undetected_count, len(undetected)))
    return chosen


def undetected_patterns(count, size, seed):
    fixed = sorted({0, 1, count})
    rest = [number for number in range(2, count) if number not in fixed]
    generator = random.Random(seed + 1)
    drawn = generator.sample(rest, max(0, min(size - len(fixed), len(rest))))
    return sorted(fixed + drawn)


def format_list(numbers):
    return ",".join(str(number) for number in numbers)


def simulate(files, vectors, plusargs, log, timeout, start=None):
    environment = dict(os.environ, SIMULATION_THREADS="1", SIMULATION_GATE_LEVEL="1")
    environment.pop("SIMULATION_REGISTER_START", None)
    if start is not None:
        environment["SIMULATION_REGISTER_START"] = str(start)
    command = ["bash", os.path.join(ROOT, "tools", "simulate.sh"), files, "pattern_tb", "1", "0",
               f"+vectors={vectors}", "+miss_lines=20"] + plusargs
    began = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                    env=environment, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    seconds = time.time() - began
    text = open(log).read()
    result = {"status": status, "seconds": seconds, "complete": "\nvector file complete:" in "\n" + text}
    match = re.search(r"^misses (\d+) \(known (\d+), unknown (\d+)\)$", text, re.M)
    result["known"] = int(match.group(2)) if match else None
    result["unknown"] = int(match.group(3)) if match else None
    match = re.search(r"^strobes (\d+)$", text, re.M)
    result["strobes"] = int(match.group(1)) if match else None
    match = re.search(r"^vectors (\d+) ", text, re.M)
    result["vectors"] = int(match.group(1)) if match else None
    result["decided"] = status == 0 and result["complete"] and result["known"] is not None
    return result


def clean(result):
    return result["decided"] and result["known"] == 0 and result["unknown"] == 0


def verdict(fault):
    seen = []
    for start in fault.starts:
        result = fault.results[start]
        if not result["decided"]:
            seen.append("undecided")
        elif result["known"]:
            seen.append("DT")
        elif result["unknown"]:
            seen.append("X only")
        else:
            seen.append("none")
    if fault.fault_class == "DT":
        agrees = all(word == "DT" for word in seen)
    else:
        agrees = all(word == "none" for word in seen)
    return "/".join(seen), agrees


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stil", required=True)
    parser.add_argument("--faults", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--module")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--detected", type=int, default=200)
    parser.add_argument("--undetected", type=int, default=200)
    parser.add_argument("--subset-size", type=int, default=32)
    parser.add_argument("--jobs", type=int, default=3, help="simulator runs side by side, one thread each")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one simulator run")
    arguments = parser.parse_args()
    if not 1 <= arguments.jobs <= 4:
        parser.error("--jobs must be 1 to 4")

    out = os.path.abspath(arguments.out)
    os.makedirs(os.path.join(out, "runs"), exist_ok=True)
    report_path = os.path.join(out, "cross_check.rpt")
    started = time.time()
    try:
        faults = read_faults(arguments.faults)
        stil = stil_vectors.PatternFile(open(arguments.stil).read())
        count = pattern_count(stil)
        sample = draw(faults, arguments.seed, arguments.detected, arguments.undetected)
        subset = undetected_patterns(count, arguments.subset_size, arguments.seed)
        for number, fault in enumerate(sample, 1):
            fault.select = number
            if fault.fault_class == "DT":
                if fault.pattern > count:
                    raise CheckError(f"fault {fault.identifier}: pattern {fault.pattern} not in the set")
                fault.patterns = [fault.pattern]
                fault.vectors = os.path.join(out, f"pattern_{fault.pattern}.vec")
                # A chain-test fault may be seen only through the flops' start values, so it must be
                # seen from every flop at 0 and again from every flop at 1
                if fault.pattern == 0:
                    fault.starts = [0, 1]
            else:
                fault.patterns = subset
                fault.vectors = os.path.join(out, "undetected.vec")

        # Netlist copy with every sampled cell-pin fault behind its select number
        internal = [fault for fault in sample if not fault.site.startswith("port:")]
        directions = fault_netlist.liberty_directions(arguments.liberty)
        module, text, selects = fault_netlist.rewrite(
            open(arguments.netlist).read(), arguments.module,
            [(fault.identifier, fault.site, fault.value) for fault in internal], directions)
        netlist_copy = os.path.join(out, "faulty.v")
        with open(netlist_copy, "w") as handle:
            handle.write(text)
        for (select, _, _, _), fault in zip(selects, internal):
            fault.select = select
        port_faults = [fault for fault in sample if fault.site.startswith("port:")]
        for fault in port_faults:
            name = fault.site[len("port:"):]
            if name not in stil.index:
                raise CheckError(f"fault {fault.identifier}: port {name} is not a STIL signal")
            fault.select = None

        # Vector files in one pass over the STIL file
        _, ports = stil_vectors.read_netlist_ports(netlist_copy, module)
        stil_vectors.write_ports(os.path.join(out, "pattern_ports.svh"), stil, ports, module)
        slots = stil_vectors.event_slots(stil)
        wanted = {os.path.join(out, "undetected.vec"): set(subset) if any(
            fault.fault_class != "DT" for fault in sample) else None}
        for fault in sample:
            if fault.fault_class == "DT":
                wanted[fault.vectors] = {fault.pattern}
        reference_patterns = set()
        for chosen in wanted.values():
            reference_patterns |= chosen or set()
        reference = os.path.join(out, "reference.vec")
        wanted[reference] = reference_patterns
        selections = [stil_vectors.Selection(chosen, stil_vectors.VectorWriter(path, stil, slots, path))
                      for path, chosen in wanted.items() if chosen]
        for block, vectors in stil_vectors.blocks(stil_vectors.Expander(stil)):
            for selection in selections:
                selection.feed(block, vectors)
        for selection in selections:
            selection.finish()
        read_seconds = time.time() - started

        files = os.path.join(out, "files.f")
        subprocess.run(["bash", os.path.join(ROOT, "dft", "simulation_files.sh"), files, out, netlist_copy,
                        os.path.join(ROOT, "dft", "pattern_tb.sv")], check=True)

        # Fault-free runs of every pattern used, on the rewritten copy
        references = [("reference", reference, None)]
        if any(0 in fault.starts for fault in sample):
            chain = os.path.join(out, "pattern_0.vec")
            references += [("chain test from 0", chain, 0), ("chain test from 1", chain, 1)]
        reference_results = [None] * len(references)

        def run(task):
            fault, start = task
            if isinstance(fault, int):
                name, vectors, start = references[fault]
                log = os.path.join(out, "runs", name.replace(" ", "_") + ".log")
                reference_results[fault] = (name, simulate(files, vectors, ["+fault=0"], log, arguments.timeout,
                                                           start))
                return
            if fault.site.startswith("port:"):
                plusargs = [f"+port_fault={stil.index[fault.site[5:]]}", f"+port_value={fault.value}"]
            else:
                plusargs = [f"+fault={fault.select}"]
            name = re.sub(r"[^A-Za-z0-9_.-]", "_", fault.identifier)
            suffix = "" if start is None else f"_from_{start}"
            log = os.path.join(out, "runs", f"fault_{name}{suffix}.log")
            fault.results[start] = simulate(files, fault.vectors, plusargs, log, arguments.timeout, start)

        # Longest runs first: the reference, then the subset runs of AU and ND faults
        tasks = [(fault, start) for fault in sample for start in fault.starts]
        tasks.sort(key=lambda task: (task[0].fault_class == "DT", task[0].select or 0))
        tasks = [(number, None) for number in range(len(references))] + tasks
        simulation_started = time.time()
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            list(pool.map(run, tasks))
        simulation_seconds = time.time() - simulation_started
    except (CheckError, stil_vectors.StilError, fault_netlist.NetlistError, OSError,
            subprocess.CalledProcessError) as error:
        print(f"cross_check: error: {error}", file=sys.stderr)
        with open(report_path, "w") as handle:
            handle.write(f"cross-check could not run: {error}\ncross-check: 0 passed, 1 failed\n")
        print("cross-check: 0 passed, 1 failed")
        return 1

    # Report
    agreed = 0
    disagreed = 0
    rows = []
    def order(fault):
        return (fault.fault_class != "DT", int(fault.identifier) if fault.identifier.isdigit() else 0,
                fault.identifier)

    for fault in sorted(sample, key=order):
        seen, agrees = verdict(fault)
        results = [fault.results[start] for start in fault.starts]
        agreed += agrees
        disagreed += not agrees
        patterns = format_list(fault.patterns) if fault.fault_class == "DT" else "subset"
        known = "/".join(str(result["known"]) for result in results)
        unknown = "/".join(str(result["unknown"]) for result in results)
        seconds = sum(result["seconds"] for result in results)
        rows.append(f"{fault.identifier:>8} {fault.site:60} sa{fault.value} {fault.fault_class:3} "
                    f"{fault.reason:13} {patterns:>8} {seen:12} {known:>7} {unknown:>7} {seconds:6.1f}  "
                    f"{'agree' if agrees else 'DISAGREE'}")

    reference_lines = []
    references_clean = 0
    for name, result in reference_results:
        ok = clean(result)
        references_clean += ok
        reference_lines.append(f"{name:20} {result['vectors']} vectors, {result['strobes']} strobes, "
                               f"{result['known']} known and {result['unknown']} unknown misses  "
                               f"{'pass' if ok else 'FAIL'}")
    references_failed = len(reference_results) - references_clean
    detected_sample = sum(fault.fault_class == "DT" for fault in sample)
    run_count = len(tasks)
    lines = [
        "Fault cross-check in the four-state simulator",
        "",
        f"netlist      {os.path.abspath(arguments.netlist)}",
        f"patterns     {os.path.abspath(arguments.stil)} ({count} patterns and the chain test)",
        f"faults       {os.path.abspath(arguments.faults)} ({len(faults)} faults)",
        f"seed         {arguments.seed}",
        f"sample       {detected_sample} DT of {sum(f.fault_class == 'DT' for f in faults)}, "
        f"{len(sample) - detected_sample} AU or ND of {sum(f.fault_class in ('AU', 'ND') for f in faults)}",
        f"subset       {format_list(subset)}",
        f"runs         {run_count} simulator runs, {arguments.jobs} side by side at one thread each",
        f"time         {read_seconds:.0f} s reading and writing, {simulation_seconds:.0f} s fault simulation",
        "",
        "DT faults run their detecting pattern alone, AU and ND faults run the subset above, each pattern",
        "alone. A DT verdict agrees when some strobe shows a known value other than the expected one. An",
        "AU or ND verdict agrees when no strobe differs at all, an unknown value included. Faults of the",
        "chain test run twice, with every flop starting at 0 and then at 1, and must be seen in both.",
        "",
        "Fault-free runs on the rewritten copy",
    ] + reference_lines + [
        "",
        f"{'id':>8} {'site':60} val cls {'reason':13} {'pattern':>8} {'simulator':12} {'known':>7} "
        f"{'X':>7} {'time':>6}  verdict",
    ] + rows + [
        "",
        f"faults agreed {agreed}, disagreed {disagreed}; fault-free runs passed {references_clean}, "
        f"failed {references_failed}",
        f"cross-check: {agreed + references_clean} passed, {disagreed + references_failed} failed",
    ]
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for row in rows:
        if row.endswith("DISAGREE"):
            print(row)
    print("\n".join(lines[2:10]))
    print("\n".join(reference_lines))
    print(lines[-2])
    print(f"report {report_path}")
    print(lines[-1])
    return 0 if disagreed + references_failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
