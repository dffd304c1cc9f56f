#!/usr/bin/env python3
"""Copy a gate-level netlist with one gate given another function of the same pins."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cell", default="AND2x2", help="cell to change, without its threshold suffix")
    parser.add_argument("--into", default="OR2x2", help="cell that takes its place")
    parser.add_argument("--skip", type=int, default=0, help="instances of the cell to pass over first")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    instance = re.compile(r"^(\s*)" + re.escape(args.cell) + r"(_ASAP7_75t_(?:R|L|SL))\s+(\S+)\s*\(", re.M)
    matches = list(instance.finditer(text))
    if len(matches) <= args.skip:
        sys.exit(f"netlist_swap_gate: fewer than {args.skip + 1} instances of {args.cell}")
    match = matches[args.skip]
    text = text[:match.start()] + match.group(1) + args.into + match.group(2) + " " + match.group(3) + " (" + text[match.end():]

    with open(args.output, "w") as target:
        target.write(text)
    print(f"netlist_swap_gate: {match.group(3)} is now {args.into}{match.group(2)}")


if __name__ == "__main__":
    main()
