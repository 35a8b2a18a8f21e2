"""Holds a placed ircr layout to the floorplan and scan targets of flow/settings.tcl."""
# Run as: openroad -python scripts/check_floorplan.py DEF [SETTINGS]

import os
import re
import sys

import odb
from openroad import Design, Tech


# Settings
def tcl_words(text):
    """Splits Tcl text into words, keeping braced groups whole."""
    words, word, depth = [], "", 0
    for char in text:
        if depth:
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
                if depth == 0:
                    words.append(word)
                    word = ""
                    continue
            word += char
        elif char == "{":
            depth = 1
        elif char.isspace():
            if word:
                words.append(word)
                word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def read_settings(paths):
    """Reads the plain 'set name value' lines of the flow's settings, later files overriding."""
    settings = {}
    text = "\n".join(open(path).read() for path in paths)
    for match in re.finditer(r"^set (\w+) (\{.*?\}|\S+)\s*$", text, re.M | re.S):
        name, value = match.group(1), match.group(2)
        if value.startswith("{"):
            words = tcl_words(value[1:-1])
            settings[name] = words[0] if len(words) == 1 else words
        elif "$" not in value and "[" not in value:
            try:
                settings[name] = float(value)
            except ValueError:
                settings[name] = value
    # Settings that follow others unless a build sets them
    for name in ("column_edge_strip", "residual_edge_strip", "preamble_edge_strip"):
        settings.setdefault(name, settings["edge_strip"])
    settings.setdefault("estimate_edge_strip", settings["column_edge_strip"])
    settings.setdefault("side_halo", settings["halo"])
    return settings


class Check:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
            print("FAIL " + message)
        return condition


def um(value, dbu):
    return value / dbu


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def load(def_path, settings):
    tech = Tech()
    platform = os.environ["PLATFORM_DIR"]
    sram = os.environ["SRAM_DIR"]
    tech.readLef(platform + "/lef/sg13g2_tech.lef")
    tech.readLef(platform + "/lef/sg13g2_stdcell.lef")
    for master in settings["macro_masters"]:
        tech.readLef("%s/lef/%s.lef" % (sram, master))
    design = Design(tech)
    design.readDef(def_path)
    return tech, design


