# Reads the clock gate cell as an enable: every flip-flop clocked by the gate's output is moved to the gate's
# input clock, with the gate's enable (GATE or SCE) as its clock enable, and the gate is removed.
# Usage: yosys -y ungate.py -- TOP OUTPUT.il FILE...
import sys
from pyosys import libyosys as ys

arguments = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
top, output, sources = arguments[0], arguments[1], arguments[2:]

design = ys.Design()
ys.run_pass("read_slang --top %s %s" % (top, " ".join(sources)), design)
ys.run_pass("hierarchy -top %s" % top, design)
ys.run_pass("proc", design)
ys.run_pass("flatten", design)
ys.run_pass("opt_clean", design)

module = design.top_module()


def name_of(signal):
    return ys.log_signal(signal)

gate_type = ys.IdString("\\sg13g2_slgcp_1")
gates = [cell for cell in module.cells_.values() if cell.type == gate_type]
if not gates:
    sys.exit("ungate: no clock gate cell in %s" % top)

moved = 0
for gate in gates:
    clock = gate.getPort(ys.IdString("\\CLK"))
    gated = name_of(gate.getPort(ys.IdString("\\GCLK")))
    enable = module.Or(ys.IdString("$ungate_%s" % gate.name.str().lstrip("\\$").replace(".", "_")),
                       gate.getPort(ys.IdString("\\GATE")), gate.getPort(ys.IdString("\\SCE")))
    for cell in list(module.cells_.values()):
        kind = cell.type.str()
        if kind not in ("$dff", "$adff", "$dffe", "$adffe"):
            continue
        if name_of(cell.getPort(ys.IdString("\\CLK"))) != gated:
            continue
        if kind in ("$dffe", "$adffe"):
            polarity = cell.getParam(ys.IdString("\\EN_POLARITY")).as_bool()
            own = cell.getPort(ys.IdString("\\EN"))
            if not polarity:
                own = module.Not(ys.IdString("$ungate_not_%d" % moved), own)
            enable_here = module.And(ys.IdString("$ungate_and_%d" % moved), own, enable)
        else:
            enable_here = enable
        cell.type = ys.IdString("$dffe" if kind in ("$dff", "$dffe") else "$adffe")
        cell.setPort(ys.IdString("\\CLK"), clock)
        cell.setPort(ys.IdString("\\EN"), enable_here)
        cell.setParam(ys.IdString("\\EN_POLARITY"), ys.Const(1, 1))
        moved += 1
    readers = [cell for cell in module.cells_.values() if cell.type != gate_type
               and any(cell.input(port) and gated in name_of(signal) for port, signal in cell.connections_.items())]
    leftover = [cell.name.str() for cell in readers]
    if leftover:
        sys.exit("ungate: %s also drives %s" % (gate.name.str(), ", ".join(leftover)))
    module.remove(gate)

print("ungate: %d gates read as enables of %d flip-flop cells" % (len(gates), moved))
ys.run_pass("opt_clean", design)
ys.run_pass("write_rtlil %s" % output, design)
