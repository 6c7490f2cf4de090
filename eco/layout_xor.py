# ------------------------------------------------------------------
#  layout_xor.py    an ECO's GDS against its start, layer by layer
# ------------------------------------------------------------------
#
# Run as: klayout -b -r eco/layout_xor.py -rd before=GDS -rd after=GDS
#         -rd def=FILE -rd before_def=FILE -rd cells=FILE -rd nets=FILE
#         [-rd distance=UM]
#         [-rd threads=N]
#     or: klayout -b -r eco/layout_xor.py -rd metal_only=1 -rd before=GDS
#         -rd after=GDS [-rd layer_properties=LYP] [-rd threads=N]
#
# Both GDS files are the finished chip (seal ring and fill). Every
# difference between them, on every layer, must lie within DISTANCE um
# (10 by default) of a new cell, of the wiring of a new or changed net
# of the ECO, before or after, or of a fill cell that the ECO changed in
# a row of a new cell (filler_placement lays a whole gap out again), and
# a changed fill cell in any other row is a failure by itself. All are read from release 1.1's final DEF
# (before_def), the ECO's final DEF (def) and the ECO's cell and net
# lists.
# With metal_only=1 (release 2.1) no cell is new, and only the metal
# layers from Metal1 to TopMetal2 and the vias between them may differ.
# Each that does is listed with its count of differing areas, and any
# other layer that differs, Cont and every layer below Metal1 among
# them, is a failure. LYP gives the layers' names.
# Prints one line a layer that differs and ends LAYOUT XOR PASS or FAIL;
# a missing file, layer or listed cell is a failure.

import os
import sys
import time
from xml.etree import ElementTree

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_wiring import components, net_wiring, path_items  # noqa: E402


def fail(message):
    print(f"layout xor: {message}")
    print("LAYOUT XOR FAIL")
    sys.exit(1)


# GDS layer numbers of the kit's metal and via masks (sg13g2.map)
METAL_LAYERS = {
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4",
    66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2",
}

metal_only = globals().get("metal_only", "0")
if metal_only not in ("0", "1"):
    fail(f"metal_only={metal_only} is neither 0 nor 1")
metal_only = metal_only == "1"
inputs = ("before", "after") if metal_only else ("before", "after", "def", "before_def", "cells", "nets")
for name in inputs:
    if name not in globals() or not os.path.isfile(globals()[name]):
        fail(f"missing input {name}")
reach_um = float(globals().get("distance", 10))
start = time.time()


def read_layout(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} not read ({str(error).splitlines()[0]})")
    return layout


def fill_of(placed):
    """Fill cells by master, place and orientation."""
    return {value for value in placed.values() if value[0].startswith(("sg13g2_fill", "sg13g2_decap"))}


layer_names = {}
if "layer_properties" in globals():
    try:
        entries = ElementTree.parse(layer_properties).getroot().iter("properties")
    except (OSError, ElementTree.ParseError) as error:
        fail(f"{layer_properties} not read ({error})")
    for entry in entries:
        source, name = entry.findtext("source"), entry.findtext("name")
        if source and name:
            layer_names[source.split("@")[0].strip()] = name

layout_after = read_layout(after)
dbu = layout_after.dbu
allowed = None

# ------------------------------------------------------------------
#  Where the ECO may change the layout
# ------------------------------------------------------------------

