#!/usr/bin/env python3
"""Workload windows against the top bench's RTL traces: whether each window of flow/workloads.mk
lies in its workload's steady part, and the stretches of start edges where one would."""

import argparse
import re
import sys

# The steady-part rules of tb/amethyst_ni_workload_tb.sv: generator, every tile busy, both ports
# injecting in every cycle, and the least mean injected and ejected flits per cycle.
RULES = {
    "virus": ("GEN_STORES", True, True, 2.0, 1.7),
    "throughput": ("GEN_LOADS", True, True, 2.0, 1.9),
    "credits": ("GEN_LOADS", True, False, 1.5, 1.5),
    "reset": ("GEN_LOADS", True, False, 1.5, 1.5),
    "random": ("GEN_RANDOM", True, False, 1.0, 0.5),
    "ordering": ("GEN_RANDOM", True, False, 1.0, 0.5),
    "registers": ("GEN_RANDOM", True, False, 1.0, 0.5),
    "locks": ("GEN_NONE", False, False, 0.2, 0.2),
    "latency": ("GEN_NONE", False, False, 0.03, 0.03),
}
TILES = 8


def generators(package):
    found = re.search(r"typedef enum[^{]*\{([^}]*)\}\s*generator_e", open(package).read())
    if not found:
        raise SystemExit(f"workload_windows: no generator_e in {package}")
    names = [item.split("=")[0].strip() for item in found.group(1).split(",") if item.strip()]
    return {name: index for index, name in enumerate(names)}


def windows(make_file):
    table = {}
    for line in open(make_file):
        found = re.match(r"^WINDOW_(\w+)\s*:=\s*(\d+)\s+(\d+)\s*$", line)
        if found:
            table[found.group(1)] = (int(found.group(2)), int(found.group(3)))
    return table


def read_trace(path):
    rows = []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 8 or not all(field.lstrip("-").isdigit() for field in fields):
            raise ValueError(f"{path}:{number}: unparsed line")
        rows.append(tuple(int(field) for field in fields))
    if not rows:
        raise ValueError(f"{path}: empty")
    return rows


# The wrapper counts the window from the first falling edge at or after its start.
def judge(rows, first, cycles, generator, rule):
    _, every_tile, both_ports, inject, eject = rule
    window = rows[first:first + cycles]
    if len(window) < cycles:
        return False
    for time, in_run, running, busy, inject_0, inject_1, _, _ in window:
        if not in_run or running != generator or (every_tile and busy != TILES):
            return False
        if both_ports and not (inject_0 and inject_1):
            return False
    injected = sum(row[4] + row[5] for row in window) / cycles
    ejected = sum(row[6] + row[7] for row in window) / cycles
    return injected >= inject - 1e-9 and ejected >= eject - 1e-9


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--windows", required=True, help="flow/workloads.mk")
    parser.add_argument("--package", required=True, help="tb/amethyst_ni_tb_pkg.sv")
    parser.add_argument("--trace", nargs=2, action="append", required=True, metavar=("WORKLOAD", "FILE"))
    args = parser.parse_args()

    codes = generators(args.package)
    table = windows(args.windows)
    failed = []
    for workload, path in args.trace:
        if workload not in RULES or workload not in table:
            failed.append(f"{workload}: no rule or no window")
            continue
        try:
            rows = read_trace(path)
        except (OSError, ValueError) as error:
            failed.append(str(error))
            continue
        rule = RULES[workload]
        generator = codes[rule[0]]
        start, cycles = table[workload]
        first = next((index for index, row in enumerate(rows) if row[0] >= start), None)
        verdict = first is not None and judge(rows, first, cycles, generator, rule)

        stretches = []
        index = 0
        while index < len(rows):
            if judge(rows, index, cycles, generator, rule):
                end = index
                while end + 1 < len(rows) and judge(rows, end + 1, cycles, generator, rule):
                    end += 1
                stretches.append((rows[index][0], rows[end][0], end - index + 1))
                index = end + 1
            else:
                index += 1
        text = ", ".join(f"{low} to {high} ps ({count} edges)" for low, high, count in stretches) or "none"
        print(f"workload_windows: {workload} window {start} ps, {cycles} cycles: {'steady' if verdict else 'NOT steady'}; "
              f"steady starts {text}")
        if not verdict:
            failed.append(f"{workload}: its window is not in the steady part")
    for line in failed:
        print(f"workload_windows: {line}")
    print(f"workload_windows: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
