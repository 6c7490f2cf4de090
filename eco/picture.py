# ------------------------------------------------------------------
#  picture.py    layout picture of the ECO's change
# ------------------------------------------------------------------
#
# Run as: klayout -zz -r eco/picture.py -rd def=FILE -rd png=FILE
#         -rd lefs="A B" -rd layer_properties=FILE -rd cells=FILE -rd nets=FILE
#         [-rd width=PIXELS]
#
# Draws the final DEF over the box of the change, with the new cells
# outlined in red and the wiring of the new and changed nets in blue
# on top. The cell and net lists are the ECO's (eco_cells.txt and
# eco_nets.txt); both are read from the DEF's text, and the picture is
# not written if a listed cell or net is missing there.

import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_wiring import components, net_wiring, path_items  # noqa: E402

def_file = globals()["def"]
text = open(def_file).read()
new_cells = open(cells).read().split()
changed_nets = open(nets).read().split()

units = int(text.split("\nUNITS DISTANCE MICRONS ", 1)[1].split()[0])

# ------------------------------------------------------------------
#  Layout
# ------------------------------------------------------------------

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(layer_properties)
view.max_hier()
layout = view.cellview(0).layout()
top = view.cellview(0).cell
dbu = layout.dbu
scale = 1.0 / (units * dbu)

# ------------------------------------------------------------------
#  New cells and the changed nets' wiring, from the DEF's text
# ------------------------------------------------------------------

placed = components(text)

cell_layer = layout.layer(pya.LayerInfo(1001, 0, "eco_cells"))
wire_layer = layout.layer(pya.LayerInfo(1002, 0, "eco_wires"))
box = pya.Box()
for name in new_cells:
    if name not in placed:
        sys.exit(f"picture: new cell {name} is not in {def_file}")
    master, x, y, _ = placed[name]
    cell = layout.cell(master)
    if cell is None:
        sys.exit(f"picture: no layout of {master}")
    extent = cell.bbox()
    outline = pya.Box(round(x * scale), round(y * scale),
                      round(x * scale) + extent.width(), round(y * scale) + extent.height())
    top.shapes(cell_layer).insert(outline)
    box += outline

wiring = net_wiring(text, keywords=("+ ROUTED",))
half_width = round(0.2 / dbu)
for name in changed_nets:
    if name not in wiring:
        sys.exit(f"picture: net {name} has no routing in {def_file}")
    for piece in wiring[name]:
        _, items = path_items(piece)
        points = [pya.Point(round(item[1] * scale), round(item[2] * scale))
                  for item in items if item[0] == "point"]
        if len(points) > 1:
            top.shapes(wire_layer).insert(pya.Path(points, 2 * half_width))
        for point in points:
            box += point

for layer, colour in ((wire_layer, 0x1060ff), (cell_layer, 0xff2020)):
    node = pya.LayerPropertiesNode()
    node.source_layer_index = layer
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.width = 2
    view.insert_layer(view.end_layers(), node)

margin = round(20 / dbu)
window = box.enlarged(margin, margin)
width_px = int(globals().get("width", 1400))
height_px = max(200, int(width_px * window.height() / window.width()))
view.zoom_box(window.to_dtype(dbu))
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(png, width_px, height_px)
print(f"picture: {len(new_cells)} cells, {len(changed_nets)} nets, "
      f"box {box.width() * dbu:.0f} x {box.height() * dbu:.0f} um, {png}")
