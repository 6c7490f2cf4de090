#!/usr/bin/env python3
# ------------------------------------------------------------------
#  manifest.py    hand-off manifest with checksums and origin
# ------------------------------------------------------------------

import argparse
import csv
import glob
import hashlib
import os
import shutil
import subprocess
import sys

# source is the path in the run's build folder, or hand-off for a view
# that the hand-off writes itself
COLUMNS = ["file", "kind", "status", "bytes", "sha256", "source", "run", "commit"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def split(entry, fields):
    parts = entry.split("=", fields - 1)
    if len(parts) != fields or not all(parts):
        sys.exit(f"manifest: entry '{entry}' needs {fields} fields separated by '='")
    return parts


def checkout_commit():
    try:
        result = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=7"],
                                capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"manifest: commit of the checkout not found ({error})")
    return result.stdout.strip()


def main():
    parser = argparse.ArgumentParser(prog="manifest.py")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--layout-commit", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--view", action="append", default=[], metavar="KIND=FILE")
    parser.add_argument("--layout", action="append", default=[], metavar="KIND=FILE=SOURCE")
    parser.add_argument("--collect", action="append", default=[], metavar="KIND=PATTERN")
    arguments = parser.parse_args()

    commit = checkout_commit()
    rows = []

    def row(name, kind, source, origin_commit):
        path = os.path.join(arguments.handoff, name)
        entry = {"file": name, "kind": kind, "source": source, "run": arguments.run,
                 "commit": origin_commit, "status": "missing", "bytes": "", "sha256": ""}
        if os.path.isfile(path):
            entry.update(status="present", bytes=os.path.getsize(path), sha256=sha256(path))
        rows.append(entry)
        return entry

    # Views written by the hand-off
    for entry in arguments.view:
        kind, name = split(entry, 2)
        row(name, kind, "hand-off", commit)

    # Layout files copied in by make; a copy that differs from its
    # source is as bad as a missing one
    for entry in arguments.layout:
        kind, name, source = split(entry, 3)
        result = row(name, kind, os.path.relpath(source, arguments.build), arguments.layout_commit)
        if result["status"] == "present" and (not os.path.isfile(source) or sha256(source) != result["sha256"]):
            result["status"] = "stale"

    # Check results: every match is copied into the package under its
    # path in the build folder, and a pattern without a match is listed
    for entry in arguments.collect:
        kind, pattern = split(entry, 2)
        matches = sorted(path for path in glob.glob(os.path.join(arguments.build, pattern), recursive=True)
                         if os.path.isfile(path))
        if not matches:
            rows.append({"file": pattern, "kind": kind, "status": "missing", "bytes": "", "sha256": "",
                         "source": pattern, "run": arguments.run,
                         "commit": arguments.layout_commit})
        for source in matches:
            name = os.path.relpath(source, arguments.build)
            os.makedirs(os.path.dirname(os.path.join(arguments.handoff, name)), exist_ok=True)
            shutil.copyfile(source, os.path.join(arguments.handoff, name))
            row(name, kind, name, arguments.layout_commit)

    with open(arguments.output, "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)

    bad = [entry for entry in rows if entry["status"] != "present"]
    for entry in bad:
        print(f"manifest: {entry['status']}: {entry['kind']} {entry['file']}")
    print(f"manifest: {len(rows) - len(bad)} of {len(rows)} files present, run {arguments.run}, "
          f"checkout {commit}, layout {arguments.layout_commit}")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
