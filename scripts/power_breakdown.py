#!/usr/bin/env python3
"""Power of the routed block by level and class, from the flat runs and from sign-off's own files."""

import argparse
import collections
import glob
import gzip
import os
import re
import sys
import threading

CLASSES = [
    "clock buffers",
    "clock gates",
    "free flops",
    "gated flops, clock",
    "gated flops, data",
    "gated flops, unsplit",
    "latches",
    "combinational",
    "hold buffers",
    "repair buffers",
    "leakage",
]

HOLD_CLASSES = ["scan link", "core input", "link", "register to register", "other"]

# buffers that the flow's and the ECO stage's repairs insert, by their instance names
REPAIR_NAMES = re.compile(r"^(rebuffer|split|input|output|wire|max_length|max_cap|max_slew|load_slew|place|"
                          r"remap|clone|gate_clone|fanout|buffer)\d*(_\d+)?$")
HOLD_NAMES = re.compile(r"^(hold\d+|core_hold_\d+)$")


class Failure(Exception):
    pass


def fail(text):
    raise Failure(text)


def open_text(path):
    if not os.path.isfile(path):
        fail(f"can't read {path}")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# Liberty: pin directions and what each cell is

def read_liberty(directory):
    cells = {}
    paths = []
    for group in ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]:
        for vt in ["RVT", "LVT", "SLVT"]:
            found = sorted(glob.glob(os.path.join(directory, f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*")))
            if not found:
                fail(f"no {group} {vt} library at TT in {directory}")
            paths.append(found[0])
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            functions = {}
            pin_matches = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body))
            for pin_index, pin_match in enumerate(pin_matches):
                pin_end = pin_matches[pin_index + 1].start() if pin_index + 1 < len(pin_matches) else len(body)
                pin_body = body[pin_match.end():pin_end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    fail(f"pin {pin_match.group(1)} of {match.group(1)} has no direction in {path}")
                pins[pin_match.group(1)] = direction.group(1)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if function:
                    functions[pin_match.group(1)] = function.group(1).replace(" ", "")
            inputs = [pin for pin, way in pins.items() if way == "input"]
            outputs = [pin for pin, way in pins.items() if way == "output"]
            if "clock_gating_integrated_cell" in body:
                kind = "gate"
            elif re.search(r"\bff\s*\(", body):
                kind = "flop"
            elif re.search(r"\blatch\s*\(", body):
                kind = "latch"
            elif not outputs:
                kind = "physical"
            elif len(inputs) == 1 and len(outputs) == 1 and functions.get(outputs[0]) == inputs[0]:
                kind = "buffer"
            elif len(inputs) == 1 and len(outputs) == 1 and functions.get(outputs[0]) in (
                    f"!{inputs[0]}", f"(!{inputs[0]})", f"{inputs[0]}'"):
                kind = "inverter"
            else:
                kind = "logic"
            cells[match.group(1)] = {"pins": pins, "kind": kind}
    if not cells:
        fail(f"no cells in the Liberty of {directory}")
    return cells


# structural Verilog as written by the router

def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def split_statements(text):
    # An escaped name runs to the next white space, so a ';' inside one would end it early.
    statements = []
    current = []
    position = 0
    for match in re.finditer(r"\\\S+|;", text):
        if match.group(0) == ";":
            current.append(text[position:match.start()])
            statements.append("".join(current).strip())
            current = []
            position = match.end()
    tail = text[position:].strip()
    if tail:
        statements.append(tail)
    return statements


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_bits = {}
        self.buses = {}
        self.instances = {}
        self.aliases = []


def expand(name, buses):
    if name in buses:
        high, low = buses[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def read_verilog(path):
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    module = None
    for statement in split_statements(text):
        if not statement:
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            module = None
            if not statement:
                continue
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword == "module":
            module = Module(clean(words[1].split("(")[0]))
            modules[module.name] = module
            continue
        if module is None:
            fail(f"{path}: statement outside a module: {statement[:80]}")
        if keyword in ("input", "output", "inout", "wire"):
            match = re.match(r"^(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
            if not match:
                fail(f"{path}: unread declaration: {statement[:80]}")
            names = [clean(name) for name in match.group(4).split(",")]
            for name in names:
                if match.group(2) is not None:
                    module.buses[name] = (int(match.group(2)), int(match.group(3)))
                if keyword != "wire":
                    module.ports[name] = keyword
                    for bit in expand(name, module.buses):
                        module.port_bits[bit] = keyword
            continue
        if keyword == "assign":
            match = re.match(r"^assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if not match:
                fail(f"{path}: unread assignment: {statement[:80]}")
            module.aliases.append((clean(match.group(1)), clean(match.group(2))))
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"{path}: unread line: {statement[:80]}")
        cell, name, body = match.group(1), clean(match.group(2)), match.group(3)
        connections = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|(?:\\\S+\s*)|[^)]*?)\s*\)", body):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                nets = []
                for part in value[1:-1].split(","):
                    nets.extend(expand(clean(part), module.buses))
            else:
                nets = expand(clean(value), module.buses)
            connections[pin] = nets
        module.instances[name] = (cell, connections)
    return modules


# one level as a graph of nets

class Level:
    def __init__(self, name, module, cells, block_modules):
        self.name = name
        self.module = module
        self.cells = cells
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.kind = {}
        self.pins = {}
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.aliases:
            parent[find(left)] = find(right)
        self.find = find

        for bit, way in module.port_bits.items():
            net = find(bit)
            if way == "input":
                self.drivers[net] = ("port", bit)
            else:
                self.loads[net].append(("port", bit))

        for inst, (cell, connections) in module.instances.items():
            if cell in cells:
                self.kind[inst] = cells[cell]["kind"]
                directions = cells[cell]["pins"]
                self.pins[inst] = {}
                for pin, nets in connections.items():
                    if pin not in directions:
                        fail(f"{name}: {inst} connects {pin}, which {cell} does not have")
                    if len(nets) != 1:
                        fail(f"{name}: {inst} pin {pin} has {len(nets)} nets")
                    net = find(nets[0])
                    self.pins[inst][pin] = net
                    if directions[pin] == "output":
                        self.drivers[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))
            elif cell in block_modules:
                self.kind[inst] = "block"
                block = block_modules[cell]
                self.pins[inst] = {}
                for pin, nets in connections.items():
                    bits = expand(pin, block.buses)
                    if len(bits) != len(nets):
                        fail(f"{name}: {inst} pin {pin} has {len(nets)} nets for {len(bits)} bits")
                    for bit, net in zip(bits, nets):
                        net = find(net)
                        self.pins[inst][bit] = net
                        if block.port_bits.get(bit) == "output":
                            self.drivers[net] = (inst, bit)
                        else:
                            self.loads[net].append((inst, bit))
            else:
                fail(f"{name}: {inst} is a {cell}, which is neither in the Liberty nor a hardened level")

    def output_net(self, inst):
        cell = self.module.instances[inst][0]
        for pin, net in self.pins[inst].items():
            if self.cells[cell]["pins"].get(pin) == "output":
                return net
        return None


