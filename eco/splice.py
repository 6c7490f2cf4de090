# ------------------------------------------------------------------
#  splice.py    puts the routed ECO nets into the patched database
# ------------------------------------------------------------------
#
# Run by openroad -python. Reads the patched database, takes the new
# cells' places and the routed nets' wiring from the scratch session's
# DEF, checks the design rules around them with every wire regular
# again, adds fill and writes the ECO's routed database.

import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_wiring import net_wiring, path_items, section  # noqa: E402

tech = Tech()
design = Design(tech)
design.readDb(os.environ["ECO_PATCHED_DB"])
block = design.getBlock()
db_tech = tech.getDB().getTech()

text = open(os.environ["ECO_ROUTED_DEF"]).read()
new_cells = open(os.environ["ECO_CELLS"]).read().split()
keep_places = os.environ.get("ECO_KEEP_PLACES", "") == "1"
routed = open(os.environ["ECO_ROUTED_NETS"]).read().split()


# ------------------------------------------------------------------
#  Places of the new cells
# ------------------------------------------------------------------

# The DEF's orientations by their database names
DEF_ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
              "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}

components = {}
for entry in section(text, "COMPONENTS").split("\n    - ")[1:]:
    tokens = entry.replace("(", " ").replace(")", " ").split()
    status = [token for token in ("PLACED", "FIXED", "FIRM", "COVER") if token in tokens]
    if status:
        index = tokens.index(status[0])
        components[tokens[0]] = (tokens[1], int(tokens[index + 1]), int(tokens[index + 2]), tokens[index + 3])

for name, (master, x, y, orient) in components.items():
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"splice: the router's session added {name} ({master}), which this script does not take")
    if name in new_cells and keep_places:
        if tuple(inst.getLocation()) != (x, y):
            sys.exit(f"splice: used spare {name} moved in the router's session")
    elif name in new_cells:
        inst.setOrient(DEF_ORIENT[orient])
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
    elif inst.getLocation() != [x, y] and tuple(inst.getLocation()) != (x, y):
        sys.exit(f"splice: {name} moved in the router's session")

# ------------------------------------------------------------------
#  Wiring of the routed nets
# ------------------------------------------------------------------

wiring = net_wiring(text, keywords=("+ ROUTED",))


def find_via(name):
    via = block.findVia(name)
    return via if via is not None else db_tech.findVia(name)


wire_length = 0
points = []
for name in routed:
    net = block.findNet(name)
    if net is None or name not in wiring:
        sys.exit(f"splice: net {name} has no routing in the router's DEF")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for piece in wiring[name]:
        layer_name, items = path_items(piece)
        encoder.newPath(db_tech.findLayer(layer_name), "ROUTED")
        for item in items:
            if item[0] == "point":
                _, x, y, ext = item
                if ext is None:
                    encoder.addPoint(x, y)
                else:
                    encoder.addPoint(x, y, ext)
                points.append((x, y))
            elif item[0] == "rect":
                encoder.addRect(*item[1:])
            else:
                via = find_via(item[1])
                if via is None:
                    sys.exit(f"splice: via {item[1]} not found")
                if isinstance(via, odb.dbTechVia):
                    encoder.addTechVia(via)
                else:
                    encoder.addVia(via)
    encoder.end()
    wire_length += wire.getLength()
print(f"splice: {len(routed)} nets spliced, {wire_length / 1000:.0f} um of wire")

# ------------------------------------------------------------------
#  Design rules around the change, every wire regular again
# ------------------------------------------------------------------

margin = 20000
area = (min(p[0] for p in points) - margin, min(p[1] for p in points) - margin,
        max(p[0] for p in points) + margin, max(p[1] for p in points) + margin)
report = os.environ["ECO_DRC_REPORT"]
design.evalTclString(f"set_thread_count {os.environ.get('NUM_CORES', '4')}")
design.evalTclString(f"drt::check_drc -box {{{' '.join(str(value) for value in area)}}} -output_file {report}")
violations = sum(1 for line in open(report) if line.startswith("violation type"))
print(f"splice: design rule check over {(area[2] - area[0]) / 1000:.0f} x {(area[3] - area[1]) / 1000:.0f} um: "
      f"{violations} violations")
if violations:
    sys.exit("splice: the spliced routing breaks design rules")

# ------------------------------------------------------------------
#  Fill and the routed database
# ------------------------------------------------------------------

# The list goes as one argument; an error inside evalTclString does not
# stop this script, so the fill is counted. With ECO_KEEP_PLACES=1
# (release 2.1) no cell moved and the start's fill stays as it is.
if not keep_places:
    design.evalTclString(f"filler_placement {{{os.environ['FILL_CELLS']}}}")
fill_masters = set(os.environ["FILL_CELLS"].split())
fill = sum(1 for inst in block.getInsts() if inst.getMaster().getName() in fill_masters)
print(f"splice: {fill} fill cells placed")
if fill == 0:
    sys.exit("splice: no fill placed")


# Fill against release 1.1's final database: a fill cell by master,
# place and orientation. Outside the rows of the new cells the base
# layers must stay those of release 1.1, so every difference must lie in
# such a row.
def fill_cells(of_block):
    cells = set()
    for inst in of_block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER" or master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            x, y = inst.getLocation()
            cells.add((master.getName(), x, y, inst.getOrient()))
    return cells


start_db = odb.dbDatabase.create()
odb.read_db(start_db, os.environ["ECO_START_DB"])
start_fill = fill_cells(start_db.getChip().getBlock())
eco_fill = fill_cells(block)
if not start_fill:
    sys.exit("splice: release 1.1's final database holds no fill")
new_rows = set() if keep_places else {block.findInst(name).getLocation()[1] for name in new_cells}
removed = start_fill - eco_fill
added = eco_fill - start_fill
outside = [cell for cell in removed | added if cell[2] not in new_rows]
print(f"splice: fill against release 1.1: {len(start_fill)} before, {len(eco_fill)} now, "
      f"{len(removed)} removed and {len(added)} added in {len(new_rows)} rows of new cells, "
      f"{len(outside)} changed in other rows")
for cell in sorted(outside)[:10]:
    print(f"splice: fill changed outside the new cells' rows: {cell[0]} at "
          f"({cell[1] / 1000:.2f}, {cell[2] / 1000:.2f}) um")
if outside:
    sys.exit("splice: the fill differs from release 1.1's outside the new cells' rows")
design.evalTclString("global_connect")
design.evalTclString("check_placement")
design.evalTclString(f"write_db {os.environ['ECO_ROUTED_DB']}")
