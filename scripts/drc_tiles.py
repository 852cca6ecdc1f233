#!/usr/bin/env python3
"""Every window of the die through the flow's KLayout DRC deck, in tiles

Usage: drc_tiles.py GDS OUTDIR RULES REPORT [--jobs N] [--halo UM] [--deck DECK]

The sign-off drc check draws a fifth of the die's 10 um windows. This script
runs the deck of the flow's ASAP7 platform (asap7.lydrc, unchanged) on the
whole die instead: the layout is cut into tiles of 2 x 2 windows, each tile is
clipped with a halo on every side and flattened, and the deck runs on each
clip in its own KLayout process, JOBS at a time. The clips are flat because a
report of a hierarchical run names a marker inside a cell only once, at one
example placement of that cell. A marker belongs to the tile whose core holds
the centre of its box; markers in the halo are left to the neighbour tile,
which sees them with their full surroundings.

RULES lists the rules that the sign-off drc check reported markers in while
it passed on this layout (written by scripts/drc_windows.py), i.e. rules that
the sign-off judges stock. A marker in any other rule fails this check, and so
does a marker whose box reaches to within CLIP_MARGIN of the clip's edge
inside the die (it may come from the clip, so it is not decided). A tile whose
deck run fails or leaves no report fails the check too.

OUTDIR/markers.txt gets every judged marker (rule and box in um), and
REPORT a text summary (the figures of runs/drc_tiles.txt). The last line
printed is DRC TILES PASS or DRC TILES FAIL; the exit code is 0 only on PASS.
"""
import argparse
import collections
import concurrent.futures
import hashlib
import math
import os
import shutil
import subprocess
import sys
import time

import klayout.db as kdb
import klayout.rdb as krdb

WINDOW = 10.0          # the sign-off's window width; rows are split evenly over the height
TILE_WINDOWS = 2       # a tile is TILE_WINDOWS x TILE_WINDOWS windows
CLIP_MARGIN = 0.5      # um; markers this close to an inner clip edge are not decided


def deck_path(given):
    if given:
        if not os.path.isfile(given):
            raise SystemExit(f"drc_tiles: the deck {given} is missing")
        return os.path.abspath(given)
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise SystemExit("drc_tiles: FLOW_HOME is not set")
    path = os.path.join(home, "platforms", "asap7", "drc", "asap7.lydrc")
    if not os.path.isfile(path):
        raise SystemExit(f"drc_tiles: the flow's deck {path} is missing")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


class Grid:
    """The die's windows as the sign-off counts them, and the tiles over them"""

    def __init__(self, die):
        self.die = die
        self.columns = max(1, math.ceil(round(die.width(), 3) / WINDOW))
        self.rows = max(1, math.ceil(round(die.height(), 3) / WINDOW))
        self.window_w = die.width() / self.columns
        self.window_h = die.height() / self.rows

    def tiles(self):
        for tile_column in range(math.ceil(self.columns / TILE_WINDOWS)):
            for tile_row in range(math.ceil(self.rows / TILE_WINDOWS)):
                c0 = tile_column * TILE_WINDOWS
                r0 = tile_row * TILE_WINDOWS
                c1 = min(self.columns, c0 + TILE_WINDOWS)
                r1 = min(self.rows, r0 + TILE_WINDOWS)
                core = kdb.DBox(self.die.left + c0 * self.window_w, self.die.bottom + r0 * self.window_h,
                                self.die.left + c1 * self.window_w, self.die.bottom + r1 * self.window_h)
                windows = [(c, r) for c in range(c0, c1) for r in range(r0, r1)]
                yield f"tile_{tile_column:02d}_{tile_row:02d}", core, windows


def clip_tiles(gds, outdir, grid_box_halo):
    """Writes one GDS per tile; returns [(name, core, clip, windows)]"""
    layout = kdb.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"drc_tiles: {gds} has {len(tops)} top cells")
    top_index = tops[0].cell_index()
    die = tops[0].dbbox()
    if die.empty():
        raise SystemExit(f"drc_tiles: {gds} is empty")
    grid = Grid(die)
    halo = grid_box_halo
    tiles = []
    for name, core, windows in grid.tiles():
        clip = core.enlarged(halo, halo) & die
        path = os.path.join(outdir, name + ".gds")
        if not os.path.exists(path):
            index = layout.clip(top_index, clip)
            if index == top_index:  # a clip that holds the whole cell is the cell itself
                index = layout.add_cell(layout.cell(top_index).name + "_tile")
                layout.cell(index).copy_tree(layout.cell(top_index))
            layout.flatten(index, -1, False)
            options = kdb.SaveLayoutOptions()
            options.select_cell(index)
            layout.write(path + ".part", options)
            os.replace(path + ".part", path)
            layout.delete_cell(index)
        tiles.append((name, core, clip, windows))
    # Windows that hold no shape on any layer, so that they are named as such
    top = layout.cell(top_index)
    shapes = {}
    layers = list(layout.layer_indexes())
    for column in range(grid.columns):
        for row in range(grid.rows):
            box = kdb.DBox(die.left + column * grid.window_w, die.bottom + row * grid.window_h,
                           die.left + (column + 1) * grid.window_w, die.bottom + (row + 1) * grid.window_h)
            shapes[(column, row)] = any(not top.begin_shapes_rec_overlapping(layer, box).at_end()
                                        for layer in layers)
    return grid, tiles, shapes


