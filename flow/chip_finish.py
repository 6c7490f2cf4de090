# ------------------------------------------------------------------
#  chip_finish.py    seal ring and metal fill of the chip GDS
# ------------------------------------------------------------------

# Run as: klayout -e -n sg13g2 -zz -r flow/chip_finish.py -rd die=UM
#         -rd output=FILE [-rd activ] FLOW.gds
# with PDK and KLAYOUT_PATH set for the kit's PCell library.

import os
import pathlib
import re

import pya

layout = pya.CellView.active().layout()
top = layout.top_cell()
dbu = layout.dbu

# ------------------------------------------------------------------
#  Seal ring
# ------------------------------------------------------------------

# The ring lies on the die edge, outside the bond pads. Its PCell is
# flattened into the design's top cell, since the decks accept extra
# shapes there but no cell that the database lacks.
library = pya.Library.library_by_name("SG13_dev")
declaration = library.layout().pcell_declaration("sealring")
defaults = {p.name: p.default for p in declaration.get_parameters()}
edge_box = float(re.sub("[a-zA-Z]+", "", str(defaults["edgeBox"])))
size = float(die) - 2 * edge_box
variant = layout.add_pcell_variant(library, declaration.id(), {"w": f"{size}u", "l": f"{size}u"})
ring = top.insert(pya.CellInstArray(variant, pya.Trans(0, 0)))
ring.flatten()
layout.cleanup()
print(f"seal ring: {size:.1f} um inside an edge of {edge_box:.1f} um")

# ------------------------------------------------------------------
#  Fill
# ------------------------------------------------------------------

# The kit's fill runs inside the seal ring only. Its Activ and GatPoly
# step takes too long on a die of this size, so it runs only on request.
macros = pathlib.Path(os.environ["PDK_ROOT"]) / os.environ["PDK"] / "libs.tech/klayout/tech/macros"
steps = ["Metal", "TopMetal"]
if "activ" in globals():
    steps.insert(0, "ActGatP")
for step in steps:
    print(f"fill: {step}")
    pya.Macro(str(macros / f"sg13g2_filler_{step}.lym")).run()

# ------------------------------------------------------------------
#  Output
# ------------------------------------------------------------------

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
print(f"written {output}")
