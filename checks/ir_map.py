#!/usr/bin/env python3
# ------------------------------------------------------------------
#  ir_map.py    IR drop maps of VDD and VSS as PNG
# ------------------------------------------------------------------
#
# Usage: python3 checks/ir_map.py IR_FOLDER RUN [OUTPUT_FOLDER]
# IR_FOLDER holds what checks/ir_drop.tcl wrote. The maps are drawn as
# SVG and turned into PNG by ImageMagick's convert.

import csv
import os
import shutil
import subprocess
import sys

RAILS = ("VDD", "VSS")
BIN_UM = 7.56
MAP_PX = 900
PANEL_PX = 470
MARGIN_PX = 20

# Colour ramp from no drop to the rail's worst drop
RAMP = (
    (0.00, (48, 18, 59)),
    (0.20, (65, 105, 225)),
    (0.40, (26, 190, 200)),
    (0.60, (120, 220, 80)),
    (0.80, (250, 190, 40)),
    (1.00, (200, 30, 20)),
)
LEVELS = 32


def fail(text):
    print(f"ir map: {text}")
    print("ir map: FAIL")
    sys.exit(1)


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            rgb = [round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb)]
            return "#%02x%02x%02x" % tuple(rgb)
    return "#%02x%02x%02x" % RAMP[-1][1]


def escape(text):
    return text.replace("&", "&amp;").replace("<", "&lt;").replace(">", "&gt;")


def short_name(name, length=44):
    name = name.replace("\\", "")
    if len(name) <= length:
        return name
    return "..." + name[-(length - 3):]


def box_lines(parts, left, top, right, bottom, stroke, width):
    for x1, y1, x2, y2 in ((left, top, right, top), (right, top, right, bottom),
                           (right, bottom, left, bottom), (left, bottom, left, top)):
        parts.append(f'<line x1="{x1:.1f}" y1="{y1:.1f}" x2="{x2:.1f}" y2="{y2:.1f}" '
                     f'style="stroke:{stroke};stroke-width:{width}"/>')


def read_outline(path):
    outline = {"macro": [], "pad": []}
    with open(path) as handle:
        for fields in csv.reader(handle, delimiter="\t"):
            kind = fields[0]
            box = tuple(float(value) for value in fields[1:5])
            if kind in ("die", "core"):
                outline[kind] = box
            else:
                outline[kind].append((box, fields[5]))
    if "die" not in outline or "core" not in outline:
        fail(f"no die or core in {path}")
    return outline


def read_worst(path):
    worst = {"near": []}
    with open(path) as handle:
        for fields in csv.reader(handle, delimiter="\t"):
            if fields[0] == "near":
                worst["near"].append((fields[1], fields[2], float(fields[3]), float(fields[4])))
            elif fields[0] == "pin":
                worst["pin"] = (fields[1], float(fields[2]), float(fields[3]))
            else:
                worst[fields[0]] = fields[1]
    for key in ("worst_mv", "average_mv", "limit_mv", "verdict", "power_mw", "pin"):
        if key not in worst:
            fail(f"no {key} in {path}")
    return worst


def read_sources(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"no source points in {path}")
    return [(row["pad"], float(row["x_um"]), float(row["y_um"])) for row in rows]