# clock tree, from the clock port through buffers, inverters and clock gates

def trace_clock(level, port="clk"):
    net = level.find(port)
    if level.drivers.get(net) != ("port", port):
        fail(f"{level.name} has no clock port {port}")
    tree = {}
    flop_gate = {}
    latches = set()
    stray = []
    queue = collections.deque([(net, None)])
    seen = {net}
    while queue:
        net, gate = queue.popleft()
        for inst, pin in level.loads.get(net, []):
            if inst == "port":
                continue
            kind = level.kind[inst]
            if kind in ("buffer", "inverter"):
                tree[inst] = "clock buffers"
                onward = level.output_net(inst)
                if onward is not None and onward not in seen:
                    seen.add(onward)
                    queue.append((onward, gate))
            elif kind == "gate" and pin == "CLK":
                tree[inst] = "clock gates"
                onward = level.pins[inst].get("GCLK")
                if onward is not None and onward not in seen:
                    seen.add(onward)
                    queue.append((onward, inst))
            elif kind == "flop" and pin == "CLK":
                flop_gate[inst] = gate
            elif kind == "latch" and pin == "CLK":
                latches.add(inst)
            elif kind == "block":
                continue
            else:
                stray.append(f"{inst}/{pin}")
    if stray:
        fail(f"{level.name}: the clock reaches {len(stray)} pins that are no clock pins, such as {', '.join(stray[:5])}")
    return tree, flop_gate, latches


