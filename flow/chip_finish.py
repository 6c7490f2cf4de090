# ------------------------------------------------------------------
#  chip_finish.py    seal ring and fill of the chip GDS
# ------------------------------------------------------------------

# Run as: klayout -e -n sg13g2 -zz -r flow/chip_finish.py -rd die=UM
#         -rd output=FILE FLOW.gds
# with PDK and KLAYOUT_PATH set for the kit's PCell library.

import os
import pathlib
import re
import time

import pya

layout = pya.CellView.active().layout()
top = layout.top_cell()
dbu = layout.dbu
start = time.time()


def um(value):
    return int(round(value / dbu))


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
#  Activ and GatPoly fill
# ------------------------------------------------------------------

# The kit's Activ and GatPoly fill does not finish on a die of this
# size, so the same fill layers are placed here in tiles. Fill stays
# 1.5 um clear of every cell instance and of the seal ring's own
# front-end layers, which covers the largest fill spacing (AFil.i).
activ_fill   = layout.layer(1, 22)
gatpoly_fill = layout.layer(5, 22)
clearance    = um(1.5)

# fill area inside the ring
edge_seal = pya.Region(top.shapes(layout.layer(39, 0)))
inside = edge_seal.merged().holes()

# keep-out
cells = pya.Region()
for instance in top.each_inst():
    cells.insert(instance.bbox())
front_end = pya.Region()
for layer, datatype in [(1, 0), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0), (28, 0),
                        (31, 0), (32, 0), (46, 21)]:
    front_end.insert(top.shapes(layout.layer(layer, datatype)))
keep_out = (cells + front_end).merged().sized(clearance)
free = inside.sized(-clearance) - keep_out
print(f"fill area: {free.area() * dbu * dbu / 1e6:.3f} mm2 of {inside.area() * dbu * dbu / 1e6:.3f} mm2")

# Each tile holds an Activ square crossed by a GatPoly bar, which
# overhangs it by 0.3 um at both ends (GFil.j asks 0.18). Side by side
# the two would not fit the fill area at 35% Activ and 15% GatPoly
# of the die. Every shape keeps 0.4 um inside its tile, so fill across
# a tile edge or a keep-out stays 0.8 um apart (GFil.c). A second pass
# fills what is left with smaller tiles. Tiles sit on a grid from the
# origin to keep every edge on the 5 nm grid.
tiles = [
    # pitch   Activ box                   GatPoly box
    (6.0,     (0.8, 0.8, 5.2, 5.2),       (0.5, 1.0, 5.5, 5.0)),
    (3.2,     (0.7, 0.7, 2.5, 2.5),       (0.45, 0.9, 2.75, 2.3)),
]
# A metal-only revision keeps its start's front-end fill, which the
# tiles would redraw around its new vias (frontend_fill_from, release
# 2.1)
remaining = free
start_fill = globals().get("frontend_fill_from", "")
if start_fill:
    tiles = []
    start_layout = pya.Layout()
    start_layout.read(start_fill)
    for layer_spec in [(1, 22), (5, 22)]:
        region = pya.Region(start_layout.top_cell().begin_shapes_rec(start_layout.layer(*layer_spec)))
        if region.is_empty():
            raise SystemExit(f"chip_finish: no fill on {layer_spec} in {start_fill}")
        top.shapes(layout.layer(*layer_spec)).insert(region)
    print(f"fill: Activ and GatPoly fill taken from {start_fill}")
for pitch, activ_box, gatpoly_box in tiles:
    tile = layout.create_cell("activ_gatpoly_tile")
    tile.shapes(activ_fill).insert(pya.DBox(*activ_box))
    tile.shapes(gatpoly_fill).insert(pya.DBox(*gatpoly_box))
    left = pya.Region()
    top.fill_region(remaining, tile.cell_index(), pya.Box(0, 0, um(pitch), um(pitch)),
                    pya.Vector(um(pitch), 0), pya.Vector(0, um(pitch)), pya.Point(0, 0), left,
                    pya.Vector(0, 0), None)
    for layer in [activ_fill, gatpoly_fill]:
        shapes = top.begin_shapes_rec(layer)
        shapes.unselect_all_cells()
        shapes.select_cells([tile.cell_index()])
        top.shapes(layer).insert(shapes)
    layout.delete_cell(tile.cell_index())
    remaining = left

