#!/usr/bin/env python3
"""Drop-in check of a block abstract against the one it replaces: check_dropin.py RELEASE.lef GRADE.lef

The outline, the macro's class and origin, every pin with its direction, use, layers and shapes, the order
of the pins, and the blockages on the TopMetal layers must be the same. Antenna figures may differ.
"""
import re
import sys

TOP_LAYERS = ("TopVia1", "TopMetal1", "TopVia2", "TopMetal2")


def statements(text):
    """The LEF's statements, comments dropped, each as a list of words"""
    text = re.sub(r"#[^\n]*", "", text)
    result = []
    for line in text.splitlines():
        words = line.split()
        if words:
            result.append(words)
    return result


def read_abstract(path):
    try:
        lines = statements(open(path).read())
    except OSError as error:
        raise SystemExit(f"FAIL cannot read {path}: {error}")
    macro = None
    header = {}
    pins = {}
    order = []
    obstructions = {}
    section = None
    pin = None
    layer = None
    for words in lines:
        key = words[0]
        if key == "MACRO" and macro is None:
            macro = words[1]
            section = "macro"
        elif macro is None:
            continue
        elif key == "PIN" and section == "macro":
            pin = words[1]
            order.append(pin)
            pins[pin] = {"direction": None, "use": None, "shapes": []}
            section = "pin"
        elif key == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
            pins[pin]["shapes"].sort()
            section = "macro"
            pin = None
        elif key == "OBS" and section == "macro":
            section = "obs"
            layer = None
        elif key == "END" and section == "obs" and len(words) == 1:
            section = "macro"
        elif key == "END" and section == "macro" and len(words) > 1 and words[1] == macro:
            section = "done"
        elif section == "macro" and key in ("CLASS", "FOREIGN", "SIZE", "ORIGIN", "SYMMETRY"):
            header[key] = " ".join(words[1:]).rstrip(" ;")
        elif section == "pin" and key == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif section == "pin" and key == "USE":
            pins[pin]["use"] = words[1]
        elif section in ("pin", "obs") and key == "LAYER":
            layer = words[1]
        elif section in ("pin", "obs") and key == "RECT":
            box = tuple(round(float(value), 3) for value in words[1:5])
            if section == "pin":
                pins[pin]["shapes"].append((layer, box))
            elif layer in TOP_LAYERS:
                obstructions.setdefault(layer, []).append(box)
    if macro is None or section != "done":
        raise SystemExit(f"FAIL {path}: no complete MACRO read")
    if not pins:
        raise SystemExit(f"FAIL {path}: the macro has no pins")
    for boxes in obstructions.values():
        boxes.sort()
    return {"macro": macro, "header": header, "pins": pins, "order": order, "obstructions": obstructions}


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: check_dropin.py RELEASE.lef GRADE.lef")
    release = read_abstract(sys.argv[1])
    grade = read_abstract(sys.argv[2])
    passed = 0
    failed = 0

    def judge(ok, what, detail=""):
        nonlocal passed, failed
        if ok:
            passed += 1
            print(f"pass  {what}")
        else:
            failed += 1
            print(f"FAIL  {what}: {detail}")

    judge(release["macro"] == grade["macro"], "macro name", f"{release['macro']} against {grade['macro']}")
    for key in sorted(set(release["header"]) | set(grade["header"])):
        old = release["header"].get(key)
        new = grade["header"].get(key)
        judge(old == new, f"outline {key.lower()}", f"'{old}' in the release, '{new}' in the grade")

    missing = [name for name in release["order"] if name not in grade["pins"]]
    extra = [name for name in grade["order"] if name not in release["pins"]]
    judge(not missing and not extra, f"pin set ({len(release['order'])} pins)",
          f"missing {missing[:10]}, added {extra[:10]}")
    judge(release["order"] == grade["order"], "pin order", "the pins are listed in another order")

    moved = []
    for name in release["order"]:
        if name not in grade["pins"]:
            continue
        old = release["pins"][name]
        new = grade["pins"][name]
        if old["direction"] != new["direction"] or old["use"] != new["use"]:
            moved.append(f"{name} direction or use {old['direction']}/{old['use']} -> {new['direction']}/{new['use']}")
        elif old["shapes"] != new["shapes"]:
            moved.append(f"{name} shapes {old['shapes'][:2]} -> {new['shapes'][:2]}")
    for line in moved[:20]:
        print(f"      {line}")
    judge(not moved, "pin shapes, layers, directions and uses", f"{len(moved)} pins differ")

    for layer in TOP_LAYERS:
        old = release["obstructions"].get(layer, [])
        new = grade["obstructions"].get(layer, [])
        judge(old == new, f"blockages on {layer} ({len(old)} shapes)", f"{len(old)} shapes in the release, {len(new)} in the grade")

    print(f"dropin: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
