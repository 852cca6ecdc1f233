# Pictures of the final layout from the scene that flow/picture.tcl writes
# Run as: klayout -zz -rd scene=FILE -rd out_dir=DIR -r picture.py
import os
import re
import sys

import pya


# KLayout ends with status 0 when sys.exit is given a message, so the message is written
# here and the status given as a number.
def fail(message):
    sys.stderr.write(f"picture: {message}\n")
    sys.exit(1)


# Scene
outline = []
macros = []
pins = []
cells = []
marks = []
with open(scene) as lines:  # noqa: F821 (set by -rd)
    for line in lines:
        kind, *fields = line.split()
        if kind == "outline":
            values = [float(value) for value in fields]
            outline = list(zip(values[0::2], values[1::2]))
        elif kind == "macro":
            macros.append((fields[0], *[float(value) for value in fields[1:]]))
        elif kind == "pin":
            pins.append((float(fields[1]), float(fields[2])))
        elif kind == "cell":
            cells.append(tuple(float(value) for value in fields))
        elif kind == "mark":
            marks.append((float(fields[0]), float(fields[1])))
        else:
            fail(f"unknown line in {scene}: {line.strip()}")  # noqa: F821
if len(outline) < 4 or not macros or not pins or not cells:
    fail(f"{scene} lacks the outline, macros, pins or cells")  # noqa: F821

die = pya.DPolygon([pya.DPoint(x, y) for x, y in outline])
die_box = die.bbox()

# Bank of each macro, from its instance name (g_bank[3] or bank 3)
bank_pattern = re.compile(r"bank[^0-9A-Za-z]{0,3}(\d+)")
banks = {}
for name, *_ in macros:
    match = bank_pattern.search(name)
    if match is None:
        fail(f"macro {name} names no bank")
    banks[name] = match.group(1)

# Side of each pin, as the outward normal of the nearest outline edge
edges = list(zip(outline, outline[1:] + outline[:1]))
turn = 1.0 if sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in edges) > 0 else -1.0
pin_sides = []
for x, y in pins:
    nearest = None
    for (x0, y0), (x1, y1) in edges:
        length = max(abs(x1 - x0), abs(y1 - y0))
        along = max(0.0, min(1.0, ((x - x0) * (x1 - x0) + (y - y0) * (y1 - y0)) / length**2))
        distance = abs(x - x0 - along * (x1 - x0)) + abs(y - y0 - along * (y1 - y0))
        if nearest is None or distance < nearest[0]:
            normal = (round(turn * (y1 - y0) / length), round(-turn * (x1 - x0) / length))
            nearest = (distance, normal)
    pin_sides.append((x, y, nearest[1]))

# Pin colours: west blue, south green, east purple, north red
side_colors = {(-1, 0): 0x1F78B4, (0, -1): 0x33A02C, (1, 0): 0x6A3D9A, (0, 1): 0xE31A1C}

# Cell area per bin, from pale to dark in steps of an eighth
ramp = [0xFEE6CE, 0xFDD0A2, 0xFDAE6B, 0xFD8D3C, 0xF16913, 0xD94801, 0xA63603, 0x7F2704]


