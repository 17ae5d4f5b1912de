#!/usr/bin/env python3
"""Traffic, bus toggle rates and power of each workload window, with the virus and latency verdicts."""

import argparse
import re
import sys

SCOPE = "amethyst_ni_workload_tb/bench/dut"
TIME_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
BUSES = [
    ("inj flit", re.compile(r"mesh_inj[01]_flit\[\d+\]")),
    ("ej flit", re.compile(r"mesh_ej[01]_flit\[\d+\]")),
    ("req data", re.compile(r"core[0-7]_req_data\[\d+\]")),
    ("rsp data", re.compile(r"core[0-7]_rsp_data\[\d+\]")),
]
BUS_BITS = {"inj flit": 2 * 128, "ej flit": 2 * 128, "req data": 8 * 64, "rsp data": 8 * 64}


class TableError(Exception):
    pass


def read_activity_log(path):
    """Window and traffic from the wrapper's lines."""
    try:
        text = open(path).read()
    except OSError as error:
        raise TableError(f"can't read {path}: {error}")
    if not re.search(r"^workload: PASS$", text, re.M):
        raise TableError(f"{path} has no PASS line")
    window = re.search(r"^workload: (\S+), (\d+) cycles from (\d+) ps$", text, re.M)
    flits = re.search(r"^workload: injected (\S+) and (\S+), ejected (\S+) and (\S+) flits per cycle", text, re.M)
    core = re.search(r"^workload: (\S+) core requests issued and (\S+) core responses per cycle", text, re.M)
    if not (window and flits and core):
        raise TableError(f"{path} lacks the window, flit or core line")
    return {
        "cycles": int(window.group(2)),
        "from_ps": int(window.group(3)),
        "injected": [float(flits.group(1)), float(flits.group(2))],
        "ejected": [float(flits.group(3)), float(flits.group(4))],
        "issued": float(core.group(1)),
        "responses": float(core.group(2)),
    }


