"""Flops clocked through the BIST root gate in a flat netlist, and where they sit in the scan chains."""
# Run from the repository root as: python3 tests/bist_gate_flops.py NETLIST CHAINS_SVH
import re
import sys

sys.path.insert(0, "scripts")
import scan_chains

netlist, chains_svh = sys.argv[1], sys.argv[2]
instances, aliases = scan_chains.read_netlist(netlist)

gate = instances["u_cg_bist.u_cell"]
start = gate[1]["GCLK"]

# clock pins on each net
loads = {}
for name, (master, pins) in instances.items():
    for pin, net in pins.items():
        if pin in ("A", "CLK", "A_CLK", "A_BIST_CLK", "B_CLK", "B_BIST_CLK"):
            loads.setdefault(net, []).append((name, master, pin))

flops, macros, buffers, others = [], [], [], []
stack, seen = [start], set()
while stack:
    net = stack.pop()
    if net in seen:
        continue
    seen.add(net)
    for name, master, pin in loads.get(net, []):
        if re.match(r"sg13g2_(buf|clkbuf|inv|clkinv|dlygate\w*)_\d+$", master) and pin == "A":
            buffers.append(name)
            out = instances[name][1].get("X") or instances[name][1].get("Y")
            stack.append(out)
        elif master.startswith("sg13g2_sdf") or master.startswith("sg13g2_df"):
            flops.append((name, master))
        elif master.startswith("RM_IHPSG13"):
            macros.append(name)
        else:
            others.append((name, master, pin))

text = open(chains_svh).read()
place = {}
for chain, index, flop in re.findall(r"state\[(\d+)\]\[(\d+)\] = dut\.\\(\S+) \.Q;", text):
    place[flop] = (int(chain), int(index))

on_chain = [f for f, m in flops if f in place]
print("BIST gate output net %s: %d clock buffers, %d flops, %d macros, %d other loads" %
      (start, len(buffers), len(flops), len(macros), len(others)))
print("flops behind the BIST gate on a scan chain: %d of %d" % (len(on_chain), len(flops)))
per_chain = {}
for f in on_chain:
    per_chain.setdefault(place[f][0], []).append(place[f][1])
for chain in sorted(per_chain):
    positions = sorted(per_chain[chain])
    print("  chain %d: %d flops, positions %d to %d" % (chain, len(positions), positions[0], positions[-1]))
for f in sorted(on_chain)[:5]:
    print("  e.g. %s at chain %d position %d" % (f, *place[f]))
for item in others[:10]:
    print("  other load: %s %s %s" % item)
