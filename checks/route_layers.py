#!/usr/bin/env python3
# ------------------------------------------------------------------
#  route_layers.py    routed signal wires below the top layer
# ------------------------------------------------------------------

"""Reads the NETS section of a routed DEF and fails if any signal wire or
via lies above the top routing layer. Only routed wires count, so the
pads' own bond pad shapes on TopMetal2 do not."""

import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def main():
    if len(sys.argv) < 2:
        print("FAIL route_layers: usage: route_layers.py DEF [TOP_LAYER]")
        return 1
    top = sys.argv[2] if len(sys.argv) > 2 else "Metal5"
    if top not in LAYERS:
        print(f"FAIL route_layers: unknown layer {top}")
        return 1
    limit = LAYERS.index(top)
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        print(f"FAIL route_layers: {error}")
        return 1

    # Signal nets only
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not match:
        print("FAIL route_layers: no NETS section")
        return 1

    routed = 0
    above = []
    for net in match.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", net)
        layers = re.findall(r"(?:ROUTED|NEW)\s+(\S+)", net)
        if not name or not layers:
            continue
        routed += 1
        vias = re.findall(r"\)\s+(\S+)\s*(?=NEW|\(|$)", net)
        used = set(layers) | {layer for via in vias for layer in LAYERS if via.startswith(layer.replace("Metal", "Via"))}
        if any(LAYERS.index(layer) > limit for layer in used if layer in LAYERS):
            above.append(name.group(1))

    print(f"routed signal nets: {routed}, above {top}: {len(above)}")
    if routed == 0:
        print("FAIL route_layers: no routed signal net")
        return 1
    if above:
        print("FAIL route_layers: " + " ".join(above[:10]))
        return 1
    print("PASS route_layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