def read_drops(path, rail, supply_v, core):
    bins = {}
    pins = 0
    with open(path) as handle:
        reader = csv.reader(handle)
        next(reader, None)
        for fields in reader:
            x, y, voltage = float(fields[3]), float(fields[4]), float(fields[5])
            if not (core[0] <= x <= core[2] and core[1] <= y <= core[3]):
                continue
            drop = (supply_v - voltage) if rail == "VDD" else voltage
            key = (int(x // BIN_UM), int(y // BIN_UM))
            if drop > bins.get(key, -1.0):
                bins[key] = drop
            pins += 1
    if pins == 0:
        fail(f"no pin voltages in {path}")
    return bins


def draw(rail, run, folder, output):
    outline = read_outline(os.path.join(folder, "outline.tsv"))
    worst = read_worst(os.path.join(folder, f"{rail}.worst.tsv"))
    sources = read_sources(os.path.join(folder, f"{rail}.sources.tsv"))
    bins = read_drops(os.path.join(folder, f"{rail}.voltage.csv"), rail, 1.2, outline["core"])

    die = outline["die"]
    scale = MAP_PX / (die[2] - die[0])
    height = MAP_PX + 2 * MARGIN_PX

    def px(x):
        return MARGIN_PX + (x - die[0]) * scale

    def py(y):
        return MARGIN_PX + (die[3] - y) * scale

    worst_mv = float(worst["worst_mv"])
    full_mv = max(worst_mv, 0.001)
    parts = []
    width = MAP_PX + 2 * MARGIN_PX + PANEL_PX
    parts.append(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width}" height="{height}">')
    parts.append(f'<rect x="0" y="0" width="{width}" height="{height}" fill="#ffffff"/>')
    parts.append(f'<rect x="{px(die[0]):.1f}" y="{py(die[3]):.1f}" width="{MAP_PX}" height="{MAP_PX}" '
                 'fill="#f2f2f2"/>')
    core = outline["core"]
    parts.append(f'<rect x="{px(core[0]):.1f}" y="{py(core[3]):.1f}" '
                 f'width="{(core[2] - core[0]) * scale:.1f}" height="{(core[3] - core[1]) * scale:.1f}" '
                 'fill="#d8d8d8"/>')

    # Drop per bin, joined along each row where the colour level repeats
    rows = {}
    for (column, row), drop in bins.items():
        level = min(LEVELS - 1, int(drop * 1e3 / full_mv * LEVELS))
        rows.setdefault(row, {})[column] = level
    bin_px = BIN_UM * scale
    for row, columns in rows.items():
        ordered = sorted(columns)
        start = previous = ordered[0]
        level = columns[start]
        for column in ordered[1:] + [None]:
            if column is not None and column == previous + 1 and columns[column] == level:
                previous = column
                continue
            x = px(start * BIN_UM)
            y = py((row + 1) * BIN_UM)
            parts.append(f'<rect x="{x:.2f}" y="{y:.2f}" width="{(previous - start + 1) * bin_px + 0.3:.2f}" '
                         f'height="{bin_px + 0.3:.2f}" fill="{colour((level + 0.5) / LEVELS)}"/>')
            if column is not None:
                start = previous = column
                level = columns[column]

    # Macros and pads
    for box, name in outline["macro"]:
        parts.append(f'<rect x="{px(box[0]):.1f}" y="{py(box[3]):.1f}" width="{(box[2] - box[0]) * scale:.1f}" '
                     f'height="{(box[3] - box[1]) * scale:.1f}" fill="#bcbcbc"/>')
        box_lines(parts, px(box[0]), py(box[3]), px(box[2]), py(box[1]), "#606060", 1)
    source_pads = {pad for pad, _, _ in sources}
    for box, name in outline["pad"]:
        fill = "#c0c0c0"
        if name in source_pads:
            fill = "#d62728" if rail == "VDD" else "#1f4fd6"
        parts.append(f'<rect x="{px(box[0]):.1f}" y="{py(box[3]):.1f}" width="{(box[2] - box[0]) * scale:.1f}" '
                     f'height="{(box[3] - box[1]) * scale:.1f}" fill="{fill}"/>')
        box_lines(parts, px(box[0]), py(box[3]), px(box[2]), py(box[1]), "#606060", 1)
    for pad, x, y in sources:
        parts.append(f'<circle cx="{px(x):.1f}" cy="{py(y):.1f}" r="5" fill="#000000"/>')
        parts.append(f'<circle cx="{px(x):.1f}" cy="{py(y):.1f}" r="3.5" fill="#ffffff"/>')

    # Worst point and its neighbourhood. ImageMagick's own SVG renderer
    # leaves out the stroke of a closed shape, so outlines are lines.
    pin, worst_x, worst_y = worst["pin"]
    for reach, stroke in ((20.0, "#000000"), (20.0 + 12 / scale, "#ffffff")):
        box_lines(parts, px(worst_x - reach), py(worst_y + reach), px(worst_x + reach), py(worst_y - reach), stroke, 2)
    centre_x, centre_y = px(worst_x), py(worst_y)
    for x1, y1, x2, y2 in ((centre_x - 40, centre_y, centre_x - 12, centre_y),
                           (centre_x + 12, centre_y, centre_x + 40, centre_y),
                           (centre_x, centre_y - 40, centre_x, centre_y - 12),
                           (centre_x, centre_y + 12, centre_x, centre_y + 40)):
        parts.append(f'<line x1="{x1:.1f}" y1="{y1:.1f}" x2="{x2:.1f}" y2="{y2:.1f}" '
                     'style="stroke:#000000;stroke-width:2"/>')
    label_x = centre_x + 44
    parts.append(f'<text x="{label_x:.1f}" y="{centre_y + 5:.1f}" font-family="DejaVu Sans" font-size="14" '
                 f'font-weight="bold" fill="#000000">{worst_mv:.2f} mV</text>')

    # Text panel
    left = MAP_PX + 2 * MARGIN_PX
    y = MARGIN_PX

    def write(text, size, weight="normal", style="normal"):
        nonlocal y
        y += size + 6
        if text:
            parts.append(f'<text x="{left}" y="{y}" font-family="DejaVu Sans" font-size="{size}" '
                         f'font-weight="{weight}" font-style="{style}" fill="#000000">{escape(text)}</text>')

    write(f"jbe_chip  {rail}  static IR drop", 20, "bold")
    write(f"run {run}, 1.25 x virus power ({float(worst['power_mw']):.1f} mW)", 14)
    write(f"fed at {len(sources)} core supply pads (white dots)", 14)
    write("", 6)
    write(f"worst {worst_mv:.2f} mV, limit {float(worst['limit_mv']):.1f} mV: {worst['verdict']}", 16, "bold")
    write(f"average {float(worst['average_mv']):.2f} mV", 14)
    write(f"at ({worst_x:.1f}, {worst_y:.1f}) um, boxed at 20 um", 14)
    write(f"pin {short_name(pin, 40)}", 13)

    # Legend
    y += 16
    bar_top = y
    bar_height = 150
    for step in range(LEVELS):
        top = bar_top + bar_height * (LEVELS - 1 - step) / LEVELS
        parts.append(f'<rect x="{left}" y="{top:.1f}" width="28" height="{bar_height / LEVELS + 0.5:.1f}" '
                     f'fill="{colour((step + 0.5) / LEVELS)}"/>')
    for tick in range(5):
        value = full_mv * tick / 4
        top = bar_top + bar_height * (1 - tick / 4)
        parts.append(f'<text x="{left + 36}" y="{top + 5:.1f}" font-family="DejaVu Sans" font-size="13" '
                     f'fill="#000000">{value:.2f} mV</text>')
    parts.append(f'<text x="{left + 130}" y="{bar_top + 20}" font-family="DejaVu Sans" font-size="12" '
                 f'fill="#000000">worst pin in each</text>')
    parts.append(f'<text x="{left + 130}" y="{bar_top + 36}" font-family="DejaVu Sans" font-size="12" '
                 f'fill="#000000">{BIN_UM:.2f} um square</text>')
    parts.append(f'<text x="{left + 130}" y="{bar_top + 60}" font-family="DejaVu Sans" font-size="12" '
                 f'fill="#000000">grey boxes: SRAM macros</text>')
    y = bar_top + bar_height + 10

    # Cells around the worst point
    active = sorted((item for item in worst["near"] if item[3] > 0.0), key=lambda item: -item[3])
    write(f"cells within 20 um: {len(worst['near'])}, {len(active)} drawing power", 14, "bold")
    write("highest power first (power at 1 x virus)", 12)
    for name, master, distance, power in active[:10]:
        write(short_name(name, 48), 12, style="italic")
        write(f"    {master}, {distance:.1f} um, {power:.3f} mW", 11)
    if not active:
        write("none draws power", 12)

    parts.append("</svg>")

    svg = os.path.join(folder, f"ir_{rail.lower()}_{run}.svg")
    with open(svg, "w") as handle:
        handle.write("\n".join(parts) + "\n")
    png = os.path.join(output, f"ir_{rail.lower()}_{run}.png")
    if os.path.exists(png):
        os.remove(png)
    result = subprocess.run(["convert", svg, png], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(png):
        fail(f"convert did not write {png}: {result.stderr.strip()}")
    print(f"ir map: {rail} {png}, worst {worst_mv:.2f} mV at ({worst_x:.1f}, {worst_y:.1f}) um")


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: python3 checks/ir_map.py IR_FOLDER RUN [OUTPUT_FOLDER]")
    folder, run = sys.argv[1], sys.argv[2]
    output = sys.argv[3] if len(sys.argv) == 4 else folder
    if shutil.which("convert") is None:
        fail("ImageMagick's convert is not installed")
    needed = ["outline.tsv"]
    for rail in RAILS:
        needed += [f"{rail}.voltage.csv", f"{rail}.worst.tsv", f"{rail}.sources.tsv"]
    for name in needed:
        if not os.path.isfile(os.path.join(folder, name)):
            fail(f"missing file {os.path.join(folder, name)}")
    os.makedirs(output, exist_ok=True)
    for rail in RAILS:
        draw(rail, run, folder, output)
    print("ir map: PASS")


if __name__ == "__main__":
    main()
