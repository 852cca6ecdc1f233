#!/usr/bin/env python3
"""Copies a GDS and defines each memory that it places but lacks as an empty cell."""
import struct
import sys

from handoff_check_gds import structures

ENDLIB, BGNSTR, STRNAME, ENDSTR = 0x04, 0x05, 0x06, 0x07


def record(kind, data_type, body):
    if len(body) % 2:
        body += b"\0"
    return struct.pack(">HBB", len(body) + 4, kind, data_type) + body


def main(source, target, memories_path):
    with open(memories_path, encoding="utf-8") as stream:
        memories = {line.strip() for line in stream if line.strip()}
    counts, referenced = structures(source)
    undefined = sorted(referenced - set(counts))
    strangers = [name for name in undefined if name not in memories]
    if strangers:
        print(f"handoff_gds: FAIL cells placed but not defined, and no memories: {' '.join(strangers)}")
        return 1

    with open(source, "rb") as stream:
        data = stream.read()
    # The new cells take the dates of the first cell in the file, so the copy is the same
    # from run to run.
    offset = 0
    dates = None
    end = None
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, offset)
        if kind == BGNSTR and dates is None:
            dates = data[offset + 4:offset + length]
        if kind == ENDLIB:
            end = offset
            break
        offset += length
    if end is None or dates is None:
        print(f"handoff_gds: FAIL {source} has no cell or no end of library")
        return 1

    cells = b"".join(record(BGNSTR, 0x02, dates) + record(STRNAME, 0x06, name.encode("ascii")) + record(ENDSTR, 0x00, b"")
                     for name in undefined)
    with open(target, "wb") as stream:
        stream.write(data[:end] + cells + data[end:])
    print(f"handoff_gds: {len(undefined)} memories defined as empty cells: {' '.join(undefined) or 'none'}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print("usage: handoff_gds.py FINAL.gds OUT.gds MEMORIES.txt")
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
