"""Writes the pin table of a placed ircr layout as reStructuredText."""
# Run as: openroad -python scripts/pin_table.py DEF OUT.rst [SETTINGS]

import os
import re
import sys

from check_floorplan import load, read_settings

EDGES = ("north", "east", "south", "west")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
BIT = re.compile(r"^(.+)\[(\d+)\]$")


def edge_of(box, die):
    """The one die edge that a pin shape touches."""
    touching = [edge for edge, touches in (
        ("north", box.yMax() == die.yMax()), ("east", box.xMax() == die.xMax()),
        ("south", box.yMin() == die.yMin()), ("west", box.xMin() == die.xMin())) if touches]
    if len(touching) != 1:
        raise ValueError("touches %s" % (" and ".join(touching) or "no die edge"))
    return touching[0]


def read_pins(block):
    """One entry a pin shape: name, direction, edge, layer, position and size in database units."""
    die = block.getDieArea()
    pins, errors = [], []
    for port in block.getBTerms():
        shapes = [box for pin in port.getBPins() for box in pin.getBoxes()]
        if not shapes:
            errors.append("port %s has no pin shape" % port.getName())
        for box in shapes:
            try:
                edge = edge_of(box, die)
            except ValueError as error:
                errors.append("a shape of %s %s" % (port.getName(), error))
                continue
            if edge in ("north", "south"):
                position = (box.xMin() + box.xMax() - 2 * die.xMin()) / 2
            else:
                position = (box.yMin() + box.yMax() - 2 * die.yMin()) / 2
            pins.append({
                "name": port.getName(),
                "direction": DIRECTIONS.get(port.getIoType(), port.getIoType().lower()),
                "supply": port.getSigType() in ("POWER", "GROUND"),
                "edge": edge,
                "layer": box.getTechLayer().getName(),
                "position": position,
                "size": (box.getDX(), box.getDY()),
            })
    return pins, errors


def same_kind(first, second):
    return all(first[key] == second[key] for key in ("direction", "layer", "size", "supply"))


def bit_of(pin):
    match = BIT.match(pin["name"])
    return (match.group(1), int(match.group(2))) if match else (None, None)


def group_bits(pins):
    """Rows of one edge, in order along it. Three or more bits of one bus that follow each other in bit
    order at one pitch, with no other pin between, share a row."""
    rows, index = [], 0
    while index < len(pins):
        first = pins[index]
        bus, bit = bit_of(first)
        end = index + 1
        if bus is not None and end < len(pins):
            step = bit_of(pins[end])[1] - bit if bit_of(pins[end])[0] == bus else 0
            pitch = pins[end]["position"] - first["position"]
            while (end < len(pins) and abs(step) == 1 and same_kind(first, pins[end])
                   and bit_of(pins[end]) == (bus, bit + step * (end - index))
                   and pins[end]["position"] - first["position"] == pitch * (end - index)):
                end += 1
        if end - index > 2:
            rows.append(dict(first, name="%s[%d:%d]" % (bus, bit, bit + step * (end - index - 1)), pitch=pitch))
        else:
            rows.append(dict(first, pitch=None))
            end = index + 1
        index = end
    return rows


