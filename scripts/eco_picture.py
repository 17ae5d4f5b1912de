#!/usr/bin/env python3
"""Picture of a level after a metal-only change: used spare cells, changed wires and the rest."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spare_picture import read_def, read_sizes, write_png  # noqa: E402


def used_spares(def_file):
    text = Path(def_file).read_text()
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    used = set()
    for match in re.finditer(r"^\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", nets, re.M):
        net, pins = match.groups()
        if re.fullmatch(r"spare_\d+_low", net):
            continue
        for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pins):
            if re.fullmatch(r"spare_\d+_\w+", instance):
                used.add(instance)
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--changes", required=True, help="GDS of the changed shapes (mask_diff.py --changes)")
    parser.add_argument("--um-per-pixel", type=float, default=0.1)
    parser.add_argument("--window", type=float, nargs=4, help="x0 y0 x1 y1 in um, else the die")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, cells = read_def(args.def_file)
    x0, y0, x1, y1 = args.window or die
    used = used_spares(args.def_file)
    if not used:
        sys.exit("eco_picture: no spare cell is used in the DEF")
    scale = 1.0 / args.um_per_pixel
    width, height = int((x1 - x0) * scale) + 1, int((y1 - y0) * scale) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def box(left, bottom, right, top, colour):
        left, right = int((left - x0) * scale), max(int((right - x0) * scale), int((left - x0) * scale) + 1)
        bottom, top = int((bottom - y0) * scale), max(int((top - y0) * scale), int((bottom - y0) * scale) + 1)
        left, right = min(max(left, 0), width), min(max(right, 0), width)
        bottom, top = min(max(bottom, 0), height), min(max(top, 0), height)
        if right > left and top > bottom:
            image[height - top:height - bottom, left:right] = colour

    # logic grey, hardened blocks light, unused spares orange, used spares red on top
    spares = []
    for name, master, x, y in cells:
        w, h = sizes.get(master, (0.0, 0.0))
        if re.fullmatch(r"spare_\d+_\w+", name):
            spares.append((name, x, y, w, h))
        elif not master.startswith(("FILLER", "DECAP", "TAPCELL")):
            box(x, y, x + w, y + h, (225, 225, 225) if w > 20 else (160, 160, 160))
    for name, x, y, w, h in spares:
        if name not in used:
            box(x, y, x + w, y + h, (240, 170, 60))

    # changed wires and vias in blue
    changes = db.Layout()
    changes.read(args.changes)
    dbu = changes.dbu
    pad = args.um_per_pixel
    count = 0
    for index in changes.layer_indexes():
        region = db.Region(changes.top_cell().begin_shapes_rec(index)).merged()
        count += region.count()
        for piece in region.decompose_trapezoids_to_region().each():
            b = piece.bbox()
            box(b.left * dbu - pad, b.bottom * dbu - pad, b.right * dbu + pad, b.top * dbu + pad, (30, 80, 220))

    for name, x, y, w, h in spares:
        if name in used:
            box(x, y, x + w, y + h, (210, 20, 20))
    write_png(args.out, image)
    print(f"eco_picture: {args.out}, {width} x {height} pixels, {len(used)} used spare cells, "
          f"{count} changed shapes")


if __name__ == "__main__":
    main()
