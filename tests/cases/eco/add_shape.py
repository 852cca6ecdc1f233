# A copy of a GDS with one box added to the top cell on one layer, as a bad input of the
# per-layer comparison. Run as: klayout -zz -rd source=A.gds -rd target=B.gds -rd layer=30 -r add_shape.py
import pya

layout = pya.Layout()
layout.read(source)  # noqa: F821 (set by -rd)
top = layout.top_cell()
index = layout.layer(int(layer), 0)  # noqa: F821
box = top.bbox()
top.shapes(index).insert(pya.Box(box.left + 1000, box.bottom + 1000, box.left + 1100, box.bottom + 1018))
layout.write(target)  # noqa: F821
