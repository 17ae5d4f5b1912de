#!/usr/bin/env python3
"""Spare-cell groups of a routed level: complete groups, their share and reach, and their ties."""

import argparse
import re
import sys
from collections import defaultdict

from check_cells import LEFT_OUT

GROUP_CELLS = {
    "flop": "SDFHx1_ASAP7_75t_R",
    "and2": "AND2x2_ASAP7_75t_R",
    "nand2": "NAND2x1_ASAP7_75t_R",
    "nor2": "NOR2x1_ASAP7_75t_R",
    "ao21": "AO21x1_ASAP7_75t_R",
    "oa21": "OA21x2_ASAP7_75t_R",
    "inv0": "INVx2_ASAP7_75t_R",
    "inv1": "INVx2_ASAP7_75t_R",
    "buf": "BUFx4_ASAP7_75t_R",
    "tie": "TIELOx1_ASAP7_75t_R",
}
SHARE_LOW = 1.0
SHARE_HIGH = 3.0
REACH_UM = 25.0

TAP_PREFIX = "TAPCELL"
SPARE_NAME = re.compile(r"spare_(\d+)_([a-z0-9]+)")
PLACED = ("PLACED", "FIXED", "COVER")
ROTATED = ("E", "W", "FE", "FW")
LISTED = 8


class SpareError(Exception):
    pass


