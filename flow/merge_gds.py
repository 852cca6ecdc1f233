# GDS of a DEF with the layouts of its cells, streamed with the platform's layer map
# Run as: klayout -zz -rd def_file=D -rd out=O -rd platform=P -rd allow_empty=REGEX -r merge_gds.py
import glob
import os
import re
import sys

import pya

top_name = "roseburg_swc"
empty_ok = re.compile(allow_empty) if allow_empty else None  # noqa: F821 (set by -rd)

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))  # noqa: F821
options = technology.load_layout_options

# The technology file names its LEF by a path relative to the DEF, which would drop the
# vias of a DEF read from elsewhere, so every LEF is given here by its full path.
lef_dir = os.path.join(platform, "lef")  # noqa: F821
options.lefdef_config.lef_files = [
    os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
    *sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))),
    os.path.join(lef_dir, "fakeram_256x128.lef"),
    os.path.join(lef_dir, "fakeram7_256x32.lef"),
]
options.lefdef_config.read_lef_with_def = False


# KLayout ends with status 0 when sys.exit is given a message, so the status is a number.
def fail(message):
    sys.stderr.write(f"merge_gds: {message}\n")
    sys.exit(1)


layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.cell(top_name)
if top is None:
    fail(f"no cell {top_name} in the DEF")

# Cells keep their names but lose the abstract shapes that the LEF gave them, so that the
# kit's layouts read next fill them. Via cells stay as the DEF made them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for gds in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):  # noqa: F821
    layout.read(gds)

# Copy the design's own tree, which leaves out the kit's cells that it does not use
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top)

faults = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.cell_index() != merged_top.cell_index():
        if empty_ok and empty_ok.match(cell.name):
            print(f"merge_gds: {cell.name} has no layout and stays an empty cell")
        else:
            print(f"merge_gds: {cell.name} has no layout")
            faults += 1
for cell in merged.top_cells():
    if cell.cell_index() != merged_top.cell_index():
        print(f"merge_gds: {cell.name} is placed nowhere")
        faults += 1
if faults:
    fail(f"{faults} faults, no GDS written")

merged.write(out)  # noqa: F821
print(f"merge_gds: {out} with {merged.cells()} cells")  # noqa: F821
