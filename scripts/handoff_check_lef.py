#!/usr/bin/env python3
"""Fails unless the abstract LEF keeps the layout's pins, sides and layers and leaves the notch free."""
import re
import sys

from handoff_lef import die_polygon

# Pins are placed by interface, and a port takes the first prefix that it starts with
SIDES = [
    ("release_", {"notch-west", "notch-south"}),
    ("be_", {"south"}),
    ("flush_", {"south"}),
    ("", {"west"}),
]
# Pins may stop this far inside the outline (the release pins sit on the track grid just
# inside the notch edge)
REACH = 0.2
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def def_pins(path):
    """{name: [(layer, x0, y0, x1, y1)]} in microns, from the PINS section."""
    units = 1000.0
    pins = {}
    text = []
    with open(path, encoding="utf-8") as stream:
        inside = False
        for line in stream:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = float(found.group(1))
            if line.startswith("PINS"):
                inside = True
                continue
            if line.startswith("END PINS"):
                break
            if inside:
                text.append(line)
    for entry in " ".join(text).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not name or not place:
            continue
        origin_x, origin_y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        turn = ORIENTATIONS[orientation]
        shapes = []
        for layer, x0, y0, x1, y1 in re.findall(
                r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            corners = [turn(int(x0), int(y0)), turn(int(x1), int(y1))]
            xs = [origin_x + x for x, _ in corners]
            ys = [origin_y + y for _, y in corners]
            shapes.append((layer, min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units))
        pins[name.group(1).replace("\\", "")] = shapes
    return pins


def lef_macro(path):
    """Macro size, {pin: [(layer, rect)]} and [(layer, rect)] of the obstructions."""
    size = None
    pins = {}
    obstructions = []
    section = None
    layer = None
    with open(path, encoding="utf-8") as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                section = ("pin", words[1].replace("\\", ""))
                pins[section[1]] = []
            elif words[0] == "OBS":
                section = ("obs", None)
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and section:
                rect = (layer, *(float(value) for value in words[1:5]))
                if section[0] == "pin":
                    pins[section[1]].append(rect)
                else:
                    obstructions.append(rect)
            elif words[0] == "END" and len(words) == 2 and section and section[0] == "pin" and words[1] == section[1]:
                section = None
    return size, pins, obstructions


def boundary_edges(points):
    """Named edges of the L: the outer sides and the two walls of the notch."""
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    left, bottom, right, top = min(xs), min(ys), max(xs), max(ys)
    edges = []
    for index, (a, b) in enumerate(zip(points, points[1:] + points[:1])):
        if a[0] == b[0]:
            name = "west" if a[0] == left else "east" if a[0] == right else "notch-west"
            edges.append((name, "v", a[0], min(a[1], b[1]), max(a[1], b[1])))
        else:
            name = "south" if a[1] == bottom else "north" if a[1] == top else "notch-south"
            edges.append((name, "h", a[1], min(a[0], b[0]), max(a[0], b[0])))
    return edges


def side_of(shape, edges):
    """The edge that a pin shape reaches to within REACH, or None."""
    _, x0, y0, x1, y1 = shape
    for name, direction, at, low, high in edges:
        if direction == "v" and low <= y0 and y1 <= high and min(abs(x0 - at), abs(x1 - at)) <= REACH:
            return name
        if direction == "h" and low <= x0 and x1 <= high and min(abs(y0 - at), abs(y1 - at)) <= REACH:
            return name
    return None


def overlaps(rect, box):
    return rect[1] < box[2] and box[0] < rect[3] and rect[2] < box[3] and box[1] < rect[4]


def same(a, b):
    return a[0] == b[0] and all(abs(p - q) < 0.0015 for p, q in zip(a[1:], b[1:]))


def main(def_path, lef_path):
    points = die_polygon(def_path)
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    edges = boundary_edges(points)
    notch_walls = [edge for edge in edges if edge[0].startswith("notch")]
    if len(points) != 6 or len(notch_walls) != 2:
        print(f"handoff_check_lef: FAIL the die of {def_path} is not an L ({len(points)} corners)")
        return 1
    notch_x = next(edge[2] for edge in notch_walls if edge[1] == "v")
    notch_y = next(edge[2] for edge in notch_walls if edge[1] == "h")
    notch = (notch_x, notch_y, max(xs), max(ys))

    size, lef_pins, obstructions = lef_macro(lef_path)
    layout_pins = def_pins(def_path)
    faults = []

    if size is None or abs(size[0] - max(xs)) > 1e-3 or abs(size[1] - max(ys)) > 1e-3:
        faults.append(f"SIZE {size} is not the die's bounding box {max(xs)} x {max(ys)}")

    covering = [rect for rect in obstructions if overlaps(rect, notch)]
    for rect in covering[:5]:
        faults.append(f"obstruction on {rect[0]} at {rect[1:]} covers the notch {notch}")
    if len(covering) > 5:
        faults.append(f"... {len(covering) - 5} more obstructions in the notch")
    if not obstructions:
        faults.append("no obstructions at all")

    side_layers = {}
    side_pins = {}
    for name, shapes in sorted(layout_pins.items()):
        if name not in lef_pins:
            faults.append(f"pin {name} of the layout is missing")
            continue
        unmatched = [shape for shape in shapes if not any(same(shape, other) for other in lef_pins[name])]
        if unmatched or len(shapes) != len(lef_pins[name]):
            faults.append(f"pin {name}: {len(lef_pins[name])} shapes against {len(shapes)} in the layout, "
                          f"{len(unmatched)} of the layout's not found")
        for shape in lef_pins[name]:
            if overlaps(shape, notch):
                faults.append(f"pin {name} lies in the notch at {shape[1:]}")
        if name in ("VDD", "VSS"):
            continue
        found = {side_of(shape, edges) for shape in lef_pins[name]}
        expected = next(allowed for prefix, allowed in SIDES if name.startswith(prefix))
        if None in found or not found or not found <= expected:
            faults.append(f"pin {name} is on {sorted(map(str, found))}, expected {sorted(expected)}")
        for side in found:
            side_layers.setdefault(side, set()).update(shape[0] for shape in lef_pins[name])
            side_pins.setdefault(side, set()).add(name)
    for name in lef_pins:
        if name not in layout_pins:
            faults.append(f"pin {name} is not in the layout")

    for side in ("west", "south", "east", "north", "notch-west", "notch-south"):
        if side in side_pins:
            print(f"handoff_check_lef: {side:12s} {len(side_pins[side]):4d} pins on {' '.join(sorted(side_layers[side]))}")
    print(f"handoff_check_lef: {len(obstructions)} obstructions, {len(covering)} in the notch {notch}")
    for fault in faults[:40]:
        print(f"handoff_check_lef: FAIL {fault}")
    if len(faults) > 40:
        print(f"handoff_check_lef: FAIL ... {len(faults) - 40} more")
    if faults:
        return 1
    print(f"handoff_check_lef: ok {lef_path}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: handoff_check_lef.py FINAL.def ABSTRACT.lef")
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
