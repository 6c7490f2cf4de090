#!/usr/bin/env python3
# ------------------------------------------------------------------
#  spares.py    spare clusters, ties, clock, reach and scan
# ------------------------------------------------------------------

# Usage: openroad -python -no_splash -exit checks/spares.py DATABASE SCAN_CHAINS
#            [--used MAP --start DATABASE]

import argparse
import collections
import csv
import os
import re
import sys

import numpy
import odb

BIN_UM = 40.0
REACH_UM = 150.0
TIE_FANOUT = 8
SHOWN = 10

MIX = {
    "dff":   ("sg13g2_sdfrbp_1", 2),
    "nand":  ("sg13g2_nand2_1", 2),
    "nor":   ("sg13g2_nor2_1", 2),
    "inv":   ("sg13g2_inv_1", 2),
    "aoi":   ("sg13g2_a21oi_1", 1),
    "oai":   ("sg13g2_o21ai_1", 1),
    "ao":    ("sg13g2_a21o_1", 1),
    "mux":   ("sg13g2_mux2_1", 1),
    "xor":   ("sg13g2_xor2_1", 1),
    "buf":   ("sg13g2_buf_4", 1),
    "diode": ("sg13g2_antennanp", 2),
}
TIES = {
    "tielo": ("sg13g2_tielo", "L_LO", "low"),
    "tiehi": ("sg13g2_tiehi", "L_HI", "high"),
}
HIGH_PINS = {"RESET_B"}
HIGH_KINDS = {"diode"}
CLOCK_PIN = "CLK"
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
TREE_BUFFER = re.compile(r"^sg13g2_buf_\d+$")
LOGIC_TYPES = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW"}
FILL_PREFIXES = ("sg13g2_fill", "sg13g2_decap")
NAME = re.compile(r"^spare_(\d+)_(\d+)_([a-z]+)(\d+)$")
HEADER = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\d+)$")
LOCKUP_PREFIX = "scan_lockup_"
MAP_FIELDS = ["instance", "cell", "signal", "connections"]

ITEMS = ["clusters", "mix", "placement", "ties", "outputs", "supplies", "dont_touch", "clock",
         "reach", "scan"]
problems = {item: [] for item in ITEMS}
checked = set()


