# ------------------------------------------------------------------
#  stall_eco.py    coder stall event from release 2.0.1's spares
# ------------------------------------------------------------------
#
# Run by openroad -python on release 2.0.1's final database. The change
# is written below as gates of the spare kinds; each gate takes the
# nearest unused spare of its kind whose pins no held wire covers, and
# each existing net that gains a pin must keep Liberty's fanout limit
# and its capacitance and slew limits at the slow corner. Only spare
# pins and the pins that a new net takes over are reconnected: no cell
# is added, removed, moved or resized.

import csv
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import held_wires  # noqa: E402
from def_wiring import net_wiring, path_items  # noqa: E402

tech = Tech()
design = Design(tech)
design.evalTclString(f"foreach lib {{{os.environ['SLOW_LIBS']}}} {{ read_liberty $lib }}")
design.readDb(os.environ["ECO_START"])
block = design.getBlock()
db_tech = tech.getDB().getTech()
UM = block.getDbUnitsPerMicron()


def fail(message):
    sys.exit(f"stall_eco: {message}")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]") if "\\" not in name else name


def plain(name):
    return name.replace("\\", "")


def net(name):
    found = block.findNet(escaped(name))
    if found is None:
        fail(f"net {name} not found")
    return found


def inst(name):
    found = block.findInst(escaped(name))
    if found is None:
        fail(f"instance {name} not found")
    return found


def centre(item):
    box = item.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def pin_point(iterm):
    box = iterm.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def sinks(of_net):
    return [iterm for iterm in of_net.getITerms() if iterm.isInputSignal()]


def driver(of_net):
    drivers = [iterm for iterm in of_net.getITerms() if iterm.isOutputSignal()]
    return drivers[0] if len(drivers) == 1 else None


def gate_output(master_prefix, inputs):
    """The output net of the one gate of a kind whose inputs are exactly
    the given nets."""
    wanted = {net(name).getName() for name in inputs}
    found = []
    for iterm in sinks(net(inputs[0])):
        cell = iterm.getInst()
        if not cell.getMaster().getName().startswith(master_prefix):
            continue
        nets = {pin.getNet().getName() for pin in cell.getITerms() if pin.isInputSignal() and pin.getNet()}
        if nets == wanted:
            found.append(cell)
    if len(found) != 1:
        fail(f"{len(found)} {master_prefix} gates on {' '.join(inputs)}, one expected")
    outputs = [pin for pin in found[0].getITerms() if pin.isOutputSignal()]
    return outputs[0].getNet().getName()


# ------------------------------------------------------------------
#  Existing signals
# ------------------------------------------------------------------

regs = "u_core.u_regs."
write_address = [f"{regs}write_address[{bit}]" for bit in range(7)]
read_address = [f"{regs}read_address[{bit}]" for bit in range(7)]
write_data0 = f"{regs}write_data[0]"

signals = {
    "write_now": f"{regs}write_now",
    "write_data0": write_data0,
    "write_data0_n": gate_output("sg13g2_inv", [write_data0]),
    "write_upper_zero": gate_output("sg13g2_nor3", write_address[4:7]),
    "write_address0_n": gate_output("sg13g2_inv", [write_address[0]]),
    "read_upper_zero": gate_output("sg13g2_nor3", read_address[4:7]),
    "read_address1_n": gate_output("sg13g2_inv", [read_address[1]]),
    "read_value0": inst(f"{regs}spi_rd_data[0]_reg").findITerm("D").getNet().getName(),
    "irq_next": inst(f"{regs}irq_reg").findITerm("D").getNet().getName(),
    "bypass_reset": "u_core.path_rst_n",
}
for bit in range(4):
    signals[f"write_address{bit}"] = write_address[bit]
    signals[f"read_address{bit}"] = read_address[bit]
for lane in (0, 1):
    signals[f"lane{lane}_dec_valid"] = f"u_core.u_lane{lane}.dec_valid"
    signals[f"lane{lane}_coding"] = f"u_core.u_lane{lane}.u_coder.mode[1]"
    signals[f"lane{lane}_room"] = f"u_core.u_lane{lane}.u_coder.byte_room"
for key, name in signals.items():
    net(name)
    print(f"stall_eco: {key:18s} {name}")

