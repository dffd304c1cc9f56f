#!/usr/bin/env python3
"""Floorplan of a routed layout as a DEF of its own: die, rows, tracks and signal pins.

A new implementation of a block that must drop in for an old one reads this
file with read_def -floorplan_initialize, so it starts from the same outline,
rows and pin shapes. Supply pins are left out, since the power grid script
makes them.
"""

import argparse
import re
import sys

KEPT = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN ", "UNITS", "DIEAREA", "ROW ", "TRACKS", "GCELLGRID")


def pins(lines, start):
    """Signal pins of the PINS section from line start on, and the line after it."""
    kept = []
    pin = []
    index = start + 1
    while not lines[index].startswith("END PINS"):
        line = lines[index]
        if line.lstrip().startswith("- ") and pin:
            kept.append(pin)
            pin = []
        pin.append(line)
        index += 1
    if pin:
        kept.append(pin)
    signal = [pin for pin in kept if "+ USE POWER" not in pin[0] and "+ USE GROUND" not in pin[0]]
    return signal, index + 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout", help="DEF of the routed block")
    parser.add_argument("out", help="floorplan DEF to write")
    args = parser.parse_args()

    with open(args.layout) as file:
        lines = file.read().splitlines()

    out = []
    signal = None
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("PINS "):
            signal, index = pins(lines, index)
            continue
        if line.startswith(KEPT):
            out.append(line)
        index += 1
    if signal is None or not any(line.startswith("DIEAREA") for line in out):
        sys.exit(f"def_floorplan: {args.layout} has no die area or no PINS section")
    rows = sum(line.startswith("ROW ") for line in out)
    if rows == 0:
        sys.exit(f"def_floorplan: {args.layout} has no rows")

    out.append(f"PINS {len(signal)} ;")
    for pin in signal:
        out.extend(pin)
    out.append("END PINS")
    out.append("END DESIGN")
    with open(args.out, "w") as file:
        file.write("\n".join(out) + "\n")
    design = next(re.sub(r"^DESIGN (\S+).*", r"\1", line) for line in out if line.startswith("DESIGN "))
    print(f"def_floorplan: {design}, {rows} rows, {len(signal)} signal pins from {args.layout}")


if __name__ == "__main__":
    main()
