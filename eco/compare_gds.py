# Per-layer comparison of two GDS files: which layers' shapes differ, the masks that a
# change between them would need.
# Run as: klayout -zz -rd before=A.gds -rd after=B.gds -rd names=LAYERS.lyp -rd out=REPORT -r compare_gds.py
#
# A layer differs where a cell of that name holds other shapes on it in the two files, or
# where the top cell's own shapes on it differ, or where the top cell places a cell that
# draws on it elsewhere, more often or less. Placements are compared as (cell, transform)
# pairs, arrays expanded, so a layer drawn only inside unchanged, unmoved cells reads as
# unchanged.
import collections
import hashlib
import re
import sys

import pya


def fail(message):
    sys.stderr.write(f"compare_gds: {message}\n")
    sys.exit(1)


def read(path):
    layout = pya.Layout()
    layout.read(path)
    if layout.top_cells() is None or len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells, one was expected")
    return layout


def shape_digest(layout, cell, layer_index):
    digest = hashlib.sha256()
    lines = sorted(str(shape.polygon if shape.is_polygon() or shape.is_box() or shape.is_path() else shape)
                   for shape in cell.shapes(layer_index).each())
    for line in lines:
        digest.update(line.encode())
    return digest.hexdigest(), len(lines)


def describe(layout):
    top = layout.top_cell()
    layers = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        layers[(info.layer, info.datatype)] = layer_index
    cells = {}
    for cell in layout.each_cell():
        cells[cell.name] = {key: shape_digest(layout, cell, index) for key, index in layers.items()}
    placements = collections.Counter()
    # arrays are expanded, since a writer may pack the same placements into arrays or not
    for instance in top.each_inst():
        array = instance.cell_inst
        name = layout.cell(array.cell_index).name
        if array.is_complex():
            for transform in array.each_cplx_trans():
                placements[(name, str(transform))] += 1
        else:
            for transform in array.each_trans():
                placements[(name, str(transform))] += 1
    # layers on which each cell draws, through its own children too
    drawn = {}
    for cell in layout.each_cell():
        keys = set()
        for key, index in layers.items():
            if not cell.bbox_per_layer(index).empty():
                keys.add(key)
        drawn[cell.name] = keys
    return top.name, layers, cells, placements, drawn


before_name, before_layers, before_cells, before_places, before_drawn = describe(read(before))  # noqa: F821
after_name, after_layers, after_cells, after_places, after_drawn = describe(read(after))  # noqa: F821
if before_name != after_name:
    fail(f"top cells differ: {before_name} and {after_name}")

changed = collections.defaultdict(list)
for key in sorted(set(before_layers) | set(after_layers)):
    if key not in before_layers or key not in after_layers:
        changed[key].append("layer present in one file only")
for name in sorted(set(before_cells) | set(after_cells)):
    if name == before_name:
        continue
    if name not in before_cells or name not in after_cells:
        for key in (before_drawn.get(name, set()) | after_drawn.get(name, set())):
            changed[key].append(f"cell {name} in one file only")
        continue
    for key in set(before_cells[name]) | set(after_cells[name]):
        if before_cells[name].get(key, ("", 0))[0] != after_cells[name].get(key, ("", 0))[0]:
            changed[key].append(f"cell {name} drawn differently")
top_shape_counts = {}
for key in set(before_cells[before_name]) | set(after_cells[after_name]):
    old = before_cells[before_name].get(key, ("", 0))
    new = after_cells[after_name].get(key, ("", 0))
    top_shape_counts[key] = (old[1], new[1])
    if old[0] != new[0]:
        changed[key].append(f"top cell's own shapes {old[1]} -> {new[1]}")
moved = (before_places - after_places) + (after_places - before_places)
for (name, _), count in moved.items():
    for key in (before_drawn.get(name, set()) | after_drawn.get(name, set())):
        changed[key].append(f"placements of {name}")

# Layer names from the kit's layer properties
layer_names = {}
with open(names) as properties:  # noqa: F821
    for match in re.finditer(r"<name>\s*\d+\s*/\s*\d+\s+([^<]*?)\s*</name>\s*<source>(\d+)/(\d+)@", properties.read()):
        layer_names[(int(match.group(2)), int(match.group(3)))] = match.group(1)

with open(out, "w") as report:  # noqa: F821
    report.write("layer\tdatatype\tname\tchanged\tcause\n")
    for key in sorted(set(before_layers) | set(after_layers)):
        causes = changed.get(key, [])
        summary = collections.Counter(cause.split(" ")[0] + " " + cause.split(" ")[-1] if cause.startswith("placements")
                                      else cause for cause in causes)
        text = "; ".join(f"{cause} (x{count})" if count > 1 else cause for cause, count in summary.most_common(4))
        report.write(f"{key[0]}\t{key[1]}\t{layer_names.get(key, 'unnamed')}\t{'yes' if causes else 'no'}\t{text}\n")
print(f"compare_gds: {len(changed)} of {len(set(before_layers) | set(after_layers))} layers differ, "
      f"{sum(moved.values())} placements differ")