def read_toggles(path, cycles, from_ps, period_ps):
    """Toggles per bit and cycle of each bus at the block's ports, over the wrapper's cycles."""
    path_names = []
    groups = []
    duration = None
    unit = None
    counts = {name: [0, 0] for name, _ in BUSES}
    try:
        handle = open(path)
    except OSError as error:
        raise TableError(f"can't read {path}: {error}")
    with handle:
        for line in handle:
            line = line.strip()
            match = re.match(r"^\(TIMESCALE\s+(\d+)\s*(\w+)\s*\)$", line)
            if match:
                unit = int(match.group(1)) * TIME_UNITS[match.group(2)]
                continue
            match = re.match(r"^\(DURATION\s+(\S+)\s*\)$", line)
            if match:
                duration = float(match.group(1))
                continue
            match = re.match(r"^\(INSTANCE\s+(\S+)$", line)
            if match:
                path_names.append(match.group(1))
                groups.append("instance")
            elif line == "(NET":
                groups.append("net")
            elif line == ")":
                if groups and groups[-1] == "instance":
                    path_names.pop()
                if groups:
                    groups.pop()
            elif groups and groups[-1] == "net":
                match = re.match(r"^\((\S+)\s.*\(TC\s+(\d+)\)", line)
                if not match:
                    raise TableError(f"{path}: unreadable line: {line}")
                if "/".join(path_names) != SCOPE:
                    continue
                name = match.group(1).replace("\\", "")
                for bus, pattern in BUSES:
                    if pattern.fullmatch(name):
                        counts[bus][0] += int(match.group(2))
                        counts[bus][1] += 1
    if not duration or unit is None:
        raise TableError(f"{path} has no duration or time scale")

    # The file starts at the window's start and ends on the wrapper's last falling edge, and the
    # Nth falling edge lies at N periods, so a clock of any other period ends it elsewhere.
    duration_ps = duration * unit / 1e-12
    last_edge = -(-from_ps // period_ps) + cycles - 1
    expected_ps = last_edge * period_ps - from_ps
    if abs(duration_ps - expected_ps) > 1.0:
        raise TableError(f"{path} lasts {duration_ps:.1f} ps, not the {expected_ps:.1f} ps of {cycles} cycles "
                         f"of a {period_ps} ps clock from {from_ps} ps")
    simulated_ps = (from_ps + duration_ps) / last_edge
    rates = {}
    for bus, (toggles, bits) in counts.items():
        if bits != BUS_BITS[bus]:
            raise TableError(f"{path}: {bits} bits of the {bus} buses under {SCOPE}, expected {BUS_BITS[bus]}")
        rates[bus] = toggles / bits / cycles
    return rates, simulated_ps


def read_power(path):
    values = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TableError(f"can't read {path}: {error}")
    for line in lines:
        words = line.split()
        if len(words) == 2:
            values[words[0]] = words[1]
    needed = ["internal_mw", "switching_mw", "leakage_mw", "total_mw"]
    if any(key not in values for key in needed):
        raise TableError(f"{path} lacks one of {', '.join(needed)}")
    return {key: float(values[key]) for key in needed}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--period-ps", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--latency-share", type=float, required=True,
                        help="most power of the latency workload, as a share of the virus's")
    parser.add_argument("workloads", nargs="+")
    args = parser.parse_args()

    rows = []
    try:
        for needed in ("virus", "latency"):
            if needed not in args.workloads:
                raise TableError(f"{needed} is not among the workloads")
        for name in args.workloads:
            log = read_activity_log(f"{args.dir}/{name}_activity.log")
            rates, simulated_ps = read_toggles(f"{args.dir}/{name}.saif", log["cycles"], log["from_ps"], args.period_ps)
            power = read_power(f"{args.dir}/{name}_power.txt")
            rows.append((name, log, rates, simulated_ps, power))
    except TableError as error:
        print(f"workload_table: FAIL, {error}")
        return 1

    header = ["workload", "window (cycles)", "injected per cycle", "ejected per cycle"]
    header += [f"{bus} toggles" for bus, _ in BUSES]
    header += ["internal mW", "switching mW", "leakage mW", "total mW"]
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for index, row in enumerate([header] + [None] * len(rows)):
        if row is None:
            name, log, rates, simulated_ps, power = rows[index - 1]
            row = [f"``{name}``", f"{log['cycles']} from {log['from_ps'] / 1000:.0f} ns",
                   f"{sum(log['injected']):.2f}", f"{sum(log['ejected']):.2f}"]
            row += [f"{rates[bus]:.3f}" for bus, _ in BUSES]
            row += [f"{power[key]:.2f}" for key in ("internal_mw", "switching_mw", "leakage_mw", "total_mw")]
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for name, log, rates, simulated_ps, power in rows:
        print(f"workload_table: {name:<10} window {log['cycles']} cycles, clock {simulated_ps:.2f} ps, "
              f"injected {log['injected'][0]:.3f} + {log['injected'][1]:.3f}, "
              f"ejected {log['ejected'][0]:.3f} + {log['ejected'][1]:.3f} per cycle, "
              + ", ".join(f"{bus} {rates[bus]:.3f}" for bus, _ in BUSES)
              + f", power {power['internal_mw']:.3f} + {power['switching_mw']:.3f} + {power['leakage_mw']:.3f}"
              f" = {power['total_mw']:.3f} mW")

    status = 0
    virus = next(row for row in rows if row[0] == "virus")[4]["total_mw"]
    heavier = [f"{row[0]} ({row[4]['total_mw']:.3f} mW)" for row in rows if row[0] != "virus" and row[4]["total_mw"] >= virus]
    if heavier:
        print(f"workload_table: FAIL, the virus draws {virus:.3f} mW and {', '.join(heavier)} as much or more")
        status = 1
    else:
        print(f"workload_table: PASS, the virus draws the most, {virus:.3f} mW")

    latency = next(row for row in rows if row[0] == "latency")[4]["total_mw"]
    share = latency / virus
    verdict = "PASS" if share <= args.latency_share else "FAIL"
    print(f"workload_table: {verdict}, latency draws {latency:.3f} mW, {100 * share:.1f}% of the virus, "
          f"limit {100 * args.latency_share:.0f}%")
    if verdict == "FAIL":
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
