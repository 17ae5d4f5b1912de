#!/usr/bin/env python3
"""Windows read by several draws of sign-off's DRC, and their markers, for each level."""

import argparse
import collections
import glob
import json
import os
import re
import sys

import klayout.db as db

# M2 and M3 of the kit's GDS map, and the base layers (well, fin, gate, active)
EXTENT_LAYERS = [(20, 0), (30, 0)]
BASE_LAYERS = [(1, 0), (2, 0), (7, 0), (10, 0)]


def window_box(path):
    # A window's GDS keeps the wires that cross its edges whole (M2 across its width, M3 across
    # its height), so its extent is where the extents of those two layers meet. Some windows
    # hold no M2 or M3 at all, only a small patch of base layers; they are told apart by the
    # extent of all their shapes.
    window = db.Layout()
    window.read(path)
    cell = window.top_cell()
    dbu = window.dbu
    box = None
    for layer in EXTENT_LAYERS:
        index = window.find_layer(*layer)
        extent = db.Region(cell.begin_shapes_rec(index)).bbox() if index is not None else db.Box()
        box = extent if box is None else box & extent
    kind = "metal"
    if box.empty():
        kind = "base"
        box = db.Box()
        for layer in BASE_LAYERS:
            index = window.find_layer(*layer)
            if index is not None:
                box += db.Region(cell.begin_shapes_rec(index)).bbox()
        if box.empty():
            return None
    return (kind, round(box.left * dbu, 2), round(box.bottom * dbu, 2), round(box.right * dbu, 2), round(box.top * dbu, 2))


def read_draw(folder, errors):
    report_path = os.path.join(os.path.dirname(folder.rstrip("/")), "report.json")
    if not os.path.exists(report_path):
        errors.append(f"{folder}: no report.json beside it")
        return None
    check = json.load(open(report_path))["checks"].get("drc")
    if check is None:
        errors.append(f"{report_path}: no drc check")
        return None
    total = None
    for note in check.get("notes", []):
        found = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if found:
            total = int(found.group(2))
    if total is None:
        errors.append(f"{report_path}: no note on the windows")
        return None
    stock = check.get("figures", {}).get("drc_stock_markers", {}).get("value")
    judged = check.get("figures", {}).get("drc_violations", {}).get("value")
    if stock is None or judged is None:
        errors.append(f"{report_path}: no marker figures")
        return None

    files = sorted(glob.glob(f"{folder}/window*.gds"), key=lambda name: int(re.findall(r"window(\d+)", name)[-1]))
    if not files:
        errors.append(f"{folder}: no window files")
        return None
    boxes = set()
    base = 0
    for path in files:
        box = window_box(path)
        if box is None:
            errors.append(f"{path}: empty window, not located")
            continue
        if box[0] == "base":
            base += 1
        else:
            boxes.add(box)

    rules = collections.Counter()
    violations = os.path.join(folder, "violations.txt")
    if not os.path.exists(violations):
        errors.append(f"{violations}: missing")
    else:
        for line in open(violations):
            if line.strip():
                rules[line.split()[0]] += 1
    if sum(rules.values()) != stock + judged:
        errors.append(f"{violations}: {sum(rules.values())} markers, the report counts {stock + judged}")
    return {"status": check["status"], "total": total, "windows": boxes, "base": base, "files": len(files),
            "judged": judged, "stock": stock, "rules": rules}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs="+", action="append", required=True,
                        metavar=("NAME", "DRC_FOLDER"), help="a level's name and the drc folders of its draws")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    errors = []
    lines = []
    for entry in args.level:
        name, folders = entry[0], entry[1:]
        if not folders:
            errors.append(f"{name}: no drc folder given")
            continue
        union = set()
        totals = set()
        base_total = 0
        lines.append(f"{name}")
        for folder in folders:
            draw = read_draw(folder, errors)
            if draw is None:
                continue
            if draw["status"] != "pass":
                errors.append(f"{folder}: the drc check did not pass ({draw['status']})")
            totals.add(draw["total"])
            new = len(draw["windows"] - union)
            union |= draw["windows"]
            base = draw["base"]
            base_total += base
            rules = ", ".join(f"{rule} {count}" for rule, count in sorted(draw["rules"].items()))
            lines.append(f"  {folder}: {draw['status']}, {draw['files']} windows, {base} of them without M2 and M3 "
                         f"({new} with M2 and M3 not read before), "
                         f"{draw['judged']} markers in judged rules, {draw['stock']} in unjudged rules ({rules})")
        if len(totals) == 1:
            total = totals.pop()
            metal = sum(1 for box in union if box[0] == "metal")
            lines.append(f"  {name}: {metal} distinct windows with M2 and M3 read by {len(folders)} draws, of the "
                         f"die's {total} windows ({100.0 * metal / total:.1f}%), and {base_total} windows without "
                         f"them, which hold a small patch of base layers and are not told apart")
        elif totals:
            errors.append(f"{name}: the draws count different numbers of windows: {sorted(totals)}")

    with open(args.out, "w") as out:
        for line in lines:
            out.write(line + "\n")
        for error in errors:
            out.write(f"error: {error}\n")
        out.write(f"drc_draws: {'FAIL' if errors else 'PASS'}\n")
    print(open(args.out).read(), end="")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
