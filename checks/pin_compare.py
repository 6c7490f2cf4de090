#!/usr/bin/env python3
# ------------------------------------------------------------------
#  pin_compare.py    pad list of a layout against the delivered one
# ------------------------------------------------------------------
#
# Usage: pin_compare.py DELIVERED_CSV NEW_CSV
# Both files are written by flow/pin_list.tcl. Every pad must keep its
# cell, side, order, place, direction, net and electrical figures. The
# function column names the scan chain of each scan pad, which the
# stitching by place may give to another chain: such a change is listed
# as a note.

import csv
import sys
from pathlib import Path

FIELDS = ["pad", "cell", "side", "order", "x_um", "y_um", "direction", "net", "function",
          "drive_ma", "max_load_pf", "input_pf"]
NOTED = {"function"}


def read(path):
    with open(path, newline="") as source:
        rows = list(csv.reader(source))
    if not rows or rows[0] != FIELDS:
        raise ValueError(f"{path}: header is not {','.join(FIELDS)}")
    pads = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(FIELDS):
            raise ValueError(f"{path}:{number}: {len(row)} fields, {len(FIELDS)} expected")
        if row[0] in pads:
            raise ValueError(f"{path}:{number}: pad {row[0]} listed twice")
        pads[row[0]] = dict(zip(FIELDS, row))
    if not pads:
        raise ValueError(f"{path}: no pads")
    return pads


def main():
    if len(sys.argv) != 3:
        print("usage: pin_compare.py DELIVERED_CSV NEW_CSV")
        return 2
    delivered_path, new_path = map(Path, sys.argv[1:])
    try:
        delivered = read(delivered_path)
        new = read(new_path)
    except (OSError, ValueError) as error:
        print(f"FAIL pins: {error}")
        print("PIN CHECK FAIL")
        return 1

    misses = 0
    for pad in sorted(set(delivered) | set(new)):
        if pad not in new:
            print(f"FAIL pins: {pad} missing from {new_path}")
            misses += 1
            continue
        if pad not in delivered:
            print(f"FAIL pins: {pad} not in {delivered_path}")
            misses += 1
            continue
        for field in FIELDS[1:]:
            before, after = delivered[pad][field], new[pad][field]
            if before == after:
                continue
            if field in NOTED:
                print(f"note: {pad} {field} '{before}' -> '{after}'")
            else:
                print(f"FAIL pins: {pad} {field} '{before}' -> '{after}'")
                misses += 1

    print(f"pins: {len(new)} pads against {len(delivered)} in {delivered_path}, {misses} differ")
    print("PIN CHECK FAIL" if misses else "PIN CHECK PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
