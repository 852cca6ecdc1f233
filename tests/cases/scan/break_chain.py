#!/usr/bin/env python3
"""Copies a stitched netlist with one chain broken: the SI pin of one scan flop is
reconnected to the net on the SI pin of another, far down the netlist."""
import re
import sys

SCAN_IN = re.compile(r"(\.SI\()(\\\S+ |[^()\s]+)(\))")


def main(source, target):
    with open(source, encoding="utf-8") as stream:
        text = stream.read()
    pins = [match for match in SCAN_IN.finditer(text)]
    if len(pins) < 5000:
        print(f"break_chain: only {len(pins)} SI pins in {source}")
        return 1
    moved, donor = pins[1000], pins[5000]
    text = text[:moved.start(2)] + donor.group(2) + text[moved.end(2):]
    with open(target, "w", encoding="utf-8") as stream:
        stream.write(text)
    print(f"break_chain: one SI pin moved from net {moved.group(2).strip()} to {donor.group(2).strip()} in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:3]))
