# ------------------------------------------------------------------
#  pad_straps_picture.py    the south pad connections, top metals only
# ------------------------------------------------------------------

# Run as: klayout -zz -r flow/pad_straps_picture.py -rd gds=FILE -rd png=FILE
#         -rd layer_properties=FILE [-rd box="X0 Y0 X1 Y1"] (um)
#
# Shows Metal5, TopMetal1, TopMetal2 and their vias in the box, by
# default the south pad row between the two I/O supply pads and the ring,
# where flow/pad_straps.tcl removed two straps that stood 4.005 um from a
# VDD strap.

import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()

shown = {(67, 0), (125, 0), (126, 0), (133, 0), (134, 0)}
found = set()
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    key = (props.source_layer, props.source_datatype)
    props.visible = key in shown
    if props.visible:
        found.add(key)
    view.set_layer_properties(node, props)
    node.next()
if found != shown:
    raise SystemExit(f"pad_straps_picture: layers {sorted(shown - found)} are not in the layer properties")

x0, y0, x1, y1 = (float(value) for value in globals().get("box", "880 240 1140 400").split())
view.zoom_box(pya.DBox(x0, y0, x1, y1))
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
width = 1200
view.save_image(png, width, round(width * (y1 - y0) / (x1 - x0)))
print(f"pad_straps_picture: {png}, box {x0} {y0} {x1} {y1} um")
