#!/usr/bin/env python3
# ------------------------------------------------------------------
#  path_excerpt.py    worst sign-off paths per mode and corner
# ------------------------------------------------------------------
"""Usage: path_excerpt.py TIMING_DIR RUN

TIMING_DIR is the timing folder of a signoff run (MODE/CORNER/setup.rpt
and hold.rpt). Writes an RST table of the worst setup and hold path of
each mode and corner to standard output."""

import re
import sys
from pathlib import Path

PATH = re.compile(r"Startpoint: (\S+).*?Endpoint: (\S+).*?Path Group: (\S+).*?"
                  r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", re.S)


def worst(report):
    paths = [(float(slack), start, end, group)
             for start, end, group, slack, _ in PATH.findall(report.read_text())]
    if not paths:
        sys.exit(f"path_excerpt: no path read from {report}")
    return min(paths)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    timing, run = Path(sys.argv[1]), sys.argv[2]
    rows = []
    for mode in ("func", "shift", "bist"):
        for corner in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"):
            for check in ("setup", "hold"):
                report = timing / mode / corner / f"{check}.rpt"
                if not report.is_file():
                    sys.exit(f"path_excerpt: {report} is missing")
                slack, start, end, group = worst(report)
                rows.append((mode, corner.split("_")[0], check, f"{slack:+.3f}", group, start, end))

    widths = [max(len(row[i]) for row in rows) for i in range(7)]
    titles = ("Mode", "Corner", "Check", "Slack (ns)", "Group", "Startpoint", "Endpoint")
    widths = [max(w, len(t)) for w, t in zip(widths, titles)]
    rule = "  ".join("=" * w for w in widths)
    print(f".. Written by checks/path_excerpt.py from the sign-off timing reports of run {run}.")
    print()
    print(rule)
    print("  ".join(t.ljust(w) for t, w in zip(titles, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
