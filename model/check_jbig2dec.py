#!/usr/bin/env python3
# ------------------------------------------------------------------
#  check_jbig2dec.py    decode case streams with jbig2dec
# ------------------------------------------------------------------

import argparse
import glob
import os
import shutil
import struct
import subprocess
import sys
import tempfile

ROOT  = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


# ------------------------------------------------------------------
#  Case files
# ------------------------------------------------------------------

def read_hex(path, sentinel):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if not line:
                continue
            if line.upper() == sentinel:
                return values
            values.append(int(line, 16))
    raise ValueError("%s: no end line %s" % (path, sentinel))


def read_pages(name):
    """Pages rebuilt from the pixel port transfers."""
    base = os.path.join(CASES, name)
    sizes = read_hex(base + ".pages.hex", "FFFF")
    transfers = read_hex(base + ".pix.hex", "FF")
    pages = []
    index = 0
    for width, height in zip(sizes[0::2], sizes[1::2]):
        rows = []
        for y in range(height):
            row = []
            for k in range(width // 4):
                transfer = transfers[index]
                index += 1
                assert (transfer >> 4) & 1 == int(k == 0), "row start flag"
                assert (transfer >> 5) & 1 == int(k == 0 and y == 0), "page start flag"
                row += [(transfer >> bit) & 1 for bit in (3, 2, 1, 0)]
            rows.append(row)
        pages.append((width, height, rows))
    assert index == len(transfers), "transfers left over"
    return pages


def read_segments(name, lane):
    path = os.path.join(CASES, "%s.lane%d.hex" % (name, lane))
    segments = []
    current = []
    for value in read_hex(path, "FFF"):
        current.append(value & 0xFF)
        if value >> 8:
            segments.append(current)
            current = []
    assert not current, "bytes after the last end of segment"
    return segments


def lane_regions(width, rows):
    """Lane split of the chip: lane 0 takes 16 * ceil(W / 32) columns."""
    width0 = min(width, 16 * ((width + 31) // 32))
    regions = [(width0, [row[:width0] for row in rows])]
    if width > width0:
        regions.append((width - width0, [row[width0:] for row in rows]))
    return regions


# ------------------------------------------------------------------
#  JBIG2 file
# ------------------------------------------------------------------

FILE_ID = bytes((0x97, 0x4A, 0x42, 0x32, 0x0D, 0x0A, 0x1A, 0x0A))


def segment(number, kind, page, data):
    header = struct.pack(">IBBBI", number, kind, 0x00, page, len(data))
    return header + data


def jbig2_file(width, height, data):
    """Sequential file: page information, immediate lossless generic region, end of page, end of file."""
    page_info = struct.pack(">IIIIBH", width, height, 0, 0, 0x00, 0)
    region_info = struct.pack(">IIIIB", width, height, 0, 0, 0x00)

    # MMR 0, GBTEMPLATE 2, TPGDON 1, AT pixel (2, -1)
    generic_flags = 0x01 << 3 | 2 << 1
    at_pixel = struct.pack(">bb", 2, -1)
    region = region_info + bytes((generic_flags,)) + at_pixel + bytes(data)

    stream = FILE_ID + bytes((0x01,)) + struct.pack(">I", 1)
    stream += segment(0, 48, 1, page_info)
    stream += segment(1, 39, 1, region)
    stream += segment(2, 49, 1, b"")
    stream += segment(3, 51, 0, b"")
    return stream


def read_pbm(path):
    with open(path, "rb") as handle:
        content = handle.read()
    fields = []
    position = 0
    while len(fields) < 3:
        while content[position:position + 1].isspace():
            position += 1
        if content[position:position + 1] == b"#":
            position = content.index(b"\n", position) + 1
            continue
        end = position
        while not content[end:end + 1].isspace():
            end += 1
        fields.append(content[position:end])
        position = end
    position += 1
    assert fields[0] == b"P4", "not a raw PBM"
    width, height = int(fields[1]), int(fields[2])
    stride = (width + 7) // 8
    rows = []
    for y in range(height):
        line = content[position + y * stride:position + (y + 1) * stride]
        rows.append([(line[x >> 3] >> (7 - (x & 7))) & 1 for x in range(width)])
    return width, height, rows


def decode(work, width, height, data):
    source = os.path.join(work, "segment.jb2")
    target = os.path.join(work, "segment.pbm")
    if os.path.exists(target):
        os.remove(target)
    with open(source, "wb") as handle:
        handle.write(jbig2_file(width, height, data))
    result = subprocess.run(["jbig2dec", "-q", "-t", "pbm", "-o", target, source],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(target):
        return None, (result.stderr or result.stdout).strip()
    return read_pbm(target), ""


# ------------------------------------------------------------------
#  Check
# ------------------------------------------------------------------

def check_case(name, work, flip):
    pages = read_pages(name)
    segments = [read_segments(name, 0), read_segments(name, 1)]
    used = [0, 0]
    failures = 0
    checked = 0
    for number, (width, height, rows) in enumerate(pages):
        for lane, (lane_width, lane_rows) in enumerate(lane_regions(width, rows)):
            label = "%s page %d lane %d (%d x %d)" % (name, number, lane, lane_width, height)
            if used[lane] >= len(segments[lane]):
                print("FAIL %s: no segment" % label)
                failures += 1
                continue
            data = list(segments[lane][used[lane]])
            used[lane] += 1
            if flip:
                data[(len(data) - 2) // 2] ^= 0x10
            image, message = decode(work, lane_width, height, data)
            checked += 1
            if image is None:
                print("FAIL %s: jbig2dec: %s" % (label, message))
                failures += 1
                continue
            wrong = sum(a != b for got, want in zip(image[2], lane_rows) for a, b in zip(got, want))
            if image[:2] != (lane_width, height) or wrong:
                print("FAIL %s: %d of %d pixels differ" % (label, wrong, lane_width * height))
                failures += 1
            else:
                print("ok   %s: %d bytes" % (label, len(data)))
    for lane in (0, 1):
        if used[lane] != len(segments[lane]):
            print("FAIL %s lane %d: %d segments, %d expected" % (name, lane, len(segments[lane]), used[lane]))
            failures += 1
    return checked, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*")
    parser.add_argument("--flip", action="store_true",
                        help="flip one bit in the coded data of every segment first")
    arguments = parser.parse_args()

    if shutil.which("jbig2dec") is None:
        print("FAIL jbig2dec not found")
        return 1

    names = arguments.cases or sorted(os.path.basename(path)[:-len(".pages.hex")]
                                      for path in glob.glob(os.path.join(CASES, "*.pages.hex")))
    if not names:
        print("FAIL no cases in %s" % CASES)
        return 1

    checked = 0
    failures = 0
    with tempfile.TemporaryDirectory() as work:
        for name in names:
            case_checked, case_failures = check_case(name, work, arguments.flip)
            checked += case_checked
            failures += case_failures

    print("%d segments decoded, %d failed" % (checked, failures))
    return 1 if failures or not checked else 0


if __name__ == "__main__":
    sys.exit(main())
