#!/usr/bin/env python3
# ------------------------------------------------------------------
#  spare_power.py    workload power of the spares and the clock tree
# ------------------------------------------------------------------
"""Usage: spare_power.py INSTANCES_TSV [--reference INSTANCES_TSV]

INSTANCES_TSV is checks/power_runs.sh's workload_instances.tsv. Clock
tree cells are the flow's clock buffers (clkbuf_*, clkload*, clk_*),
the clock gates and the lockup latches' clock-side buffers are not
counted."""

import argparse
import csv
import re
import sys

CLOCK = re.compile(r"^(clkbuf_|clkload|clk_)")
SPARE = re.compile(r"^spare_\d+_\d+_([a-z]+)\d+$")


def read(path):
    groups = {"clock tree": [0, 0.0], "spare flip-flops": [0, 0.0], "spare gates": [0, 0.0], "all": [0, 0.0]}
    try:
        with open(path, newline="") as table:
            rows = list(csv.reader(table, delimiter="\t"))
    except OSError as error:
        sys.exit(f"FAIL spare power: {path} not read ({error.strerror})")
    if not rows or rows[0] != ["instance", "power_w"]:
        sys.exit(f"FAIL spare power: {path} has no header line")
    for number, row in enumerate(rows[1:], start=2):
        try:
            name, watts = row[0], float(row[1])
        except (IndexError, ValueError):
            sys.exit(f"FAIL spare power: {path}, line {number} not parsed")
        name = name.lstrip("\\")
        keys = ["all"]
        spare = SPARE.match(name)
        if spare:
            keys.append("spare flip-flops" if spare.group(1) == "dff" else "spare gates")
        elif CLOCK.match(name):
            keys.append("clock tree")
        for key in keys:
            groups[key][0] += 1
            groups[key][1] += watts
    return groups


parser = argparse.ArgumentParser(usage=__doc__)
parser.add_argument("instances")
parser.add_argument("--reference")
options = parser.parse_args()

now = read(options.instances)
before = read(options.reference) if options.reference else None
if now["spare flip-flops"][0] == 0:
    print(f"FAIL spare power: no spare flip-flop in {options.instances}")
    print("SPARE POWER FAIL")
    sys.exit(1)
print(f"{'group':<18} {'cells':>6} {'mW':>8}" + (f" {'reference':>10} {'mW':>8} {'change':>8}" if before else ""))
for key in ("clock tree", "spare flip-flops", "spare gates", "all"):
    count, watts = now[key]
    line = f"{key:<18} {count:>6} {watts * 1e3:>8.3f}"
    if before:
        ref_count, ref_watts = before[key]
        line += f" {ref_count:>10} {ref_watts * 1e3:>8.3f} {(watts - ref_watts) * 1e3:>+8.3f}"
    print(line)
print("SPARE POWER PASS")
