# ------------------------------------------------------------------
#  picture.py    layout picture of a DEF through KLayout
# ------------------------------------------------------------------

# Run as: klayout -zz -r flow/picture.py -rd def=FILE -rd png=FILE -rd lefs="A B"

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(png, int(size), int(size))
