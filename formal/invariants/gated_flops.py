#!/usr/bin/env python3
"""Moves every flop behind an ni_clock_gate cell onto the root clock, with the gate's enable.

The proofs take one step per rising edge and would load a gated flop in every step. A latch-based
gate passes the enable set up before the edge, as a flop enable does.
"""

import json
import sys

if len(sys.argv) != 4:
    sys.exit("usage: gated_flops.py IN.json OUT.json TOP")

in_path, out_path, top = sys.argv[1:]

with open(in_path) as handle:
    design = json.load(handle)
module = design["modules"][top]
cells = module["cells"]
next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))

# gates and their gated clocks
gates = {}
for name, cell in list(cells.items()):
    if cell["type"] != "ni_clock_gate":
        continue
    pins = cell["connections"]
    gates[pins["gated_clk"][0]] = (pins["clk"][0], pins["enable"][0], pins["test_enable"][0])
    del cells[name]

roots = {root for root, _, _ in gates.values()}
if len(roots) != 1:
    sys.exit(f"error: {len(gates)} clock gates on {len(roots)} root clocks")
root = roots.pop()

# flops behind the gates
moved = 0
for name, cell in list(cells.items()):
    pins = cell["connections"]
    if cell["type"] == "$dff":
        clock = pins["CLK"][0]
        if clock == root:
            continue
        if clock not in gates or int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
            sys.exit(f"error: flop {name} on bit {clock}, which is no gated clock")
        _, enable, test_enable = gates[clock]
        either = next_bit
        next_bit += 1
        one = "00000000000000000000000000000001"
        cells[f"$gate_enable${name}"] = {
            "hide_name": 1,
            "type": "$or",
            "parameters": {"A_SIGNED": "0" * 32, "A_WIDTH": one, "B_SIGNED": "0" * 32,
                           "B_WIDTH": one, "Y_WIDTH": one},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [enable], "B": [test_enable], "Y": [either]},
        }
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = one
        cell["port_directions"]["EN"] = "input"
        pins["CLK"] = [root]
        pins["EN"] = [either]
        moved += 1
        continue
    for pin, bits in pins.items():
        if cell["port_directions"].get(pin) == "input" and any(bit in gates for bit in bits):
            sys.exit(f"error: {cell['type']} {name} reads a gated clock on pin {pin}")

with open(out_path, "w") as handle:
    json.dump(design, handle)
print(f"{top}: {len(gates)} clock gates, {moved} flops moved onto enables")
