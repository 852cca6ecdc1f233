#!/usr/bin/env python3
"""Fails if the withdrawn 256x256 memory appears in a netlist or a GDS."""
import re
import struct
import sys

WITHDRAWN = "fakeram7_256x256"
STRNAME = 0x06
SNAME = 0x12


def gds_names(path):
    """Structure names and the names they reference, from the GDS records."""
    names = set()
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, offset)
        if length < 4:
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        if record in (STRNAME, SNAME):
            names.add(data[offset + 4:offset + length].rstrip(b"\0").decode("ascii", "replace"))
        offset += length
    if not names:
        raise ValueError(f"{path}: no structures found, not a GDS stream")
    return names


def netlist_names(path):
    """Every identifier of the netlist; a cell type or module name is one of them."""
    with open(path, encoding="utf-8", errors="replace") as stream:
        return set(re.findall(r"[A-Za-z_][A-Za-z0-9_$]*", stream.read()))


def main(paths):
    if not paths:
        print("check_withdrawn: no files given")
        return 1
    failed = False
    for path in paths:
        try:
            names = gds_names(path) if path.endswith((".gds", ".gds2", ".gdsii")) else netlist_names(path)
        except (OSError, ValueError) as error:
            print(f"check_withdrawn: cannot read {path}: {error}")
            failed = True
            continue
        if WITHDRAWN in names:
            print(f"check_withdrawn: FAIL {path} contains {WITHDRAWN}")
            failed = True
        else:
            print(f"check_withdrawn: ok {path}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
