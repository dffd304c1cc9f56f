#!/usr/bin/env python3
"""Copy a netlist with the scan input of one flop in the middle of a chain left open."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chains", required=True, help="the trace of the netlist")
    parser.add_argument("--chain", type=int, required=True)
    arguments = parser.parse_args()

    with open(arguments.chains) as source:
        flops = json.load(source)["chains"][arguments.chain]["flops"]
    flop = flops[len(flops) // 2]
    with open(arguments.netlist) as source:
        text = source.read()

    # The name is written escaped where it holds more than letters, digits and _
    written = flop if re.fullmatch(r"[A-Za-z_]\w*", flop) else "\\" + flop
    statement = re.compile(r"(\s" + re.escape(written) + r"\s*\([^;]*?\.SI\()[^)]*(\))", re.S)
    text, count = statement.subn(r"\1\2", text, count=1)
    if count != 1:
        sys.exit(f"cut_chain: no scan input of {flop} in {arguments.netlist}")
    with open(arguments.output, "w") as target:
        target.write(text)
    print(f"cut_chain: scan input of {flop} (flop {len(flops) // 2 + 1} of {len(flops)} on chain {arguments.chain}) left open")


if __name__ == "__main__":
    main()