activ_area = pya.Region(top.shapes(activ_fill)).area() * dbu * dbu / 1e6
gatpoly_area = pya.Region(top.shapes(gatpoly_fill)).area() * dbu * dbu / 1e6
print(f"fill: Activ {activ_area:.3f} mm2, GatPoly {gatpoly_area:.3f} mm2 ({time.time() - start:.0f} s)")

# ------------------------------------------------------------------
#  Metal fill
# ------------------------------------------------------------------

# The kit's fill runs inside the seal ring only.
macros = pathlib.Path(os.environ["PDK_ROOT"]) / os.environ["PDK"] / "libs.tech/klayout/tech/macros"
for step in ["Metal", "TopMetal"]:
    print(f"fill: {step}")
    pya.Macro(str(macros / f"sg13g2_filler_{step}.lym")).run()
print(f"fill: done ({time.time() - start:.0f} s)")

# ------------------------------------------------------------------
#  Metal2 and Metal5 remnants
# ------------------------------------------------------------------

# The kit places its squares on one grid per polygon of free area, so
# the gaps between stripes and wires that lie off that grid stay empty,
# and some 800 um windows end below 25% (M2Fil.h, M5Fil.h). In every
# window of the deck's grid that is under 30%, the free area left is
# cut into rectangles, and each gets bars of its own size, at most 5 um
# long and 0.42 um from any metal or fill (MFil.b, c). Windows above
# that keep the kit's fill alone, since the global density may not
# pass 60% (Mn.k).
gap       = um(0.42)
half_gap  = um(0.21)
shortest  = um(1.0)
longest   = um(5.0)
grid      = um(0.005)
window    = um(800)
threshold = 0.30

edge = um(float(die))
origins = list(range(0, edge - window + 1, window // 2))
if origins[-1] + window < edge:
    origins.append(edge - window)
windows = [pya.Box(x, y, x + window, y + window) for x in origins for y in origins]


def pieces(low, high):
    span = high - low
    count = -(-(span + gap) // (longest + gap))
    length = (span - (count - 1) * gap) // count // grid * grid
    return [low + k * (length + gap) for k in range(count)], length


transistors = pya.Region(top.begin_shapes_rec(layout.layer(26, 0))).sized(um(1.0))
no_fill = pya.Region(top.begin_shapes_rec(layout.layer(160, 0)))
for name, metal in [("Metal2", 10), ("Metal5", 67)]:
    drawn = pya.Region(top.begin_shapes_rec(layout.layer(metal, 0)))
    fill = pya.Region(top.begin_shapes_rec(layout.layer(metal, 22)))
    slit = pya.Region(top.begin_shapes_rec(layout.layer(metal, 24)))
    metal_area = (drawn + fill).merged() - slit

    # thin windows
    thin = pya.Region()
    for box in windows:
        coverage = (metal_area & pya.Region(box)).area() / box.area()
        if coverage < threshold:
            thin.insert(box)
            print(f"fill: {name} {100 * coverage:.1f}% in the window at {box.left * dbu:.0f}, {box.bottom * dbu:.0f} um")
    if thin.is_empty():
        continue

    # free rectangles
    blocked = drawn + fill + slit
    for datatype in [2, 23]:
        blocked.insert(top.begin_shapes_rec(layout.layer(metal, datatype)))
    room = (inside & thin.merged()) - blocked.sized(gap) - transistors - no_fill
    room = room.sized(-half_gap - shortest // 2).sized(half_gap + shortest // 2)

    # bars
    bars = top.shapes(layout.layer(metal, 22))
    added = 0
    for polygon in room.decompose_trapezoids_to_region().each():
        box = polygon.bbox()
        if not polygon.is_box() or min(box.width(), box.height()) < shortest + 2 * half_gap:
            continue
        box = box.enlarged(-half_gap, -half_gap)
        xs, width = pieces(box.left, box.right)
        ys, height = pieces(box.bottom, box.top)
        for x in xs:
            for y in ys:
                bars.insert(pya.Box(x, y, x + width, y + height))
                added += width * height
    print(f"fill: {name} remnants {added * dbu * dbu / 1e6:.3f} mm2 ({time.time() - start:.0f} s)")

# ------------------------------------------------------------------
#  Output
# ------------------------------------------------------------------

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
print(f"written {output}")
