#!/usr/bin/env python3
"""Moves the flops behind each clock gate onto the root clock, with the gate's enable."""

import json
import sys

if len(sys.argv) != 6:
    sys.exit("usage: gated_clocks_to_enables.py IN.json OUT.json TOP GATE_TYPE CLK:EN:TEST_EN:GCLK")

in_path, out_path, top, gate_type, pin_names = sys.argv[1:]
clock_pin, enable_pin, test_pin, gated_pin = pin_names.split(":")

with open(in_path) as handle:
    design = json.load(handle)
module = design["modules"][top]
cells = module["cells"]
next_bit = 1 + max(
    bit
    for net in module["netnames"].values()
    for bit in net["bits"]
    if isinstance(bit, int)
)

# gates and their gated clocks
gates = {}
for name, cell in list(cells.items()):
    if cell["type"] != gate_type:
        continue
    connections = cell["connections"]
    gated = connections[gated_pin][0]
    if gated in gates:
        sys.exit(f"error: two clock gates drive bit {gated}")
    gates[gated] = (connections[clock_pin][0], connections[enable_pin][0], connections[test_pin][0])
    del cells[name]

roots = {root for root, _, _ in gates.values()}
if not gates:
    sys.exit(f"error: no cell of type {gate_type} in {top}")
if len(roots) != 1:
    sys.exit(f"error: the clock gates sit on {len(roots)} root clocks")
root = roots.pop()
inputs = {bit for port in module["ports"].values() if port["direction"] == "input" for bit in port["bits"]}
if root not in inputs:
    sys.exit(f"error: the clock gates' root clock, bit {root}, is no input")

# flops behind the gates
moved = 0
for name, cell in list(cells.items()):
    connections = cell["connections"]
    if cell["type"].startswith(("$_DFF", "$_SDFF", "$_ALDFF", "$_DLATCH", "$_SR_", "$_FF_")):
        if cell["type"] != "$_DFF_P_":
            sys.exit(f"error: {name} is a {cell['type']}, and only $_DFF_P_ is taken")
        clock = connections["C"][0]
        if clock == root:
            continue
        if clock not in gates:
            sys.exit(f"error: flop {name} on bit {clock}, which is neither the root clock nor a gated one")
        gate_root, enable, test_enable = gates[clock]
        either = next_bit
        next_bit += 1
        cells[f"$gate_enable${name}"] = {
            "hide_name": 1,
            "type": "$_OR_",
            "parameters": {},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [enable], "B": [test_enable], "Y": [either]},
        }
        cell["type"] = "$_DFFE_PP_"
        cell["port_directions"]["E"] = "input"
        connections["C"] = [gate_root]
        connections["E"] = [either]
        moved += 1
        continue
    for pin, bits in connections.items():
        if cell["port_directions"].get(pin) == "input" and any(bit in gates for bit in bits):
            sys.exit(f"error: {cell['type']} {name} reads a gated clock on pin {pin}")

for port_name, port in module["ports"].items():
    if port["direction"] == "output" and any(bit in gates for bit in port["bits"]):
        sys.exit(f"error: output {port_name} carries a gated clock")

with open(out_path, "w") as handle:
    json.dump(design, handle)
print(f"{top}: {len(gates)} clock gates, {moved} flops moved onto enables")
