#!/usr/bin/env python3
"""Windows covered by sign-off DRC runs, and their markers

Usage: drc_windows.py DEF OUT RULES RUN [RUN ...]   (RUN: a sign-off output folder)

OUT gets the table and map of windows; RULES gets every rule with markers in the
runs and their count (these runs all passed, so the sign-off judges each of them
stock; scripts/drc_tiles.py reads the list).
"""
import collections
import glob
import json
import os
import re
import sys

import klayout.db as kdb

COLUMNS = 24
ROWS = 36
DIE_WIDTH = 240.0
DIE_HEIGHT = 354.0
ARM_WIDTH = 120.0
ARM_BOTTOM = 164.0


# The extent of a window's clip: the box of its widest layer, leaving out layers (the
# boundary, the grid's long straps) that the clip keeps whole
def widest_box(path):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    widest = None
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        if box.width() > 14 or box.height() > 14:
            continue
        if widest is None or box.area() > widest.area():
            widest = box
    return widest


# A window's place is the centre of its widest layer once clipped. The die's 864 windows are 24
# columns of 10 um by 36 rows of 354/36 um.
def window_of(path):
    widest = widest_box(path)
    if widest is None:
        return None
    center = widest.center()
    column = int(center.x // (DIE_WIDTH / COLUMNS))
    row = int(center.y // (DIE_HEIGHT / ROWS))
    if not (0 <= column < COLUMNS and 0 <= row < ROWS):
        raise SystemExit(f"drc_windows: {path} lies outside the die at {center}")
    return column, row


# Macro boxes of the final DEF, by bank
def macros_of(def_path):
    sizes = {"fakeram_256x128": (16.72, 84.0), "fakeram7_256x32": (8.36, 42.0)}
    banks = collections.defaultdict(list)
    pattern = re.compile(r"^\s*- (\S*bank\\\[(\d+)\\\]\S*) (fakeram\S*) \+ FIXED \( (\d+) (\d+) \)")
    with open(def_path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                width, height = sizes[match.group(3)]
                x, y = int(match.group(4)) / 1000.0, int(match.group(5)) / 1000.0
                banks[int(match.group(2))].append((x, y, x + width, y + height))
    if sum(len(boxes) for boxes in banks.values()) != 24:
        raise SystemExit(f"drc_windows: {def_path} does not place 24 macros")
    return banks


# Windows that hold a standard cell's origin, fillers and taps included
def windows_with_cells(def_path):
    windows = set()
    pattern = re.compile(r"^\s*- \S+ (\S+) \+ (?:PLACED|FIXED) \( (\d+) (\d+) \)")
    with open(def_path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and not match.group(1).startswith("fakeram"):
                x, y = int(match.group(2)) / 1000.0, int(match.group(3)) / 1000.0
                windows.add((int(x // 10.0), int(y // (DIE_HEIGHT / ROWS))))
    if not windows:
        raise SystemExit(f"drc_windows: {def_path} places no standard cell")
    return windows


def window_box(column, row):
    height = DIE_HEIGHT / ROWS
    return column * 10.0, row * height, (column + 1) * 10.0, (row + 1) * height


def crosses_edge(window, box):
    x0, y0, x1, y1 = window_box(*window)
    bx0, by0, bx1, by1 = box
    overlaps = x0 < bx1 and x1 > bx0 and y0 < by1 and y1 > by0
    inside = x0 >= bx0 and x1 <= bx1 and y0 >= by0 and y1 <= by1
    return overlaps and not inside


def in_notch(column, row):
    x0 = column * DIE_WIDTH / COLUMNS
    y0 = row * DIE_HEIGHT / ROWS
    return x0 >= ARM_WIDTH and y0 >= ARM_BOTTOM


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    banks = macros_of(sys.argv[1])
    out = sys.argv[2]
    rules_out = sys.argv[3]
    runs = sys.argv[4:]
    all_rules = collections.Counter()
    covered = {}
    lines = []
    for run in runs:
        name = os.path.basename(os.path.normpath(run))
        report_path = os.path.join(run, "report.json")
        if not os.path.exists(report_path):
            raise SystemExit(f"drc_windows: {run} has no report.json")
        with open(report_path) as handle:
            check = json.load(handle)["checks"].get("drc")
        if check is None or "drc_violations" not in check["figures"]:
            raise SystemExit(f"drc_windows: {run} has no drc result")
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not files:
            raise SystemExit(f"drc_windows: {run} holds no window GDS")
        windows = set()
        for path in files:
            place = window_of(path)
            if place is not None:
                windows.add(place)
        new = [w for w in windows if w not in covered]
        for window in windows:
            covered.setdefault(window, name)
        rules = collections.Counter()
        with open(os.path.join(run, "drc", "violations.txt")) as handle:
            for line in handle:
                if line.strip():
                    rules[line.split()[0]] += 1
        if check["status"] != "pass":
            raise SystemExit(f"drc_windows: the drc check of {run} did not pass, so its rules are not stock")
        all_rules.update(rules)
        figures = check["figures"]
        lines.append((name, check["status"], len(files), len(windows), len(new), len(covered),
                      figures["drc_violations"]["value"], figures["drc_stock_markers"]["value"], len(rules)))

    total = COLUMNS * ROWS
    outside_notch = sum(1 for c in range(COLUMNS) for r in range(ROWS) if not in_notch(c, r))
    with open(out, "w") as handle:
        handle.write(f"# Written by scripts/drc_windows.py from {' '.join(runs)}\n")
        handle.write("# run, verdict, windows drawn, distinct, new, covered so far, markers judged, "
                     "stock markers, stock rules\n")
        for line in lines:
            handle.write(" ".join(str(value) for value in line) + "\n")
        handle.write(f"# covered {len(covered)} of {total} windows ({100.0 * len(covered) / total:.1f}%), "
                     f"{sum(1 for w in covered if not in_notch(*w))} of the {outside_notch} outside the notch\n")
        with_cells = windows_with_cells(sys.argv[1])
        handle.write(f"# windows that hold standard cells: {len(with_cells)}, covered "
                     f"{len(with_cells & set(covered))} ({100.0 * len(with_cells & set(covered)) / len(with_cells):.1f}%)\n")
        regions = {"hub strip": [(c, r) for c in range(COLUMNS) for r in range(ROWS) if window_box(c, r)[3] <= 72.0],
                   "notch inner edges": [(c, r) for c in range(COLUMNS) for r in range(ROWS)
                                         if (c == 11 and window_box(c, r)[1] >= ARM_BOTTOM)
                                         or (c >= 12 and window_box(c, r)[1] < ARM_BOTTOM < window_box(c, r)[3])]}
        for bank in sorted(banks):
            regions[f"bank {bank} SRAM edges"] = [(c, r) for c in range(COLUMNS) for r in range(ROWS)
                                                  if any(crosses_edge((c, r), box) for box in banks[bank])]
        for name, windows in regions.items():
            missing = [w for w in windows if w not in covered]
            text = ", ".join(f"({c},{r})" for c, r in missing)
            handle.write(f"# {name}: {len(windows) - len(missing)} of {len(windows)} covered"
                         + (f", not: {text}" if missing else "") + "\n")
        handle.write("# map, north up: # covered, . not covered, blank in the notch\n")
        for row in reversed(range(ROWS)):
            cells = []
            for column in range(COLUMNS):
                if (column, row) in covered:
                    cells.append("#")
                elif in_notch(column, row):
                    cells.append(" ")
                else:
                    cells.append(".")
            handle.write("".join(cells).rstrip() + "\n")
    with open(rules_out, "w") as handle:
        handle.write(f"# Written by scripts/drc_windows.py from {' '.join(runs)}\n")
        handle.write("# rules with markers in these passing sign-off drc runs, and their markers in all of them\n")
        for rule, count in sorted(all_rules.items()):
            handle.write(f"{rule} {count}\n")
    with open(out) as handle:
        print(handle.read(), end="")


if __name__ == "__main__":
    main()
