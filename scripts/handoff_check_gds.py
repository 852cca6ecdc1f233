#!/usr/bin/env python3
"""Fails unless the GDS has the layout's design as its one top cell and only memories stay empty."""
import re
import struct
import sys

BGNSTR, STRNAME, ENDSTR, SNAME = 0x05, 0x06, 0x07, 0x12
ELEMENTS = {0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x15, 0x2D}
REFERENCES = {0x0A, 0x0B}


def structures(path):
    """{name: element count} and the set of names that some reference names."""
    with open(path, "rb") as stream:
        data = stream.read()
    counts = {}
    referenced = set()
    current = None
    offset = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, offset)
        if length < 4:
            raise ValueError(f"bad record length {length} at byte {offset}")
        body = data[offset + 4:offset + length]
        if record == STRNAME:
            current = body.rstrip(b"\0").decode("ascii", "replace")
            counts[current] = 0
        elif record == ENDSTR:
            current = None
        elif record in ELEMENTS and current is not None:
            counts[current] += 1
        elif record == SNAME:
            referenced.add(body.rstrip(b"\0").decode("ascii", "replace"))
        offset += length
    return counts, referenced


def design_name(def_path):
    with open(def_path, encoding="utf-8") as stream:
        for line in stream:
            found = re.match(r"\s*DESIGN\s+(\S+)\s*;", line)
            if found:
                return found.group(1)
    raise ValueError(f"{def_path}: no DESIGN line")


def main(gds_path, def_path, memories_path):
    try:
        counts, referenced = structures(gds_path)
        design = design_name(def_path)
        with open(memories_path, encoding="utf-8") as stream:
            memories = {line.strip() for line in stream if line.strip()}
    except (OSError, ValueError) as error:
        print(f"handoff_check_gds: FAIL cannot read the inputs: {error}")
        return 1
    faults = []
    tops = sorted(name for name in counts if name not in referenced)
    if tops != [design]:
        faults.append(f"top cells {tops[:5]}{' ...' if len(tops) > 5 else ''}, expected only {design}")
    empty = sorted(name for name, count in counts.items() if count == 0)
    for name in empty:
        if name not in memories:
            faults.append(f"cell {name} is empty and is no memory of the platform")
    missing = sorted(referenced - set(counts))
    for name in missing[:10]:
        faults.append(f"cell {name} is placed but not defined")
    print(f"handoff_check_gds: {len(counts)} cells, top {' '.join(tops[:5])}, empty: {' '.join(empty) or 'none'}")
    for fault in faults:
        print(f"handoff_check_gds: FAIL {fault}")
    if faults:
        return 1
    print(f"handoff_check_gds: ok {gds_path}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print("usage: handoff_check_gds.py LAYOUT.gds FINAL.def MEMORIES.txt")
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
