#!/usr/bin/env python3
# ------------------------------------------------------------------
#  margins.py    path group margins against a recorded run
# ------------------------------------------------------------------
"""Usage: margins.py TABLE_DIR --record RECORD [--new-cells FILE] [--rise [MODE:]CHECK:GROUP=REASON ...]
       margins.py TABLE_DIR --record RECORD --compare PS
       margins.py TABLE_DIR --write RECORD --note TEXT [--drop-new-paths]

TABLE_DIR holds the tables of checks/margins.tcl, one per mode and
corner (MODE.CORNER.csv)."""

import argparse
import csv
import sys
from pathlib import Path

MODES = ("func", "shift", "bist")
CORNERS = ("slow", "typ", "fast")
CHECKS = ("setup", "hold")
FIELDS = ["mode", "corner", "check", "group", "slack", "startpoint", "endpoint"]
NEW_PATHS = "new paths"
MISSING = "--"

# Slack is compared in whole picoseconds, as the tables give it
ALLOWED_LOSS_PS = 10


class TableError(Exception):
    pass


def read_table(path):
    """Rows of one table or record, by mode, corner, check and group."""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise TableError(f"{path} not read ({error.strerror})")
    body = [(number, text) for number, text in enumerate(lines, start=1) if not text.startswith("#")]
    if not body or body[0][1] != ",".join(FIELDS):
        raise TableError(f"{path} has no header line")
    rows = {}
    for number, text in body[1:]:
        where = f"{path}, line {number}"
        fields = next(csv.reader([text]))
        if len(fields) != len(FIELDS):
            raise TableError(f"{where} not parsed")
        row = dict(zip(FIELDS, fields))
        if row["mode"] not in MODES or row["corner"] not in CORNERS or row["check"] not in CHECKS:
            raise TableError(f"{where} not parsed")
        if row["slack"] == "none":
            slack = None
        else:
            try:
                slack = round(float(row["slack"]) * 1000)
            except (ValueError, OverflowError):
                raise TableError(f"{where}: slack {row['slack']} not parsed")
        key = (row["mode"], row["corner"], row["check"], row["group"])
        if key in rows:
            raise TableError(f"{where} repeats {' '.join(key)}")
        rows[key] = (slack, row["startpoint"], row["endpoint"])
    return rows


def read_tables(folder):
    rows = {}
    for mode in MODES:
        for corner in CORNERS:
            path = folder / f"{mode}.{corner}.csv"
            table = read_table(path)
            if any(key[:2] != (mode, corner) for key in table):
                raise TableError(f"{path} holds another mode or corner")
            if not any(key[3] != NEW_PATHS for key in table):
                raise TableError(f"{path} holds no path group")
            rows.update(table)
    return rows


def ns(picoseconds):
    if picoseconds is None:
        return "none"
    if picoseconds == MISSING:
        return MISSING
    return f"{picoseconds / 1000:+.3f}"


def order(key):
    mode, corner, check, group = key
    return MODES.index(mode), CORNERS.index(corner), CHECKS.index(check), group == NEW_PATHS, group


def worst_of(record, key):
    figures = [slack for other, (slack, *_) in record.items() if other[:3] == key[:3] and slack is not None]
    return min(figures) if figures else None


def parse_rise(text):
    spec, reason = text.split("=", 1) if "=" in text else (text, "")
    fields = spec.split(":")
    if len(fields) == 2:
        fields.insert(0, None)
    if len(fields) != 3 or fields[0] not in (None, *MODES) or fields[1] not in CHECKS or not fields[2]:
        raise TableError(f"--rise {text} not parsed")
    if not reason.strip():
        raise TableError(f"--rise {spec} gives no reason")
    return fields[0], fields[1], fields[2], reason.strip()


def excepted(rises, key):
    for mode, check, group, reason in rises:
        if mode in (None, key[0]) and (check, group) == key[2:]:
            return reason
    return None


