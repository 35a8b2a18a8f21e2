"""Writes a copy of a netlist in which two flops of a scan chain have changed places."""
# Run as: python3 tests/damage_netlist.py NETLIST DAMAGED [CHAIN]

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import scan_chains  # noqa: E402


def scan_input(text, name):
    """Span of the net on the scan input of one instance."""
    escaped = re.escape("\\" + name + " ") if not re.match(r"^\w+$", name) else re.escape(name) + r"\s"
    start = re.search(r"^\s*\w+\s+" + escaped + r"\s*\(", text, re.M)
    if not start:
        raise ValueError("no instance %s" % name)
    pin = re.compile(r"\.SCD\(\s*(\\\S+\s|[^()\s]+)\s*\)").search(text, start.end())
    return pin.start(1), pin.end(1)


def main():
    source, damaged = sys.argv[1], sys.argv[2]
    chain = int(sys.argv[3]) if len(sys.argv) > 3 else 0
    instances, aliases = scan_chains.read_netlist(source)
    chains, errors = scan_chains.trace(instances, aliases, chain + 1)
    flops = [name for name, _ in chains[chain][0]]
    if errors or len(flops) < 24:
        print("chain %d of %s cannot be traced to damage it" % (chain, source))
        return 1

    # Flops 10 and 20 swap their scan inputs, and so do the flops after them, so
    # that the chain keeps its length and only their order changes.
    first, second = 10, 20
    text = open(source).read()
    names = [flops[first], flops[second], flops[first + 1], flops[second + 1]]
    spans = [scan_input(text, name) for name in names]
    nets = [text[start:end] for start, end in spans]
    swapped = {0: nets[1], 1: nets[0], 2: nets[3], 3: nets[2]}
    for index in sorted(range(4), key=lambda i: spans[i][0], reverse=True):
        start, end = spans[index]
        text = text[:start] + swapped[index] + text[end:]
    open(damaged, "w").write(text)
    print("chain %d: %s and %s changed places" % (chain, flops[first], flops[second]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