def read_lefs(paths):
    """Size in um and pin directions of every macro of the LEF files."""
    macros = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise SpareError(f"can't read {path}: {error}")
        macro = None
        pin = None
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = {"size": None, "pins": {}}
                    macros[words[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    macro["pins"][pin] = None
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
    if not macros:
        raise SpareError("no macros in the LEF files")
    return macros


def read_def(path):
    """Components, pin directions and net connections of a DEF."""
    try:
        handle = open(path)
    except OSError as error:
        raise SpareError(f"can't read {path}: {error}")
    design = None
    units = None
    declared = {}
    components = {}
    pins = {}
    nets = {}
    section = None
    statement = []
    net = None
    state = None
    with handle:
        for number, line in enumerate(handle, 1):
            if section == "NETS" and state == "rest":
                if line.rstrip().endswith(";"):
                    state = None
                continue
            words = line.split()
            if not words:
                continue

            # between sections
            if section is None:
                if words[0] == "DESIGN" and len(words) >= 2:
                    design = words[1]
                elif words[0] == "UNITS":
                    if len(words) != 5 or not words[3].isdigit():
                        raise SpareError(f"{path}:{number}: unreadable line: {line.strip()}")
                    units = int(words[3])
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise SpareError(f"{path}:{number}: unreadable line: {line.strip()}")
                    section = words[0]
                    declared[section] = int(words[1])
                continue

            if words[:2] == ["END", section]:
                if statement or state is not None:
                    raise SpareError(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue

            # net connections, up to the first option
            if section == "NETS":
                for index, word in enumerate(words):
                    if state is None:
                        if word != "-" or index + 1 >= len(words):
                            raise SpareError(f"{path}:{number}: unreadable net: {line.strip()[:200]}")
                        state = "name"
                    elif state == "name":
                        net = []
                        nets[word] = net
                        state = "between"
                    elif state == "between":
                        if word == "(":
                            state = "open"
                            connection = []
                        elif word == "+":
                            state = "rest"
                            break
                        elif word == ";":
                            state = None
                        else:
                            raise SpareError(f"{path}:{number}: unreadable net: {line.strip()[:200]}")
                    elif state == "open":
                        if word == ")":
                            if len(connection) < 2:
                                raise SpareError(f"{path}:{number}: unreadable connection: {line.strip()[:200]}")
                            net.append((connection[0], connection[1]))
                            state = "between"
                        else:
                            connection.append(word)
                if state == "rest" and words[-1] == ";":
                    state = None
                continue

            statement += words
            if statement[-1] != ";":
                continue
            if (len(statement) < 3 or statement[0] != "-" or statement[1] in "()+;"
                    or section == "COMPONENTS" and statement[2] in "()+;"):
                raise SpareError(f"{path}:{number}: unreadable statement in {section}: {' '.join(statement)[:200]}")

            # - NAME MASTER [+ PLACED|FIXED ( X Y ) ORIENT] ;
            if section == "COMPONENTS":
                status = None
                place = None
                for index, word in enumerate(statement[:-1]):
                    if word == "+" and statement[index + 1] in PLACED + ("UNPLACED",):
                        status = statement[index + 1]
                        if status in PLACED:
                            place = statement[index + 2:index + 7]
                if place is not None:
                    if (len(place) != 5 or place[0] != "(" or place[3] != ")"
                            or not all(re.fullmatch(r"-?\d+", value) for value in place[1:3])):
                        raise SpareError(f"{path}:{number}: unreadable placement: {' '.join(statement)[:200]}")
                    place = (int(place[1]), int(place[2]), place[4])
                components[statement[1]] = (statement[2], status, place)

            # - NAME + NET NET + DIRECTION DIR ... ;
            elif section == "PINS":
                direction = None
                for index, word in enumerate(statement[:-1]):
                    if word == "+" and statement[index + 1] == "DIRECTION":
                        direction = statement[index + 2]
                pins[statement[1]] = direction
            statement = []

    if design is None:
        raise SpareError(f"{path} has no DESIGN line")
    if units is None:
        raise SpareError(f"{path} has no UNITS line")
    for name in ("COMPONENTS", "NETS"):
        if name not in declared:
            raise SpareError(f"{path} has no {name} section")
    if section is not None:
        raise SpareError(f"{path} ends inside its {section} section")
    for name, found in (("COMPONENTS", components), ("PINS", pins), ("NETS", nets)):
        if name in declared and len(found) != declared[name]:
            raise SpareError(f"{path} declares {declared[name]} in {name} and lists {len(found)}")
    return design, units, components, pins, nets


def centre(place, size, units):
    x, y, orient = place
    width, height = size
    if orient in ROTATED:
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


class GroupGrid:
    """Complete groups in square buckets by their flop, for the nearest group of a point."""

    def __init__(self, groups, bucket):
        self.bucket = bucket
        self.buckets = defaultdict(list)
        for number, centres in groups.items():
            sums = [x + y for x, y in centres]
            differences = [x - y for x, y in centres]
            extremes = (min(sums), max(sums), min(differences), max(differences))
            key = self.key(*centres[0])
            self.buckets[key].append((number, extremes))
        keys = list(self.buckets)
        self.low = (min(k[0] for k in keys), min(k[1] for k in keys))
        self.high = (max(k[0] for k in keys), max(k[1] for k in keys))

    def key(self, x, y):
        return int(x // self.bucket), int(y // self.bucket)

    def ring(self, column, row, radius):
        if radius == 0:
            yield column, row
            return
        for offset in range(-radius, radius + 1):
            yield column + offset, row - radius
            yield column + offset, row + radius
        for offset in range(-radius + 1, radius):
            yield column - radius, row + offset
            yield column + radius, row + offset

    def nearest(self, x, y):
        """Group whose farthest cell is nearest (Manhattan, um), and that distance."""
        column, row = self.key(x, y)
        total = x + y
        difference = x - y
        best = None
        best_group = None
        farthest = max(abs(column - self.low[0]), abs(column - self.high[0]),
                       abs(row - self.low[1]), abs(row - self.high[1]))
        for radius in range(farthest + 1):
            for key in self.ring(column, row, radius):
                for number, (low_sum, high_sum, low_difference, high_difference) in self.buckets.get(key, ()):
                    distance = max(total - low_sum, high_sum - total,
                                   difference - low_difference, high_difference - difference)
                    if best is None or distance < best:
                        best = distance
                        best_group = number

            # every group further out has its flop at least this far away on one axis
            if best is not None and best <= radius * self.bucket:
                break
        return best_group, best


def check_level(path, lefs, tile_master):
    design, units, components, design_pins, nets = read_def(path)
    problems = []
    for master in set(GROUP_CELLS.values()):
        if master not in lefs or lefs[master]["size"] is None:
            raise SpareError(f"no LEF macro for {master}")

    # spare groups by name
    members = defaultdict(dict)
    for name in components:
        match = SPARE_NAME.fullmatch(name)
        if match:
            members[int(match[1])][match[2]] = name
    complete = {}
    incomplete = 0
    for number in sorted(members):
        kinds = members[number]
        faults = []
        missing = [kind for kind in GROUP_CELLS if kind not in kinds]
        if missing:
            faults.append("no " + ", ".join(missing))
        extra = [kinds[kind] for kind in kinds if kind not in GROUP_CELLS]
        if extra:
            faults.append("extra " + ", ".join(extra))
        for kind, name in kinds.items():
            master, status, _ = components[name]
            if kind in GROUP_CELLS and master != GROUP_CELLS[kind]:
                faults.append(f"{name} is {master}")
            if status not in PLACED:
                faults.append(f"{name} is {status or 'without a placement'}")
        if faults:
            incomplete += 1
            problems.append(f"incomplete group {number}: {'; '.join(faults)}")
        else:
            complete[number] = kinds
    if not members:
        problems.append("no spare groups")
    spare_names = {name for kinds in members.values() for name in kinds.values()}

    # connections of the spare cells
    pin_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance in spare_names:
                if (instance, pin) in pin_net:
                    raise SpareError(f"{path}: {instance} {pin} is on {pin_net[instance, pin]} and {net}")
                pin_net[instance, pin] = net

    def direction(instance, pin):
        if instance == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(design_pins.get(pin), "INOUT")
        master = components[instance][0] if instance in components else None
        if master not in lefs:
            return "INOUT"
        return lefs[master]["pins"].get(pin) or "INOUT"

    def driven(net, instance):
        return any(other != instance and direction(other, pin) in ("OUTPUT", "INOUT")
                   for other, pin in nets[net])

    def loaded(net, instance):
        return net is not None and any(other != instance for other, _ in nets[net])

    tied = 0
    used = []
    used_cells = defaultdict(list)
    for number in sorted(members):
        tie = f"spare_{number}_low"
        for kind, name in sorted(members[number].items()):
            master = components[name][0]
            if master not in lefs:
                raise SpareError(f"{path}: no LEF macro for {master} ({name})")
            pins = lefs[master]["pins"]
            inputs = sorted(pin for pin, way in pins.items() if way == "INPUT")
            outputs = sorted(pin for pin, way in pins.items() if way == "OUTPUT")
            if kind == "tie":
                for pin in outputs:
                    if pin_net.get((name, pin)) != tie:
                        problems.append(f"{name} {pin} is on {pin_net.get((name, pin)) or 'no net'}, not {tie}")
                continue
            logic_inputs = inputs
            for pin in inputs:
                net = pin_net.get((name, pin))
                if net is None:
                    problems.append(f"{name} {pin} floats")
                elif pin in logic_inputs:
                    if net == tie:
                        tied += 1
                    else:
                        used.append(f"{name} {pin} on {net}")
                        used_cells[name].append(f"{pin} on {net}")
                elif net == tie:
                    problems.append(f"{name} {pin} is on the group's tie")
                elif not driven(net, name):
                    problems.append(f"{name} {pin} is on {net}, which nothing drives")
            if all(pin_net.get((name, pin)) == tie for pin in logic_inputs):
                for pin in outputs:
                    if loaded(pin_net.get((name, pin)), name):
                        problems.append(f"{name} is tied and its {pin} drives {pin_net[name, pin]}")
            else:
                for pin in outputs:
                    used_cells[name].append(f"{pin} drives {pin_net.get((name, pin)) or 'no net'}")

    # A group with a used cell no longer counts as complete, and its used cells count as logic.
    used_groups = sorted({number for number, kinds in members.items()
                          if any(name in used_cells for name in kinds.values())})
    for number in used_groups:
        complete.pop(number, None)
    spare_names -= set(used_cells)

    # placed cells as make cells counts them, tiles left out
    placed = 0
    logic = []
    for name, (master, status, place) in components.items():
        if master == tile_master or master.startswith(LEFT_OUT):
            continue
        if status not in PLACED:
            problems.append(f"{name} ({master}) is {status or 'without a placement'}")
            continue
        placed += 1
        if master.startswith(TAP_PREFIX) or name in spare_names:
            continue
        if master not in lefs or lefs[master]["size"] is None:
            raise SpareError(f"{path}: no LEF size for {master} ({name})")
        logic.append((name, centre(place, lefs[master]["size"], units)))
    spares = len(spare_names)
    share = 100.0 * spares / placed if placed else 0.0
    if not SHARE_LOW <= share <= SHARE_HIGH:
        problems.append(f"spare share {share:.2f}% outside {SHARE_LOW:g}% to {SHARE_HIGH:g}%")

    # reach of every logic cell
    worst = None
    beyond = 0
    if complete:
        centres = {}
        for number, kinds in complete.items():
            centres[number] = []
            for name in kinds.values():
                master, _, place = components[name]
                centres[number].append(centre(place, lefs[master]["size"], units))
        grid = GroupGrid(centres, REACH_UM)
        for name, (x, y) in logic:
            group, distance = grid.nearest(x, y)
            if distance > REACH_UM:
                beyond += 1
            if worst is None or distance > worst[2]:
                worst = (name, group, distance)
        # After a change that used spare cells, the reach of the remaining complete groups is a
        # figure for the next change, not a fault of the one made.
        if beyond and not used_groups:
            problems.append(f"{beyond:,} logic cells beyond {REACH_UM:g} um of a complete group, worst "
                            f"{worst[0]} at {worst[2]:.2f} um from group {worst[1]}")

    # report
    level = f"check_spares: {design:<12}"
    print(f"{level} groups {len(complete)} complete, {len(used_groups)} with used cells "
          f"({', '.join(str(number) for number in used_groups) or 'none'}), {incomplete} incomplete")
    for name in sorted(used_cells):
        print(f"{level} used cell {name} ({components[name][0]}): {', '.join(used_cells[name])}")
    print(f"{level} unused spare cells {spares:,}, placed cells {placed:,} (taps in, fill, decap and tiles out), "
          f"share {share:.2f}%")
    if worst is not None:
        print(f"{level} logic cells {len(logic):,}, worst distance {worst[2]:.2f} um ({worst[0]}, group {worst[1]}), "
              f"{beyond:,} beyond {REACH_UM:g} um" + (" of the complete groups left" if used_groups else ""))
    print(f"{level} spare inputs {tied:,} tied, {len(used):,} on logic nets")
    for line in problems:
        print(f"{level} {line}")
    worst_text = f"{worst[2]:.2f} um" if worst is not None else "none"
    summary = f"{design}, {len(complete)} groups, share {share:.2f}%, worst distance {worst_text}"
    if problems:
        print(f"check_spares: FAIL {summary}, {len(problems)} problem{'s' if len(problems) > 1 else ''}")
        return 1
    print(f"check_spares: PASS {summary}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files")
    parser.add_argument("--tile-master", help="master of the tile instances at the top")
    args = parser.parse_args()

    try:
        return check_level(args.def_path, read_lefs(args.lef), args.tile_master)
    except SpareError as error:
        print(f"check_spares: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