def register_name(inst):
    name = inst.split("$", 1)[0]
    name = re.sub(r"\[\d+\]", "[*]", name)
    return re.sub(r"(\[\*\])+$", "", name)


def gate_group(inst):
    name = re.sub(r"\[\d+\]", "[*]", inst)
    return re.sub(r"\.u_icg$", "", name)


def classify(level):
    tree, flop_gate, latches = trace_clock(level)
    classes = {}
    unclassified = []
    for inst, kind in level.kind.items():
        if inst in tree:
            classes[inst] = tree[inst]
        elif kind == "flop":
            if inst not in flop_gate:
                unclassified.append(f"{inst} (flop without clock)")
                continue
            classes[inst] = "gated flops" if flop_gate[inst] else "free flops"
        elif kind == "latch":
            if inst not in latches:
                unclassified.append(f"{inst} (latch without clock)")
                continue
            classes[inst] = "latches"
        elif kind == "gate":
            unclassified.append(f"{inst} (clock gate off the tree)")
        elif kind in ("buffer", "inverter") and HOLD_NAMES.match(inst):
            classes[inst] = "hold buffers"
        elif kind in ("buffer", "inverter") and REPAIR_NAMES.match(inst):
            classes[inst] = "repair buffers"
        elif kind in ("buffer", "inverter", "logic"):
            if HOLD_NAMES.match(inst):
                unclassified.append(f"{inst} (hold name on a {kind})")
                continue
            classes[inst] = "combinational"
        elif kind == "physical":
            classes[inst] = "physical"
        elif kind == "block":
            classes[inst] = "block"
        else:
            unclassified.append(f"{inst} ({kind})")
    if unclassified:
        fail(f"{level.name}: {len(unclassified)} instances not classified, such as {', '.join(unclassified[:5])}")
    return classes, flop_gate


# hold buffers by the kind of path they sit on

def hold_paths(level, holds, counted):
    hold_set = set(holds)
    start_memo = {}
    end_memo = {}

    def starts(net):
        if net in start_memo:
            return start_memo[net]
        start_memo[net] = frozenset()
        driver = level.drivers.get(net)
        if driver is None:
            found = frozenset(["constant"]) if "'b" in net else frozenset(["undriven"])
        elif driver[0] == "port":
            found = frozenset(["input"])
        else:
            inst = driver[0]
            kind = level.kind[inst]
            if kind in ("flop", "latch"):
                found = frozenset(["register"])
            elif kind == "block":
                found = frozenset(["tile"])
            elif kind == "gate":
                found = frozenset(["clock"])
            else:
                cell = level.module.instances[inst][0]
                inputs = [pin_net for pin, pin_net in level.pins[inst].items()
                          if level.cells[cell]["pins"].get(pin) == "input"]
                found = frozenset().union(*[starts(pin_net) for pin_net in inputs]) if inputs else frozenset(["constant"])
        start_memo[net] = found
        return found

    def ends(net):
        if net in end_memo:
            return end_memo[net]
        end_memo[net] = frozenset()
        found = set()
        for inst, pin in level.loads.get(net, []):
            if inst == "port":
                found.add("output")
                continue
            kind = level.kind[inst]
            if kind == "flop":
                found.add("scan" if pin == "SI" else "register")
            elif kind == "latch":
                found.add("scan")
            elif kind == "gate":
                found.add("register")
            elif kind == "block":
                found.add("tile")
            elif kind in ("buffer", "inverter", "logic"):
                onward = level.output_net(inst)
                if onward is not None:
                    found |= ends(onward)
        end_memo[net] = frozenset(found)
        return end_memo[net]

    counts = collections.Counter()
    for inst in counted:
        if level.kind[inst] not in ("buffer", "inverter"):
            fail(f"{level.name}: hold buffer {inst} is a {level.kind[inst]}")
        cell = level.module.instances[inst][0]
        input_net = [net for pin, net in level.pins[inst].items() if level.cells[cell]["pins"].get(pin) == "input"][0]
        # walk back to the first hold cell of the chain, then classify the chain's path once per cell
        net = input_net
        while level.drivers.get(net, ("port",))[0] in hold_set:
            head = level.drivers[net][0]
            head_cell = level.module.instances[head][0]
            net = [pin_net for pin, pin_net in level.pins[head].items()
                   if level.cells[head_cell]["pins"].get(pin) == "input"][0]
        begin = starts(net)
        finish = ends(level.output_net(inst))
        direct = set()
        for load, pin in level.loads.get(level.output_net(inst), []):
            if load != "port" and level.kind[load] == "flop" and pin == "SI":
                direct.add("scan")
        if "scan" in direct or (finish == {"scan"}):
            kind = "scan link"
        elif "input" in begin:
            kind = "core input"
        elif "tile" in begin or "tile" in finish:
            kind = "link"
        elif begin <= {"register", "constant"} and finish and finish <= {"register"}:
            kind = "register to register"
        else:
            kind = "other"
        counts[kind] += 1
    return counts


