#!/usr/bin/env python3
"""Nets whose wiring differs between two DEF files of one design, and the layers that the differences use."""
import argparse
import re
import sys

def nets(path):
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"{path}: no NETS section")
    routing = {}
    for entry in text[start:end].split(";")[1:]:
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        name = match.group(1)
        wires = entry.find("+ ROUTED")
        routing[name] = entry[wires:] if wires >= 0 else ""
    return routing

def segments(route):
    # One item for each wire segment or via, with its layer
    items = set()
    for part in re.split(r"\s+(?:\+\s+)?(?:ROUTED|NEW)\s+", route):
        part = " ".join(part.split())
        if part:
            items.add(part)
    return items

def layers(items):
    found = set()
    for item in items:
        layer = item.split()[0]
        found.add(layer)
        # A via's name gives its cut layer
        for word in item.split()[1:]:
            if re.match(r"^Via\d|^TopVia\d|^via\d", word, re.I):
                found.add(word.split("_")[0])
    return found

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--touched", help="file of the nets that the change touched, one a line")
    parser.add_argument("--out")
    args = parser.parse_args()

    before = nets(args.before)
    after = nets(args.after)
    touched = set()
    if args.touched:
        touched = {line.strip() for line in open(args.touched) if line.strip()}
    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    lines = []
    layer_counts = {}
    for name in changed:
        old = segments(before.get(name, ""))
        new = segments(after.get(name, ""))
        used = layers(old ^ new)
        for layer in used:
            layer_counts[layer] = layer_counts.get(layer, 0) + 1
        kind = "touched" if name in touched else "untouched"
        lines.append(f"{kind:9s}  {name}  {' '.join(sorted(used))}")
    untouched = sum(1 for name in changed if name not in touched)
    summary = [
        f"nets compared: {len(set(before) | set(after))}",
        f"nets with different wiring: {len(changed)} ({len(changed) - untouched} touched by the change, {untouched} not)",
        "layers in the differences: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layer_counts.items())),
    ]
    text = "\n".join(summary + [""] + lines) + "\n"
    if args.out:
        open(args.out, "w").write(text)
    print("\n".join(summary))

if __name__ == "__main__":
    main()
