#!/usr/bin/env python3
"""The tile run's markers beside those of sign-off drc runs, window by window

Usage: drc_tiles_compare.py MARKERS OUT RUN [RUN ...]

MARKERS is the markers.txt of scripts/drc_tiles.py; each RUN a sign-off output
folder whose drc check ran on windows of the same layout. For every window
that a run drew, the clip's extent is taken from its window GDS (the widest
layer's box, as in scripts/drc_windows.py), and the markers lying wholly
inside it, a margin of MARGIN um in from its edges, are counted per rule on
both sides. Markers near a window's edge are left out, since the window's clip
makes some of its own there. OUT gets the table. This compares figures and
judges nothing: the verdict on the tile run is scripts/drc_tiles.py's.
"""
import collections
import glob
import os
import sys

import klayout.db as kdb

from drc_windows import widest_box

MARGIN = 1.0


def read_markers(path):
    markers = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                raise SystemExit(f"drc_tiles_compare: {path}:{number}: cannot read '{line.strip()}'")
            markers.append((fields[0], kdb.DBox(*map(float, fields[1:]))))
    return markers


class Index:
    """Markers binned by 10 um squares, so that a window looks at a few bins only"""

    def __init__(self, markers):
        self.bins = collections.defaultdict(list)
        for rule, box in markers:
            self.bins[(int(box.center().x // 10), int(box.center().y // 10))].append((rule, box))

    def inside(self, area):
        found = collections.Counter()
        for bx in range(int(area.left // 10) - 1, int(area.right // 10) + 2):
            for by in range(int(area.bottom // 10) - 1, int(area.top // 10) + 2):
                for rule, box in self.bins.get((bx, by), ()):
                    if area.contains(box.p1) and area.contains(box.p2):
                        found[rule] += 1
        return found


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    tiles = Index(read_markers(sys.argv[1]))
    out = sys.argv[2]
    totals_tiles = collections.Counter()
    totals_runs = collections.Counter()
    rows = []
    for run in sys.argv[3:]:
        violations = os.path.join(run, "drc", "violations.txt")
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not files or not os.path.exists(violations):
            raise SystemExit(f"drc_tiles_compare: {run} holds no drc windows or no violations.txt")
        signoff = Index(read_markers(violations))
        windows = 0
        run_tiles = collections.Counter()
        run_signoff = collections.Counter()
        for path in files:
            box = widest_box(path)
            if box is None:
                continue
            area = box.enlarged(-MARGIN, -MARGIN)
            if area.empty():
                continue
            windows += 1
            run_tiles.update(tiles.inside(area))
            run_signoff.update(signoff.inside(area))
        totals_tiles.update(run_tiles)
        totals_runs.update(run_signoff)
        rows.append((os.path.basename(os.path.normpath(run)), windows, sum(run_tiles.values()),
                     sum(run_signoff.values())))
    with open(out, "w") as handle:
        handle.write(f"# Written by scripts/drc_tiles_compare.py from {sys.argv[1]} and {' '.join(sys.argv[3:])}\n")
        handle.write(f"# markers wholly inside each drawn window, {MARGIN} um in from its edges\n")
        handle.write("# run, windows, markers of the tile run, markers of the sign-off run\n")
        for row in rows:
            handle.write(" ".join(str(value) for value in row) + "\n")
        handle.write("# rule, markers of the tile run, markers of the sign-off runs (all runs above)\n")
        for rule in sorted(set(totals_tiles) | set(totals_runs)):
            handle.write(f"{rule} {totals_tiles[rule]} {totals_runs[rule]}\n")
    with open(out) as handle:
        print(handle.read(), end="")


if __name__ == "__main__":
    main()