def finish():
    failed = [item for item in ITEMS if problems[item] or item not in checked]
    print()
    for item in ITEMS:
        if problems[item]:
            print(f"FAIL {item:<11} {len(problems[item])} problems")
        elif item in checked:
            print(f"ok   {item:<11} 0 problems")
        else:
            print(f"--   {item:<11} not run")
    for item in failed:
        for message in problems[item][:SHOWN]:
            print(f"FAIL {item}: {message}")
        if len(problems[item]) > SHOWN:
            print(f"FAIL {item}: {len(problems[item]) - SHOWN} more")
    print(f"SPARE CHECK {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


def stop(item, message):
    problems[item].append(message)
    finish()


def microns(value):
    return value / units


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units


def input_pins(inst):
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getIoType() == "INPUT" and mterm.getSigType() not in ("POWER", "GROUND"):
            yield iterm


def drivers(net):
    return [iterm for iterm in net.getITerms() if iterm.getMTerm().getIoType() == "OUTPUT"]


def level_of(kind, pin):
    return "high" if pin in HIGH_PINS or kind in HIGH_KINDS else "low"


def connections(inst):
    """Net of each signal pin, without the database's escapes; open is empty."""
    nets = {}
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        nets[iterm.getMTerm().getName()] = net.getName().replace("\\", "") if net is not None else ""
    return nets


def read_database(item, path):
    # read_db aborts the whole process on a damaged file, so a child reads
    # it first and the result is judged here.
    child = os.fork()
    if child == 0:
        os.close(1)
        os.close(2)
        probe = odb.dbDatabase.create()
        odb.read_db(probe, path)
        chip = probe.getChip()
        os._exit(0 if chip is not None and chip.getBlock() is not None else 3)
    _, status = os.waitpid(child, 0)
    if status != 0:
        code = os.waitstatus_to_exitcode(status)
        reason = f"aborted by signal {-code}" if code < 0 else f"exit status {code}"
        stop(item, f"{path} not readable (read_db {reason})")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database


class Parser(argparse.ArgumentParser):
    def error(self, message):
        stop("clusters", f"{message}; usage: spares.py DATABASE SCAN_CHAINS [--used MAP --start DATABASE]")


# ------------------------------------------------------------------
#  Inputs
# ------------------------------------------------------------------

parser = Parser(add_help=False)
parser.add_argument("database")
parser.add_argument("chains")
parser.add_argument("--used")
parser.add_argument("--start")
options = parser.parse_args()
if (options.used is None) != (options.start is None):
    parser.error("--used and --start go together")
database_path, chains_path = options.database, options.chains
for path in (database_path, chains_path):
    if not os.path.isfile(path):
        stop("clusters" if path == database_path else "scan", f"no file {path}")

# The used spares of a metal-only change are checked against the map and
# against the database that the change started from
if options.used:
    ITEMS.append("used")
    problems["used"] = []
    for path in (options.used, options.start):
        if not os.path.isfile(path):
            stop("used", f"no file {path}")

db = read_database("clusters", database_path)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
print(f"database {database_path}, design {block.getName()}")
print(f"scan chains {chains_path}")
if options.used:
    start_db = read_database("used", options.start)
    start_block = start_db.getChip().getBlock()
    print(f"used spares {options.used}, start {options.start}")

# ------------------------------------------------------------------
#  Spare cells by cluster
# ------------------------------------------------------------------

clusters = collections.defaultdict(list)
spare_names = set()
for inst in block.getInsts():
    name = inst.getName()
    if not name.startswith("spare_"):
        continue
    spare_names.add(name)
    match = NAME.match(name)
    if not match or (match.group(3) not in MIX and match.group(3) not in TIES):
        problems["mix"].append(f"{name} does not follow spare_<column>_<row>_<kind><n>")
        continue
    column, row, kind, number = match.groups()
    clusters[(int(column), int(row))].append((kind, int(number), inst))
if not spare_names:
    stop("clusters", f"no spare_* cell in {database_path}")

# Tie cells per cluster, by the rule of the spare script
pins_per_level = collections.Counter()
for kind, (cell, count) in MIX.items():
    master = db.findMaster(cell)
    if master is None:
        stop("mix", f"no master {cell} in the libraries")
    for mterm in master.getMTerms():
        if mterm.getIoType() != "INPUT" or mterm.getSigType() in ("POWER", "GROUND"):
            continue
        if mterm.getName() == CLOCK_PIN:
            continue
        pins_per_level[level_of(kind, mterm.getName())] += count
expected = {kind: count for kind, (cell, count) in MIX.items()}
expected["tielo"] = -(-pins_per_level["low"] // TIE_FANOUT)
expected["tiehi"] = -(-pins_per_level["high"] // TIE_FANOUT)
cells = {kind: cell for kind, (cell, count) in MIX.items()}
cells.update({kind: tie[0] for kind, tie in TIES.items()})

# ------------------------------------------------------------------
#  Clusters, centres and area
# ------------------------------------------------------------------

standard_area = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isCore() and not master.getName().startswith(FILL_PREFIXES):
        standard_area += master.getWidth() * master.getHeight()

print()
print("Clusters")
print(f"{'cluster':<14} {'x_um':>9} {'y_um':>9} {'cells':>6} {'area_um2':>9}")
spare_area = 0
spare_count = 0
for key in sorted(clusters, key=lambda corner: (corner[1], corner[0])):
    members = clusters[key]
    boxes = [inst.getBBox() for _, _, inst in members]
    x = microns(min(box.xMin() for box in boxes) + max(box.xMax() for box in boxes)) / 2
    y = microns(min(box.yMin() for box in boxes) + max(box.yMax() for box in boxes)) / 2
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for _, _, inst in members)
    spare_area += area
    spare_count += len(members)
    prefix = f"spare_{key[0]}_{key[1]}"
    print(f"{prefix:<14} {x:9.2f} {y:9.2f} {len(members):6d} {area / units / units:9.1f}")
    if (round(x / BIN_UM), round(y / BIN_UM)) != key:
        problems["clusters"].append(f"{prefix} has its centre at ({x:.2f}, {y:.2f}) um, "
                                    f"nearest the bin corner ({round(x / BIN_UM)}, {round(y / BIN_UM)})")

print()
print("Totals")
print(f"clusters             {len(clusters)}")
print(f"spare cells          {spare_count} ({len(spare_names)} named spare_*)")
print(f"spare area           {spare_area / units / units:.1f} um2")
print(f"standard-cell area   {standard_area / units / units:.1f} um2 without fill and decap")
print(f"spare share          {100.0 * spare_area / standard_area:.2f} %")
checked.add("clusters")

# ------------------------------------------------------------------
#  Used spares against the map and the start
# ------------------------------------------------------------------

used = {}
if options.used:
    with open(options.used, newline="") as map_file:
        lines = map_file.read().splitlines()
    rows = list(csv.reader(lines))
    if not rows or rows[0] != MAP_FIELDS:
        stop("used", f"{options.used} has no header line {','.join(MAP_FIELDS)}")
    for number, fields in enumerate(rows[1:], 2):
        where = f"{options.used}, line {number}"
        if len(fields) != len(MAP_FIELDS):
            problems["used"].append(f"{where} not parsed")
            continue
        name, cell, signal, text = (field.strip() for field in fields)
        pins = [token.split("=", 1) for token in text.split()]
        if not signal or not pins or any(len(pin) != 2 or not pin[0] for pin in pins) or \
                len({pin for pin, net in pins}) != len(pins):
            problems["used"].append(f"{where} not parsed")
            continue
        inst = block.findInst(name)
        if name not in spare_names or inst is None:
            problems["used"].append(f"{where}: {name} is not a spare cell of the database")
            continue
        if name in used:
            problems["used"].append(f"{where}: {name} is listed again")
            continue
        used[name] = signal
        if cell != inst.getMaster().getName():
            problems["used"].append(f"{name} is {inst.getMaster().getName()}, the map gives {cell}")

        # A pin that the map leaves out, or gives no net, must be open
        expected_nets = dict(pins)
        nets = connections(inst)
        for pin in sorted(set(nets) | set(expected_nets)):
            if pin not in nets:
                problems["used"].append(f"{name} has no pin {pin}, which the map lists")
            elif nets[pin] != expected_nets.get(pin, ""):
                problems["used"].append(f"{name}/{pin} is on {nets[pin] or 'no net'}, "
                                        f"the map gives {expected_nets.get(pin) or 'no net'}")

    # Every spare keeps its place, and one that is not in the map keeps
    # the connections that it had at the start
    start_spares = {inst.getName(): inst for inst in start_block.getInsts() if inst.getName().startswith("spare_")}
    for name in sorted(set(start_spares) - spare_names):
        problems["used"].append(f"{name} of the start is not in the database")
    changed = 0
    for name in sorted(spare_names):
        inst = block.findInst(name)
        before = start_spares.get(name)
        if before is None:
            problems["used"].append(f"{name} is not a spare of the start")
            continue
        place = (inst.getMaster().getName(), *inst.getLocation(), inst.getOrient())
        place_before = (before.getMaster().getName(), *before.getLocation(), before.getOrient())
        if place != place_before:
            problems["used"].append(f"{name} is {' '.join(map(str, place))}, at the start "
                                    f"{' '.join(map(str, place_before))}")
        nets, nets_before = connections(inst), connections(before)
        if nets != nets_before:
            changed += 1
            if name not in used:
                pins = [f"{pin} on {nets.get(pin) or 'no net'} (start {nets_before.get(pin) or 'no net'})"
                        for pin in sorted(set(nets) | set(nets_before)) if nets.get(pin) != nets_before.get(pin)]
                problems["used"].append(f"{name} is not in the map, and its connections differ from the start: "
                                        f"{', '.join(pins)}")

    print()
    print(f"Used spares ({len(used)} in the map, {changed} connected otherwise than at the start)")
    for name, signal in sorted(used.items()):
        print(f"{name:<24} {block.findInst(name).getMaster().getName():<18} {signal}")
    checked.add("used")

# ------------------------------------------------------------------
#  Mix, placement, supplies and dont_touch
# ------------------------------------------------------------------

for key, members in clusters.items():
    prefix = f"spare_{key[0]}_{key[1]}"
    numbers = collections.defaultdict(list)
    for kind, number, inst in members:
        numbers[kind].append(number)
        name = inst.getName()
        master = inst.getMaster().getName()
        if master != cells[kind]:
            problems["mix"].append(f"{name} is {master}, not {cells[kind]}")

        status = inst.getPlacementStatus()
        if status not in ("FIRM", "LOCKED"):
            problems["placement"].append(f"{name} is {status}")

        for pin, sig_type in SUPPLY_PINS.items():
            iterm = inst.findITerm(pin)
            if iterm is None:
                problems["supplies"].append(f"{name} has no {pin} pin")
            elif iterm.getNet() is None:
                problems["supplies"].append(f"{name}/{pin} is not connected")
            elif iterm.getNet().getSigType() != sig_type:
                problems["supplies"].append(f"{name}/{pin} is on {iterm.getNet().getName()}, "
                                            f"a {iterm.getNet().getSigType()} net")

        if kind == "dff" and inst.isDoNotTouch():
            problems["dont_touch"].append(f"{name} is dont_touch, which stops the tree builder")
        elif kind != "dff" and not inst.isDoNotTouch():
            problems["dont_touch"].append(f"{name} is not dont_touch")

    for kind, count in expected.items():
        if sorted(numbers.get(kind, [])) != list(range(count)):
            found = " ".join(f"{kind}{n}" for n in sorted(numbers.get(kind, []))) or "none"
            problems["mix"].append(f"{prefix} holds {found}, not {count} {kind}")
checked.update(("mix", "placement", "supplies", "dont_touch"))

# ------------------------------------------------------------------
#  Ties and open outputs
# ------------------------------------------------------------------

spare_inputs = set()
tie_loads = {}
for key, members in clusters.items():
    for kind, number, inst in members:
        name = inst.getName()
        if kind in TIES:
            tie_loads[name] = []
            continue
        if name in used:
            continue

        for iterm in input_pins(inst):
            pin = iterm.getMTerm().getName()
            if kind == "dff" and pin == CLOCK_PIN:
                continue
            spare_inputs.add((name, pin))
            level = level_of(kind, pin)
            net = iterm.getNet()
            if net is None:
                problems["ties"].append(f"{name}/{pin} is open, not tied {level}")
                continue
            sources = drivers(net)
            if len(sources) != 1 or net.getBTerms():
                problems["ties"].append(f"{name}/{pin} is on {net.getName()} with {len(sources)} drivers "
                                        f"and {len(net.getBTerms())} ports")
                continue
            tie = sources[0].getInst()
            match = NAME.match(tie.getName())
            tie_kind = match.group(3) if match else None
            if tie_kind not in TIES or TIES[tie_kind][2] != level:
                problems["ties"].append(f"{name}/{pin} is driven by {tie.getName()} "
                                        f"({tie.getMaster().getName()}), not a spare tie {level}")
            elif (int(match.group(1)), int(match.group(2))) != key:
                problems["ties"].append(f"{name}/{pin} is tied by {tie.getName()} of another cluster")

        for iterm in inst.getITerms():
            if iterm.getMTerm().getIoType() != "OUTPUT" or iterm.getNet() is None:
                continue
            net = iterm.getNet()
            others = [other for other in net.getITerms() if other.getInst().getName() != name]
            if others or net.getBTerms():
                problems["outputs"].append(f"{name}/{iterm.getMTerm().getName()} drives {net.getName()} "
                                           f"({len(others)} pins, {len(net.getBTerms())} ports)")

for key, members in clusters.items():
    for kind, number, inst in members:
        if kind not in TIES:
            continue
        name = inst.getName()
        output = inst.findITerm(TIES[kind][1])
        net = output.getNet() if output is not None else None
        if net is None or name in used:
            continue
        loads = [iterm for iterm in net.getITerms() if iterm.getInst().getName() != name]
        if len(loads) + len(net.getBTerms()) > TIE_FANOUT:
            problems["ties"].append(f"{name} drives {len(loads)} pins and {len(net.getBTerms())} ports, "
                                    f"over {TIE_FANOUT}")
        strangers = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in loads
                     if (iterm.getInst().getName(), iterm.getMTerm().getName()) not in spare_inputs
                     and iterm.getInst().getName() not in used]
        if strangers:
            problems["ties"].append(f"{name} also drives {' '.join(strangers[:3])}")
        tie_loads[name] = loads
checked.update(("ties", "outputs"))
largest_tie = max((len(loads) for loads in tie_loads.values()), default=0)
print()
print(f"ties: {len(spare_inputs)} spare inputs on {len(tie_loads)} tie cells, "
      f"at most {largest_tie} loads a tie")

# ------------------------------------------------------------------
#  Clock of the spare flip-flops
# ------------------------------------------------------------------

clock_port = block.findBTerm("core_clk")
root = None
if clock_port is not None and clock_port.getNet() is not None:
    for iterm in clock_port.getNet().getITerms():
        pad_pin = iterm.getInst().findITerm("p2c")
        if pad_pin is not None and pad_pin.getNet() is not None:
            root = pad_pin.getNet()
if root is None:
    stop("clock", "core_clk's pad and its core-side net not found")

flop_count = 0
driver_kinds = collections.Counter()
depths = []
clock_nets = set()
for key, members in clusters.items():
    for kind, number, inst in members:
        if kind != "dff":
            continue
        flop_count += 1
        name = inst.getName()
        iterm = inst.findITerm(CLOCK_PIN)
        net = iterm.getNet() if iterm is not None else None
        if net is None:
            problems["clock"].append(f"{name}/{CLOCK_PIN} is not connected")
            continue
        if net.getName() == root.getName():
            driver_kinds["pad " + root.getName()] += 1
            problems["clock"].append(f"{name}/{CLOCK_PIN} is on the pad net {root.getName()}, "
                                     f"not on a tree buffer")
            continue
        clock_nets.add(net.getName())
        if net.getSigType() != "CLOCK":
            problems["clock"].append(f"{name}/{CLOCK_PIN} is on {net.getName()}, a {net.getSigType()} net")

        # Back through the tree buffers to the pad
        depth = 0
        trace = net
        first = None
        while trace.getName() != root.getName():
            sources = drivers(trace)
            if len(sources) != 1:
                problems["clock"].append(f"{name}: {trace.getName()} has {len(sources)} drivers")
                break
            cell = sources[0].getInst()
            master = cell.getMaster().getName()
            if first is None:
                first = master
            if not TREE_BUFFER.match(master):
                problems["clock"].append(f"{name}: {trace.getName()} is driven by {cell.getName()} ({master}), "
                                         f"not a buffer of core_clk's tree")
                break
            inputs = list(input_pins(cell))
            if len(inputs) != 1 or inputs[0].getNet() is None or depth > 100:
                problems["clock"].append(f"{name}: trace ends at {cell.getName()}")
                break
            trace = inputs[0].getNet()
            depth += 1
        else:
            depths.append(depth)
        driver_kinds[first or "none"] += 1

print()
print(f"clock: {flop_count} spare flip-flops, {len(clock_nets)} tree nets of core_clk "
      f"(root {root.getName()})")
for master, count in sorted(driver_kinds.items()):
    print(f"clock: {count:4d} driven by {master}")
if depths:
    print(f"clock: {min(depths)} to {max(depths)} buffers from the pad")
checked.add("clock")

# ------------------------------------------------------------------
#  Reach from every logic cell
# ------------------------------------------------------------------

logic_names = []
logic_points = []
unplaced = []
for inst in block.getInsts():
    master = inst.getMaster()
    if inst.getName() in spare_names or master.getType() not in LOGIC_TYPES:
        continue
    if master.getName().startswith(FILL_PREFIXES):
        continue
    if not inst.isPlaced():
        unplaced.append(inst.getName())
        continue
    logic_names.append(inst.getName())
    logic_points.append(centre(inst))
if unplaced:
    problems["reach"].append(f"{len(unplaced)} logic cells are not placed, the first {unplaced[0]}")
if not logic_names:
    stop("reach", "no placed logic standard cell in the database")
logic = numpy.array(logic_points)


def nearest_spare(groups, kind):
    """Each logic cell's distance to the nearest spare of a kind or cluster."""
    if kind == "cluster":
        outlines = []
        for members in groups:
            boxes = [inst.getBBox() for _, _, inst in members]
            outlines.append((min(box.xMin() for box in boxes) / units, min(box.yMin() for box in boxes) / units,
                             max(box.xMax() for box in boxes) / units, max(box.yMax() for box in boxes) / units))
        targets = numpy.array(outlines)
    else:
        targets = numpy.array([centre(inst) for members in groups for other, _, inst in members if other == kind])
    if len(targets) == 0:
        return 0, None
    nearest = numpy.empty(len(logic))
    for start in range(0, len(logic), 2048):
        chunk = logic[start:start + 2048]
        if kind == "cluster":
            x, y = chunk[:, 0:1], chunk[:, 1:2]
            distance = (numpy.maximum(0.0, numpy.maximum(targets[None, :, 0] - x, x - targets[None, :, 2])) +
                        numpy.maximum(0.0, numpy.maximum(targets[None, :, 1] - y, y - targets[None, :, 3])))
        else:
            distance = (numpy.abs(chunk[:, 0:1] - targets[None, :, 0]) +
                        numpy.abs(chunk[:, 1:2] - targets[None, :, 1]))
        nearest[start:start + 2048] = distance.min(axis=1)
    return len(targets), nearest


# A kind is measured to the nearest spare's centre, a cluster to its
# outline, which its cells fill
print()
print(f"Reach from {len(logic_names)} logic cells (Manhattan, from the cell's centre to a spare's centre, "
      f"or to a cluster's outline)")
print(f"{'kind':<8} {'spares':>6} {'largest_um':>11}  cell")
reach_all = {}
for kind in list(MIX) + list(TIES) + ["cluster"]:
    count, nearest = nearest_spare(clusters.values(), kind)
    if count == 0:
        problems["reach"].append(f"no spare {kind}")
        continue
    worst = int(nearest.argmax())
    reach_all[kind] = (count, nearest[worst])
    print(f"{kind:<8} {count:6d} {nearest[worst]:11.1f}  {logic_names[worst]}")
    if kind == "cluster" and nearest[worst] > REACH_UM:
        beyond = int((nearest > REACH_UM).sum())
        problems["reach"].append(f"{beyond} logic cells lie beyond {REACH_UM:.0f} um of every spare, "
                                 f"the farthest {logic_names[worst]} at {nearest[worst]:.1f} um")
checked.add("reach")

# The unused spares' reach is reported, not bounded, since every use
# takes a spare from its neighbourhood
if options.used:
    remaining = [[member for member in members if member[2].getName() not in used] for members in clusters.values()]
    remaining = [members for members in remaining if members]
    print()
    print(f"Reach of the {sum(len(members) for members in remaining)} unused spares beside that of all "
          f"{spare_count} (release 2.0.1's)")
    print(f"{'kind':<8} {'all':>6} {'largest_um':>11} {'unused':>7} {'largest_um':>11}  cell")
    for kind, (count, largest) in reach_all.items():
        unused_count, nearest = nearest_spare(remaining, kind)
        if unused_count == 0:
            print(f"{kind:<8} {count:6d} {largest:11.1f} {0:7d} {'none':>11}")
            continue
        worst = int(nearest.argmax())
        print(f"{kind:<8} {count:6d} {largest:11.1f} {unused_count:7d} {nearest[worst]:11.1f}  {logic_names[worst]}")

# ------------------------------------------------------------------
#  Scan chains
# ------------------------------------------------------------------

chains = []
with open(chains_path) as chain_file:
    for number, line in enumerate(chain_file.read().splitlines(), 1):
        if line.startswith("#"):
            continue
        header = HEADER.match(line.strip())
        if header:
            chains.append((int(header.group(1)), int(header.group(4)), []))
        elif chains and re.fullmatch(r"\S+", line.strip()):
            chains[-1][2].append(line.strip())
        else:
            problems["scan"].append(f"line {number} not parsed: {line!r}")
if not chains:
    problems["scan"].append(f"no chain in {chains_path}")

# The chain list writes names without the escapes that the database keeps
known = {name.replace("\\", "") for name in (inst.getName() for inst in block.getInsts())}
spare_plain = {name.replace("\\", "") for name in spare_names}
members = 0
print()
print(f"{'chain':<6} {'flops':>6} {'listed':>7} {'lockups':>8} {'spares':>7}")
for index, count, names in chains:
    flops = [name for name in names if not name.startswith(LOCKUP_PREFIX)]
    spares = [name for name in names if name in spare_plain or name.startswith("spare_")]
    members += len(names)
    print(f"{index:<6} {count:6d} {len(flops):7d} {len(names) - len(flops):8d} {len(spares):7d}")
    if count != len(flops):
        problems["scan"].append(f"chain {index} counts {count} flops and lists {len(flops)}")
    for name in spares:
        if name not in used:
            problems["scan"].append(f"spare {name} is in chain {index}")
    missing = [name for name in names if name not in known]
    if missing:
        problems["scan"].append(f"chain {index} names {len(missing)} cells not in the database, "
                                f"the first {missing[0]}")
print(f"scan: {len(chains)} chains, {members} cells listed")
checked.add("scan")

finish()
