#!/usr/bin/env python3
"""Picture of a routed DEF with the cells of an ECO in colour and every other cell in grey."""

import argparse
import fnmatch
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
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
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
    parser.add_argument("--new", action="append", required=True, help="name pattern of the ECO's cells, one colour each")
    parser.add_argument("--expect", action="append", type=int, required=True, help="cells that each pattern must match")
    parser.add_argument("--um-per-pixel", type=float, default=0.1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    (x0, y0, x1, y1), cells = read_def(args.def_file)
    scale = 1.0 / args.um_per_pixel
    width, height = int((x1 - x0) * scale) + 1, int((y1 - y0) * scale) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    colours = [(220, 30, 30), (30, 60, 220), (20, 150, 40)]
    counts = [0] * len(args.new)

    def paint(master, x, y, colour):
        w, h = sizes.get(master, (0.0, 0.0))
        left, right = int((x - x0) * scale), max(int((x + w - x0) * scale), int((x - x0) * scale) + 1)
        bottom, top = int((y - y0) * scale), max(int((y + h - y0) * scale), int((y - y0) * scale) + 1)
        image[height - top:height - bottom, left:right] = colour

    # every other cell first, fill and decap left white
    for name, master, x, y in cells:
        if any(fnmatch.fnmatch(name, pattern) for pattern in args.new):
            continue
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        paint(master, x, y, (170, 170, 170))

    for name, master, x, y in cells:
        for index, pattern in enumerate(args.new):
            if fnmatch.fnmatch(name, pattern):
                paint(master, x, y, colours[index % len(colours)])
                counts[index] += 1
                break

    if counts != args.expect:
        sys.exit(f"eco_picture: the patterns matched {counts} cells, expected {args.expect}")
    write_png(args.out, image)
    print(f"eco_picture: {args.out}, {width} x {height} pixels, {sum(counts)} ECO cells of {len(cells)}")


if __name__ == "__main__":
    main()
