#!/usr/bin/env python3
# ------------------------------------------------------------------
#  tm2_wide_test.py    cases for checks/tm2_wide.drc
# ------------------------------------------------------------------

# Usage: python3 checks/tm2_wide_test.py WORK_DIR
#
# Each case is a pair of TopMetal2 rectangles in a layout of its own,
# run through the deck in KLayout's batch mode; the case passes when
# the deck's marker count is zero or not, as the case expects. The
# first case is the pair that pdngen left at the south pads (8.33 um
# straps 4.005 um apart over 52.78 um).

import os
import re
import subprocess
import sys

import klayout.db as kdb

DECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "tm2_wide.drc")

# name, (x0, y0, x1, y1) of each line in um, markers expected
CASES = [
    ("south_pads_pair", (0.0, 0.0, 8.33, 72.78), (12.335, 20.0, 20.665, 95.78), True),
    ("space_5_0", (0.0, 0.0, 8.33, 72.78), (13.33, 20.0, 21.66, 95.78), False),
    ("run_50_0", (0.0, 0.0, 8.33, 70.0), (12.335, 20.0, 20.665, 95.78), False),
    ("run_50_1", (0.0, 0.0, 8.33, 70.1), (12.335, 20.0, 20.665, 95.78), True),
    ("both_5_0_wide", (0.0, 0.0, 5.0, 80.0), (9.0, 0.0, 14.0, 80.0), False),
    ("one_wide_one_narrow", (0.0, 0.0, 5.01, 80.0), (9.91, 0.0, 11.91, 80.0), True),
    ("horizontal_pair", (0.0, 0.0, 72.78, 8.33), (20.0, 12.335, 95.78, 20.665), True),
]


def markers(work, name, first, second):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_case")
    layer = layout.layer(134, 0)
    for x0, y0, x1, y1 in (first, second):
        top.shapes(layer).insert(kdb.DBox(x0, y0, x1, y1))
    gds = os.path.join(work, f"{name}.gds")
    report = os.path.join(work, f"{name}.lyrdb")
    layout.write(gds)
    if os.path.exists(report):
        os.remove(report)
    run = subprocess.run(
        ["klayout", "-b", "-r", DECK, "-rd", f"input={gds}", "-rd", "top_cell=tm2_case",
         "-rd", f"report={report}"],
        capture_output=True, text=True, timeout=300)
    if run.returncode != 0 or not os.path.exists(report):
        print(run.stdout[-2000:], run.stderr[-2000:])
        raise SystemExit(f"FAIL tm2_wide_test: the deck did not run on case {name}")
    with open(report) as handle:
        text = handle.read()
    if "<category>" not in text and "<name>TM2.bR</name>" not in text:
        raise SystemExit(f"FAIL tm2_wide_test: no TM2.bR category in the report of case {name}")
    return len(re.findall(r"<item>", text))


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: tm2_wide_test.py WORK_DIR")
    # KLayout takes a relative report path as relative to the layout
    work = os.path.abspath(sys.argv[1])
    os.makedirs(work, exist_ok=True)
    failed = 0
    for name, first, second, expected in CASES:
        count = markers(work, name, first, second)
        ok = (count > 0) == expected
        failed += not ok
        print(f"{'pass' if ok else 'FAIL'} {name}: {count} marker(s), "
              f"{'markers' if expected else 'none'} expected")
    if failed:
        raise SystemExit(f"FAIL tm2_wide_test: {failed} of {len(CASES)} cases")
    print(f"PASS tm2_wide_test: {len(CASES)} cases")


if __name__ == "__main__":
    main()
