#!/usr/bin/env python3
"""Compare the abstract and the timing models of two hand-off folders.

usage: compare_views.py BEFORE_DIR AFTER_DIR

The LEF's pins are compared shape by shape, and its blockages as text. Each
Liberty model's timing tables are compared value by value, per pin, related
pin, timing type and table, and the largest difference is printed. A missing
file or a model without tables stops the script.
"""

import re
import sys


def lef_parts(path):
    text = open(path).read()
    pins = dict(re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S))
    blockages = re.findall(r"^\s*OBS\n(.*?)^\s*END\s*$", text, re.M | re.S)
    if not pins:
        sys.exit(f"compare_views: no pin in {path}")
    return pins, blockages


def liberty_tables(path):
    text = open(path).read()
    tables = {}
    for pin_match in re.finditer(r"\bpin\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", text):
        start = pin_match.end()
        depth, index = 1, start
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        body = text[start:index]
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{(.*?)\n\s*\}\s*\n(?=\s*(timing|\}|internal_power|direction))",
                                  body, re.S):
            block = timing.group(1)
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?', block)
            kind = re.search(r"timing_type\s*:\s*\"?([^\";]+)\"?", block)
            sense = re.search(r"timing_sense\s*:\s*\"?([^\";]+)\"?", block)
            for table in re.finditer(r"\b(\w+)\s*\(\s*\w*\s*\)\s*\{[^{}]*?values\s*\((.*?)\)\s*;", block, re.S):
                numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", table.group(2))]
                key = (pin_match.group(1), related.group(1) if related else "",
                       kind.group(1) if kind else "combinational", sense.group(1) if sense else "", table.group(1))
                tables.setdefault(key, []).extend(numbers)
    if not tables:
        sys.exit(f"compare_views: no timing table in {path}")
    return tables


before, after = sys.argv[1:3]
old_pins, old_blockages = lef_parts(f"{before}/roseburg_swc.lef")
new_pins, new_blockages = lef_parts(f"{after}/roseburg_swc.lef")
moved = sorted(name for name in old_pins.keys() | new_pins.keys() if old_pins.get(name) != new_pins.get(name))
print(f"compare_views: LEF pins: {len(new_pins)} after, {len(old_pins)} before, {len(moved)} differ"
      + (f" ({', '.join(moved[:5])})" if moved else ""))
print(f"compare_views: LEF blockages: {'the same' if old_blockages == new_blockages else 'differ'}")

for corner in ("SS", "FF"):
    old = liberty_tables(f"{before}/roseburg_swc_{corner}.lib")
    new = liberty_tables(f"{after}/roseburg_swc_{corner}.lib")
    only = sorted(set(old) ^ set(new))
    worst, where, changed = 0.0, None, 0
    for key in set(old) & set(new):
        if len(old[key]) != len(new[key]):
            only.append(key)
            continue
        difference = max(abs(a - b) for a, b in zip(old[key], new[key]))
        changed += difference > 0
        if difference > worst:
            worst, where = difference, key
    print(f"compare_views: {corner} Liberty: {len(new)} tables, {len(only)} in one model only, {changed} changed, "
          f"largest change {worst:.4g} ({' '.join(where) if where else 'none'})")
