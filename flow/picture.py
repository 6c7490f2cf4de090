# ------------------------------------------------------------------
#  picture.py    layout picture of a DEF through KLayout
# ------------------------------------------------------------------

# Run as: klayout -zz -r flow/picture.py -rd def=FILE -rd png=FILE -rd lefs="A B"
#         [-rd mark=PREFIX]

import os
import sys

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.load_layer_props(layer_properties)
view.max_hier()

# Clusters of the cells named PREFIX<column>_<row>_..., outlined in red
# with 5 um of margin so that they show at the die's scale
if globals().get("mark"):
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
    from def_wiring import components

    text = open(globals()["def"]).read()
    units = int(text.split("\nUNITS DISTANCE MICRONS ", 1)[1].split()[0])
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    scale = 1.0 / (units * layout.dbu)
    clusters = {}
    for name, (master, x, y, _) in components(text).items():
        if not name.startswith(mark):
            continue
        extent = layout.cell(master).bbox()
        outline = pya.Box(round(x * scale), round(y * scale),
                          round(x * scale) + extent.width(), round(y * scale) + extent.height())
        key = "_".join(name[len(mark):].split("_")[:2])
        clusters[key] = clusters.get(key, pya.Box()) + outline
    if not clusters:
        sys.exit(f"picture: no cell named {mark}* in the DEF")
    mark_layer = layout.layer(pya.LayerInfo(1001, 0, "marked"))
    margin = round(5.0 / layout.dbu)
    for box in clusters.values():
        top.shapes(mark_layer).insert(box.enlarged(margin, margin))
    node = pya.LayerPropertiesNode()
    node.source_layer_index = mark_layer
    node.fill_color = 0xff2020
    node.frame_color = 0xff2020
    node.dither_pattern = 0
    node.width = 2
    view.insert_layer(view.end_layers(), node)
    print(f"picture: {len(clusters)} clusters of {mark}* marked")

view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(png, int(size), int(size))
