#!/usr/bin/env python3
# ------------------------------------------------------------------
#  top_layer_shapes.py    net shapes above the top routing layer
# ------------------------------------------------------------------

# Usage: openroad -python -no_splash -exit checks/top_layer_shapes.py DATABASE [--top LAYER] [--listing FILE]

import argparse
import collections
import os
import sys

import odb

SUPPLY = {"POWER", "GROUND"}
ROUTED = {"wire", "via", "patch", "special wire", "special via"}


def fail(message):
    print(f"FAIL top_layer_shapes: {message}")
    sys.exit(1)


class Layers:
    def __init__(self, tech, top_name):
        top = tech.findLayer(top_name)
        if top is None or top.getType() != "ROUTING":
            fail(f"no routing layer {top_name} in the technology")
        self.limit = top.getNumber()
        self.dbu = tech.getDbUnitsPerMicron()

    def above(self, layers):
        if not layers:
            fail("a via without layers")
        return max(layer.getNumber() for layer in layers) > self.limit

    def box(self, x0, y0, x1, y1):
        return " ".join(f"{value / self.dbu:.3f}" for value in (x0, y0, x1, y1))


def via_layers(via):
    return [box.getTechLayer() for box in via.getBoxes() if box.getTechLayer() is not None]


def via_text(via, layers):
    ordered = sorted({layer.getNumber(): layer.getName() for layer in layers}.items())
    return f"{via.getName()} ({'/'.join(name for _, name in ordered)})"


# ------------------------------------------------------------------
#  Routed wire of a net
# ------------------------------------------------------------------

# The decoder returns a patch through reference arguments, which the
# Python binding cannot pass. The offsets are read from the wire's own
# opcodes instead: code 14 and its three operands, in decoding order.
def patch_offsets(wire):
    offsets = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1F == 14:
            offsets.append([wire.getData(index + step) for step in range(4)])
    return offsets


# dbWire keeps a path as opcodes, so segments, vias and patches are
# rebuilt from the points. A segment takes the layer's default width,
# which is enough to place it; nondefault rules are not applied.
def wire_shapes(wire):
    patches = patch_offsets(wire)
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            if patches:
                fail(f"{len(patches)} patches of {wire.getNet().getName()} not decoded")
            return
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            last = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
            x, y = point[0], point[1]
            if last is not None and layer is not None and (x, y) != last:
                half = layer.getWidth() // 2
                box = (min(x, last[0]) - half, min(y, last[1]) - half,
                       max(x, last[0]) + half, max(y, last[1]) + half)
                yield "wire", [layer], layer.getName(), box
            last = (x, y)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            used = via_layers(via)
            bbox = via.getBBox()
            origin = last if last is not None else (0, 0)
            box = (origin[0] + bbox.xMin(), origin[1] + bbox.yMin(),
                   origin[0] + bbox.xMax(), origin[1] + bbox.yMax())
            yield "via", used, via_text(via, used), box
            layer = decoder.getLayer()
        elif opcode == odb.dbWireDecoder.RECT:
            if not patches:
                fail(f"patch of {wire.getNet().getName()} without offsets")
            rect = patches.pop(0)
            origin = last if last is not None else (0, 0)
            box = (origin[0] + rect[0], origin[1] + rect[1], origin[0] + rect[2], origin[1] + rect[3])
            yield "patch", [layer], layer.getName(), box


