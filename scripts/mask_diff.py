#!/usr/bin/env python3
"""Mask layers that differ between two GDS files of one block, each layer flattened."""

import argparse
import re
import sys

import klayout.db as db


def layer_names(lyp):
    names = {}
    text = open(lyp).read()
    for number, datatype, name in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)", text):
        names.setdefault((int(number), int(datatype)), name)
    return names


def flat_regions(layout, cell):
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(cell.begin_shapes_rec(index))
        if not region.is_empty():
            regions[(info.layer, info.datatype)] = region
    return regions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyp", required=True, help="layer properties file of the platform, for layer names")
    parser.add_argument("--allow", default="", help="comma-separated layer names that may differ")
    parser.add_argument("--at-most", action="append", default=[],
                        help="LAYER=N: that layer may differ in at most N shapes")
    parser.add_argument("--blank", action="append", default=[], help="cell whose contents are left out")
    parser.add_argument("--changes", help="GDS file that takes the shapes that differ, layer by layer")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = layer_names(args.lyp)
    allowed = {name for name in args.allow.split(",") if name}
    limits = {}
    for entry in args.at_most:
        layer, count = entry.split("=")
        limits[layer] = int(count)
    before = db.Layout()
    before.read(args.before)
    after = db.Layout()
    after.read(args.after)
    dbu = before.dbu

    # A hardened block placed in the level is compared in its own run, so it is left out here.
    for layout in (before, after):
        for name in args.blank:
            cell = layout.cell(name)
            if cell is not None:
                cell.clear()

    rows = []
    faults = []
    changes = db.Layout()
    changes.dbu = dbu
    changed = changes.create_cell(args.top)
    old_regions = flat_regions(before, before.cell(args.top))
    new_regions = flat_regions(after, after.cell(args.top))
    for key in sorted(set(old_regions) | set(new_regions)):
        a = old_regions.get(key, db.Region())
        b = new_regions.get(key, db.Region())
        difference = a ^ b
        if difference.is_empty():
            continue
        changed.shapes(changes.layer(key[0], key[1])).insert(difference)
        layer = names.get(key, f"{key[0]}/{key[1]}")
        area = difference.area() * dbu * dbu
        rows.append((args.top, layer, key, a.count(), b.count(), area))
        base = layer.split(".")[0]
        if base not in allowed:
            faults.append(f"layer {layer} ({key[0]}/{key[1]}) differs by {area:.4f} um2")
        elif base in limits and difference.count() > limits[base]:
            faults.append(f"layer {layer} differs in {difference.count()} shapes, more than {limits[base]}")

    if args.changes:
        changes.write(args.changes)
    with open(args.out, "w") as out:
        out.write(f"# {args.before} -> {args.after}, top cell {args.top}\n")
        out.write(f"# layers allowed to differ: {','.join(sorted(allowed)) or 'none'}\n")
        for layer, count in sorted(limits.items()):
            out.write(f"# {layer} in at most {count} shapes\n")
        out.write(f"{'cell':24s} {'layer':18s} {'gds':8s} {'before':>8s} {'after':>8s} {'xor um2':>10s}\n")
        for name, layer, key, count_a, count_b, area in rows:
            out.write(f"{name:24s} {layer:18s} {key[0]}/{key[1]:<5d} {count_a:8d} {count_b:8d} {area:10.4f}\n")
        if not rows:
            out.write("no layer differs\n")
        for fault in faults:
            out.write(f"FAULT {fault}\n")
    print(open(args.out).read(), end="")
    if faults:
        print(f"mask diff: {len(faults)} faults", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