def draw(width, path, bin_size, window, pin_pixels, label_pixels):
    margin = pin_pixels + 4
    scale = (width - 2 * margin) / die_box.width()
    height = round(die_box.height() * scale + 2 * margin)

    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    layout = view.cellview(index).layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")

    def layer(fill, frame=None, line=0, hollow=False):
        number = layout.layers()
        node = pya.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.fill_color = fill
        node.frame_color = fill if frame is None else frame
        node.dither_pattern = 1 if hollow else 0
        node.width = line
        view.insert_layer(view.end_layers(), node)
        return layout.layer(number, 0)

    # Layers in drawing order, the last on top
    core = layer(0xF4F4F4)
    levels = [layer(color) for color in ramp]
    block = layer(0x50627A, 0x2F3B4C, 1)
    label = layer(0xFFFFFF)
    edge = layer(0x000000, 0x000000, 2, hollow=True)
    markers = {normal: layer(color) for normal, color in side_colors.items()}
    marked = layer(0x00C8FF, 0x000000, 1)

    top.shapes(core).insert(die)
    top.shapes(edge).insert(die)
    macro_region = pya.Region()
    for name, x0, y0, x1, y1 in macros:
        macro_region.insert(pya.DBox(x0, y0, x1, y1).to_itype(layout.dbu))
    top.shapes(block).insert(macro_region)
    free = pya.Region(die.to_itype(layout.dbu)) - macro_region

    # Density over a window of bins around each bin. Single bins at this scale show
    # mostly the scatter between rows, and the macros' area does not count as room.
    columns = int(die_box.width() // bin_size) + 1
    rows = int(die_box.height() // bin_size) + 1
    cell_area = [[0.0] * rows for _ in range(columns)]
    for x, y, area in cells:
        column = int((x - die_box.left) // bin_size)
        cell_area[column][int((y - die_box.bottom) // bin_size)] += area
    rooms = {}
    for column in range(columns):
        for row in range(rows):
            corner = die_box.p1 + pya.DVector(column, row) * bin_size
            square = pya.DBox(corner, corner + pya.DVector(bin_size, bin_size))
            room = free & pya.Region(square.to_itype(layout.dbu))
            if not room.is_empty():
                rooms[column, row] = room
    shapes = [pya.Region() for _ in ramp]
    for (column, row), room in rooms.items():
        area = 0.0
        space = 0.0
        for near_column in range(column - window, column + window + 1):
            for near_row in range(row - window, row + window + 1):
                if (near_column, near_row) in rooms:
                    area += cell_area[near_column][near_row]
                    space += rooms[near_column, near_row].area() * layout.dbu**2
        density = area / space
        if density >= 0.02:
            shapes[min(len(ramp) - 1, int(density * len(ramp)))] += room
    for level, region in zip(levels, shapes):
        top.shapes(level).insert(region)

    # Bank number in every macro that has room for it at this size
    generator = pya.TextGenerator.default_generator()
    labelled = set()
    for name, x0, y0, x1, y1 in macros:
        text = generator.text(banks[name], layout.dbu, label_pixels / scale / generator.dheight())
        box = text.bbox().to_dtype(layout.dbu)
        if box.width() > 0.8 * (x1 - x0) or box.height() > 0.8 * (y1 - y0):
            continue
        shift = (pya.DPoint((x0 + x1) / 2, (y0 + y1) / 2) - box.center()) / layout.dbu
        top.shapes(label).insert(text.moved(round(shift.x), round(shift.y)))
        labelled.add(name)
    missing = sorted(set(banks.values()) - {banks[name] for name in labelled})
    if missing:
        fail(f"no macro of bank {', '.join(missing)} has room for a label {label_pixels} px high")

    # Pin ticks outside the outline, one colour a side
    length = pin_pixels / scale
    half = max(1.0, pin_pixels / 4) / scale / 2
    for x, y, (outward_x, outward_y) in pin_sides:
        if outward_x:
            box = pya.DBox(x, y - half, x + outward_x * length, y + half)
        else:
            box = pya.DBox(x - half, y, x + half, y + outward_y * length)
        top.shapes(markers[outward_x, outward_y]).insert(box)

    # Marked cells, as squares of a fixed size in pixels
    half_mark = max(1.5, pin_pixels / 3) / scale
    for x, y in marks:
        top.shapes(marked).insert(pya.DBox(x - half_mark, y - half_mark, x + half_mark, y + half_mark))

    view.select_cell(top.cell_index(), index)
    view.max_hier()
    corner = die_box.p1 - pya.DVector(margin, margin) / scale
    target = pya.DBox(corner, corner + pya.DVector(width, height) / scale)
    view.save_image_with_options(path, width, height, 0, 3, 0, target, False)
    print(f"picture: {path}, {width} x {height} px, {len(rooms)} bins of {bin_size} um, "
          f"{len(labelled)} of {len(macros)} macros labelled, {len(pin_sides)} pins, {len(marks)} marked cells")


# Bins are whole numbers of rows (0.27 um)
draw(640, os.path.join(out_dir, "layout.png"), 2.16, 2, 8, 22)  # noqa: F821
draw(320, os.path.join(out_dir, "layout_small.png"), 4.32, 1, 5, 13)  # noqa: F821
