#!/usr/bin/env python3
"""Placed cells of the block, eight tiles and the top's own, against the cell target."""

import argparse
import re
import sys

LEFT_OUT = ("FILLER", "DECAP")
HOLD_PREFIX = "hold"
CLOCK_PREFIXES = ("clkbuf", "tile_clock", "leaf_clock", "latch_clock")


class CountError(Exception):
    pass


def read_components(path):
    """Design name and (instance, master, status) of every component of a DEF."""
    try:
        handle = open(path)
    except OSError as error:
        raise CountError(f"can't read {path}: {error}")
    design = None
    declared = None
    components = []
    statement = []
    inside = False
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not inside:
                if words[:1] == ["DESIGN"] and len(words) >= 2:
                    design = words[1]
                elif words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise CountError(f"{path}:{number}: unreadable line: {line.strip()}")
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                inside = False
                break
            statement += words
            if not statement or statement[-1] != ";":
                continue

            # one component: - NAME MASTER [+ PLACED|FIXED|COVER|UNPLACED ...] ;
            if len(statement) < 4 or statement[0] != "-":
                raise CountError(f"{path}:{number}: unreadable component: {' '.join(statement)}")
            status = None
            for index, word in enumerate(statement[:-1]):
                if word == "+" and statement[index + 1] in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                    status = statement[index + 1]
            components.append((statement[1], statement[2], status))
            statement = []
    if design is None:
        raise CountError(f"{path} has no DESIGN line")
    if declared is None:
        raise CountError(f"{path} has no COMPONENTS section")
    if inside or statement:
        raise CountError(f"{path} ends inside its COMPONENTS section")
    if len(components) != declared:
        raise CountError(f"{path} declares {declared} components and lists {len(components)}")
    return design, components


def count_level(path, tile_design=None):
    """Counted cells of one level by group, the cells left out, and the tile instances."""
    design, components = read_components(path)
    groups = {"taps": 0, "hold buffers": 0, "clock buffers": 0, "others": 0}
    left_out = {prefix: 0 for prefix in LEFT_OUT}
    tiles = []
    for instance, master, status in components:
        if tile_design is not None and master == tile_design:
            tiles.append(instance)
            continue
        if master.startswith(LEFT_OUT):
            left_out[next(prefix for prefix in LEFT_OUT if master.startswith(prefix))] += 1
            continue
        if status not in ("PLACED", "FIXED"):
            raise CountError(f"{path}: {instance} ({master}) is {status or 'without a placement'}")
        name = instance.replace("\\", "")
        if master.startswith("TAPCELL"):
            groups["taps"] += 1
        elif name.startswith(HOLD_PREFIX) and re.fullmatch(rf"{HOLD_PREFIX}\d+", name):
            groups["hold buffers"] += 1
        elif name.startswith(CLOCK_PREFIXES):
            groups["clock buffers"] += 1
        else:
            groups["others"] += 1
    return design, groups, left_out, tiles


def describe(design, groups, left_out):
    total = sum(groups.values())
    parts = ", ".join(f"{name} {count:,}" for name, count in groups.items())
    dropped = " and ".join(f"{count:,} {prefix.lower()}s" for prefix, count in left_out.items())
    return total, f"check_cells: {design:<12} {total:,} placed ({parts}), {dropped} left out"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tiles", type=int, required=True, help="tile instances that the top must hold")
    parser.add_argument("--limit", type=int, required=True, help="most placed cells of the block")
    args = parser.parse_args()

    try:
        tile_design, tile_groups, tile_left_out, _ = count_level(args.tile_def)
        top_design, top_groups, top_left_out, tiles = count_level(args.top_def, tile_design)
        if len(tiles) != args.tiles:
            raise CountError(f"{args.top_def} holds {len(tiles)} instances of {tile_design}, not {args.tiles}")
    except CountError as error:
        print(f"check_cells: FAIL, {error}")
        return 1

    tile_total, line = describe(tile_design, tile_groups, tile_left_out)
    print(line)
    top_total, line = describe(top_design, top_groups, top_left_out)
    print(line)
    block = len(tiles) * tile_total + top_total
    print(f"check_cells: block        {len(tiles)} x {tile_total:,} + {top_total:,} = {block:,} placed, "
          + ", ".join(f"{name} {len(tiles) * tile_groups[name] + top_groups[name]:,}" for name in tile_groups))
    if block > args.limit:
        print(f"check_cells: FAIL, {block:,} placed cells, {block - args.limit:,} over the limit of {args.limit:,}")
        return 1
    print(f"check_cells: PASS, {block:,} placed cells, limit {args.limit:,}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