def special_shapes(net):
    for swire in net.getSWires():
        for sbox in swire.getWires():
            box = (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                used = via_layers(via)
                yield "special via", used, via_text(via, used), box
            else:
                layer = sbox.getTechLayer()
                yield "special wire", [layer], layer.getName(), box


# ------------------------------------------------------------------
#  Shapes above the top layer
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(prog="top_layer_shapes.py")
    parser.add_argument("database")
    parser.add_argument("--top", default="Metal5")
    parser.add_argument("--listing")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.database):
        fail(f"no database {arguments.database}")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, arguments.database)
    except Exception as error:
        fail(f"{arguments.database} not read ({error})")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{arguments.database} holds no design")
    block = chip.getBlock()
    layers = Layers(db.getTech(), arguments.top)

    # net name -> rows of (kind, layer text, box, instance, pin)
    shapes = collections.defaultdict(list)
    routed_signal_nets = 0

    # Wires
    for net in block.getNets():
        name = net.getName()
        wire = net.getWire()
        if wire is not None:
            if net.getSigType() not in SUPPLY:
                routed_signal_nets += 1
            for kind, used, text, box in wire_shapes(wire):
                if layers.above(used):
                    shapes[name].append((kind, text, box, "", ""))
        for kind, used, text, box in special_shapes(net):
            if layers.above(used):
                shapes[name].append((kind, text, box, "", ""))

    # Instance pins, only of masters that have pins above the layer
    masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in masters:
            masters[master.getName()] = any(
                box.getTechLayer() is not None and box.getTechLayer().getNumber() > layers.limit
                for term in master.getMTerms() for pin in term.getMPins() for box in pin.getGeometry())
        if not masters[master.getName()]:
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None:
                continue
            for layer, rect in iterm.getGeometries():
                if layer.getNumber() > layers.limit:
                    box = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                    shapes[net.getName()].append(
                        ("instance pin", layer.getName(), box, inst.getName(), iterm.getMTerm().getName()))

    # Port pins
    for bterm in block.getBTerms():
        net = bterm.getNet()
        for bpin in bterm.getBPins():
            for pin_box in bpin.getBoxes():
                layer = pin_box.getTechLayer()
                if layer is not None and layer.getNumber() > layers.limit:
                    box = (pin_box.xMin(), pin_box.yMin(), pin_box.xMax(), pin_box.yMax())
                    shapes[net.getName() if net else bterm.getName()].append(
                        ("port pin", layer.getName(), box, "", bterm.getName()))

    if routed_signal_nets == 0:
        fail(f"no routed signal net in {arguments.database}")

    # ------------------------------------------------------------------
    #  Report
    # ------------------------------------------------------------------

    supply_nets = sorted(name for name in shapes if block.findNet(name) is not None
                         and block.findNet(name).getSigType() in SUPPLY)
    signal_nets = sorted(name for name in shapes if name not in supply_nets)
    wired = [name for name in signal_nets if any(row[0] in ROUTED for row in shapes[name])]

    # Supply nets may use every layer, so only their counts are printed.
    # The listing file holds every shape of every net.
    if arguments.listing:
        with open(arguments.listing, "w") as listing:
            listing.write("net\tclass\tkind\tlayer\tbox_um\tinstance\tpin\n")
            for name in sorted(shapes):
                net_class = "supply" if name in supply_nets else "signal"
                for kind, text, box, inst, pin in shapes[name]:
                    listing.write(f"{name}\t{net_class}\t{kind}\t{text}\t{layers.box(*box)}\t{inst}\t{pin}\n")

    print(f"database {arguments.database}, shapes above {arguments.top}")
    print()
    print(f"{'net':<18} {'kind':<13} {'layer':<12} {'box (um)':<40} {'instance':<28} pin")
    for name in signal_nets:
        for kind, text, box, inst, pin in shapes[name]:
            print(f"{name:<18} {kind:<13} {text:<12} {layers.box(*box):<40} {inst or '-':<28} {pin or '-'}")

    print()
    for name in supply_nets:
        counts = collections.Counter((kind, text.split(" (")[-1].rstrip(")")) for kind, text, *_ in shapes[name])
        parts = ", ".join(f"{count} {kind} {text}" for (kind, text), count in sorted(counts.items()))
        print(f"{name:<18} supply: {parts}")

    print()
    print(f"nets above {arguments.top}: {len(shapes)} ({len(signal_nets)} signal, {len(supply_nets)} supply)")
    print(f"signal nets above {arguments.top}: {len(signal_nets) - len(wired)} with pins only, "
          f"{len(wired)} with routed wires ({routed_signal_nets} routed signal nets)")
    if wired:
        fail("routed signal wires above " + arguments.top + ": " + " ".join(wired[:10]))
    print("PASS top_layer_shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
