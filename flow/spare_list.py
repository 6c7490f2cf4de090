# ------------------------------------------------------------------
#  spare_list.py    spare cells of the final database, by cluster
# ------------------------------------------------------------------

# openroad -python -exit flow/spare_list.py FINAL_DB OUTPUT_CSV [USED_MAP]

import csv
import re
import sys

import odb

NAME = re.compile(r"^spare_(\d+)_(\d+)_([a-z]+)(\d+)$")

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()

rows = []
for inst in block.getInsts():
    match = NAME.match(inst.getName())
    if not match:
        continue
    column, row, kind, number = match.groups()
    box = inst.getBBox()
    tied = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
            continue
        tied.append(f"{iterm.getMTerm().getName()}={net.getName()}")
    rows.append([inst.getName(), f"{column}_{row}", kind, inst.getMaster().getName(),
                 f"{box.xMin() / units:.2f}", f"{box.yMin() / units:.2f}", inst.getOrient(),
                 " ".join(sorted(tied))])

if not rows:
    sys.exit(f"spare_list: no spare cell in {sys.argv[1]}")
rows.sort(key=lambda row: (row[1], row[0]))
header = ["instance", "cluster", "kind", "cell", "x_um", "y_um", "orient", "connections"]

# A metal-only change's map of used spares adds the RTL signal of each
used = {}
if len(sys.argv) > 3:
    with open(sys.argv[3], newline="") as table:
        used = {row["instance"]: row["signal"] for row in csv.DictReader(table)}
    missing = sorted(set(used) - {row[0] for row in rows})
    if not used or missing:
        sys.exit(f"spare_list: map {sys.argv[3]} is empty or names cells that are no spares: {' '.join(missing)}")
    header.append("used_for")
    for row in rows:
        row.append(used.get(row[0], ""))
with open(sys.argv[2], "w", newline="") as output:
    writer = csv.writer(output, lineterminator="\n")
    writer.writerow(header)
    writer.writerows(rows)
print(f"spare_list: {len(rows)} spare cells in {len({row[1] for row in rows})} clusters, {len(used)} used, "
      f"written to {sys.argv[2]}")
