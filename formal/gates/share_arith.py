# Cuts each pair of arithmetic cells that the two copies of a miter share by name (golden.X and gated.X) and
# gives both outputs as free values that must agree whenever the two cells see equal inputs. This keeps the
# solver from comparing two multipliers bit by bit, and only widens what the designs may do.
# Usage: yosys -y share_arith.py -- INPUT.il TOP OUTPUT.il
import sys
from pyosys import libyosys as ys

arguments = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
source, top, output = arguments

design = ys.Design()
ys.run_pass("read_rtlil %s" % source, design)
ys.run_pass("hierarchy -top %s" % top, design)
module = design.top_module()

kinds = ("$mul",)
ports = ("\\A", "\\B")


def key_of(cell, prefix):
    text = [cell.type.str()]
    for port in ports:
        signal = ys.log_signal(cell.getPort(ys.IdString(port)))
        if prefix not in signal:
            return None
        text.append(signal.replace(prefix, ""))
    text.append(str(cell.getPort(ys.IdString("\\Y")).size()))
    return tuple(text)


golden, gated = {}, {}
for cell in module.cells_.values():
    if cell.type.str() not in kinds:
        continue
    for prefix, table in (("\\golden.", golden), ("\\gated.", gated)):
        key = key_of(cell, prefix)
        if key is not None:
            if key in table:
                sys.exit("share_arith: two cells read %s" % (key,))
            table[key] = cell

pairs = [(golden[key], gated[key]) for key in sorted(golden) if key in gated]
if len(pairs) != len(golden) or len(pairs) != len(gated):
    sys.exit("share_arith: %d golden and %d gated cells, %d pairs" % (len(golden), len(gated), len(pairs)))

for index, (first, second) in enumerate(pairs):
    same_inputs = None
    outputs = []
    for side, cell in (("golden", first), ("gated", second)):
        result = cell.getPort(ys.IdString("\\Y"))
        width = result.size()
        free = module.Anyseq(ys.IdString("$share_%d_%s" % (index, side)), width)
        cell.setPort(ys.IdString("\\Y"), ys.SigSpec(module.addWire(ys.IdString("$share_%d_%s_cut" % (index, side)), width)))
        module.connect(result, free)
        outputs.append(free)
    for port in ports:
        equal = module.Eq(ys.IdString("$share_%d_eq%s" % (index, port[1:])),
                          first.getPort(ys.IdString(port)), second.getPort(ys.IdString(port)))
        same_inputs = equal if same_inputs is None else module.LogicAnd(
            ys.IdString("$share_%d_both" % index), same_inputs, equal)
    agree = module.Eq(ys.IdString("$share_%d_agree" % index), outputs[0], outputs[1])
    holds = module.LogicOr(ys.IdString("$share_%d_holds" % index),
                           module.LogicNot(ys.IdString("$share_%d_differ" % index), same_inputs), agree)
    module.addAssume(ys.IdString("$share_%d_assume" % index), holds, ys.SigSpec(ys.Const(1, 1)))

print("share_arith: %d pairs of %s cells cut" % (len(pairs), ", ".join(kinds)))
ys.run_pass("opt_clean", design)
ys.run_pass("write_rtlil %s" % output, design)
