#!/usr/bin/env python3
# ----------------------------------------------------------------
#  scan_capture_prepare.py    netlist, SDF and chain tables for scan
# ----------------------------------------------------------------

import argparse
import re
import sys

SCAN_INPUTS = ["pix_data[0]", "pix_data[1]", "pix_data[2]", "pix_data[3]",
               "pix_valid", "pix_row_start", "pix_page_start", "spi_mosi"]
CHAIN_COUNT = 8

INSTANCE_LINE = re.compile(r"^(\s*)([A-Za-z_][A-Za-z0-9_]*)(\s+)\\(\S+)(\s)")
PLAIN_INSTANCE = re.compile(r"^\s*[A-Za-z_][A-Za-z0-9_]*\s+([A-Za-z_][A-Za-z0-9_$]*)\s*\(")
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*")
TIME_UNITS = {"1ns": 1000.0, "100ps": 100.0, "10ps": 10.0, "1ps": 1.0}


def fail(message):
    print(f"scan prepare: {message}")
    sys.exit(1)


# ------------------------------------------------------------------
#  Netlist
# ------------------------------------------------------------------

# Icarus splits SDF instance names at every dot, so each escaped
# instance name of the flat netlist (u_core.u_lane0.x_reg[3]) becomes a
# plain identifier in the simulated netlist and in its SDF files.
def plain_name(name, taken):
    base = "cell_" + re.sub(r"[^A-Za-z0-9_]", "_", name)
    candidate = base
    suffix = 0
    while candidate in taken:
        suffix += 1
        candidate = f"{base}_{suffix}"
    taken.add(candidate)
    return candidate


def rewrite_netlist(source, target):
    try:
        text = open(source).read()
    except OSError as error:
        fail(f"netlist not readable: {error}")

    taken = set()
    for match in IDENTIFIER.finditer(text):
        taken.add(match.group(0).lstrip("\\"))

    renamed = {}
    instances = {}
    lines = []
    for line in text.splitlines():
        match = INSTANCE_LINE.match(line)
        if match and match.group(2) not in ("wire", "input", "output", "inout", "assign"):
            name = match.group(4)
            renamed[name] = plain_name(name, taken)
            instances[name] = match.group(2)
            line = (match.group(1) + match.group(2) + match.group(3) + renamed[name]
                    + match.group(5) + line[match.end():])
        else:
            plain = PLAIN_INSTANCE.match(line)
            if plain and not line.lstrip().startswith(("module", "wire", "input", "output")):
                instances[plain.group(1)] = line.split()[0]
        lines.append(line)

    with open(target, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return renamed, instances


# ------------------------------------------------------------------
#  Chain list
# ------------------------------------------------------------------

def read_chains(path, instances):
    chains = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"chain list not readable: {error}")
    for line in lines:
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        if fields[0] == "chain":
            if len(fields) != 5 or fields[2] not in SCAN_INPUTS \
                    or not re.fullmatch(r"bo_data\[[0-7]\]", fields[3]):
                fail(f"bad chain line: {line}")
            chains.append({"input": fields[2], "output": fields[3],
                           "length": int(fields[4]), "cells": []})
        elif len(fields) == 1 and chains:
            if fields[0] not in instances:
                fail(f"{fields[0]} of chain {len(chains) - 1} is not in the netlist")
            chains[-1]["cells"].append(fields[0])
        else:
            fail(f"line not understood: {line}")

    if len(chains) != CHAIN_COUNT:
        fail(f"{len(chains)} chains listed, {CHAIN_COUNT} expected")
    seen = set()
    for index, chain in enumerate(chains):
        chain["flops"] = [cell for cell in chain["cells"] if not cell.startswith("scan_lockup_")]
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {index} lists {len(chain['flops'])} flops, its header {chain['length']}")
        for flop in chain["flops"]:
            if flop in seen:
                fail(f"{flop} is listed twice")
            seen.add(flop)
    return chains


