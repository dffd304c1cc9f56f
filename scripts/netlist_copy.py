#!/usr/bin/env python3
"""Copy a flat gate-level netlist without some of its output ports and without pinless cells."""

import argparse
import re
import sys


def remove_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit(f"netlist_copy: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"netlist_copy: {top} has no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # The net keeps its driver and loads, so only the declaration changes
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"netlist_copy: {port} is not declared as an output")
    return text


# Tap and other physical-only cells are written with an empty pin list
def drop_pinless(text):
    pinless = re.compile(r"^\s*[A-Za-z_][\w$]*\s+(?:\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(\s*\)\s*;[ \t]*\n", re.M)
    return pinless.subn("", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--drop-pinless", action="store_true")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    if args.remove_port:
        text = remove_ports(text, args.top, args.remove_port)
    if args.drop_pinless:
        text, count = drop_pinless(text)
        print(f"netlist_copy: {count} pinless cells dropped")
    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