# The one-hot mode code of the coder: mode[1] is MODE_CODE, the term that
# gates dec_ready with the byte FIFO's room
for lane in (0, 1):
    gate_output("sg13g2_nand2", [signals[f"lane{lane}_coding"], signals[f"lane{lane}_room"]])

# ------------------------------------------------------------------
#  The change, gate by gate
# ------------------------------------------------------------------

# Kind, role, RTL signal, and pins: an existing signal by key (=key), a
# new net by name. The flip-flops' reset, scan and clock pins are set
# further down.
STALL = f"{regs}stall_coder"
ENABLE = f"{regs}stall_enable"
GATES = []
for lane in (0, 1):
    GATES += [
        ("nand", f"lane{lane}_code", f"u_lane{lane} coder_stall (coding and a decision waiting, inverted)",
         {"A": f"=lane{lane}_dec_valid", "B": f"=lane{lane}_coding", "Y": f"eco21_lane{lane}_code_n"}),
        ("nor", f"lane{lane}_stall", f"u_lane{lane} coder_stall",
         {"A": f"eco21_lane{lane}_code_n", "B": f"=lane{lane}_room", "Y": f"eco21_lane{lane}_stall_local"}),
        ("buf", f"lane{lane}_drive", f"u_lane{lane} coder_stall to the register file",
         {"A": f"eco21_lane{lane}_stall_local", "X": f"eco21_lane{lane}_stall"}),
    ]
GATES += [
    ("dff", "stall_flop", "u_regs stall_coder (STALL[0], CODER_STALL)",
     {"D": "eco21_stall_next", "Q": STALL}),
    ("dff", "enable_flop", "u_regs stall_enable (STALL_EN[0])",
     {"D": "eco21_stall_enable_next", "Q": ENABLE}),
    ("nand", "write_upper", "u_regs write decode, write_now and address[6:4] zero (inverted)",
     {"A": "=write_now", "B": "=write_upper_zero", "Y": "eco21_write_upper_n"}),
    ("nand", "write_middle", "u_regs write decode, address[3:2] ones (inverted)",
     {"A": "=write_address3", "B": "=write_address2", "Y": "eco21_write_middle_n"}),
    ("nor", "write_group", "u_regs write decode of 0x0C and 0x0D",
     {"A": "eco21_write_upper_n", "B": "eco21_write_middle_n", "Y": "eco21_write_group"}),
    ("nor", "write_low_stall", "u_regs write decode, address[1:0] of 0x0C",
     {"A": "=write_address1", "B": "=write_address0", "Y": "eco21_write_low_stall"}),
    ("nand", "write_stall", "u_regs write_stall (inverted)",
     {"A": "eco21_write_group", "B": "eco21_write_low_stall", "Y": "eco21_write_stall_n"}),
    ("nor", "write_low_enable", "u_regs write decode, address[1:0] of 0x0D",
     {"A": "=write_address1", "B": "=write_address0_n", "Y": "eco21_write_low_enable"}),
    ("nand", "write_enable", "u_regs write_stall_enable (inverted)",
     {"A": "eco21_write_group", "B": "eco21_write_low_enable", "Y": "eco21_write_stall_enable_n"}),
    ("oai", "stall_kept", "u_regs stall_coder kept unless cleared (inverted)",
     {"A1": "eco21_write_stall_n", "A2": "=write_data0_n", "B1": STALL, "Y": "eco21_stall_kept_n"}),
    ("oai", "stall_set", "u_regs stall set, either lane's coder_stall and stall_enable (inverted)",
     {"A1": "eco21_lane0_stall", "A2": "eco21_lane1_stall", "B1": ENABLE, "Y": "eco21_stall_set_n"}),
    ("nand", "stall_next", "u_regs stall_coder next state",
     {"A": "eco21_stall_kept_n", "B": "eco21_stall_set_n", "Y": "eco21_stall_next"}),
    ("mux", "enable_next", "u_regs stall_enable next state",
     {"A0": "=write_data0", "A1": ENABLE, "S": "eco21_write_stall_enable_n", "X": "eco21_stall_enable_next"}),
    ("nand", "read_middle", "u_regs read decode, address[3:2] ones (inverted)",
     {"A": "=read_address3", "B": "=read_address2", "Y": "eco21_read_middle_n"}),
    ("nand", "read_upper", "u_regs read decode, address[6:4] and [1] zero (inverted)",
     {"A": "=read_upper_zero", "B": "=read_address1_n", "Y": "eco21_read_upper_n"}),
    ("nor", "read_pair", "u_regs read decode of 0x0C and 0x0D",
     {"A": "eco21_read_middle_n", "B": "eco21_read_upper_n", "Y": "eco21_read_pair"}),
    ("mux", "read_bit", "u_regs read_value[0] at 0x0C and 0x0D",
     {"A0": STALL, "A1": ENABLE, "S": "=read_address0", "X": "eco21_read_bit"}),
    ("ao", "read_value", "u_regs read_value[0]",
     {"A1": "eco21_read_pair", "A2": "eco21_read_bit", "B1": "=read_value0", "X": "eco21_read_value"}),
    ("ao", "irq_term", "u_regs irq next state, third term",
     {"A1": STALL, "A2": ENABLE, "B1": "=irq_next", "X": "eco21_irq_next"}),
    ("buf", "bypass_drive", "u_core path_rst_n to its seven loads",
     {"A": "=bypass_reset", "X": "eco21_path_rst_n"}),
]

