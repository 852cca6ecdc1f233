#!/usr/bin/env python3
"""Writes the feed points of the static drop analysis into the sign-off configuration.

Bumps stand every 50 um for each rail, VDD at (25, 20) plus multiples and VSS 25 um off in
both directions, which gives each rail seven rows over the west arm. A bump's pad (16 um
square) joins every M9 strap of its rail that runs under it, so each such strap gets feed
points along the length that the pad covers. A bump whose pad would leave the L is left out.
"""

import argparse
import re
import sys

BUMP_PITCH = 50.0
BUMP_ORIGIN = {"VDD": (25.0, 20.0), "VSS": (50.0, 45.0)}
PAD = 16.0
POINTS_ALONG = (-6.0, -3.0, 0.0, 3.0, 6.0)
BEGIN = "# Feed points, written by scripts/bump_sources.py"
END = "# End of feed points"


def settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"set (\w+) (-?[0-9.]+)\s*$", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    return values


def outline(values):
    # The L as flow/settings.tcl derives it: four tiles wide, the hub strip and three tile
    # rows high, the notch above the first tile row east of the west arm
    width = 4 * values["tile_width"]
    height = values["hub_height"] + 3 * values["tile_height"] + values["top_margin"]
    notch_x = 2 * values["tile_width"]
    notch_y = values["hub_height"] + values["tile_height"]
    return width, height, notch_x, notch_y


def inside(x0, y0, x1, y1, shape):
    width, height, notch_x, notch_y = shape
    if x0 < 0 or y0 < 0 or x1 > width or y1 > height:
        return False
    return not (x1 > notch_x and y1 > notch_y)


def straps(values, net, width):
    # The grid's offset puts a VSS strap on every multiple of the pitch and VDD halfway
    pitch = values["mesh_pitch"]
    x = pitch if net == "VSS" else pitch / 2
    centres = []
    while x < width:
        centres.append(x)
        x += pitch
    return centres


def sources(values):
    shape = outline(values)
    width, height = shape[0], shape[1]
    half = PAD / 2
    block = {}
    for net, (origin_x, origin_y) in BUMP_ORIGIN.items():
        centres = straps(values, net, width)
        points = []
        y = origin_y
        while y + half <= height:
            x = origin_x
            while x + half <= width:
                if inside(x - half, y - half, x + half, y + half, shape):
                    under = [c for c in centres if abs(c - x) + values["mesh_width"] / 2 <= half]
                    if not under:
                        sys.exit(f"bump_sources: no {net} strap under the bump at ({x}, {y})")
                    for strap in under:
                        points += [(strap, y + offset) for offset in POINTS_ALONG]
                x += BUMP_PITCH
            y += BUMP_PITCH
        block[net] = points
    return block


def render(block):
    lines = [BEGIN, "[power]"]
    for net, points in block.items():
        lines.append(f"sources.{net} = [")
        for start in range(0, len(points), 4):
            row = ", ".join(f'["M9", {x:.2f}, {y:.2f}]' for x, y in points[start:start + 4])
            lines.append(f"    {row},")
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--config", default="signoff/roseburg_swc.common.toml")
    parser.add_argument("--check", action="store_true", help="fail if the configuration differs")
    args = parser.parse_args()

    text = open(args.config).read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END) + r"\n", re.S)
    if not pattern.search(text):
        sys.exit(f"bump_sources: {args.config} has no feed point block")
    block = render(sources(settings(args.settings)))
    if args.check:
        if pattern.search(text).group(0) != block:
            sys.exit(f"bump_sources: the feed points in {args.config} differ from the bump plan")
        print("bump_sources: feed points match the bump plan")
        return
    open(args.config, "w").write(pattern.sub(lambda match: block, text))
    counts = ", ".join(f"{net} {len(points)} points" for net, points in sources(settings(args.settings)).items())
    print(f"bump_sources: wrote {counts}")


if __name__ == "__main__":
    main()
