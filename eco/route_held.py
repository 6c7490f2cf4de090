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
import held_wires  # noqa: E402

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


def piece_shapes(piece):
    return held_wires.piece_shapes(block, db_tech, piece, path_items)


wiring = net_wiring(open(os.environ["ECO_DEF"]).read())


# ------------------------------------------------------------------
#  Release 2.1: spare pins under held wires
# ------------------------------------------------------------------

# With ECO_KEEP_PLACES=1 no cell moves. A held net whose wire covers a
# used spare's pin is routed again instead, and counted.
keep_places = os.environ.get("ECO_KEEP_PLACES", "") == "1"
reopened = []
if keep_places:
    spare_index = held_wires.HeldIndex()
    for name, pieces in wiring.items():
        net = block.findNet(name)
        if net is None or net.isSpecial() or name in routed:
            continue
        spare_index.add_shapes((shape for piece in pieces for shape in piece_shapes(piece)), name)
    for name in open(os.environ["ECO_CELLS"]).read().split():
        inst = block.findInst(name)
        if inst is None:
            sys.exit(f"route_held: used spare {name} not in the DEF")
        x, y = inst.getLocation()
        for pin_name, shapes in held_wires.pin_boxes(inst.getMaster(), inst.getOrient(), x, y, names=True):
            iterm = inst.findITerm(pin_name)
            if iterm.getNet() is None or iterm.getNet().getName() not in routed:
                continue
            for blocker in sorted(spare_index.pin_blockers(shapes) - routed - set(reopened)):
                reopened.append(blocker)
                print(f"route_held: {blocker} covers {name}/{pin_name} and is routed again")
    for name in reopened:
        net = block.findNet(name)
        odb.dbWire_destroy(net.getWire())
        routed.add(name)
    with open(os.environ["ECO_NETS_OUT"], "w") as listing:
        listing.write("".join(f"{name}\n" for name in sorted(routed)))
    print(f"route_held: {len(reopened)} held nets over used spare pins routed again")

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
held_index = held_wires.HeldIndex()


def pin_reachable(shapes):
    # Every shape of the pin, widened by a via's pad and the spacing, is
    # clear, since the router may pick its access point on any of them
    return not held_index.pin_blockers(shapes)


def reachable(master, orient, x, y):
    return all(pin_reachable(pin) for pin in held_wires.pin_boxes(master, orient, x, y))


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
        held_index.add_shapes(shape for piece in wiring[net.getName()] for shape in piece_shapes(piece))

moved_new = 0
for inst in [] if keep_places else new_cells:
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
# The repair inserts diodes, which a metal-only change cannot take
for attempt in range(0 if keep_places else 3):
    if antennas == 0:
        break
    design.evalTclString("repair_antennas")
    design.evalTclString(f"detailed_route "
                         f"-output_drc {report}/eco_route_drc.rpt -verbose 1")
    violations = int(design.evalTclString("drt::detailed_route_num_drvs"))
    antennas = int(design.evalTclString("check_antennas"))

# Release 2.1 takes layer jumps only, which add no cell
cells_before = len(block.getInsts())
for attempt in range(3 if keep_places else 0):
    if antennas == 0:
        break
    design.evalTclString(f"check_antennas -verbose -report_file {report}/eco_antenna_{attempt}.rpt")
    design.evalTclString("repair_antennas -jumper_only")
    design.evalTclString(f"detailed_route "
                         f"-output_drc {report}/eco_route_drc.rpt -verbose 1 "
                         f"-droute_end_iter {os.environ.get('ECO_ROUTE_ITERATIONS', '64')}")
    violations = int(design.evalTclString("drt::detailed_route_num_drvs"))
    antennas = int(design.evalTclString("check_antennas"))
    print(f"route_held: layer jumps, round {attempt + 1}: antenna violations {antennas}")
if len(block.getInsts()) != cells_before:
    sys.exit("route_held: the antenna repair added cells")
if antennas and keep_places:
    design.evalTclString(f"check_antennas -verbose -report_file {report}/eco_antenna_left.rpt")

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