def write_tables(chains, renamed, table_path, probe_path):
    longest = max(chain["length"] for chain in chains)
    with open(table_path, "w") as table:
        for chain in chains:
            output = chain["output"][len("bo_data["):-1]
            table.write(f"{SCAN_INPUTS.index(chain['input'])} {output} {chain['length']} "
                        f"{chain['input']} {chain['output']}\n")

    # Position 0 is the flop next to the scan input, in bit 0
    with open(probe_path, "w") as probe:
        probe.write(f"// written by checks/scan_capture_prepare.py\n")
        probe.write(f"localparam int PROBE_LENGTH = {longest};\n")
        probe.write(f"wire [PROBE_LENGTH-1:0] chain_state [{len(chains)}];\n")
        for index, chain in enumerate(chains):
            terms = [f"u_chip.{renamed.get(flop, flop)}.Q" for flop in reversed(chain["flops"])]
            padding = longest - len(terms)
            if padding:
                terms.insert(0, f"{padding}'b0")
            probe.write(f"assign chain_state[{index}] = {{\n    " + ",\n    ".join(terms) + "};\n")
    return longest


# ------------------------------------------------------------------
#  SDF
# ------------------------------------------------------------------

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(path):
    # The last dot not escaped separates the instance from its pin
    position = None
    index = 0
    while index < len(path):
        if path[index] == "\\":
            index += 2
            continue
        if path[index] == ".":
            position = index
        index += 1
    if position is None:
        return None, path
    return unescape(path[:position]), path[position + 1:]


def delay_values(text, pick, scale):
    # One value of each triple, in picoseconds: the latest at the slow
    # corner, the earliest at the fast corner
    values = []
    for group in re.findall(r"\(([^()]*)\)", text):
        triple = group.split(":")
        if len(triple) == 1:
            triple = [triple[0]] * 3
        chosen = triple[2] if pick == "max" else triple[0]
        if chosen == "":
            chosen = next((value for value in triple if value != ""), "")
        values.append(float(chosen) * scale if chosen != "" else None)
    return values


def extreme(values, pick):
    numbers = [value for value in values if value is not None]
    if not numbers:
        return None
    return max(numbers) if pick == "max" else min(numbers)


def edge_values(groups, pick):
    return [extreme([group[edge] for group in groups if edge < len(group)], pick)
            for edge in range(max(len(group) for group in groups))]


def read_sdf(source, pick):
    try:
        text = open(source).read()
    except OSError as error:
        fail(f"SDF not readable: {error}")
    scale_match = re.search(r"\(TIMESCALE\s+(\S+)\)", text)
    if not scale_match or scale_match.group(1) not in TIME_UNITS:
        fail(f"{source}: no TIMESCALE that is understood")
    scale = TIME_UNITS[scale_match.group(1)]
    design = re.search(r"\(DESIGN\s+(\"[^\"]*\")\)", text)

    cells = []
    wires = []
    condition = False
    for line in text.splitlines():
        stripped = line.strip()
        if stripped.startswith("(CELLTYPE"):
            cells.append({"type": stripped.split('"')[1], "instance": None,
                          "paths": [], "conditional": set()})
        elif stripped.startswith("(INSTANCE"):
            cells[-1]["instance"] = unescape(stripped[len("(INSTANCE"):].rstrip(")").strip()) or None
        elif stripped.startswith("(INTERCONNECT"):
            fields = stripped.split()
            wires.append((fields[1], fields[2], delay_values(" ".join(fields[3:]), pick, scale)))
        elif stripped.startswith("(COND"):
            condition = True
        if "(IOPATH" in stripped:
            match = re.search(r"\(IOPATH\s+(\((?:posedge|negedge)\s+[^()\s]+\)|[^()\s]+)\s+(\S+)\s+(.*)$",
                              stripped)
            source_pin = re.sub(r"^\((?:posedge|negedge)\s+(\S+)\)$", r"\1", match.group(1))
            if condition:
                cells[-1]["conditional"].add((source_pin, match.group(2)))
            else:
                cells[-1]["paths"].append([match.group(1), match.group(2),
                                           delay_values(match.group(3), pick, scale)])
            condition = False
    return design.group(1) if design else '"jbe_chip"', cells, wires


