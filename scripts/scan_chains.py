#!/usr/bin/env python3
"""Scan chains of a gate-level netlist: trace them, and hold a shift simulation to the trace."""

import argparse
import fnmatch
import json
import re
import sys

import netlist

SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
MINIMUM_COMPARED = 64


def master_of(instance):
    match = netlist.FLAVOUR.match(instance.master)
    return match.group(1) if match else instance.master


class Level:
    """Connections of one module, bit by bit, with the chains of the blocks placed in it."""

    def __init__(self, module, blocks, block_ranges):
        self.module = module
        self.blocks = blocks
        self.block_ranges = block_ranges
        self.loads = {}
        self.outputs = set()
        for instance in module.instances:
            ranges = block_ranges.get(instance.master, {})
            for pin, bits in instance.pins.items():
                for pin_bit, net in netlist.pin_bits(pin, bits, ranges):
                    if net is not None:
                        self.loads.setdefault(net, []).append((instance, pin_bit))
        for target, source in module.assigns:
            if source is not None:
                self.loads.setdefault(source, []).append((None, target))
        for port, direction in module.directions.items():
            if direction == "output":
                self.outputs.update(module.bits(port))

    def sinks(self, net):
        """Chain ends reached from a net through buffers and inverters, with their inversion."""
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, parity = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs and net.startswith("scan_out["):
                found.append(("port", net, None, parity))
            for instance, pin in self.loads.get(net, []):
                if instance is None:
                    queue.append((pin, parity))
                    continue
                master = master_of(instance)
                if pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = instance.pins.get("Y", [None])[0]
                    if output is not None:
                        queue.append((output, parity ^ bool(INVERTER.match(master))))
                elif pin == "SI" and SCAN_FLOP.match(master):
                    found.append(("flop", instance, None, parity))
                elif instance.master in self.blocks:
                    match = re.match(r"^scan_in\[(\d+)\]$", pin)
                    if match:
                        found.append(("block", instance, int(match.group(1)), parity))
        return found

    def trace(self, chain):
        start = f"scan_in[{chain}]"
        result = {"chain": chain, "length": 0, "inversions": 0, "own_flops": 0, "flops": [], "error": None}
        net = start
        visited = set()
        while True:
            sinks = self.sinks(net)
            if len(sinks) != 1:
                where = result["flops"][-1] if result["flops"] else start
                if not sinks:
                    result["error"] = f"ends after {where}"
                else:
                    result["error"] = f"forks after {where} into " + ", ".join(describe(sink) for sink in sinks[:4])
                return result
            kind, item, index, parity = sinks[0]
            result["inversions"] += parity
            if kind == "port":
                if item != f"scan_out[{chain}]":
                    result["error"] = f"comes out on {item}"
                return result
            if item.name in visited:
                result["error"] = f"loops at {item.name}"
                return result
            visited.add(item.name)
            if kind == "flop":
                result["length"] += 1
                result["own_flops"] += 1
                result["inversions"] += 1
                result["flops"].append(item.name)
                net = item.pins.get("QN", [None])[0]
            else:
                inner = self.blocks[item.master][index]
                if inner["error"]:
                    result["error"] = f"runs into {item.name} chain {index}, which {inner['error']}"
                    return result
                result["length"] += inner["length"]
                result["inversions"] += inner["inversions"]
                result["flops"].append(f"{item.name}/chain {index}")
                outputs = netlist.pin_bits("scan_out", item.pins.get("scan_out", []), self.block_ranges[item.master])
                net = dict(outputs).get(f"scan_out[{index}]")
            if net is None:
                result["error"] = f"has no output net at {item.name}"
                return result

    def flops(self):
        return [instance.name for instance in self.module.instances if FLOP.match(master_of(instance))]


def describe(sink):
    kind, item, index, _ = sink
    if kind == "port":
        return item
    if kind == "block":
        return f"{item.name} chain {index}"
    return item.name


def trace(arguments):
    modules = netlist.read(arguments.netlist)
    print(f"read {arguments.netlist}: {len(modules)} modules")
    if arguments.top not in modules:
        sys.exit(f"scan_chains: no module {arguments.top} in {arguments.netlist}")
    blocks = {}
    block_ranges = {}
    for entry in arguments.block:
        name, path = entry.split("=", 1)
        with open(path) as source:
            data = json.load(source)
        blocks[name] = {chain["chain"]: chain for chain in data["chains"]}
        block_ranges[name] = {"scan_in": (len(data["chains"]) - 1, 0), "scan_out": (len(data["chains"]) - 1, 0)}
        print(f"read {path}: {len(data['chains'])} chains of {name}")
    module = modules[arguments.top]
    level = Level(module, blocks, block_ranges)
    width = len(module.bits("scan_in"))
    if width != len(module.bits("scan_out")) or "scan_in" not in module.ranges:
        sys.exit(f"scan_chains: {arguments.top} has no scan_in and scan_out buses of one width")

    chains = [level.trace(chain) for chain in range(width)]
    failures = 0
    for chain in chains:
        polarity = "inverted" if chain["inversions"] % 2 else "true"
        line = (f"chain {chain['chain']:2d}: {chain['length']} flops ({chain['own_flops']} here), "
                f"{chain['inversions']} inverting stages, comes out {polarity}")
        if chain["error"]:
            failures += 1
            line += f"; the chain {chain['error']}"
        print(line)

    on_chains = {name for chain in chains for name in chain["flops"]}
    flops = level.flops()
    used = set()
    if arguments.used:
        with open(arguments.used) as listing:
            used = {line.split("#")[0].strip() for line in listing} - {""}
        unknown = sorted(used - {instance.name for instance in module.instances})
        if unknown:
            sys.exit(f"scan_chains: {arguments.used} names {len(unknown)} cells that {arguments.top} lacks, {unknown[0]} first")
        print(f"read {arguments.used}: {len(used)} spares used by a fix, their flops held to the chains")
    outside = [name for name in flops if name not in used
               and any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.outside)]
    flops = [name for name in flops if name not in outside]
    missing = [name for name in flops if name not in on_chains]
    chained_outside = [name for name in outside if name in on_chains]
    line = f"flops of {arguments.top}: {len(flops)}, on chains {len(flops) - len(missing)}"
    if arguments.outside:
        line += f", and {len(outside)} out of the chains by design ({' '.join(arguments.outside)})"
    if blocks:
        passed = sum(1 for chain in chains for name in chain["flops"] if "/chain " in name)
        line += f", and {passed} chains of blocks passed through"
    print(line)
    for name in missing[:10]:
        print(f"  not on a chain: {name}")
    for name in chained_outside[:10]:
        print(f"  on a chain, though kept out of the chains: {name}")
    failures += len(chained_outside)

    with open(arguments.json, "w") as target:
        json.dump({"netlist": arguments.netlist, "top": arguments.top, "flops": len(flops),
                   "missing": missing, "outside": outside, "chains": chains}, target, indent=1)
    if failures or missing:
        print(f"scan_chains: {failures} broken chains, {len(missing)} flops on no chain")
        return 1
    return 0