# Pins that leave their net for a new one: the OR terms in front of the
# changed D pins, and the bypass gate's loads
MOVES = [
    (f"{regs}spi_rd_data[0]_reg", "D", "eco21_read_value"),
    (f"{regs}irq_reg", "D", "eco21_irq_next"),
]
for iterm in sinks(net(signals["bypass_reset"])):
    MOVES.append((iterm.getInst().getName(), iterm.getMTerm().getName(), "eco21_path_rst_n"))
print(f"stall_eco: {len(GATES)} gates, {len(MOVES)} pins moved")

# ------------------------------------------------------------------
#  Spares and held wires
# ------------------------------------------------------------------

spares = {}
for cell in block.getInsts():
    match = re.fullmatch(r"spare_\d+_\d+_([a-z]+)\d+", cell.getName())
    if match:
        spares.setdefault(match.group(1), []).append(cell)
spares = {kind: sorted(cells, key=lambda cell: cell.getName()) for kind, cells in spares.items()}

wiring = net_wiring(open(os.environ["ECO_START_DEF"]).read())
held = held_wires.HeldIndex()
for name, pieces in wiring.items():
    found = block.findNet(name)
    if found is None or found.isSpecial():
        continue
    held.add_shapes((shape for piece in pieces
                     for shape in held_wires.piece_shapes(block, db_tech, piece, path_items)), name)


def spare_blockers(cell, pins):
    """Held nets over the spare's pins that the change connects, its own
    tie nets aside, which are routed again anyway."""
    x, y = cell.getLocation()
    own = {pin.getNet().getName() for pin in cell.getITerms() if pin.getNet() is not None}
    found = set()
    for name, shapes in held_wires.pin_boxes(cell.getMaster(), cell.getOrient(), x, y, names=True):
        if name in pins:
            found |= held.pin_blockers(shapes, skip=own)
    return found


# ------------------------------------------------------------------
#  Choice
# ------------------------------------------------------------------

def resolve(value):
    return signals[value[1:]] if value.startswith("=") else value


old_points = {}


def net_points(name):
    """Pins of an existing net, or of a new net's moved pins."""
    if name not in old_points:
        points = []
        found = block.findNet(escaped(name))
        if found is not None:
            points = [pin_point(iterm) for iterm in found.getITerms()]
        points += [pin_point(inst(cell).findITerm(pin)) for cell, pin, target in MOVES if target == name]
        old_points[name] = points
    return old_points[name]


# A buffer stands beside its source, so that a small gate never drives
# the long wire. The event's flip-flops and their next-state gates belong beside the
# register file, whatever pulls them toward a lane
register_file = centre(inst(f"{regs}event_page_taken_reg"))
NEAR_REGISTERS = {"stall_flop", "enable_flop", "stall_kept", "stall_set", "stall_next", "enable_next"}