def eco_hold_buffers(log_path, holds):
    with open_text(log_path) as handle:
        text = handle.read()
    counts = [int(count) for count in re.findall(r"RSZ-0032\] Inserted (\d+) hold buffers", text)]
    if "ECO before" not in text:
        fail(f"{log_path} is no log of the ECO stage")
    added = sum(counts)
    numbered = sorted(int(name[4:]) for name in holds if re.match(r"^hold\d+$", name))
    if added > len(numbered):
        fail(f"{log_path} inserted {added} hold buffers, more than the netlist's {len(numbered)}")
    # The resizer numbers its buffers on from the highest name in the database, so the ECO's are the
    # highest numbers. A repair that takes buffers back leaves gaps (release 1.1's top ECO left 31
    # over two hold repairs), so the count is taken from the top of the numbers, gaps or not.
    eco = numbered[len(numbered) - added:]
    return set(f"hold{number}" for number in eco)


# power tables

def read_tsv(path):
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        rows = []
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {number} has {len(fields)} fields, not {len(header)}")
            rows.append(fields)
    return header, rows


def read_power(path):
    header, rows = read_tsv(path)
    if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path} has an unexpected header")
    power = {}
    for fields in rows:
        try:
            values = [float(value) for value in fields[2:6]]
        except ValueError:
            fail(f"{path}: unread power of {fields[0]}")
        power[fields[0]] = (fields[1], values)
    return power


def read_signoff_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            # the activity ends where sign-off's own code that applies it starts
            if line.startswith("foreach {objects setter}"):
                break
            match = pattern.match(line)
            if not match:
                fail(f"{path} line {number} unread: {line[:80]}")
            name = match.group(1).replace("\\", "")
            if "." in name and "[" not in name.rsplit(".", 1)[1]:
                inst, pin = name.rsplit(".", 1)
                key = f"{inst}/{pin}"
            else:
                key = name
            activity[key] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_flat_pins(path):
    header, rows = read_tsv(path)
    activity = {}
    for fields in rows:
        try:
            activity[fields[0]] = (float(fields[1]), float(fields[2]))
        except ValueError:
            fail(f"{path}: unread activity of {fields[0]}")
    return activity


class View:
    """Power and pin activity of one level, under one activity."""

    def __init__(self, level, classes, flop_gate, power, clock_only, activity, copies):
        self.level = level
        self.classes = classes
        self.flop_gate = flop_gate
        self.power = power
        self.clock_only = clock_only
        self.activity = activity
        self.copies = copies


def split_flat(power, copies):
    levels = {"tile": collections.defaultdict(dict), "top": {}}
    for name, entry in power.items():
        copy, _, inner = name.partition("/")
        if inner and copy in copies:
            levels["tile"][copy][inner] = entry
        elif "/" in name:
            fail(f"instance {name} lies in no tile copy")
        else:
            levels["top"][name] = entry
    return levels


