#!/usr/bin/env python3
"""Fails if SLVT cells are more than a quarter of the standard cells of a netlist or DEF."""
import re
import sys
from collections import Counter

LIMIT = 0.25
FLAVOR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
# Physical-only cells carry no logic and are left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
DEF_COMPONENT = re.compile(r"^\s*-\s+\S+\s+(\S+)", re.M)


def masters(path):
    with open(path, encoding="utf-8", errors="replace") as stream:
        text = stream.read()
    if path.endswith(".def"):
        start = text.find("\nCOMPONENTS ")
        end = text.find("\nEND COMPONENTS", start)
        if start < 0 or end < 0:
            raise ValueError("no COMPONENTS section")
        return DEF_COMPONENT.findall(text[start:end])
    return VERILOG_INSTANCE.findall(text)


def main(paths):
    if not paths:
        print("check_slvt: no files given")
        return 1
    failed = False
    for path in paths:
        try:
            found = masters(path)
        except (OSError, ValueError) as error:
            print(f"check_slvt: FAIL cannot read {path}: {error}")
            failed = True
            continue
        flavors = Counter(FLAVOR.search(master).group(1) for master in found
                          if FLAVOR.search(master) and not PHYSICAL.match(master))
        cells = sum(flavors.values())
        if cells == 0:
            print(f"check_slvt: FAIL {path} holds no ASAP7 standard cells")
            failed = True
            continue
        share = flavors["SL"] / cells
        summary = (f"{path}: {cells} cells, LVT {flavors['L']}, RVT {flavors['R']}, SLVT {flavors['SL']} "
                   f"({100 * share:.1f}%, limit {100 * LIMIT:.0f}%)")
        if share > LIMIT:
            print(f"check_slvt: FAIL {summary}")
            failed = True
        else:
            print(f"check_slvt: ok {summary}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
