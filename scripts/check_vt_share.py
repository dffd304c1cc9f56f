#!/usr/bin/env python3
"""Share of SLVT cells in the tile, in the top's own logic and over all levels as placed."""

import argparse
import re
import sys

import netlist

# Cells without logic are not counted: taps, fill and decap
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = ("R", "L", "SL")


def count(path, top):
    modules = netlist.read(path)
    if top not in modules:
        raise netlist.NetlistError(f"{path} holds no module {top}")
    flavours = dict.fromkeys(FLAVOURS, 0)
    physical = 0
    others = {}
    for instance in modules[top].instances:
        match = netlist.FLAVOUR.match(instance.master)
        if match and PHYSICAL.match(match.group(1)):
            physical += 1
        elif match:
            flavours[match.group(2)] += 1
        else:
            others[instance.master] = others.get(instance.master, 0) + 1
    left_out = ", ".join(f"{number} {master}" for master, number in sorted(others.items()))
    print(f"read {path}: {sum(flavours.values())} cells of {top}; left out {physical} tap, fill and decap cells"
          + (f", and {left_out}" if left_out else ""))
    if not sum(flavours.values()):
        raise netlist.NetlistError(f"{path} has no cell of the kit in {top}")
    return flavours, others


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, help="netlist of the tile")
    parser.add_argument("--top", required=True, help="netlist of the top, with the tile as a block")
    parser.add_argument("--tile-module", default="predecoder_tile")
    parser.add_argument("--top-module", default="predecoder")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share, percent of cells")
    arguments = parser.parse_args()

    try:
        tile, _ = count(arguments.tile, arguments.tile_module)
        top, blocks = count(arguments.top, arguments.top_module)
    except (OSError, netlist.NetlistError) as error:
        print(f"check_vt_share: {error}")
        print("0 passed, 3 failed")
        sys.exit(1)
    instances = blocks.get(arguments.tile_module, 0)
    if not instances:
        print(f"check_vt_share: no instance of {arguments.tile_module} in {arguments.top}")
        print("0 passed, 3 failed")
        sys.exit(1)

    levels = [
        (arguments.tile_module, tile),
        (f"{arguments.top_module} (own)", top),
        (f"all levels ({instances} tiles)", {flavour: instances * tile[flavour] + top[flavour] for flavour in FLAVOURS}),
    ]
    print(f"{'level':26s} {'cells':>8s} {'RVT':>8s} {'LVT':>8s} {'SLVT':>8s} {'SLVT share':>11s}")
    passed = 0
    for name, flavours in levels:
        cells = sum(flavours.values())
        share = 100.0 * flavours["SL"] / cells
        good = share <= arguments.limit
        passed += good
        print(f"{name:26s} {cells:8d} {flavours['R']:8d} {flavours['L']:8d} {flavours['SL']:8d} {share:10.1f}%"
              f"  {'PASS' if good else 'FAIL'} (limit {arguments.limit:g}%)")
    print(f"{passed} passed, {len(levels) - passed} failed")
    sys.exit(0 if passed == len(levels) else 1)


if __name__ == "__main__":
    main()