def class_table(classes, powers, clock_powers, scale):
    """mW per class, summed over the given power dicts and divided by scale."""
    split = clock_powers[0] is not None
    names = [name for name in CLASSES if (name != "gated flops, unsplit") == split or not name.startswith("gated")]
    table = collections.OrderedDict((name, 0.0) for name in names)
    for power, clock_only in zip(powers, clock_powers):
        for inst, (cell, values) in power.items():
            if inst not in classes:
                if re.match(r"^(FILLER|DECAP|TAPCELL)", cell):
                    continue
                fail(f"{inst} ({cell}) is in the power report and not in the netlist")
            kind = classes[inst]
            internal, switching, leakage, total = values
            dynamic = internal + switching
            table["leakage"] += leakage
            if kind in ("physical", "block"):
                if dynamic > 0:
                    fail(f"{inst} ({cell}) has dynamic power")
                continue
            if kind == "gated flops":
                if clock_only is None:
                    table["gated flops, unsplit"] += dynamic
                    continue
                if inst not in clock_only:
                    fail(f"{inst} was not computed without data activity")
                clock_values = clock_only[inst][1]
                clock_dynamic = clock_values[0] + clock_values[1]
                table["gated flops, clock"] += clock_dynamic
                table["gated flops, data"] += dynamic - clock_dynamic
            else:
                table[kind] += dynamic
        for inst, kind in classes.items():
            if kind not in ("block",) and inst not in power:
                fail(f"{inst} is in the netlist and has no power")
    return collections.OrderedDict((name, value * 1e3 / scale) for name, value in table.items())


def group_tables(level, classes, flop_gate, powers, activities, period_s):
    """Clock-gate groups and free-running register groups, averaged over the copies."""
    gates = collections.defaultdict(lambda: {"gates": set(), "flops": set()})
    for inst, kind in classes.items():
        if kind == "clock gates":
            gates[gate_group(inst)]["gates"].add(inst)
    for inst, gate in flop_gate.items():
        if gate:
            gates[gate_group(gate)]["flops"].add(inst)
    free = [inst for inst, kind in classes.items() if kind == "free flops"]
    copies = len(powers)

    def pin_density(inst, pin):
        values = []
        for activity in activities:
            key = f"{inst}/{pin}"
            if key not in activity:
                fail(f"no activity for {key}")
            values.append(activity[key][0])
        return sum(values) / len(values)

    def power_of(insts):
        return sum(power[inst][1][3] for power in powers for inst in insts) * 1e3 / copies

    full_rate = 2.0 / period_s
    rows = []
    for name in sorted(gates):
        group = gates[name]
        clock = sum(pin_density(gate, "GCLK") for gate in group["gates"]) / len(group["gates"]) / full_rate
        flops = sorted(group["flops"])
        data = sum(pin_density(flop, "D") for flop in flops) / len(flops) * period_s if flops else 0.0
        rows.append((name, len(group["gates"]), len(flops), clock, data, power_of(group["gates"] | group["flops"])))
    if free:
        clock = sum(pin_density(flop, "CLK") for flop in free) / len(free) / full_rate
        data = sum(pin_density(flop, "D") for flop in free) / len(free) * period_s
        rows.append(("free-running flops", 0, len(free), clock, data, power_of(free)))

    def registers(insts):
        grouped = collections.defaultdict(list)
        for inst in insts:
            grouped[register_name(inst)].append(inst)
        result = []
        for name, members in grouped.items():
            data = sum(pin_density(flop, "D") for flop in members) / len(members) * period_s
            result.append((name, len(members), data, power_of(members)))
        return sorted(result, key=lambda row: -row[3])[:15]

    gated = [inst for inst, kind in classes.items() if kind == "gated flops"]
    return rows, registers(free), registers(gated)


def format_table(header, rows, formats):
    cells = [header] + [[format_value(value, spec) for value, spec in zip(row, formats)] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    lines = []
    for index, row in enumerate(cells):
        lines.append("  ".join(value.ljust(width) if column == 0 else value.rjust(width)
                               for column, (value, width) in enumerate(zip(row, widths))))
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)