# Clock and driver tracing, as the flow's scan scripts do it
def clock_source(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return ""
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [pin for pin in net.getITerms() if pin.isOutputSignal()]
        if not drivers:
            return ""
        driver = drivers[0]
        inst = driver.getInst()
        inputs = {pin.getMTerm().getName(): pin for pin in inst.getITerms()
                  if pin.isInputSignal() and pin.getNet() is not None}
        if driver.getMTerm().getName() == "GCLK" and "CLK" in inputs:
            net = inputs["CLK"].getNet()
        elif len(inputs) == 1:
            net = list(inputs.values())[0].getNet()
        else:
            return ""
    return ""


def data_driver(iterm):
    net = iterm.getNet()
    for _ in range(16):
        if net is None:
            return None
        if net.getBTerms():
            return ("port", net.getBTerms()[0].getName())
        drivers = [pin for pin in net.getITerms() if pin.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        if inst.findITerm("CLK") is not None:
            return ("register", inst)
        inputs = [pin for pin in inst.getITerms() if pin.isInputSignal() and pin.getNet() is not None]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def is_first_stage(inst, settings):
    source = data_driver(inst.findITerm("D"))
    if source is None:
        return False
    if source[0] == "port":
        return source[1] in settings["async_inputs"]
    return clock_source(source[1].findITerm("CLK")) not in settings["scan_clock_ports"]


def is_repeater(inst):
    """A buffer or inverter that repair may put into a scan net."""
    inputs = [pin for pin in inst.getITerms() if pin.isInputSignal()]
    outputs = [pin for pin in inst.getITerms() if pin.isOutputSignal()]
    return len(inputs) == 1 and len(outputs) == 1 and inst.findITerm("CLK") is None


def loads_through_repeaters(net):
    """Input pins and ports reached from a net, through buffers and inverters."""
    found, ports, stack, seen = [], [], [net], set()
    while stack:
        current = stack.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        ports += [port.getName() for port in current.getBTerms() if port.getIoType() == "OUTPUT"]
        for pin in current.getITerms():
            if not pin.isInputSignal():
                continue
            inst = pin.getInst()
            if is_repeater(inst):
                stack += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
            else:
                found.append(pin)
    return found, ports


# Checks
def check_utilization(block, settings, check):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros += area
        elif not re.match(r"sg13g2_(fill|decap)", master.getName()):
            cells += area
    utilization = (cells + macros) / core_area
    print("utilization %.1f%%: cells %.0f um2 and macros %.0f um2 over a core of %.0f um2"
          % (100 * utilization, cells, macros, core_area))
    low, high = settings["utilization_range"]
    check.expect(float(low) <= utilization <= float(high),
                 "utilization %.1f%% lies outside %s%% to %s%%"
                 % (100 * utilization, 100 * float(low), 100 * float(high)))


# The core keeps the planned rectangle within 5% of its ratio
ASPECT_TOLERANCE = 0.05


def check_outline(block, settings, check):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    width, height = core.dx() / dbu, core.dy() / dbu
    aspect = width / height
    target = float(settings["aspect_ratio"])
    print("core %.2f x %.2f um, aspect %.3f:1" % (width, height, aspect))
    check.expect(abs(aspect - target) <= ASPECT_TOLERANCE * target,
                 "core aspect %.3f:1 is more than %.0f%% from %.2f:1" % (aspect, 100 * ASPECT_TOLERANCE, target))


def find_macros(block, settings):
    roles = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        name, master = inst.getName(), inst.getMaster().getName()
        for role in ("residual", "preamble", "capture", "estimate"):
            match = re.match(settings[role + "_pattern"], name)
            if match and master == settings[role + "_master"]:
                index = int(match.group(1)) if match.groups() else 0
                roles[(role, index)] = inst
    return roles


def check_macros(block, settings, macros, check):
    dbu = block.getDbUnitsPerMicron()
    core = box_um(block.getCoreArea(), dbu)
    centre_x = (core[0] + core[2]) / 2
    row = block.getRows()[0].getSite().getHeight() / dbu
    site = block.getRows()[0].getSite().getWidth() / dbu
    channel, gap = settings["channel"], settings["pair_gap"]
    expected = int(settings["expected_macros"])
    check.expect(len(macros) == expected, "%d macros found by name and master, not %d" % (len(macros), expected))

    def near(value, target, step):
        return target - 1e-3 <= value <= target + step + 1e-3

    if ("residual", 0) in macros:
        inst = macros[("residual", 0)]
        x0, y0, x1, y1 = box_um(inst.getBBox(), dbu)
        check.expect(inst.getOrient() == "MX", "residual is %s, not MX" % inst.getOrient())
        check.expect(near(y0, core[1] + settings["residual_edge_strip"], row),
                     "residual is %.2f um above the core edge" % (y0 - core[1]))
        check.expect(abs((x0 + x1) / 2 - centre_x) <= site, "residual is not centred")
    if ("preamble", 0) in macros:
        inst = macros[("preamble", 0)]
        x0, y0, x1, y1 = box_um(inst.getBBox(), dbu)
        check.expect(inst.getOrient() == "R0", "preamble table is %s, not R0" % inst.getOrient())
        check.expect(near(core[3] - y1, settings["preamble_edge_strip"], row),
                     "preamble table is %.2f um below the core edge" % (core[3] - y1))
        check.expect(abs((x0 + x1) / 2 - centre_x) <= site, "preamble table is not centred")

    columns = (("capture", "west"), ("estimate", "east"))
    if "estimate_single" in settings:
        columns = (("capture", "west"),)
        share, want = settings["estimate_single"]
        inst = macros.get(("estimate", 0))
        if inst is None:
            check.expect(False, "the estimate macro is missing")
        else:
            x0, y0, x1, y1 = box_um(inst.getBBox(), dbu)
            check.expect(inst.getOrient() == want, "estimate is %s, not %s" % (inst.getOrient(), want))
            check.expect(near(core[2] - x1, settings["estimate_edge_strip"], site),
                         "estimate is %.2f um from the east core edge" % (core[2] - x1))
            centre = core[1] + float(share) * (core[3] - core[1])
            check.expect(abs((y0 + y1) / 2 - centre) <= row, "estimate is not centred at %.2f um" % centre)
    for role, side in columns:
        column = [macros.get((role, index)) for index in range(4)]
        if None in column:
            check.expect(False, "the %s column lacks a macro" % role)
            continue
        boxes = [box_um(inst.getBBox(), dbu) for inst in column]
        for index, inst in enumerate(column):
            want = "R0" if index % 2 == 0 else "MX"
            check.expect(inst.getOrient() == want, "%s %d is %s, not %s" % (role, index, inst.getOrient(), want))
            x0, _, x1, _ = boxes[index]
            offset = x0 - core[0] if side == "west" else core[2] - x1
            check.expect(near(offset, settings["column_edge_strip"], site),
                         "%s %d is %.2f um from the %s core edge" % (role, index, offset, side))
        for upper, lower, space, what in ((0, 1, channel, "channel"), (1, 2, gap, "gap"), (2, 3, channel, "channel")):
            distance = boxes[upper][1] - boxes[lower][3]
            check.expect(near(distance, space, row), "%s %s between %d and %d is %.2f um, not %.0f"
                         % (role, what, upper, lower, distance, space))

    # Apart, by the halo on both sides at least
    insts = list(macros.values())
    for i, first in enumerate(insts):
        a = box_um(first.getBBox(), dbu)
        for second in insts[i + 1:]:
            b = box_um(second.getBBox(), dbu)
            apart = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            check.expect(apart >= 2 * settings["side_halo"] - 1e-3, "%s and %s are %.2f um apart"
                         % (first.getName(), second.getName(), apart))


def pin_side(inst, dbu):
    """The macro edge that its signal pins lie on."""
    x0, y0, x1, y1 = box_um(inst.getBBox(), dbu)
    xs, ys = [], []
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
            continue
        pins = box_um(iterm.getBBox(), dbu)
        xs.append((pins[0] + pins[2]) / 2)
        ys.append((pins[1] + pins[3]) / 2)
    distances = {"south": max(ys) - y0, "north": y1 - min(ys), "west": max(xs) - x0, "east": x1 - min(xs)}
    return min(distances, key=distances.get)


OPPOSITE = {"north": "south", "south": "north", "east": "west", "west": "east"}


def facing(box, side, others, die):
    """The nearest macro in front of an edge, with the distance, or None and the distance to the die."""
    x0, y0, x1, y1 = box
    best, best_distance = None, None
    for name, other in others:
        u0, v0, u1, v1 = other
        if side in ("north", "south"):
            if u1 <= x0 or u0 >= x1:
                continue
            distance = v0 - y1 if side == "north" else y0 - v1
        else:
            if v1 <= y0 or v0 >= y1:
                continue
            distance = u0 - x1 if side == "east" else x0 - u1
        if distance >= 0 and (best_distance is None or distance < best_distance):
            best, best_distance = name, distance
    to_die = {"north": die[3] - y1, "south": y0 - die[1], "east": die[2] - x1, "west": x0 - die[0]}[side]
    return best, (best_distance if best is not None else to_die)


def check_pin_edges(block, settings, macros, check):
    dbu = block.getDbUnitsPerMicron()
    die = box_um(block.getDieArea(), dbu)
    sides = {inst.getName(): pin_side(inst, dbu) for inst in macros.values()}
    boxes = {inst.getName(): box_um(inst.getBBox(), dbu) for inst in macros.values()}
    for name, side in sides.items():
        others = [(other, box) for other, box in boxes.items() if other != name]
        ahead, distance = facing(boxes[name], side, others, die)
        if ahead is not None:
            check.expect(sides[ahead] == OPPOSITE[side], "pins of %s face the back of %s" % (name, ahead))
        else:
            behind = facing(boxes[name], OPPOSITE[side], others, die)[1]
            check.expect(distance > behind, "pins of %s face the die edge %.0f um away" % (name, distance))


def edge_halo(pin_edge, side, halo, side_halo):
    return halo if side == pin_edge else side_halo


def widen(strip, side, amount):
    """Moves a strip's inner edge toward the macro by the halo that a side edge does not keep."""
    x0, y0, x1, y1 = strip
    if side == "north":
        return (x0, y0 - amount, x1, y1)
    if side == "south":
        return (x0, y0, x1, y1 + amount)
    if side == "east":
        return (x0 - amount, y0, x1, y1)
    return (x0, y0, x1 + amount, y1)


def check_rows(block, settings, macros, check):
    """Keep-outs around each macro, and rows in each strip that faces the die edge or a back."""
    dbu = block.getDbUnitsPerMicron()
    die = box_um(block.getDieArea(), dbu)
    core = box_um(block.getCoreArea(), dbu)
    halo, side_halo = settings["halo"], settings["side_halo"]
    rows = [box_um(row.getBBox(), dbu) for row in block.getRows()]
    boxes = {inst.getName(): box_um(inst.getBBox(), dbu) for inst in macros.values()}
    sides = {inst.getName(): pin_side(inst, dbu) for inst in macros.values()}
    residual_names = [inst.getName() for (role, _), inst in macros.items() if role == "residual"]
    keep_outs = {}
    for name, (x0, y0, x1, y1) in boxes.items():
        # The full halo at the pin edge, the side halo at the others
        edge = {side: (halo if side == sides[name] else side_halo) for side in OPPOSITE}
        keep_outs[name] = (x0 - edge["west"], y0 - edge["south"], x1 + edge["east"], y1 + edge["north"])
    for name, (x0, y0, x1, y1) in boxes.items():
        keep_out = keep_outs[name]
        inside = [row for row in rows if row[0] < keep_out[2] - 1e-3 and row[2] > keep_out[0] + 1e-3
                  and row[1] < keep_out[3] - 1e-3 and row[3] > keep_out[1] + 1e-3]
        check.expect(not inside, "%d rows reach into the halo of %s" % (len(inside), name))
        others = [(other, box) for other, box in boxes.items() if other != name]
        for side in ("north", "south", "east", "west"):
            ahead, distance = facing((x0, y0, x1, y1), side, others, die)
            if ahead is not None and (side == sides[name] or OPPOSITE[side] == sides[ahead]):
                continue
            # A side that stands closer to the core edge than a full halo has no strip to hold rows
            to_core = {"north": core[3] - y1, "south": y0 - core[1], "east": core[2] - x1, "west": x0 - core[0]}[side]
            if ahead is None and to_core < halo:
                if check.expect(side != "south" or name not in residual_names,
                                "the residual's back stands against the core edge"):
                    continue
            if side == "north":
                strip = (x0, y1 + halo, x1, min(y1 + halo + distance, core[3]))
            elif side == "south":
                strip = (x0, max(y0 - halo - distance, core[1]), x1, y0 - halo)
            elif side == "east":
                strip = (x1 + halo, y0, min(x1 + halo + distance, core[2]), y1)
            else:
                strip = (max(x0 - halo - distance, core[0]), y0, x0 - halo, y1)
            strip = widen(strip, side, halo - edge_halo(sides[name], side, halo, side_halo))
            covered = [row for row in rows if row[0] < strip[2] and row[2] > strip[0]
                       and row[1] < strip[3] and row[3] > strip[1]]
            check.expect(covered, "no rows along the %s edge of %s" % (side, name))

    # Cells are held to the halos once they stand on rows; a global placement
    # is held by the rows alone.
    core_dbu = block.getCoreArea()
    site = block.getRows()[0].getSite()
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    legal = all((inst.getLocation()[1] - core_dbu.yMin()) % site.getHeight() == 0
                and (inst.getLocation()[0] - core_dbu.xMin()) % site.getWidth() == 0 for inst in cells)
    cells_in_halo = 0
    for inst in cells if legal else []:
        x0, y0, x1, y1 = box_um(inst.getBBox(), dbu)
        for u0, v0, u1, v1 in keep_outs.values():
            if u0 < x1 - 1e-3 and x0 + 1e-3 < u1 and v0 < y1 - 1e-3 and y0 + 1e-3 < v1:
                cells_in_halo += 1
                break
    check.expect(cells_in_halo == 0, "%d cells stand inside macro halos" % cells_in_halo)
    if not legal:
        print("cells are not on their rows yet, so only the rows are held to the halos")

    # Two channels in each column of four; a single estimate macro has none
    mouths = 2 if "estimate_single" in settings else 4
    soft = [b for b in block.getBlockages() if b.isSoft()]
    check.expect(len(soft) >= mouths, "%d soft blockages, where the %d channel mouths need one each"
                 % (len(soft), mouths))


def check_pins(block, settings, macros, check):
    dbu = block.getDbUnitsPerMicron()
    die = box_um(block.getDieArea(), dbu)
    groups = [("bin stream", settings["bin_stream_ports"], "west"),
              ("register bus", settings["bus_ports"], "north"),
              ("bus clock", settings["bus_clock_ports"], "north"),
              ("core clock", settings["core_clock_ports"], "south"),
              ("test", settings["test_ports"], "south")]
    capture = [box_um(macros[("capture", index)].getBBox(), dbu) for index in (1, 2) if ("capture", index) in macros]
    preamble = box_um(macros[("preamble", 0)].getBBox(), dbu) if ("preamble", 0) in macros else None
    residual = box_um(macros[("residual", 0)].getBBox(), dbu) if ("residual", 0) in macros else None
    seen = set()
    for group, patterns, edge in groups:
        regex = re.compile("|".join(re.escape(p).replace(r"\*", ".*") + "$" for p in patterns))
        for port in block.getBTerms():
            name = port.getName()
            if port.getSigType() in ("POWER", "GROUND") or not regex.match(name):
                continue
            seen.add(name)
            pins = port.getBPins()
            if not check.expect(pins, "port %s has no pin" % name):
                continue
            shape = pins[0].getBoxes()[0]
            x0, y0, x1, y1 = box_um(shape, dbu)
            layer = shape.getTechLayer().getName()
            at = {"west": x0 <= die[0] + 1e-3, "east": x1 >= die[2] - 1e-3,
                  "south": y0 <= die[1] + 1e-3, "north": y1 >= die[3] - 1e-3}
            check.expect(at[edge], "%s port %s is not on the %s edge" % (group, name, edge))
            want = settings["pin_layer_horizontal"] if edge in ("west", "east") else settings["pin_layer_vertical"]
            check.expect(layer == want, "port %s is on %s, not %s" % (name, layer, want))
            middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
            if group == "bin stream" and len(capture) == 2:
                check.expect(capture[1][3] < middle_y < capture[0][1],
                             "bin stream port %s lies outside the gap between the capture pairs" % name)
            if group in ("register bus", "bus clock") and preamble:
                check.expect(middle_x > preamble[2], "%s port %s lies west of the preamble table's east end" % (group, name))
            if group == "core clock" and residual:
                check.expect(residual[0] - 150 < middle_x < residual[2] + 150,
                             "core clock port %s is not beside the residual" % name)
    signals = [port.getName() for port in block.getBTerms() if port.getSigType() not in ("POWER", "GROUND")]
    missing = [name for name in signals if name not in seen]
    check.expect(not missing, "ports without an interface edge: %s" % " ".join(missing[:10]))

    # Supply pins at the feed points
    width = die[2] - die[0]
    for net in ("VDD", "VSS"):
        port = block.findBTerm(net)
        if not check.expect(port is not None, "no %s port" % net):
            continue
        feeds = {"north": [], "south": []}
        for pin in port.getBPins():
            for shape in pin.getBoxes():
                x0, y0, x1, y1 = box_um(shape, dbu)
                check.expect(shape.getTechLayer().getName() == "TopMetal1", "%s pin is not on TopMetal1" % net)
                feeds["north" if y1 >= die[3] - 1e-3 else "south"].append((x0 + x1) / 2 / width)
        for edge, places in feeds.items():
            check.expect(len(places) == 3, "%s has %d pins on the %s edge, not 3" % (net, len(places), edge))
            for fraction, place in zip(sorted(float(f) for f in settings["feed_fractions"]), sorted(places)):
                check.expect(abs(place - fraction) < 0.02, "%s feed on the %s edge at %.3f of the width, not %.3f"
                             % (net, edge, place, fraction))


def pin_sides(die, pins, dbu):
    """Signal pins by die edge, in order along it, as (name, position) pairs."""
    sides = {"west": [], "east": [], "south": [], "north": []}
    for name, (x0, y0, x1, y1) in pins.items():
        if x0 <= die[0] + 1e-3:
            sides["west"].append((name, (y0 + y1) / 2))
        elif y0 <= die[1] + 1e-3:
            sides["south"].append((name, (x0 + x1) / 2))
        elif y1 >= die[3] - 1e-3:
            sides["north"].append((name, (x0 + x1) / 2))
        else:
            sides["east"].append((name, (y0 + y1) / 2))
    return {side: [name for name, _ in sorted(entries, key=lambda entry: entry[1])] for side, entries in sides.items()}


def check_pin_order(block, reference_path, check):
    """Each edge holds its pins in the order of a reference layout's place_pin file."""
    dbu = block.getDbUnitsPerMicron()
    die = box_um(block.getDieArea(), dbu)
    placed = {}
    for port in block.getBTerms():
        if port.getSigType() in ("POWER", "GROUND") or not port.getBPins():
            continue
        placed[port.getName()] = box_um(port.getBPins()[0].getBoxes()[0], dbu)
    reference = {}
    pattern = re.compile(r"^place_pin -pin_name \{(\S+)\} -layer \S+ -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}")
    for line in open(reference_path):
        match = pattern.match(line)
        if match:
            x, y, width, height = (float(value) for value in match.groups()[1:])
            reference[match.group(1)] = (x - width / 2, y - height / 2, x + width / 2, y + height / 2)
    if not check.expect(reference, "no place_pin line in %s" % reference_path):
        return
    reference_die = (0.0, 0.0, max(box[2] for box in reference.values()), max(box[3] for box in reference.values()))
    check.expect(sorted(placed) == sorted(reference), "the ports differ from those of %s" % reference_path)
    ours, theirs = pin_sides(die, placed, dbu), pin_sides(reference_die, reference, dbu)
    for side in ("west", "north", "south", "east"):
        same = ours[side] == theirs[side]
        check.expect(same, "the %s edge holds %d pins, not in the reference's order of %d" % (side, len(ours[side]), len(theirs[side])))
        if same:
            print("%s edge: %d pins in the reference's order" % (side, len(ours[side])))


def check_layers(block, settings, check):
    low, high = settings["signal_layers"].split("-")
    tech = block.getTech()
    top = tech.findLayer("Metal5").getRoutingLevel()
    check.expect(tech.findLayer(high).getRoutingLevel() <= top, "signals may route up to %s" % high)
    check.expect(tech.findLayer(low).getRoutingLevel() >= 1, "signals may route below Metal1")
    for net in block.getNets():
        if net.isSpecial():
            for wire in net.getSWires():
                for shape in wire.getWires():
                    if not shape.isVia():
                        layer = shape.getTechLayer().getName()
                        check.expect(layer != "TopMetal2", "supply net %s draws on TopMetal2" % net.getName())
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                check.expect(False, "net %s routes on %s" % (net.getName(), layer.getName()))
                break


def check_chains(block, settings, check):
    twins = settings["scan_twins"]
    scan_masters = set(twins[1::2])
    plain_masters = set(twins[0::2])
    excluded = re.compile(settings["scan_excluded_pattern"])
    flops = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master in scan_masters or master in plain_masters:
            domain = clock_source(inst.findITerm("CLK"))
            if master in plain_masters:
                if domain in settings["scan_clock_ports"] and not excluded.match(inst.getName()):
                    check.expect(False, "flop %s on %s has no scan twin" % (inst.getName(), domain))
                continue
            check.expect(not excluded.match(inst.getName()), "TAP flop %s is a scan flop" % inst.getName())
            flops[inst.getName()] = (inst, domain)

    chains, on_chain = [], set()
    count = int(settings["scan_chains"])
    for index in range(count):
        port = block.findBTerm("scan_in[%d]" % index)
        if not check.expect(port is not None and port.getNet() is not None, "no net on scan_in[%d]" % index):
            continue
        chain, net, end = [], port.getNet(), None
        while net is not None and len(chain) <= len(flops):
            loads, ports = loads_through_repeaters(net)
            scan_loads = [pin for pin in loads if pin.getMTerm().getName() == "SCD"]
            if "scan_out[%d]" % index in ports:
                end = "scan_out[%d]" % index
            if len(scan_loads) != 1:
                break
            inst = scan_loads[0].getInst()
            chain.append(inst)
            net = inst.findITerm("Q").getNet()
        if not check.expect(chain and end, "chain %d from scan_in[%d] does not reach scan_out[%d]" % (index, index, index)):
            continue
        chains.append((index, chain))
        on_chain.update(inst.getName() for inst in chain)

    lengths = {}
    for index, chain in chains:
        domains = {flops[inst.getName()][1] for inst in chain if inst.getName() in flops}
        check.expect(len(domains) == 1, "chain %d mixes the clocks %s" % (index, " ".join(sorted(domains))))
        check.expect(not is_first_stage(chain[-1], settings),
                     "chain %d ends on a synchronizer's first stage, %s" % (index, chain[-1].getName()))
        for domain in domains:
            lengths.setdefault(domain, []).append(len(chain))
        print("chain %d  %-5s %6d flops" % (index, " ".join(sorted(domains)), len(chain)))
    for domain, values in lengths.items():
        check.expect(max(values) - min(values) <= 1, "chains on %s are unbalanced: %s" % (domain, values))
    check.expect(len(chains) == count, "%d chains, not %d" % (len(chains), count))
    left_out = [name for name in flops if name not in on_chain]
    check.expect(not left_out, "%d scan flops on no chain, such as %s" % (len(left_out), " ".join(left_out[:3])))

    enable = block.findBTerm("scan_en")
    if check.expect(enable is not None and enable.getNet() is not None, "scan_en drives nothing"):
        loads, _ = loads_through_repeaters(enable.getNet())
        enabled = {pin.getInst().getName() for pin in loads if pin.getMTerm().getName() == "SCE"}
        missing = [name for name in flops if name not in enabled]
        check.expect(not missing, "%d scan enables not on scan_en, such as %s" % (len(missing), " ".join(missing[:3])))


def main():
    arguments = sys.argv[1:]
    pin_order = None
    if "--pin-order" in arguments:
        index = arguments.index("--pin-order")
        pin_order = arguments[index + 1] if index + 1 < len(arguments) else None
        arguments = arguments[:index] + arguments[index + 2:]
        if pin_order is None:
            print("--pin-order needs a place_pin file")
            return 2
    if not arguments:
        print("usage: openroad -python scripts/check_floorplan.py DEF [SETTINGS ...] [--pin-order PINS.tcl]")
        return 2
    settings_paths = arguments[1:] or [os.path.join(os.path.dirname(__file__), "..", "flow", "settings.tcl")]
    settings = read_settings(settings_paths)
    # The block lives only as long as its design and technology
    tech, design = load(arguments[0], settings)
    block = design.getBlock()
    check = Check()
    macros = find_macros(block, settings)
    for step in (check_utilization, check_outline, check_layers):
        step(block, settings, check)
    for step in (check_macros, check_pin_edges, check_rows, check_pins):
        step(block, settings, macros, check)
    check_chains(block, settings, check)
    if pin_order:
        check_pin_order(block, pin_order, check)
    print("floorplan check: %d passed, %d failed" % (check.passes, len(check.failures)))
    return 1 if check.failures else 0


if __name__ == "__main__":
    status = main()
    sys.stdout.flush()
    # openroad -python turns every sys.exit into status 1, so leave with os._exit.
    os._exit(status)