def run_tile(deck, outdir, name):
    gds = os.path.join(outdir, name + ".gds")
    report = os.path.join(outdir, name + ".lyrdb")
    log = os.path.join(outdir, name + ".log")
    done = os.path.join(outdir, name + ".done")
    if os.path.exists(done) and os.path.exists(report):
        with open(done) as handle:
            return name, 0, float(handle.read().strip()), True
    for path in (report, done):
        if os.path.exists(path):
            os.remove(path)
    start = time.time()
    with open(log, "w") as handle:
        code = subprocess.call(["klayout", "-b", "-r", deck, "-rd", f"in_gds={gds}",
                                "-rd", f"report_file={report}"], stdout=handle, stderr=subprocess.STDOUT)
    if code == 0 and os.path.exists(report):
        with open(done, "w") as handle:
            handle.write(f"{time.time() - start:.1f}\n")
    return name, code, time.time() - start, False


def rule_of(category):
    """The rule a category stands for. One rule of the deck has a blank name (its description
    starts with the rule), and one joins name and description without a comma."""
    name = category.name().strip()
    if not name:
        description = category.description.strip()
        return description.split()[0] if description else "(unnamed)"
    name = name.split(" : ")[0].strip()
    half = len(name) // 2
    if len(name) % 2 == 0 and name[:half] == name[half:]:
        name = name[:half]
    return name


def markers_of(report):
    """Yields (rule, box) for every marker of a tile's report. The tile is flat, so every
    marker must lie in its one cell; a marker in any other cell stops the check, since a
    report names only one example placement of a cell that holds a marker."""
    database = krdb.ReportDatabase("")
    database.load(report)
    cells = {cell.rdb_id(): cell for cell in database.each_cell()}
    for category in database.each_category():
        rule = rule_of(category)
        for item in database.each_item_per_category(category.rdb_id()):
            cell = cells[item.cell_id()]
            if list(cell.each_reference()):
                raise SystemExit(f"drc_tiles: {report}: a marker of {rule} in cell {cell.name()}, "
                                 "which a flat tile does not have")
            for value in item.each_value():
                if value.is_polygon():
                    box = value.polygon().bbox()
                elif value.is_edge_pair():
                    box = value.edge_pair().bbox()
                elif value.is_box():
                    box = value.box()
                elif value.is_edge():
                    box = value.edge().bbox()
                else:
                    raise SystemExit(f"drc_tiles: {report}: a marker of {rule} that is no shape: {value}")
                yield rule, box


