#!/usr/bin/env python3
"""Units, die area and the PINS section of a DEF, whitespace folded, for comparing pins, their
order and the outline between two layouts."""

import re
import sys


def main():
    if len(sys.argv) != 2:
        print("usage: def_pins.py DEF", file=sys.stderr)
        return 2
    units = area = None
    pins = []
    inside = False
    for line in open(sys.argv[1]):
        text = " ".join(line.split())
        if text.startswith("UNITS DISTANCE"):
            units = text
        elif text.startswith("DIEAREA"):
            area = text
        elif re.match(r"^PINS \d+ ;$", text):
            inside = True
            pins.append(text)
        elif text == "END PINS":
            pins.append(text)
            inside = False
            break
        elif inside:
            pins.append(text)
    if units is None or area is None or not pins or pins[-1] != "END PINS":
        print(f"def_pins: {sys.argv[1]} lacks UNITS, DIEAREA or a whole PINS section", file=sys.stderr)
        return 1
    print(units)
    print(area)
    print("\n".join(pins))
    return 0


if __name__ == "__main__":
    sys.exit(main())
