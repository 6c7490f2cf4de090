# ------------------------------------------------------------------
#  route_held.py    routes the ECO's nets with every other wire held
# ------------------------------------------------------------------
#
# Run by openroad -python in a scratch session from the patched DEF.
# Every net that the ECO did not change becomes special, with its
# wires as special wires, so the routers take it as fixed metal and
# never read it back as routing of their own. Only the nets listed in
# ECO_NETS are routed, and the session's DEF is spliced into the
# patched database by eco/splice.py.

import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_wiring import net_wiring, path_items  # noqa: E402

tech = Tech()
for lef in os.environ["ECO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.environ["ECO_DEF"])
block = design.getBlock()

routed = set(open(os.environ["ECO_NETS"]).read().split())
missing = [name for name in routed if block.findNet(name) is None]
if missing:
    sys.exit(f"route_held: nets not in the DEF: {' '.join(missing)}")


# ------------------------------------------------------------------
#  Wires of each net as rectangles and vias, from the DEF's text
# ------------------------------------------------------------------

# Every point of a regular wire is extended by half the layer's width unless
# it gives its own extension.
db_tech = tech.getDB().getTech()


def find_via(name):
    via = block.findVia(name)
    if via is None:
        via = db_tech.findVia(name)
    if via is None:
        raise ValueError(f"via {name} not found")
    return via


def piece_shapes(piece):
    layer_name, items = path_items(piece)
    layer = db_tech.findLayer(layer_name)
    if layer is None:
        raise ValueError(f"layer {layer_name} not found")
    shapes = []
    point = None
    for item in items:
        if item[0] == "point":
            _, x, y, ext = item
            ext = layer.getWidth() // 2 if ext is None else ext
            if point is not None and (x, y) != point[:2]:
                (x1, y1, ext1), (x2, y2, ext2) = sorted([point, (x, y, ext)])
                half = layer.getWidth() // 2
                if y1 == y2:
                    shapes.append((layer, x1 - ext1, y1 - half, x2 + ext2, y1 + half, "HORIZONTAL"))
                elif x1 == x2:
                    shapes.append((layer, x1 - half, y1 - ext1, x1 + half, y2 + ext2, "VERTICAL"))
                else:
                    raise ValueError(f"diagonal wire on {layer.getName()}")
            point = (x, y, ext)
        elif item[0] == "rect":
            dx1, dy1, dx2, dy2 = item[1:]
            shapes.append((layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2, None))
        else:
            via = find_via(item[1])
            shapes.append((via, point[0], point[1]))
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer.getName() == bottom.getName() else bottom
            point = (point[0], point[1], layer.getWidth() // 2)
    return shapes


wiring = net_wiring(open(os.environ["ECO_DEF"]).read())


# ------------------------------------------------------------------
#  Held nets become special
# ------------------------------------------------------------------

held = 0
held_shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in routed or net.getWire() is None:
        continue
    shapes = [shape for piece in wiring[net.getName()] for shape in piece_shapes(piece)]
    odb.dbWire_destroy(net.getWire())
    net.setSpecial()
    swire = odb.dbSWire_create(net, "ROUTED")
    for shape in shapes:
        if len(shape) == 3:
            odb.dbSBox_create(swire, shape[0], shape[1], shape[2], "NONE")
        elif shape[5] is None:
            odb.dbSBox_create(swire, *shape[:5], "NONE")
        else:
            direction = odb.dbSBox.HORIZONTAL if shape[5] == "HORIZONTAL" else odb.dbSBox.VERTICAL
            odb.dbSBox_create(swire, *shape[:5], "NONE", direction, shape[0].getWidth())
    held += 1
    held_shapes += len(shapes)
print(f"route_held: {held} nets held as special wiring ({held_shapes} shapes), {len(routed)} nets to route")

# ------------------------------------------------------------------
#  New cells where the held wires leave their pins reachable
# ------------------------------------------------------------------

# The patched placement put the new cells into free sites beside their
# fan-in, but a held Metal2 or Metal3 wire can pass over a pin there and
# leave it no access (the router then shorts to the held wire). Such a
# cell moves to the nearest free sites where no held wire comes within a
# via pad and a spacing of any of its signal pins.
BUCKET = 10000
keep_out = {"Metal2": (100 + 210, 145 + 210), "Metal3": (145 + 210, 100 + 210)}
held_index = {name: {} for name in keep_out}


def index_box(layer_name, box):
    if layer_name not in held_index:
        return
    buckets = held_index[layer_name]
    for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
        for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
            buckets.setdefault((bx, by), []).append(box)


def held_overlap(layer_name, box):
    buckets = held_index[layer_name]
    for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
        for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
            for other in buckets.get((bx, by), ()):
                if other[0] < box[2] and box[0] < other[2] and other[1] < box[3] and box[1] < other[3]:
                    return True
    return False


def index_shapes(shapes):
    for shape in shapes:
        if len(shape) == 3:
            via, x, y = shape
            for box in via.getBoxes():
                layer = box.getTechLayer()
                if layer is not None:
                    index_box(layer.getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
        else:
            index_box(shape[0].getName(), shape[1:5])


def pin_boxes(master, orient, x, y):
    height = master.getHeight()
    boxes = []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            pin = [b for b in mpin.getGeometry() if b.getTechLayer() and b.getTechLayer().getName() == "Metal1"]
            if orient == "MX":
                pin = [(x + b.xMin(), y + height - b.yMax(), x + b.xMax(), y + height - b.yMin()) for b in pin]
            else:
                pin = [(x + b.xMin(), y + b.yMin(), x + b.xMax(), y + b.yMax()) for b in pin]
            boxes.append(pin)
    return boxes


def pin_reachable(shapes):
    # Every shape of the pin, widened by a via's pad and the spacing, is
    # clear, since the router may pick its access point on any of them
    return all(not held_overlap(layer, (box[0] - dx, box[1] - dy, box[2] + dx, box[3] + dy))
               for box in shapes for layer, (dx, dy) in keep_out.items())


def reachable(master, orient, x, y):
    return all(pin_reachable(pin) for pin in pin_boxes(master, orient, x, y))


rows = sorted(block.getRows(), key=lambda row: row.getOrigin()[1])
new_cells = [block.findInst(name) for name in open(os.environ["ECO_CELLS"]).read().split()]
occupied = {index: [] for index in range(len(rows))}
row_y = [row.getOrigin()[1] for row in rows]
row_height = rows[0].getSite().getHeight()


def occupy(box, skip=None):
    for index, y in enumerate(row_y):
        if y < box.yMax() and box.yMin() < y + row_height:
            occupied[index].append((box.xMin(), box.xMax(), skip))


def site_free(index, x1, x2, skip):
    row = rows[index]
    left = row.getOrigin()[0]
    right = left + row.getSiteCount() * row.getSite().getWidth()
    if x1 < left or x2 > right:
        return False
    return all(not (a < x2 and x1 < b) or owner is skip for a, b, owner in occupied[index])


new_names = {inst.getName() for inst in new_cells}
for inst in block.getInsts():
    if inst.getName() not in new_names and inst.isPlaced():
        occupy(inst.getBBox())
for inst in new_cells:
    occupy(inst.getBBox(), inst)
# Hard placement blockages: the rows kept beside the state macros
for blockage in block.getBlockages():
    if not blockage.isSoft():
        occupy(blockage.getBBox())

for net in block.getNets():
    if net.getName() in wiring and net.getName() not in routed:
        index_shapes(shape for piece in wiring[net.getName()] for shape in piece_shapes(piece))

moved_new = 0
for inst in new_cells:
    master = inst.getMaster()
    x0, y0 = inst.getLocation()
    if reachable(master, inst.getOrient(), x0, y0):
        continue
    site = rows[0].getSite().getWidth()
    start = min(range(len(rows)), key=lambda index: abs(row_y[index] - y0))
    candidates = sorted(((abs(dr) * row_height + abs(ds) * site, dr, ds)
                         for dr in range(-60, 61) for ds in range(-600, 601)))
    for _, dr, ds in candidates:
        index = start + dr
        if not 0 <= index < len(rows):
            continue
        orient = rows[index].getOrient()
        # on the row's own site grid: rows beside the macros start elsewhere
        left = rows[index].getOrigin()[0]
        x = left + round((x0 - left) / site) * site + ds * site
        y = row_y[index]
        if site_free(index, x, x + master.getWidth(), inst) and reachable(master, orient, x, y):
            for row_index in occupied:
                occupied[row_index] = [entry for entry in occupied[row_index] if entry[2] is not inst]
            inst.setOrient(orient)
            inst.setLocation(x, y)
            occupy(inst.getBBox(), inst)
            moved_new += 1
            print(f"route_held: {inst.getName()} to {x / 1000:.2f} {y / 1000:.2f}, "
                  f"{(abs(x - x0) + abs(y - y0)) / 1000:.1f} um from its first place")
            break
    else:
        sys.exit(f"route_held: no reachable free sites for {inst.getName()}")
print(f"route_held: {moved_new} new cells placed clear of the held wires")

# Nothing may move while the antenna repair places its diodes
for inst in block.getInsts():
    if inst.getPlacementStatus() in ("PLACED", "SUGGESTED"):
        inst.setPlacementStatus("FIRM")

# ------------------------------------------------------------------
#  Routing of the changed nets
# ------------------------------------------------------------------

threads = os.environ.get("NUM_CORES", "4")
report = os.environ["ECO_REPORTS"]
route = f"""
set_thread_count {threads}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_report_file {report}/eco_congestion.rpt -verbose
detailed_route \\
    -output_drc {report}/eco_route_drc.rpt -drc_report_iter_step 1 -droute_end_iter {os.environ.get("ECO_ROUTE_ITERATIONS", "64")} -verbose 1
"""
design.evalTclString(route)

violations = int(design.evalTclString("drt::detailed_route_num_drvs"))
antennas = int(design.evalTclString("check_antennas"))
for attempt in range(3):
    if antennas == 0:
        break
    design.evalTclString("repair_antennas")
    design.evalTclString(f"detailed_route "
                         f"-output_drc {report}/eco_route_drc.rpt -verbose 1")
    violations = int(design.evalTclString("drt::detailed_route_num_drvs"))
    antennas = int(design.evalTclString("check_antennas"))

unrouted = [name for name in routed if block.findNet(name).getWire() is None]
print(f"route_held: router violations {violations}, antenna violations {antennas}, unrouted {len(unrouted)}")
design.evalTclString(f"write_def {os.environ['ECO_ROUTED_DEF']}")

# The router reads a held wire as bare rectangles, so a spacing that it
# reports against one is judged again by eco/splice.py, with every wire
# regular
if violations:
    met = set()
    for line in open(f"{report}/eco_route_drc.rpt"):
        if "srcs:" in line:
            met.update(token[4:] for token in line.split() if token.startswith("net:"))
    print(f"route_held: {violations} router violations, against held nets {' '.join(sorted(met - routed)) or 'none'}")
    if not met - routed:
        sys.exit("route_held: violations among the routed nets")
if antennas or unrouted:
    sys.exit("route_held: the changed nets are not routed clean")