def compare(record, now, new_cells, fall_ps=None, rises=()):
    misses = 0
    falls = 0

    def line(key, label, before, after, verdict, note=""):
        nonlocal misses
        if verdict not in ("pass", "fall", "rise", "excepted"):
            misses += 1
        known = isinstance(before, int) and isinstance(after, int)
        change = f"{(after - before) / 1000:+.3f}" if known else ""
        print(f"{key[0]:<5} {key[1]:<4} {key[2]:<5} {key[3]:<14} {label:<6} {ns(before):>8}"
              f"  now {ns(after):>8}  change {change:>7}  {verdict}{note}")

    for mode, check, group, reason in rises:
        where = f"in {mode}" if mode else "in every mode"
        if not any(excepted([(mode, check, group, reason)], key) for key in record):
            print(f"FAIL margins: excepted group {check} {group} {where} not in the record")
            misses += 1
        else:
            print(f"margins: {check} {group} {where} expected to rise: {reason}")

    # An excepted group may fall below its own figure less the allowed
    # loss, but never below the record's worst of its mode, corner and check
    groups = sorted(set(record) | {key for key in now if key[3] != NEW_PATHS}, key=order)
    for key in groups:
        before = record[key][0] if key in record else MISSING
        after = now[key][0] if key in now else MISSING
        reason = excepted(rises, key)
        if key not in now:
            line(key, "record", before, after, "FAIL", "  (group not in the database)")
        elif key not in record:
            line(key, "record", before, after, "FAIL", "  (group not in the record)")
        elif before is None and after is None:
            line(key, "record", before, after, "pass")
        elif before is None or after is None:
            line(key, "record", before, after, "FAIL", "  (paths on one side only)")
        elif fall_ps is not None and after < before - fall_ps:
            falls += 1
            line(key, "record", before, after, "fall", f"  ({now[key][1]} -> {now[key][2]})")
        elif reason is not None:
            limit = min(before - ALLOWED_LOSS_PS, worst_of(record, key))
            if after < limit:
                line(key, "record", before, after, "FAIL", f"  (under {ns(limit)}, {now[key][2]})")
            else:
                line(key, "record", before, after, "rise" if after > before else "excepted", f"  ({reason})")
        elif fall_ps is None and after < before - ALLOWED_LOSS_PS:
            line(key, "record", before, after, "FAIL", f"  ({now[key][2]})")
        else:
            line(key, "record", before, after, "pass")

    # Paths through the added cells against the record's worst of any group
    new_keys = sorted((key for key in now if key[3] == NEW_PATHS), key=order)
    timed = set()
    for key in new_keys:
        limit = worst_of(record, key)
        after = now[key][0]
        if limit is None:
            line(key, "limit", limit, after, "FAIL", "  (no figure in the record)")
        elif after is None:
            line(key, "limit", limit, after, "pass", "  (no path in this mode and corner)")
        else:
            timed.add(key[2])
            if after < limit:
                line(key, "limit", limit, after, "FAIL", f"  ({now[key][2]})")
            else:
                line(key, "limit", limit, after, "pass")
    if fall_ps is not None:
        print(f"margins: {falls} groups fell by more than {fall_ps} ps against the record, listed as fall")
    if new_cells is not None:
        for check in CHECKS:
            if check not in timed:
                print(f"FAIL margins: no {check} path through the cells of {new_cells}")
                misses += 1
    return misses


def write_record(now, path, note, drop_new_paths=False):
    if drop_new_paths:
        now = {key: row for key, row in now.items() if key[3] != NEW_PATHS}
    if any(key[3] == NEW_PATHS for key in now):
        raise TableError("a record takes no paths through added cells")
    with open(path, "w", newline="") as output:
        output.write(f"# {note}\n")
        writer = csv.writer(output, lineterminator="\n")
        writer.writerow(FIELDS)
        for key in sorted(now, key=order):
            slack, startpoint, endpoint = now[key]
            writer.writerow([*key, "none" if slack is None else f"{slack / 1000:.3f}", startpoint, endpoint])
    return len(now)


class Parser(argparse.ArgumentParser):
    def error(self, message):
        print(f"FAIL margins: {message}")
        print("MARGIN CHECK FAIL")
        sys.exit(1)


def main():
    parser = Parser(usage=__doc__)
    parser.add_argument("tables", type=Path)
    parser.add_argument("--record", type=Path)
    parser.add_argument("--new-cells", type=Path)
    parser.add_argument("--write", type=Path)
    parser.add_argument("--note")
    parser.add_argument("--compare", type=int, metavar="PS")
    parser.add_argument("--drop-new-paths", action="store_true")
    parser.add_argument("--rise", action="append", default=[], metavar="[MODE:]CHECK:GROUP=REASON")
    options = parser.parse_args()
    if (options.record is None) == (options.write is None) or (options.write and not options.note):
        parser.error("give either --record, or --write with --note")
    if options.compare is not None and (options.record is None or options.new_cells is not None or options.compare < 0):
        parser.error("--compare takes a record, no new cells and a fall of 0 ps or more")
    if options.rise and (options.record is None or options.compare is not None):
        parser.error("--rise takes a record and no --compare")

    try:
        now = read_tables(options.tables)
        if options.write:
            count = write_record(now, options.write, options.note, options.drop_new_paths)
            print(f"margins: {count} rows written to {options.write}")
            return 0
        if options.new_cells is not None and not options.new_cells.is_file():
            raise TableError(f"{options.new_cells} not found")
        record = read_table(options.record)
        if any(key[3] == NEW_PATHS for key in record):
            raise TableError(f"{options.record} holds paths through added cells")
        rises = [parse_rise(text) for text in options.rise]
    except TableError as error:
        print(f"FAIL margins: {error}")
        print("MARGIN CHECK FAIL")
        return 1

    misses = compare(record, now, options.new_cells, options.compare, rises)
    print("MARGIN CHECK FAIL" if misses else "MARGIN CHECK PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
