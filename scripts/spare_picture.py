#!/usr/bin/env python3
"""Picture of a routed DEF with its spare groups in red and framed, the other cells in grey."""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text).group(1)
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", corners)]
    die = [min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points)]
    cells = []
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section, re.M):
        name, master, x, y = match.groups()
        cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units))
    return die, cells


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--um-per-pixel", type=float, default=0.1)
    parser.add_argument("--frame", type=float, default=1.5, help="um of red frame around each group")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    (x0, y0, x1, y1), cells = read_def(args.def_file)
    scale = 1.0 / args.um_per_pixel
    width, height = int((x1 - x0) * scale) + 1, int((y1 - y0) * scale) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def box(left, bottom, right, top, colour):
        left, right = int((left - x0) * scale), max(int((right - x0) * scale), int((left - x0) * scale) + 1)
        bottom, top = int((bottom - y0) * scale), max(int((top - y0) * scale), int((bottom - y0) * scale) + 1)
        image[max(height - top, 0):max(height - bottom, 0), max(left, 0):max(right, 0)] = colour

    def paint(master, x, y, colour):
        w, h = sizes.get(master, (0.0, 0.0))
        box(x, y, x + w, y + h, colour)

    # hardened blocks light, logic grey, fill and decap left white
    groups = {}
    for name, master, x, y in cells:
        match = re.match(r"spare_(\d+)_", name)
        if match:
            w, h = sizes.get(master, (0.0, 0.0))
            groups.setdefault(int(match.group(1)), []).append((x, y, x + w, y + h, master))
            continue
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        paint(master, x, y, (225, 225, 225) if sizes.get(master, (0, 0))[0] > 20 else (150, 150, 150))

    if not groups:
        sys.exit("spare_picture: no spare groups in the DEF")
    for members in groups.values():
        left = min(m[0] for m in members) - args.frame
        bottom = min(m[1] for m in members) - args.frame
        right = max(m[2] for m in members) + args.frame
        top = max(m[3] for m in members) + args.frame
        line = max(args.um_per_pixel, args.frame / 4)
        for edge in ((left, bottom, right, bottom + line), (left, top - line, right, top),
                     (left, bottom, left + line, top), (right - line, bottom, right, top)):
            box(*edge, (220, 30, 30))
        for m in members:
            box(m[0], m[1], m[2], m[3], (220, 30, 30))
    write_png(args.out, image)
    print(f"spare_picture: {args.out}, {width} x {height} pixels, {len(groups)} groups, "
          f"{sum(len(m) for m in groups.values())} spare cells of {len(cells)}")


if __name__ == "__main__":
    main()