def table(header, lines):
    """A simple reStructuredText table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in lines:
        text.append("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    text.append(rule)
    return text


def um(value, dbu):
    return "%.2f" % (value / dbu)


def write_table(path, block, pins, source):
    dbu = block.getDbUnitsPerMicron()
    die, core = block.getDieArea(), block.getCoreArea()
    title = os.environ.get("PIN_TABLE_TITLE") or "%s pins" % block.getName()
    command = os.environ.get("PIN_TABLE_COMMAND") or "make doc-pins"
    text = [".. Written by scripts/pin_table.py from the final layout (%s) by %s." % (source, command),
            "   Change the script or the layout, not this file.",
            "",
            "=" * len(title), title, "=" * len(title), ""]
    text += ["The outline is the die of ``%s``, with its origin at the south-west corner. Cells and macros stand "
             "in the core." % block.getName(), ""]
    text += table(["box", "x from (um)", "y from (um)", "x to (um)", "y to (um)", "size (um)"], [
        [name, um(box.xMin(), dbu), um(box.yMin(), dbu), um(box.xMax(), dbu), um(box.yMax(), dbu),
         "%s x %s" % (um(box.dx(), dbu), um(box.dy(), dbu))]
        for name, box in (("die", die), ("core", core))])
    text += ["",
             "A pin's position is the centre of its shape along its edge, measured as x from the die origin on the "
             "north and south edges and as y on the west and east edges. The shape is its width (x) by its height "
             "(y). Where bits of one bus follow each other along an edge in bit order at one pitch, one row gives "
             "them as ``name[first:last]``. Its position is that of the first bit named, and each next bit lies "
             "one pitch further north or east, so bit ``first + k`` (or ``first - k`` where the range counts "
             "down) sits at the position plus ``k`` pitches.",
             ""]
    for edge in EDGES:
        on_edge = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: (pin["position"], pin["name"]))
        title = "%s edge" % edge.capitalize()
        text += [title, "=" * len(title), ""]
        if not on_edge:
            text += ["No pin is placed on the %s edge." % edge, ""]
            continue
        signals = [pin for pin in on_edge if not pin["supply"]]
        supplies = [pin for pin in on_edge if pin["supply"]]
        summary = "%d signal pin%s" % (len(signals), "" if len(signals) == 1 else "s")
        if signals:
            summary += " from %s to %s um" % (um(signals[0]["position"], dbu), um(signals[-1]["position"], dbu))
        if supplies:
            summary += " and %d supply pin shapes" % len(supplies)
        text += [summary[0].upper() + summary[1:] + ".", ""]
        lines = []
        for row in group_bits(on_edge):
            lines.append(["``%s``" % row["name"], row["direction"], row["layer"], um(row["position"], dbu),
                          um(row["pitch"], dbu) if row["pitch"] is not None else "",
                          "%s x %s" % (um(row["size"][0], dbu), um(row["size"][1], dbu))])
        text += table(["pin", "dir", "layer", "position (um)", "pitch (um)", "shape (um)"], lines)
        text.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(text))


def main():
    if len(sys.argv) < 3:
        print("usage: openroad -python scripts/pin_table.py DEF OUT.rst [SETTINGS]")
        return 2
    settings_path = sys.argv[3] if len(sys.argv) > 3 else os.path.join(os.path.dirname(__file__), "..", "flow", "settings.tcl")
    if not os.path.isfile(sys.argv[1]):
        print("FAIL no layout %s" % sys.argv[1])
        return 1
    # A build's own settings, such as its macros, follow the flow's
    settings_paths = [settings_path]
    if os.environ.get("GRADE_SETTINGS"):
        settings_paths.append(os.environ["GRADE_SETTINGS"])
    settings = read_settings(settings_paths)
    # The block lives only as long as its design and technology
    tech, design = load(sys.argv[1], settings)
    block = design.getBlock()
    if block is None:
        print("FAIL %s holds no design" % sys.argv[1])
        return 1
    pins, errors = read_pins(block)
    ports = block.getBTerms()
    if not ports:
        errors.append("the layout has no ports")
    if not any(pin["supply"] for pin in pins):
        errors.append("the layout has no supply pin")
    for message in errors:
        print("FAIL " + message)
    if errors:
        return 1
    write_table(sys.argv[2], block, pins, os.path.basename(sys.argv[1]))
    print("pin table: %d ports, %d pin shapes written to %s" % (len(ports), len(pins), sys.argv[2]))
    return 0


if __name__ == "__main__":
    status = main()
    sys.stdout.flush()
    # openroad -python turns every sys.exit into status 1, so leave with os._exit.
    os._exit(status)