chosen = {}
placed = {}
blocked_pins = {}
for pass_index in range(3):
    used = set()
    for kind, role, signal, pins in GATES:
        anchors = []
        for pin, value in pins.items():
            weight = 3 if role.endswith("_drive") and pin == "A" else 1
            name = resolve(value)
            points = net_points(name) + [placed[other[1]] for other in GATES
                                         if other[1] != role and other[1] in placed
                                         and name in {resolve(v) for v in other[3].values()}]
            if points:
                anchors.extend([points] * weight)
        if role in NEAR_REGISTERS:
            anchors.append([register_file])
        best = None
        for cell in spares[kind]:
            if cell.getName() in used:
                continue
            # Both flip-flops from one cluster, so that their reset and
            # scan enable come from one net with room
            if role == "enable_flop" and cell.getName().rsplit("_", 1)[0] != \
                    chosen["stall_flop"].getName().rsplit("_", 1)[0]:
                continue
            x, y = centre(cell)
            distance = sum(min(abs(x - px) + abs(y - py) for px, py in points) for points in anchors)
            blockers = spare_blockers(cell, pins) if best is None or distance < best[0] else None
            if blockers is None:
                continue
            # A clock net is never routed again for a spare
            if any(block.findNet(name).getSigType() == "CLOCK" or name.startswith("clknet") for name in blockers):
                continue
            cost = distance + 200 * UM * len(blockers)
            if best is None or cost < best[0]:
                best = (cost, cell, blockers)
        if best is None:
            fail(f"no spare {kind} left for {role}")
        chosen[role] = best[1]
        blocked_pins[role] = best[2]
        placed[role] = centre(best[1])
        used.add(best[1].getName())

for kind, role, signal, pins in GATES:
    cell = chosen[role]
    x, y = centre(cell)
    print(f"stall_eco: {role:16s} {cell.getName():22s} {cell.getMaster().getName():18s} "
          f"({x / UM:7.1f}, {y / UM:7.1f}) held nets over its pins: {len(blocked_pins[role])}")

# ------------------------------------------------------------------
#  Flip-flop reset, scan enable and chain
# ------------------------------------------------------------------

FANOUT_LIMIT = 8
design.evalTclString(f"read_spef {os.environ['ECO_START_SPEF']}")
design.evalTclString(f"read_sdc {os.environ['ECO_SDC']}")
liberty = open(os.environ["SLOW_LIBS"].split()[0]).read()
default_cap = float(re.search(r"default_max_capacitance\s*:\s*([\d.]+)", liberty).group(1))
default_slew = float(re.search(r"default_max_transition\s*:\s*([\d.]+)", liberty).group(1))
WIRE_FF_PER_UM = 0.2


def load_pf(of_net):
    report = design.evalTclString(
        f"sta::redirect_string_begin; report_net -digits 4 {{{of_net.getName()}}}; sta::redirect_string_end")
    match = re.search(r"Total capacitance: ([\d.]+)(-([\d.]+))?", report)
    if match is None:
        fail(f"no capacitance reported for {of_net.getName()}")
    return float(match.group(3) or match.group(1))



def buffer_tree(start):
    """Every net of the buffer tree that holds a net."""
    root = net(start)
    while True:
        source = driver(root)
        if source is None or not re.match(r"sg13g2_buf_", source.getInst().getMaster().getName()):
            break
        root = source.getInst().findITerm("A").getNet()
    nets, queue = [], [root]
    while queue:
        current = queue.pop()
        nets.append(current)
        for iterm in sinks(current):
            if re.match(r"sg13g2_buf_", iterm.getInst().getMaster().getName()):
                queue.append(iterm.getInst().findITerm("X").getNet())
    return nets


def nearest_with_room(start, points, added):
    best = None
    for candidate in buffer_tree(start):
        if len(sinks(candidate)) + added > FANOUT_LIMIT:
            continue
        pins = [pin_point(iterm) for iterm in sinks(candidate)]
        if not pins:
            continue
        distance = sum(min(abs(x - px) + abs(y - py) for px, py in pins) for x, y in points)
        if load_pf(candidate) + added * 0.003 + distance / UM * WIRE_FF_PER_UM / 1000 > 0.7 * default_cap:
            continue
        if best is None or distance < best[0]:
            best = (distance, candidate)
    if best is None:
        fail(f"no net of {start}'s buffer tree has room for {added} pins")
    return best[1].getName()


page_taken_flop = inst(f"{regs}event_page_taken_reg")
flops = [chosen["stall_flop"], chosen["enable_flop"]]
flop_points = [centre(cell) for cell in flops]
reset_net = nearest_with_room(page_taken_flop.findITerm("RESET_B").getNet().getName(), flop_points, 2)
scan_net = nearest_with_room(page_taken_flop.findITerm("SCE").getNet().getName(), flop_points, 2)
print(f"stall_eco: flip-flop reset from {reset_net}, scan enable from {scan_net}")

