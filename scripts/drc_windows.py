#!/usr/bin/env python3
"""Which windows of sign-off's DRC runs held the shapes that a change made."""

import argparse
import glob
import re
import sys

import klayout.db as db

# M2 and M3 of the kit's GDS map
EXTENT_LAYERS = [(20, 0), (30, 0)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changes", required=True, help="GDS of the changed shapes (mask_diff.py --changes)")
    parser.add_argument("--drc", nargs="+", required=True, help="drc folders of sign-off runs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changes = db.Layout()
    changes.read(args.changes)
    top = changes.top_cell()
    wanted = {}
    for index in changes.layer_indexes():
        info = changes.get_info(index)
        region = db.Region(top.shapes(index))
        if not region.is_empty():
            wanted[(info.layer, info.datatype)] = region.merged()
    if not wanted:
        print("drc_windows: FAIL, the change file holds no shape")
        return 1
    remaining = {key: region.dup() for key, region in wanted.items()}

    lines = []
    windows = 0
    unlocated = 0
    for folder in args.drc:
        files = sorted(glob.glob(f"{folder}/window*.gds"), key=lambda name: int(re.findall(r"window(\d+)", name)[-1]))
        if not files:
            print(f"drc_windows: FAIL, no window files in {folder}")
            return 1
        for path in files:
            windows += 1
            window = db.Layout()
            window.read(path)
            cell = window.top_cell()

            # A window's GDS keeps the rails and wires that cross its edges whole, the horizontal
            # ones of M2 across its width and the vertical ones of M3 across its height, so its
            # extent is where the extents of those two layers meet.
            # A window without both layers cannot be located, and is credited with nothing.
            box = None
            for layer in EXTENT_LAYERS:
                index = window.find_layer(*layer)
                extent = db.Region(cell.begin_shapes_rec(index)).bbox() if index is not None else db.Box()
                box = extent if box is None else box & extent
            if box.empty():
                unlocated += 1
                continue
            scale = window.dbu / changes.dbu
            area = db.Region(db.Box(round(box.left * scale), round(box.bottom * scale),
                                    round(box.right * scale), round(box.top * scale)))
            held = 0
            for key, region in wanted.items():
                inside = region & area
                if inside.is_empty():
                    continue
                held += inside.count()
                remaining[key] -= inside
            if held:
                lines.append(f"{path}: {held} changed shapes")

    with open(args.out, "w") as out:
        out.write(f"# {windows} windows in {len(args.drc)} runs against {args.changes}, "
                  f"{unlocated} without M2 and M3 not located\n")
        for line in lines:
            out.write(line + "\n")
        missing = 0
        for key, region in sorted(remaining.items()):
            region = region.merged()
            if not region.is_empty():
                missing += region.count()
                box = region.bbox()
                dbu = changes.dbu
                out.write(f"not read: layer {key[0]}/{key[1]}, {region.count()} shapes within "
                          f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f}) um\n")
        total = sum(region.count() for region in wanted.values())
        out.write(f"drc_windows: {'PASS' if not missing else 'FAIL'}, {total} changed shapes, "
                  f"{missing} not in any window read\n")
    print(open(args.out).read(), end="")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