def read_rules(path):
    rules = {}
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if line:
                fields = line.split()
                if len(fields) != 2:
                    raise SystemExit(f"drc_tiles: {path}: cannot read '{line}'")
                rules[fields[0]] = int(fields[1])
    if not rules:
        raise SystemExit(f"drc_tiles: {path} lists no rule")
    return rules


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("gds")
    parser.add_argument("outdir")
    parser.add_argument("rules")
    parser.add_argument("report")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--halo", type=float, default=1.5)
    parser.add_argument("--deck")
    args = parser.parse_args()
    args.outdir = os.path.abspath(args.outdir)
    shown_gds = os.path.relpath(args.gds) if not os.path.relpath(args.gds).startswith('..') else args.gds
    args.gds = os.path.abspath(args.gds)
    deck = deck_path(args.deck)
    stock = read_rules(args.rules)
    if not os.path.isfile(args.gds):
        raise SystemExit(f"drc_tiles: {args.gds} is missing")

    # A tile is redone when the GDS's content changes, not its date
    os.makedirs(args.outdir, exist_ok=True)
    digest = sha256(args.gds)
    key = f"{digest} flat halo={args.halo} tile={TILE_WINDOWS} deck={sha256(deck)}\n"
    stamp = os.path.join(args.outdir, "source.key")
    if not os.path.exists(stamp) or open(stamp).read() != key:
        shutil.rmtree(args.outdir)
        os.makedirs(args.outdir)
        with open(stamp, "w") as handle:
            handle.write(key)

    start = time.time()
    grid, tiles, shapes = clip_tiles(args.gds, args.outdir, args.halo)
    print(f"drc_tiles: {len(tiles)} tiles over {grid.columns} x {grid.rows} windows, "
          f"clipped in {time.time() - start:.0f} s; {args.jobs} jobs", flush=True)

    failed_runs = []
    times = {}
    reused = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_tile, deck, args.outdir, name) for name, _, _, _ in tiles]
        for count, future in enumerate(concurrent.futures.as_completed(futures), 1):
            name, code, seconds, again = future.result()
            times[name] = seconds
            reused += again
            if code != 0:
                failed_runs.append(f"{name}: klayout exited with {code}")
            if count % 20 == 0 or count == len(tiles):
                print(f"drc_tiles: {count} of {len(tiles)} tiles done, {time.time() - start:.0f} s", flush=True)

    judged = collections.Counter()
    undecided = collections.Counter()
    undecided_places = collections.defaultdict(list)
    per_window = collections.Counter()
    missing_reports = []
    placed = open(os.path.join(args.outdir, "markers.txt"), "w")
    for name, core, clip, windows in tiles:
        report = os.path.join(args.outdir, name + ".lyrdb")
        if not os.path.exists(report):
            missing_reports.append(name)
            continue
        inner = kdb.DBox(clip.left + CLIP_MARGIN if clip.left > grid.die.left else clip.left,
                         clip.bottom + CLIP_MARGIN if clip.bottom > grid.die.bottom else clip.bottom,
                         clip.right - CLIP_MARGIN if clip.right < grid.die.right else clip.right,
                         clip.top - CLIP_MARGIN if clip.top < grid.die.top else clip.top)
        for rule, box in markers_of(report):
            center = box.center()
            if not (core.left <= center.x < core.right or (center.x == core.right == grid.die.right)):
                continue
            if not (core.bottom <= center.y < core.top or (center.y == core.top == grid.die.top)):
                continue
            if inner.contains(box.p1) and inner.contains(box.p2):
                judged[rule] += 1
                placed.write(f"{rule} {box.left:.4f} {box.bottom:.4f} {box.right:.4f} {box.top:.4f}\n")
                column = min(grid.columns - 1, int((center.x - grid.die.left) // grid.window_w))
                row = min(grid.rows - 1, int((center.y - grid.die.bottom) // grid.window_h))
                per_window[(column, row)] += 1
            else:
                undecided[rule] += 1
                if len(undecided_places[rule]) < 5:
                    undecided_places[rule].append(f"{name} {box}")

    placed.close()
    not_stock = {rule: count for rule, count in judged.items() if rule not in stock}
    windows = grid.columns * grid.rows
    empty = sorted(window for window, held in shapes.items() if not held)
    lines = [f"# Written by scripts/drc_tiles.py from {shown_gds} (sha256 {digest[:16]})",
             f"# deck: the flow's asap7.lydrc (sha256 {sha256(deck)[:16]}), unchanged",
             f"# windows: {grid.columns} x {grid.rows} = {windows} of {grid.window_w:.3f} x {grid.window_h:.3f} um; "
             f"tiles: {len(tiles)} of {TILE_WINDOWS} x {TILE_WINDOWS} windows, halo {args.halo} um, {args.jobs} jobs",
             f"# windows run through the deck: {windows} of {windows}; windows that hold no shape: {len(empty)}",
             f"# deck run time of the tiles: total {sum(times.values()) / 60:.0f} min, longest "
             f"{max(times.values()) / 60:.1f} min; {reused} tiles reused from an earlier call on the same GDS; "
             f"this call {(time.time() - start) / 60:.0f} min",
             "# rule, markers judged, markers within the clip margin (not decided), stock by the sign-off runs"]
    for rule in sorted(set(judged) | set(undecided)):
        lines.append(f"{rule} {judged[rule]} {undecided[rule]} {'yes' if rule in stock else 'NO'}")
    lines.append(f"# markers judged: {sum(judged.values())}, in rules the sign-off runs did not report: "
                 f"{sum(not_stock.values())}; not decided: {sum(undecided.values())}")
    failures = list(failed_runs)
    failures += [f"{name}: no report" for name in missing_reports]
    failures += [f"rule {rule}: {count} markers, a rule the sign-off runs did not report" for rule, count in
                 sorted(not_stock.items())]
    for rule, count in sorted(undecided.items()):
        failures.append(f"rule {rule}: {count} markers within {CLIP_MARGIN} um of a clip edge, not decided "
                        f"(first: {'; '.join(undecided_places[rule])})")
    for failure in failures:
        lines.append(f"# FAIL {failure}")
    lines.append("DRC TILES FAIL" if failures else "DRC TILES PASS")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