chain_lines = open(os.environ["ECO_CHAINS_IN"]).read().splitlines()
header = None
chain_of = {}
for index, line in enumerate(chain_lines):
    if line.startswith("chain "):
        header = index
    elif header is not None and not line.startswith("#"):
        chain_of[index] = header
taken_line = chain_lines.index(page_taken_flop.getName())
chain_header = chain_of[taken_line]
best = None
for index in range(chain_header + 1, len(chain_lines) - 1):
    if chain_of.get(index) != chain_header or chain_of.get(index + 1) != chain_header:
        continue
    before, after = block.findInst(escaped(chain_lines[index])), block.findInst(escaped(chain_lines[index + 1]))
    if before is None or after is None or before.findITerm("Q") is None or after.findITerm("SCD") is None:
        continue
    link = before.findITerm("Q").getNet()
    if after.findITerm("SCD").getNet() is None or after.findITerm("SCD").getNet().getName() != link.getName():
        continue
    if len(sinks(link)) + 1 > FANOUT_LIMIT:
        continue
    (bx, by), (ax, ay) = centre(before), centre(after)
    distance = abs(bx - flop_points[0][0]) + abs(by - flop_points[0][1]) + \
        abs(ax - flop_points[1][0]) + abs(ay - flop_points[1][1])
    if best is None or distance < best[0]:
        best = (distance, index, before, after, link.getName())
if best is None:
    fail("no link of the chain that holds PAGE_TAKEN takes two flip-flops")
_, link_index, chain_before, chain_after, link_net = best
print(f"stall_eco: flip-flops stitched between {chain_before.getName()} and {chain_after.getName()}, "
      f"{best[0] / UM:.1f} um of stubs")

GATES[[g[1] for g in GATES].index("stall_flop")][3].update(
    {"RESET_B": reset_net, "SCE": scan_net, "SCD": link_net})
GATES[[g[1] for g in GATES].index("enable_flop")][3].update(
    {"RESET_B": reset_net, "SCE": scan_net, "SCD": STALL})
MOVES.append((chain_after.getName(), "SCD", ENABLE))

# ------------------------------------------------------------------
#  Driver headroom at the slow corner
# ------------------------------------------------------------------

tapped = {}
for kind, role, signal, pins in GATES:
    for pin, value in pins.items():
        name = resolve(value)
        iterm = chosen[role].findITerm(pin)
        if block.findNet(escaped(name)) is not None and iterm.isInputSignal():
            tapped.setdefault(name, []).append(chosen[role])


rows = []
for name, cells in sorted(tapped.items()):
    found = net(name)
    source = driver(found)
    if source is None:
        fail(f"{name} has no single driver")
    pin_name = f"{source.getInst().getName()}/{source.getMTerm().getName()}"
    total = load_pf(found)
    slew = float(design.evalTclString(
        f"set pin [get_pins {{{pin_name}}}]; "
        f"expr max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])"))
    fanout = len(sinks(found))
    leaving = sum(1 for cell_name, pin, target in MOVES
                  if inst(cell_name).findITerm(pin).getNet().getName() == found.getName())
    stub = sum(min(abs(centre(cell)[0] - px) + abs(centre(cell)[1] - py)
                   for px, py in net_points(name)) for cell in cells) / UM
    added = len(cells) * 0.003 + stub * WIRE_FF_PER_UM / 1000
    after_fanout = fanout + len(cells) - leaving
    after_cap = total + added
    # The slew grows about with the load
    after_slew = slew * after_cap / total
    ok = after_fanout <= FANOUT_LIMIT and after_cap <= default_cap and after_slew <= default_slew
    rows.append((name, pin_name, source.getInst().getMaster().getName(), fanout, after_fanout,
                 total, after_cap, slew, after_slew, stub, ok))
    print(f"stall_eco: driver {pin_name:48s} fanout {fanout} -> {after_fanout}, "
          f"{total * 1000:5.1f} -> {after_cap * 1000:5.1f} fF, slew {slew:.3f} -> {after_slew:.3f} ns (est.), "
          f"stubs {stub:.0f} um {'ok' if ok else 'NO ROOM'}")
