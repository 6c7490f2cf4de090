# ------------------------------------------------------------------
#  cell_census.py    standard cells of a database by kind
# ------------------------------------------------------------------

# openroad -python -no_splash -exit checks/cell_census.py DATABASE

import re
import sys

import odb

KINDS = [
    ("spare", re.compile(r"^spare_")),
    ("clock", re.compile(r"^(clkbuf_|clkload|clk_)")),
    ("hold", re.compile(r"^hold")),
]
FILL = ("sg13g2_fill", "sg13g2_decap")
DIODE = "sg13g2_antennanp"

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()

counts = {}
areas = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.isPad() or not master.isCore():
        continue
    name = inst.getName().lstrip("\\")
    if master.getName().startswith(FILL):
        kind = "fill"
    else:
        kind = next((label for label, pattern in KINDS if pattern.match(name)), None)
        if kind is None:
            kind = "diode" if master.getName() == DIODE else "logic"
    counts[kind] = counts.get(kind, 0) + 1
    areas[kind] = areas.get(kind, 0.0) + master.getWidth() * master.getHeight() / units / units

if not counts.get("logic"):
    sys.exit(f"cell census: no logic cell in {sys.argv[1]}")
print(f"{'kind':<8} {'cells':>7} {'area_um2':>10}")
for kind in ("logic", "spare", "clock", "hold", "diode", "fill"):
    print(f"{kind:<8} {counts.get(kind, 0):>7} {areas.get(kind, 0.0):>10.0f}")
cells = sum(count for kind, count in counts.items() if kind != "fill")
area = sum(value for kind, value in areas.items() if kind != "fill")
print(f"{'total':<8} {cells:>7} {area:>10.0f}  (without fill)")
