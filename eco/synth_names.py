#!/usr/bin/env python3
# ------------------------------------------------------------------
#  synth_names.py    release 1.1's register names in the ECO's synthesis
# ------------------------------------------------------------------
"""Usage: synth_names.py BASE_NETLIST ECO_NETLIST OUTPUT

Synthesis numbers the cells and nets that have no name of their own
(_NNNNN_), and the patched RTL's extra logic shifts the numbers, so an
unnamed flip-flop or clock gate of release 1.1 carries another number in
the synthesis of the patched RTL, and equivalence pairs registers by
name. This script gives each unnamed flip-flop and clock gate of the ECO
netlist the name of its partner in release 1.1's synthesis. Partners go
in order of appearance, and each pair must agree in cell type and in
every named net on its pins, and are taken in order among such cells;
otherwise the script fails. Every other
unnamed cell and net of the ECO netlist gets the prefix _e, so that no
name meets a taken one."""

import re
import sys

SEQUENTIAL = re.compile(r"^\s+(sg13g2_(?:s?dfr\w*|s?lgcp\w*|dl\w*))\s+(_\d+_)\s+\((.*?)\);", re.S | re.M)
UNNAMED = re.compile(r"^_\d+_$")
TOKEN = re.compile(r"(?<![\w\\$])_(\d+)_(?!\w)")


def sequential(text):
    cells = []
    for match in SEQUENTIAL.finditer(text):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^)]*)\)", match.group(3))}
        named = tuple(sorted((pin, net) for pin, net in pins.items() if not UNNAMED.match(net)))
        cells.append((match.group(2), match.group(1), named))
    return cells


def main(base_path, eco_path, output_path):
    base = sequential(open(base_path).read())
    eco_text = open(eco_path).read()
    eco = sequential(eco_text)
    if len(base) != len(eco):
        sys.exit(f"synth_names: {len(base)} unnamed registers in {base_path}, {len(eco)} in {eco_path}")

    # Partners are taken in order among the cells of one type and one set
    # of named nets, since a change elsewhere can swap two neighbours
    def groups(cells):
        grouped = {}
        for name, cell_type, pins in cells:
            grouped.setdefault((cell_type, pins), []).append(name)
        return grouped

    base_groups, eco_groups = groups(base), groups(eco)
    names = {}
    for key, eco_names in eco_groups.items():
        base_names = base_groups.get(key, [])
        if len(base_names) != len(eco_names):
            sys.exit(f"synth_names: {eco_names[0]} ({key[0]}) and {len(eco_names) - 1} more have "
                     f"{len(base_names)} partners in {base_path}")
        names.update(zip(eco_names, base_names))

    def rename(match):
        token = match.group(0)
        return names.get(token, f"_e{match.group(1)}_")

    open(output_path, "w").write(TOKEN.sub(rename, eco_text))
    print(f"synth_names: {len(names)} unnamed registers take release 1.1's names")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