# A net's wire delays are folded into its driver: each path to the
# driving pin gets the wire delay to the nearest load, and a wire to a
# farther load keeps what it adds beyond that, when that is at least
# WIRE_LIMIT_PS. Icarus takes about 0.2 s for each wire entry on this
# flat netlist, so the full set of 83,000 would take four hours.
WIRE_LIMIT_PS = 10.0


def rewrite_sdf(source, target, pick, renamed, instances, macro_wires):
    design, cells, wires = read_sdf(source, pick)
    counts = {"ports": 0, "missing": 0, "constant": 0, "folded": 0, "kept": 0, "whole": 0,
              "conditions": 0, "buses": 0, "macro": 0}

    # Icarus ignores conditional paths, so each must have a path without
    # a condition beside it
    cell_of = {}
    paths_to = {}
    for cell in cells:
        if cell["instance"] is None:
            continue
        if cell["instance"] not in instances:
            fail(f"{source}: SDF cell {cell['instance']} is not in the netlist")
        cell_of[cell["instance"]] = cell
        plain = set()
        for path in cell["paths"]:
            plain.add((re.sub(r"^\((?:posedge|negedge)\s+(\S+)\)$", r"\1", path[0]), path[1]))
            paths_to.setdefault((cell["instance"], path[1]), []).append(path)
        missing = cell["conditional"] - plain
        if missing:
            fail(f"{source}: {cell['instance']} has only conditional delays for {sorted(missing)}")
        counts["conditions"] += len(cell["conditional"])

    # Nets by driving pin. A wire from a port to its pad is left out:
    # the kit models the pad pin as inout, where Icarus places no wire
    # delay, and the wire is the same at every input, clocks included.
    nets = {}
    for driver, load, values in wires:
        driver_instance, driver_pin = split_pin(driver)
        load_instance, load_pin = split_pin(load)
        if driver_instance is None or load_instance is None:
            counts["ports"] += 1
        elif driver_instance not in instances or load_instance not in instances:
            counts["missing"] += 1
        else:
            nets.setdefault((driver_instance, driver_pin), []).append((load_instance, load_pin, values))

    kept = []
    for driver, loads in nets.items():
        if macro_wires and driver in paths_to and instances[driver[0]].startswith("RM_IHPSG13"):
            access = edge_values([path[2] for path in paths_to[driver]], pick)
            for load_instance, load_pin, values in loads:
                kept.append(driver + (load_instance, load_pin,
                                      [None if value is None or wire is None else value + wire
                                       for value, wire in zip(access, values)]))
                counts["macro"] += 1
            continue
        if driver not in paths_to:
            if instances[driver[0]].startswith("sg13g2_tie"):
                counts["constant"] += len(loads)
            else:
                kept.extend(driver + load for load in loads)
                counts["whole"] += len(loads)
            continue
        nearest = edge_values([values for _, _, values in loads], "min")
        for path in paths_to[driver]:
            path[2] = [None if value is None or wire is None else value + wire
                       for value, wire in zip(path[2], nearest + [None] * len(path[2]))]
        for load_instance, load_pin, values in loads:
            rest = [None if value is None or wire is None else value - wire
                    for value, wire in zip(values, nearest)]
            if max((value for value in rest if value is not None), default=0.0) >= WIRE_LIMIT_PS:
                kept.append(driver + (load_instance, load_pin, rest))
                counts["kept"] += 1
            else:
                counts["folded"] += 1

    # Icarus takes no bit of a bus in IOPATH. Without --macro-wires (the
    # scan checks) a macro's read data gets one path for the whole bus,
    # the latest bit's delay (the earliest at the fast corner), for
    # which Icarus warns that it uses one delay for all bits. With it
    # (the chip testbench) each wire from a macro's read data carries
    # its own bit's clock-to-output delay instead, and the macro keeps
    # no path of the SDF, only its model's own 1 ps.
    for cell in cell_of.values():
        merged = {}
        macro = cell["type"].startswith("RM_IHPSG13")
        if not (macro_wires and macro):
            for source_pin, pin, values in cell["paths"]:
                bus = None if macro_wires else re.match(r"^([A-Za-z_][A-Za-z0-9_]*)\[[0-9]+\]$", pin)
                merged.setdefault((source_pin, bus.group(1) if bus else pin), []).append(values)
            counts["buses"] += sum(1 for groups in merged.values() if len(groups) > 1)
        cell["merged"] = {key: edge_values(groups, pick) for key, groups in merged.items()}

    def text_of(values):
        return " ".join("()" if value is None else f"({value:.1f})" for value in values)

    def name_of(instance):
        return renamed.get(instance, instance)

    lines = ["(DELAYFILE", ' (SDFVERSION "3.0")', f" (DESIGN {design})", " (DIVIDER .)",
             " (TIMESCALE 1ps)",
             " (CELL", f"  (CELLTYPE {design})", "  (INSTANCE)", "  (DELAY", "   (ABSOLUTE"]
    for driver_instance, driver_pin, load_instance, load_pin, values in kept:
        lines.append(f"    (INTERCONNECT {name_of(driver_instance)}.{driver_pin} "
                     f"{name_of(load_instance)}.{load_pin} {text_of(values)})")
    lines += ["   )", "  )", " )"]
    for instance, cell in cell_of.items():
        if not cell["merged"]:
            continue
        lines += [" (CELL", f'  (CELLTYPE "{cell["type"]}")', f"  (INSTANCE {name_of(instance)})",
                  "  (DELAY", "   (ABSOLUTE"]
        for (source_pin, pin), values in cell["merged"].items():
            lines.append(f"    (IOPATH {source_pin} {pin} {text_of(values)})")
        lines += ["   )", "  )", " )"]
    lines.append(")")
    with open(target, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    print(f"scan prepare: {target}: {pick} delays of {len(cell_of)} cells, "
          f"{counts['folded']} wires folded into their drivers, {counts['kept']} kept "
          f"(at least {WIRE_LIMIT_PS:.0f} ps beyond the nearest load), {counts['whole']} kept whole, "
          f"{counts['buses']} bus paths, {counts['macro']} macro read wires; left out {counts['conditions']} conditional paths, "
          f"{counts['ports']} port wires, {counts['constant']} tie-cell wires and "
          f"{counts['missing']} wires to cells not in the netlist")


# ------------------------------------------------------------------
#  Main
# ------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains")
parser.add_argument("--macro-wires", action="store_true",
                    help="a macro's read delay on each wire from its read data, not on a bus path")
parser.add_argument("--out", required=True)
parser.add_argument("--sdf", nargs=3, action="append", default=[],
                    metavar=("SOURCE", "TARGET", "PICK"))
arguments = parser.parse_args()

renamed, instances = rewrite_netlist(arguments.netlist, f"{arguments.out}/netlist.v")

# The chip testbench on the same netlist needs no chain tables
if arguments.chains:
    chains = read_chains(arguments.chains, instances)
    longest = write_tables(chains, renamed, f"{arguments.out}/chains.txt",
                           f"{arguments.out}/scan_probes.svh")
    print(f"scan prepare: {len(renamed)} instances renamed, {sum(c['length'] for c in chains)} flops "
          f"in {len(chains)} chains, longest {longest}")
else:
    print(f"scan prepare: {len(renamed)} instances renamed")

for source, target, pick in arguments.sdf:
    if pick not in ("min", "max"):
        fail(f"delay pick {pick} is neither min nor max")
    rewrite_sdf(source, target, pick, renamed, instances, arguments.macro_wires)