if not metal_only:
    text = open(globals()["def"]).read()
    units = int(text.split("\nUNITS DISTANCE MICRONS ", 1)[1].split()[0])
    new_cells = open(cells).read().split()
    changed_nets = open(nets).read().split()
    if not new_cells or not changed_nets:
        fail("empty cell or net list")
    scale = 1.0 / (units * dbu)

    places = components(text)
    before_text = open(before_def).read()

    allowed = pya.Region()
    for name in new_cells:
        if name not in places:
            fail(f"new cell {name} is not in the DEF")
        master, x, y, _ = places[name]
        cell = layout_after.cell(master)
        if cell is None:
            fail(f"no layout of {master} in {after}")
        x0, y0 = round(x * scale), round(y * scale)
        allowed.insert(pya.Box(x0, y0, x0 + cell.bbox().width(), y0 + cell.bbox().height()))

    # A changed net's old wiring is gone in the ECO and its new wiring is
    # added, so both are within the ECO's reach
    wiring_after = net_wiring(text, keywords=("+ ROUTED",))
    wiring_before = net_wiring(before_text, keywords=("+ ROUTED",))
    old_nets = 0
    for name in changed_nets:
        if name not in wiring_after:
            fail(f"net {name} has no routing in the DEF")
        pieces = list(wiring_after[name])
        if name in wiring_before:
            old_nets += 1
            pieces += wiring_before[name]
        for piece in pieces:
            _, items = path_items(piece)
            points = [pya.Point(round(item[1] * scale), round(item[2] * scale))
                      for item in items if item[0] == "point"]
            for point in points:
                allowed.insert(pya.Box(point, point).enlarged(1, 1))
            if len(points) > 1:
                allowed.insert(pya.Path(points, 2).polygon())

    fill_before = fill_of(components(before_text))
    fill_after = fill_of(places)
    if not fill_before or not fill_after:
        fail("a DEF holds no fill cells")
    new_rows = {places[name][2] for name in new_cells}
    fill_changed = fill_before ^ fill_after
    fill_elsewhere = [cell for cell in fill_changed if cell[2] not in new_rows]
    print(f"layout xor: fill cells {len(fill_before)} before, {len(fill_after)} after, "
          f"{len(fill_changed)} changed, {len(fill_elsewhere)} outside the new cells' rows")
    if fill_elsewhere:
        fail(f"fill changed outside the new cells' rows, first {sorted(fill_elsewhere)[0]}")
    for master, x, y, _ in fill_changed:
        cell = layout_after.cell(master)
        if cell is None:
            fail(f"no layout of {master} in {after}")
        x0, y0 = round(x * scale), round(y * scale)
        allowed.insert(pya.Box(x0, y0, x0 + cell.bbox().width(), y0 + cell.bbox().height()))

    reach = round(reach_um / dbu)
    allowed = allowed.sized(reach).merged()
    box = allowed.bbox()
    print(f"layout xor: {len(new_cells)} new cells and {len(changed_nets)} nets ({old_nets} with wiring before), within {reach_um:g} um: "
          f"{allowed.area() * dbu * dbu:.0f} um2 in a box of {box.width() * dbu:.0f} x {box.height() * dbu:.0f} um")

# ------------------------------------------------------------------
#  Layer by layer
# ------------------------------------------------------------------

layout_before = read_layout(before)
if abs(layout_before.dbu - dbu) > 1e-12:
    fail("the two files have different database units")
top_before = layout_before.top_cell()
top_after = layout_after.top_cell()
if top_before is None or top_after is None:
    fail("a file has no single top cell")

layers = {}
for layout, side in ((layout_before, 0), (layout_after, 1)):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.setdefault((info.layer, info.datatype), [None, None])[side] = index
if not layers:
    fail("no layers")

threads = int(globals().get("threads", 1))
changed_layers = 0
outside_total = 0
masks = set()
for (layer, datatype), (index_before, index_after) in sorted(layers.items()):
    region_before = pya.Region()
    region_after = pya.Region()
    if index_before is not None:
        region_before = pya.Region(top_before.begin_shapes_rec(index_before))
    if index_after is not None:
        region_after = pya.Region(top_after.begin_shapes_rec(index_after))
    region_before.merged_semantics = True
    region_after.merged_semantics = True
    region_before.threads = threads
    region_after.threads = threads
    difference = region_before ^ region_after
    if difference.is_empty():
        continue
    changed_layers += 1
    if metal_only:
        source = f"{layer}/{datatype}"
        label = f"{source} ({layer_names[source]})" if source in layer_names else source
        first = difference.bbox()
        where = ""
        if layer in METAL_LAYERS:
            masks.add(METAL_LAYERS[layer])
        else:
            outside_total += 1
            where = (f", not a metal or via layer, first from ({first.left * dbu:.1f}, {first.bottom * dbu:.1f}) "
                     f"to ({first.right * dbu:.1f}, {first.top * dbu:.1f}) um")
        print(f"layout xor: layer {label}: {difference.count()} areas, "
              f"{difference.area() * dbu * dbu:.2f} um2 differ{where}")
        sys.stdout.flush()
        continue
    outside = difference - allowed
    outside_area = outside.area() * dbu * dbu
    where = ""
    if not outside.is_empty():
        outside_total += 1
        first = outside.bbox()
        where = (f", outside from ({first.left * dbu:.1f}, {first.bottom * dbu:.1f}) "
                 f"to ({first.right * dbu:.1f}, {first.top * dbu:.1f}) um")
    print(f"layout xor: layer {layer}/{datatype}: {difference.area() * dbu * dbu:.2f} um2 differ, "
          f"{outside_area:.2f} um2 outside the ECO's reach{where}")
    sys.stdout.flush()

if metal_only:
    print(f"layout xor: {len(layers)} layers, {changed_layers} differ, {outside_total} of them neither metal nor via "
          f"({time.time() - start:.0f} s)")
    print(f"layout xor: metal and via masks that differ: "
          f"{' '.join(mask for mask in METAL_LAYERS.values() if mask in masks) or 'none'}")
else:
    print(f"layout xor: {len(layers)} layers, {changed_layers} differ, {outside_total} outside the ECO's reach "
          f"({time.time() - start:.0f} s)")
if outside_total:
    print("LAYOUT XOR FAIL")
    sys.exit(1)
print("LAYOUT XOR PASS")
