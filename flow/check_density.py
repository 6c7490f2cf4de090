# ------------------------------------------------------------------
#  check_density.py    bin utilization and legalization moves
# ------------------------------------------------------------------

# openroad -python -exit flow/check_density.py [--table FILE] STAGE=DB[:INPUT_DB] ...
# Each database gets its worst 40 um bin of placed cells over free row
# area. A bin counts once half of it is free row area: a bin cut by a
# macro halo holds a strip of rows as narrow as 10 um, which the cells
# beside the halo fill whatever the density around it. With the
# stage's input database, the largest move of a cell present in both
# is measured too. Cells that started on a macro or its halo had to
# move and are only counted, as are cells that the stage added. The
# tree builder takes each clock gate to its registers, and placement
# repair takes each macro's tie cells to its pins, so both are counted
# apart as well. --table writes every counted bin of the last database
# (lower left corner, used and free row area, fill) as CSV, for the
# spare sites' choice (flow/spare_sites.tcl).

import sys
import collections

import odb

BIN_UM = 40.0
MIN_FREE = 0.5
BIN_LIMIT = 0.85
MOVE_LIMIT_UM = 30.0
HALO_UM = 10.0
FILL_PREFIXES = ("sg13g2_fill", "sg13g2_decap")
CLOCK_GATES = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")
TIES = ("sg13g2_tiehi", "sg13g2_tielo")


def spans(x0, x1, step):
    x = x0
    while x < x1:
        end = min(x1, (x // step + 1) * step)
        yield x // step, end - x
        x = end


def add_box(counter, box, step, sign=1):
    x0, y0, x1, y1 = box
    for by, dy in spans(y0, y1, step):
        for bx, dx in spans(x0, x1, step):
            counter[(bx, by)] += sign * dx * dy


def worst_bins(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    step = int(BIN_UM * dbu)
    free = collections.Counter()
    used = collections.Counter()
    for row in block.getRows():
        box = row.getBBox()
        add_box(free, (box.xMin(), box.yMin(), box.xMax(), box.yMax()), step)
    for blockage in block.getBlockages():
        if blockage.getMaxDensity() > 0:
            continue
        box = blockage.getBBox()
        add_box(free, (box.xMin(), box.yMin(), box.xMax(), box.yMax()), step, -1)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isPad() or not master.isCore():
            continue
        if master.getName().startswith(FILL_PREFIXES):
            continue
        box = inst.getBBox()
        add_box(used, (box.xMin(), box.yMin(), box.xMax(), box.yMax()), step)
    bins = []
    for key, area in free.items():
        if area < MIN_FREE * step * step:
            continue
        bins.append((used[key] / area, key))
    bins.sort(reverse=True)
    table.clear()
    for key, area in free.items():
        if area >= MIN_FREE * step * step:
            table.append((key, used[key] / dbu / dbu, area / dbu / dbu))
    return bins


table = []


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def largest_move(path, input_path):
    before = load(input_path)
    after = load(path)
    dbu = after.getDbUnitsPerMicron()
    halo = int(HALO_UM * dbu)
    macros = []
    for inst in before.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            macros.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    start = {}
    for inst in before.getInsts():
        master = inst.getMaster()
        if master.isCore() and not master.getName().startswith(FILL_PREFIXES):
            start[inst.getName()] = inst.getLocation()
    if not start:
        raise RuntimeError(f"no placed cell in {input_path}")
    largest = (0.0, "")
    forced = 0
    gates = 0
    for inst in after.getInsts():
        location = start.get(inst.getName())
        if location is None:
            continue
        if inst.getMaster().getName() in CLOCK_GATES + TIES:
            gates += 1
            continue
        x, y = location
        if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in macros):
            forced += 1
            continue
        new_x, new_y = inst.getLocation()
        move = (abs(new_x - x) + abs(new_y - y)) / dbu
        if move > largest[0]:
            largest = (move, inst.getName())
    return largest, forced, gates


failures = 0
table_path = None
if "--table" in sys.argv:
    position = sys.argv.index("--table")
    if position + 1 >= len(sys.argv) or "=" in sys.argv[position + 1]:
        print("check_density: --table needs a file name")
        sys.exit(1)
    table_path = sys.argv[position + 1]
arguments = [a for a in sys.argv[1:] if "=" in a]
if not arguments:
    print("check_density: no STAGE=DB[:LOG] argument")
    sys.exit(1)
for argument in arguments:
    stage, files = argument.split("=", 1)
    database, _, input_database = files.partition(":")
    bins = worst_bins(database)
    if not bins:
        print(f"MISS {stage:6s} no bin with free rows in {database}")
        failures += 1
        continue
    worst, (bx, by) = bins[0]
    over = sum(1 for utilization, _ in bins if utilization > BIN_LIMIT)
    passed = worst <= BIN_LIMIT
    failures += not passed
    print(f"{'ok' if passed else 'MISS':4s} {stage:6s} worst bin {100 * worst:5.1f}% at "
          f"x {bx * BIN_UM:.0f} y {by * BIN_UM:.0f} um, {over} of {len(bins)} bins over "
          f"{100 * BIN_LIMIT:.0f}%")
    if input_database:
        (move, name), forced, gates = largest_move(database, input_database)
        passed = move <= MOVE_LIMIT_UM
        failures += not passed
        print(f"{'ok' if passed else 'MISS':4s} {stage:6s} largest move {move:.1f} um "
              f"(limit {MOVE_LIMIT_UM:.0f}) at {name}, {forced} cells started on a macro, "
              f"{gates} clock gates and ties")

if table_path:
    if not table:
        print(f"check_density: no bin for {table_path}")
        sys.exit(1)
    with open(table_path, "w") as out:
        out.write(f"# Bin fill of {database}, written by flow/check_density.py --table\n")
        out.write("x_um,y_um,used_um2,free_um2,fill\n")
        for (bx, by), used_area, free_area in sorted(table, key=lambda row: (row[0][1], row[0][0])):
            out.write(f"{bx * BIN_UM:.0f},{by * BIN_UM:.0f},{used_area:.2f},{free_area:.2f},{used_area / free_area:.4f}\n")
    print(f"check_density: {len(table)} bins written to {table_path}")

print(f"DENSITY CHECK {'PASS' if failures == 0 else 'FAIL'}")
sys.exit(1 if failures else 0)
