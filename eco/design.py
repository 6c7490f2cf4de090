#!/usr/bin/env python3
# ------------------------------------------------------------------
#  design.py    design description of the patched copy
# ------------------------------------------------------------------
#
# Usage: design.py DESIGN_JSON COPY_FOLDER [RUN ...] > COPY_FOLDER/../design.json
# The copy folder holds the patched rtl/ and tb/. The runs that release
# 1.2's bench patch adds are named in RUNS below; release 2.0 names the
# runs of its own bench patch after the folder.

import json
import sys

RUNS = ["+test=page_taken"]

source, copy = sys.argv[1], sys.argv[2].rstrip("/")
RUNS = RUNS + sys.argv[3:]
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
