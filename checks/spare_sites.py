# ------------------------------------------------------------------
#  spare_sites.py    spare clusters of a database against the list
# ------------------------------------------------------------------

# openroad -python -exit checks/spare_sites.py DB LIST
# The clusters that flow/spares.tcl made (spare_<column>_<row>_<kind><n>,
# column and row in 40 um steps of the cluster's bin corner) must be
# exactly the corners of the committed list (flow/spare_sites.txt), so
# that every build, CI's at eight threads and the release's at
# fourteen, holds the same clusters under the same names. Prints
# SPARE SITES PASS or FAIL.

import re
import sys

import odb

BIN_UM = 40.0


def fail(message):
    print(f"FAIL spare_sites: {message}")
    print("SPARE SITES FAIL")
    sys.exit(1)


if len(sys.argv) < 3:
    fail("usage: spare_sites.py DB LIST")
database_path, list_path = sys.argv[1], sys.argv[2]

listed = set()
try:
    with open(list_path) as list_file:
        for number, line in enumerate(list_file, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            try:
                x, y = float(fields[0]), float(fields[1])
            except (IndexError, ValueError):
                fail(f"{list_path} line {number} is not read: {line.strip()}")
            column, row = x / BIN_UM, y / BIN_UM
            if column != round(column) or row != round(row):
                fail(f"{list_path} line {number}: {x} {y} is not a 40 um bin corner")
            if (round(column), round(row)) in listed:
                fail(f"{list_path} line {number}: corner {x} {y} listed twice")
            listed.add((round(column), round(row)))
except OSError as error:
    fail(f"{list_path} not read ({error})")
if not listed:
    fail(f"{list_path} lists no corner")

database = odb.dbDatabase.create()
try:
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
except Exception as error:
    fail(f"{database_path} not read ({error})")

pattern = re.compile(r"^spare_(\d+)_(\d+)_[a-z]+\d+$")
built = {}
for inst in block.getInsts():
    match = pattern.match(inst.getName())
    if match:
        key = (int(match.group(1)), int(match.group(2)))
        built[key] = built.get(key, 0) + 1
if not built:
    fail(f"no spare cell in {database_path}")

missing = sorted(listed - set(built))
extra = sorted(set(built) - listed)
sizes = sorted(set(built.values()))
print(f"spare_sites: {len(listed)} corners listed in {list_path}, {len(built)} clusters in {database_path} "
      f"({sum(built.values())} cells, {'/'.join(str(size) for size in sizes)} a cluster)")
for column, row in missing:
    print(f"  listed, not built: spare_{column}_{row} ({column * BIN_UM:.0f}, {row * BIN_UM:.0f} um)")
for column, row in extra:
    print(f"  built, not listed: spare_{column}_{row} ({column * BIN_UM:.0f}, {row * BIN_UM:.0f} um)")
if missing or extra or len(sizes) != 1:
    print("SPARE SITES FAIL")
    sys.exit(1)
print("SPARE SITES PASS")