def format_value(value, spec):
    return spec.format(value) if spec else str(value)


def write_view(out, label, level_name, classes_mw, per_copy, groups, free_top, gated_top, tsv):
    total = sum(classes_mw.values())
    rows = []
    for name, value in classes_mw.items():
        share = 100.0 * value / total if total else 0.0
        rows.append([name, value, share] + ([value / per_copy] if per_copy else []))
        tsv.append([label, level_name, "class", name, f"{value:.5f}", f"{share:.2f}", ""])
    rows.append(["total", total, 100.0] + ([total / per_copy] if per_copy else []))
    tsv.append([label, level_name, "class", "total", f"{total:.5f}", "100.00", ""])
    header = ["class", "mW", "share %"] + (["mW per tile"] if per_copy else [])
    formats = ["", "{:.3f}", "{:.1f}"] + (["{:.3f}"] if per_copy else [])
    text = [f"{label}, {level_name}", "", format_table(header, rows, formats), ""]

    text.append(format_table(["clock-gate group", "gates", "flops", "clock runs", "D toggles", "mW"],
                             groups, ["", "", "", "{:.3f}", "{:.3f}", "{:.4f}"]))
    for name, gate_count, flops, clock, data, power in groups:
        tsv.append([label, level_name, "gate group", name, f"{power:.5f}", "",
                    f"gates={gate_count} flops={flops} clock={clock:.4f} data={data:.4f}"])
    text.append("")
    for title, registers in (("free-running register", free_top), ("gated register", gated_top)):
        text.append(format_table([title, "flops", "D toggles", "mW"], registers, ["", "", "{:.3f}", "{:.4f}"]))
        text.append("")
        for name, flops, data, power in registers:
            tsv.append([label, level_name, title, name, f"{power:.5f}", "", f"flops={flops} data={data:.4f}"])
    path = os.path.join(out, f"{label}_{level_name}.txt")
    with open(path, "w") as handle:
        handle.write("\n".join(text))
    print(f"power_breakdown: {label} {level_name} {total:.3f} mW, {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-eco-log", required=True)
    parser.add_argument("--top-eco-log", required=True)
    parser.add_argument("--signoff-dir", required=True)
    parser.add_argument("workloads", nargs="*")
    arguments = parser.parse_args()
    period_s = arguments.period_ps * 1e-12

    cells = read_liberty(arguments.liberty_dir)
    tile_modules = read_verilog(arguments.tile_netlist)
    if "ni_tile" not in tile_modules:
        fail(f"{arguments.tile_netlist} has no module ni_tile")
    top_modules = read_verilog(arguments.top_netlist)
    if "amethyst_ni" not in top_modules:
        fail(f"{arguments.top_netlist} has no module amethyst_ni")
    levels = {
        "tile": Level("ni_tile", tile_modules["ni_tile"], cells, {}),
        "top": Level("amethyst_ni", top_modules["amethyst_ni"], cells, {"ni_tile": tile_modules["ni_tile"]}),
    }
    classified = {name: classify(level) for name, level in levels.items()}
    os.makedirs(arguments.out, exist_ok=True)
    tsv = []

    # hold buffers
    hold_lines = []
    for name, log in (("tile", arguments.tile_eco_log), ("top", arguments.top_eco_log)):
        level = levels[name]
        classes = classified[name][0]
        holds = sorted(inst for inst, kind in classes.items() if kind == "hold buffers")
        counts = hold_paths(level, holds, holds)
        eco = eco_hold_buffers(log, holds)
        eco_counts = hold_paths(level, holds, sorted(eco))
        row = [name, len(holds)] + [counts[kind] for kind in HOLD_CLASSES] + [len(eco)] + \
            [eco_counts[kind] for kind in HOLD_CLASSES]
        hold_lines.append(row)
        for kind in HOLD_CLASSES:
            tsv.append(["netlist", name, "hold path", kind, "", "", f"all={counts[kind]} eco={eco_counts[kind]}"])
        tsv.append(["netlist", name, "hold path", "total", "", "", f"all={len(holds)} eco={len(eco)}"])
    with open(os.path.join(arguments.out, "hold_buffers.txt"), "w") as handle:
        handle.write(format_table(["level", "total"] + HOLD_CLASSES + ["ECO total"] + [f"ECO {kind}" for kind in HOLD_CLASSES],
                                  hold_lines, [""] * 13) + "\n")
    print(f"power_breakdown: hold buffers {hold_lines}")

    # flat workloads
    for workload in arguments.workloads:
        folder = os.path.join(arguments.out, f"flat_{workload}")
        power = read_power(os.path.join(folder, "instances.tsv"))
        clock_only = read_power(os.path.join(folder, "clock_only.tsv"))
        pins = read_flat_pins(os.path.join(folder, "pins.tsv"))
        with open_text(os.path.join(folder, "summary.txt")) as handle:
            summary = dict(line.split(" ", 1) for line in handle.read().splitlines())
        copies = summary["copies"].strip().split(",")
        split = split_flat(power, copies)
        split_clock = split_flat(clock_only, copies)
        split_pins = {"tile": collections.defaultdict(dict), "top": {}}
        for key, value in pins.items():
            copy, _, inner = key.partition("/")
            if copy in copies and inner.count("/") == 1:
                split_pins["tile"][copy][inner] = value
            else:
                split_pins["top"][key] = value
        tile_classes, tile_gates = classified["tile"]
        top_classes, top_gates = classified["top"]
        tile_powers = [split["tile"][copy] for copy in copies]
        tile_table = class_table(tile_classes, tile_powers, [split_clock["tile"][copy] for copy in copies], 1.0)
        groups, free_top, gated_top = group_tables("tile", tile_classes, tile_gates, tile_powers,
                                                   [split_pins["tile"][copy] for copy in copies], period_s)
        write_view(arguments.out, workload, "tiles", tile_table, len(copies), groups, free_top, gated_top, tsv)
        top_table = class_table(top_classes, [split["top"]], [split_clock["top"]], 1.0)
        groups, free_top, gated_top = group_tables("top", top_classes, top_gates, [split["top"]],
                                                   [split_pins["top"]], period_s)
        write_view(arguments.out, workload, "top", top_table, 0, groups, free_top, gated_top, tsv)
        flat_total = float(summary["total_mw"])
        added = sum(tile_table.values()) + sum(top_table.values())
        if abs(added - flat_total) > 1e-3 * flat_total:
            fail(f"{workload}: the classes add up to {added:.4f} mW, the flat run to {flat_total:.4f} mW")

    # sign-off's own power and activity
    for name, folder in (("tile", "ni_tile"), ("top", "amethyst_ni")):
        base = os.path.join(arguments.signoff_dir, folder)
        power = read_power(os.path.join(base, "power", "instances.tsv"))
        activity = read_signoff_activity(os.path.join(base, "activity", "activity.tcl"))
        classes, flop_gate = classified[name]
        table = class_table(classes, [power], [None], 1.0)
        groups, free_top, gated_top = group_tables(name, classes, flop_gate, [power], [activity], period_s)
        write_view(arguments.out, "signoff", "tile" if name == "tile" else "top", table, 0, groups, free_top,
                   gated_top, tsv)

    with open(os.path.join(arguments.out, "breakdown.tsv"), "w") as handle:
        handle.write("activity\tlevel\ttable\tname\tmw\tshare_percent\tdetail\n")
        for row in tsv:
            handle.write("\t".join(str(value) for value in row) + "\n")
    sys.stdout.flush()
    print(f"power_breakdown: PASS, {os.path.join(arguments.out, 'breakdown.tsv')}")


def guarded():
    try:
        main()
    except Failure as failure:
        print(f"power_breakdown: FAIL, {failure}", flush=True)
        os._exit(1)
    except BaseException as error:
        print(f"power_breakdown: FAIL, {type(error).__name__}: {error}", flush=True)
        os._exit(1)
    os._exit(0)


if __name__ == "__main__":
    # The backward and forward cones of a hold path recurse as deep as the logic.
    sys.setrecursionlimit(100000)
    threading.stack_size(512 * 1024 * 1024)
    worker = threading.Thread(target=guarded)
    worker.start()
    worker.join()