with open(os.environ["ECO_DRIVERS"], "w", newline="") as table:
    writer = csv.writer(table)
    writer.writerow(["net", "driver", "cell", "fanout_before", "fanout_after", "load_pf_before",
                     "load_pf_after_est", "slew_ns_before", "slew_ns_after_est", "stub_um", "room"])
    for row in rows:
        writer.writerow([*row[:5], f"{row[5]:.4f}", f"{row[6]:.4f}", f"{row[7]:.3f}", f"{row[8]:.3f}",
                         f"{row[9]:.0f}", "yes" if row[10] else "no"])
if not all(row[10] for row in rows):
    fail("a driver has no room for its new pins")

# ------------------------------------------------------------------
#  Reconnection
# ------------------------------------------------------------------

new_nets = []
touched = set()


def net_for(name):
    found = block.findNet(escaped(name))
    if found is None:
        found = odb.dbNet_create(block, name)
        found.setSigType("SIGNAL")
        new_nets.append(name)
    return found


def reconnect(iterm, target):
    old = iterm.getNet()
    if old is not None:
        if old.getName() == target.getName():
            return
        touched.add(old.getName())
        iterm.disconnect()
    iterm.connect(target)
    touched.add(target.getName())


clock_before = {cell.getName(): cell.findITerm("CLK").getNet().getName() for cell in flops}
for kind, role, signal, pins in GATES:
    cell = chosen[role]
    cell.setDoNotTouch(False)
    for pin, value in pins.items():
        iterm = cell.findITerm(pin)
        if iterm is None:
            fail(f"{cell.getName()} has no pin {pin}")
        reconnect(iterm, net_for(resolve(value)))
for cell_name, pin, target in MOVES:
    reconnect(inst(cell_name).findITerm(pin), net_for(target))
for kind, role, signal, pins in GATES:
    if kind != "dff":
        chosen[role].setDoNotTouch(True)
for cell in flops:
    if cell.findITerm("CLK").getNet().getName() != clock_before[cell.getName()]:
        fail(f"{cell.getName()} changed clock")

# A tie net left without loads keeps its tie cell, which a metal-only
# change cannot remove, and loses its wire
for name in sorted(touched):
    if not sinks(block.findNet(name)):
        print(f"stall_eco: {name} now drives nothing and is not routed")

# ------------------------------------------------------------------
#  Map, chain list and outputs
# ------------------------------------------------------------------

with open(os.environ["ECO_MAP"], "w", newline="") as table:
    writer = csv.writer(table, lineterminator="\n")
    writer.writerow(["instance", "cell", "signal", "connections"])
    for kind, role, signal, pins in sorted(GATES, key=lambda gate: chosen[gate[1]].getName()):
        cell = chosen[role]
        connections = " ".join(f"{iterm.getMTerm().getName()}={plain(iterm.getNet().getName())}"
                               for iterm in cell.getITerms()
                               if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND"))
        writer.writerow([cell.getName(), cell.getMaster().getName(), signal, connections])

chain_lines[link_index + 1:link_index + 1] = [flops[0].getName(), flops[1].getName()]
fields = chain_lines[chain_header].split()
fields[4] = str(int(fields[4]) + 2)
chain_lines[chain_header] = " ".join(fields)
chain_lines[0] = "# scan_chains.txt    written by eco/stall_eco.py, from release 2.0.1's list of flow/scan_chains.tcl"
with open(os.environ["ECO_CHAINS_OUT"], "w") as listing:
    listing.write("\n".join(chain_lines) + "\n")
print(f"stall_eco: chain {fields[1]} now {fields[4]} flops")

with open(os.environ["ECO_CELLS"], "w") as listing:
    listing.write("".join(f"{chosen[gate[1]].getName()}\n" for gate in GATES))
emptied = sorted(name for name in touched if not sinks(block.findNet(name)))
routed = sorted((set(new_nets) | touched) - set(emptied))
with open(os.environ["ECO_NETS"], "w") as listing:
    listing.write("".join(f"{name}\n" for name in routed))
for name in routed + emptied:
    found = block.findNet(name)
    if found.getWire() is not None:
        odb.dbWire_destroy(found.getWire())
print(f"stall_eco: {len(GATES)} spares used, {len(new_nets)} new nets, {len(touched - set(new_nets))} nets changed")

odb.write_db(block.getDataBase(), os.environ["ECO_PATCHED_DB"])
design.evalTclString(f"write_def {os.environ['ECO_DEF']}")
