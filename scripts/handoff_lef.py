#!/usr/bin/env python3
"""Cuts the die-wide obstructions of an abstract LEF back to the die's outline."""
import re
import sys


def die_polygon(def_path):
    """Corners of DIEAREA in microns; a rectangle's two corners are expanded to four."""
    units = 1000.0
    with open(def_path, encoding="utf-8") as stream:
        for line in stream:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = float(found.group(1))
            if line.startswith("DIEAREA"):
                points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
                return points
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{def_path}: no DIEAREA before the components")


def polygon_rectangles(points):
    """The rectilinear polygon as rectangles, one per horizontal slab, slabs of equal extent merged."""
    edges = [(points[i], points[(i + 1) % len(points)]) for i in range(len(points))]
    verticals = [(a[0], min(a[1], b[1]), max(a[1], b[1])) for a, b in edges if a[0] == b[0]]
    levels = sorted({y for _, y in points})
    slabs = []
    for bottom, top in zip(levels, levels[1:]):
        middle = (bottom + top) / 2
        crossings = sorted(x for x, low, high in verticals if low < middle < high)
        for left, right in zip(crossings[0::2], crossings[1::2]):
            if slabs and slabs[-1][0] == left and slabs[-1][2] == right and slabs[-1][3] == bottom:
                slabs[-1] = (left, slabs[-1][1], right, top)
            else:
                slabs.append((left, bottom, right, top))
    return slabs


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def main(def_path, lef_in, lef_out):
    points = die_polygon(def_path)
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    box = (min(xs), min(ys), max(xs), max(ys))
    pieces = polygon_rectangles(points)
    replaced = 0
    in_obstruction = False
    lines = []
    with open(lef_in, encoding="utf-8") as stream:
        for line in stream:
            stripped = line.split()
            if stripped[:1] == ["OBS"]:
                in_obstruction = True
            elif stripped[:1] == ["END"] and in_obstruction and len(stripped) == 1:
                in_obstruction = False
            if in_obstruction and stripped[:1] == ["RECT"]:
                rect = tuple(float(value) for value in stripped[1:5])
                if all(abs(a - b) < 1e-6 for a, b in zip(rect, box)):
                    indent = line[: len(line) - len(line.lstrip())]
                    for piece in pieces:
                        lines.append(f"{indent}RECT  {' '.join(number(value) for value in piece)} ;\n")
                    replaced += 1
                    continue
            lines.append(line)
    with open(lef_out, "w", encoding="utf-8") as stream:
        stream.writelines(lines)
    print(f"handoff_lef: {replaced} die-wide obstructions cut to {len(pieces)} rectangles of the outline")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print("usage: handoff_lef.py FINAL.def IN.lef OUT.lef")
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