def read_shifts(path):
    inputs = []
    outputs = []
    finished = False
    with open(path) as log:
        for line in log:
            fields = line.split()
            if len(fields) == 4 and fields[0] == "shift" and fields[1].isdigit():
                if int(fields[1]) != len(inputs):
                    sys.exit(f"scan_chains: cycle {fields[1]} out of order in {path}")
                inputs.append(fields[2][::-1])
                outputs.append(fields[3][::-1].lower())
            elif fields[:2] == ["shift", "end"]:
                finished = True
    return inputs, outputs, finished


def measure(inputs, outputs, chain):
    """Shift length and polarity that explain every known output bit, or None."""
    sent = "".join(cycle[chain] for cycle in inputs)
    received = "".join(cycle[chain] for cycle in outputs)
    complement = sent.translate(str.maketrans("01", "10"))
    for length in range(len(sent) - MINIMUM_COMPARED):
        tail = received[length:]
        if tail == sent[:len(tail)]:
            return length, False
        if tail == complement[:len(tail)]:
            return length, True
    return None


def compare(arguments):
    with open(arguments.chains) as source:
        data = json.load(source)
    print(f"read {arguments.chains}: {len(data['chains'])} chains of {data['top']} from {data['netlist']}")
    inputs, outputs, finished = read_shifts(arguments.log)
    print(f"read {arguments.log}: {len(inputs)} shift cycles")
    if not finished or not inputs:
        print(f"scan_chains: the simulation in {arguments.log} did not finish")
        print(f"0 passed, {len(data['chains']) + 1} failed")
        return 1
    if len(inputs[0]) != len(data["chains"]) or len(outputs[0]) != len(data["chains"]):
        sys.exit(f"scan_chains: the simulation shifted {len(inputs[0])} chains, the netlist has {len(data['chains'])}")

    passed = 0
    failed = 0
    for chain in data["chains"]:
        expected = "inverted" if chain["inversions"] % 2 else "true"
        found = measure(inputs, outputs, chain["chain"])
        if found is None:
            seen = f"no shift explains the {len(inputs)} cycles"
        else:
            seen = f"{found[0]} cycles, {'inverted' if found[1] else 'true'}"
        good = (chain["error"] is None and found is not None and found[0] == chain["length"]
                and found[1] == (chain["inversions"] % 2 == 1))
        netlist_side = f"netlist {chain['length']} flops, {expected}"
        if chain["error"]:
            netlist_side = f"netlist: the chain {chain['error']}"
        print(f"chain {chain['chain']:2d}: {netlist_side}; simulation {seen}: {'PASS' if good else 'FAIL'}")
        passed += good
        failed += not good

    covered = not data["missing"]
    outside = data.get("outside", [])
    kept_out = f", {len(outside)} kept out" if outside else ""
    print(f"flops: {data['flops'] - len(data['missing'])} of {data['flops']} on chains{kept_out}: {'PASS' if covered else 'FAIL'}")
    passed += covered
    failed += not covered
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def cycles(arguments):
    with open(arguments.chains) as source:
        data = json.load(source)
    print(max(chain["length"] for chain in data["chains"]) + 4 * MINIMUM_COMPARED)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace", help="follow every chain from scan_in to scan_out")
    tracing.add_argument("--netlist", required=True)
    tracing.add_argument("--top", required=True)
    tracing.add_argument("--block", action="append", default=[], metavar="MODULE=CHAINS.json",
                         help="chains of a block placed in the top, from its own trace")
    tracing.add_argument("--json", required=True)
    tracing.add_argument("--outside", action="append", default=[], metavar="PATTERN",
                         help="flops kept out of the chains by design, such as spare cells")
    tracing.add_argument("--used", metavar="FILE",
                         help="spare cells that a fix has used, one a line; their flops must be on a chain")
    comparing = commands.add_parser("compare", help="hold a shift simulation's log to the trace")
    comparing.add_argument("--chains", required=True)
    comparing.add_argument("--log", required=True)
    counting = commands.add_parser("cycles", help="shift cycles that the longest chain needs")
    counting.add_argument("--chains", required=True)
    arguments = parser.parse_args()
    try:
        status = {"trace": trace, "compare": compare, "cycles": cycles}[arguments.command](arguments)
    except (OSError, ValueError, KeyError, netlist.NetlistError) as error:
        sys.exit(f"scan_chains: {error}")
    sys.exit(status)


if __name__ == "__main__":
    main()
