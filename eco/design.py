#!/usr/bin/env python3
# ------------------------------------------------------------------
#  design.py    design description of the patched copy
# ------------------------------------------------------------------
#
# Usage: design.py DESIGN_JSON COPY_FOLDER > COPY_FOLDER/../design.json
# The copy folder holds the patched rtl/ and tb/, and the runs that the
# bench patch adds are named in RUNS below.

import json
import sys

RUNS = ["+test=page_taken"]

source, copy = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))

# Sources of the copy
design["files"] = [f"{copy}/{name}" for name in design["files"]]
bench = design["bench"]
bench["files"] = [f"{copy}/{name}" for name in bench["files"]]
for run in RUNS:
    if run not in bench["plusargs"]:
        bench["plusargs"].append(run)

json.dump(design, sys.stdout, indent=2)
print()
