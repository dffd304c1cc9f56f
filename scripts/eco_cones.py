#!/usr/bin/env python3
"""Edit list of a functional ECO: the fan-in cones of new and changed registers.

Reads the synthesized netlists before and after the RTL change and the routed
netlist that the ECO starts from. Writes one edit a line, tab-separated, for
flow/predecoder_eco/eco.tcl to apply to the routed database.
"""

import argparse
import re
import sys
from collections import Counter

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import netlist  # noqa: E402

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "L", "H", "GCLK"}
REGISTER = re.compile(r"^(DFF|SDF)")
CELL = re.compile(r"^(\w+?)(x\d+\w*)?_ASAP7_75t_(R|L|SL)$")


class Design:
    """One flat netlist: drivers and loads of every net bit."""

    def __init__(self, path):
        modules = netlist.read(path)
        tops = [module for module in modules.values() if module.instances]
        if len(tops) != 1:
            raise SystemExit(f"{path}: expected one module with instances, found {len(tops)}")
        self.module = tops[0]
        self.instances = {}
        self.driver = {}
        self.inputs = {}
        for port, direction in self.module.directions.items():
            if direction == "input":
                for bit in self.module.bits(port):
                    self.driver[bit] = ("port", bit, None)
        for instance in self.module.instances:
            pins = {}
            for pin, bits in instance.pins.items():
                for pin_bit, net in netlist.pin_bits(pin, bits, {}):
                    pins[pin_bit] = net
            self.instances[instance.name] = (instance.master, pins)
        for name, (master, pins) in self.instances.items():
            if CELL.match(master):
                for pin, net in pins.items():
                    if pin in OUTPUT_PINS and net is not None:
                        self.driver[net] = ("cell", name, pin)
        # A block's pin drives a net that nothing else drives
        for name, (master, pins) in self.instances.items():
            if not CELL.match(master):
                for pin, net in pins.items():
                    if net is not None and net not in self.driver and self.loads_elsewhere(net, name):
                        self.driver[net] = ("block", name, pin)

    def loads_elsewhere(self, net, block):
        return True

    def is_register(self, name):
        return bool(REGISTER.match(self.instances[name][0]))

    def registers(self):
        return [name for name in self.instances if self.is_register(name)]

    def kind(self, net):
        """What drives a net bit: a register, a port, a block pin or a gate."""
        if net is None:
            raise SystemExit("a constant reaches a cone, which this script does not copy")
        if net not in self.driver:
            raise SystemExit(f"net {net} has no driver")
        source, name, pin = self.driver[net]
        if source == "cell" and self.is_register(name):
            return ("register", name, pin)
        return (source, name, pin)


def function_of(master):
    match = CELL.match(master)
    return match.group(1) if match else master


def transparent(master):
    """Buffers of synthesis, repair and hold, which logic keys look through."""
    return function_of(master).startswith(("BUF", "HB"))


def boundary_key(kind):
    source, name, pin = kind
    return (source, name, pin)


def structural_hashes(design):
    """A key for each net bit: the gates back to registers, ports and blocks.

    Buffers are looked through, so that a buffer that synthesis placed in one
    netlist and not the other does not hide equal logic."""
    memo = {}

    def key(net):
        if net in memo:
            return memo[net]
        kind = design.kind(net)
        if kind[0] != "cell":
            result = boundary_key(kind)
        else:
            master, pins = design.instances[kind[1]]
            function = function_of(master)
            inputs = sorted((pin, key(source)) for pin, source in pins.items() if pin not in OUTPUT_PINS)
            if transparent(master):
                result = inputs[0][1]
            else:
                result = hash((function, kind[2], tuple(inputs)))
        memo[net] = result
        return result

    return key


def supports(design):
    """The registers, ports and block pins that each net bit depends on."""
    memo = {}

    def support(net):
        if net in memo:
            return memo[net]
        kind = design.kind(net)
        if kind[0] != "cell":
            result = frozenset([boundary_key(kind)])
        else:
            master, pins = design.instances[kind[1]]
            result = frozenset()
            for pin, source in pins.items():
                if pin not in OUTPUT_PINS:
                    result |= support(source)
        memo[net] = result
        return result

    return support


def db_name(name):
    """Instance name as the layout database keeps it."""
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-synth", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--new-synth", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--start-final", required=True, help="netlist of the routed start database")
    parser.add_argument("--out", required=True, help="edit list")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    sys.setrecursionlimit(200000)

    old = Design(arguments.start_synth)
    new = Design(arguments.new_synth)
    final = netlist.read(arguments.start_final)
    final_top = [module for module in final.values() if module.instances][0]
    in_database = {instance.name: instance.master for instance in final_top.instances}

    # New registers, and those whose fan-in reaches other registers and ports
    old_registers = set(old.registers())
    old_support = supports(old)
    new_support = supports(new)
    added = sorted(name for name in new.registers() if name not in old_registers)
    changed = []
    for name in sorted(set(new.registers()) & old_registers):
        old_d = old.instances[name][1]["D"]
        new_d = new.instances[name][1]["D"]
        if old_support(old_d) != new_support(new_d):
            changed.append(name)
    removed = sorted(old_registers - set(new.registers()))
    if removed:
        raise SystemExit(f"registers removed by the change, which this script does not handle: {removed[:5]}")
    for name in added + changed:
        if name in in_database and name in added:
            raise SystemExit(f"new register {name} is already in the database")
    missing = [name for name in changed if name not in in_database]
    if missing:
        raise SystemExit(f"changed registers missing from the database: {missing[:5]}")

    # Gates of the routed database by their key, so that a gate of a cone is
    # taken from the database only where the database computes the same
    # logic from the same registers and ports. Layout repair renamed, rebuilt
    # and buffered parts of the 1.0 logic, so a name alone proves nothing.
    database = Design(arguments.start_final)
    database_key = structural_hashes(database)
    new_key = structural_hashes(new)
    reusable = {}
    for net, (source, name, pin) in database.driver.items():
        if source == "cell" and not database.is_register(name) and not transparent(database.instances[name][0]):
            reusable.setdefault(database_key(net), (name, pin))

    edits = []
    copied = {}
    reused = Counter()
    net_names = {}

    def net_ref(net):
        """Where a net bit of the new synthesis is found in the database."""
        kind = new.kind(net)
        source, name, pin = kind
        if source == "port":
            return f"port\t{net}"
        if source == "block":
            return f"pin\t{db_name(name)}\t{pin}"
        if source == "register":
            if name in added:
                return f"new\t{net_name(net)}"
            return f"pin\t{db_name(name)}\t{pin}"
        match = reusable.get(new_key(net))
        if match is not None:
            reused[match[0]] += 1
            return f"pin\t{db_name(match[0])}\t{match[1]}"
        master, pins = new.instances[name]
        if transparent(master):
            inputs = [source for pin_name, source in pins.items() if pin_name not in OUTPUT_PINS]
            return net_ref(inputs[0])
        copy(name)
        return f"new\t{net_name(net)}"

    def net_name(net):
        if net not in net_names:
            net_names[net] = f"eco_net_{len(net_names)}"
        return net_names[net]

    def copy(name):
        if name in copied:
            return
        master, pins = new.instances[name]
        copied[name] = f"eco_{len(copied)}"
        connections = []
        for pin, net in sorted(pins.items()):
            if pin in OUTPUT_PINS:
                connections.append((pin, f"new\t{net_name(net)}"))
            else:
                connections.append((pin, net_ref(net)))
        edits.append(f"cell\t{copied[name]}\t{master}")
        for pin, ref in connections:
            edits.append(f"connect\t{copied[name]}\t{pin}\t{ref}")

    for name in added:
        master, pins = new.instances[name]
        edits.append(f"register\t{db_name(name)}\t{master}")
        edits.append(f"connect\t{db_name(name)}\tQN\tnew\t{net_name(pins['QN'])}")
    for name in added:
        master, pins = new.instances[name]
        edits.append(f"connect\t{db_name(name)}\tD\t{net_ref(pins['D'])}")
    for name in changed:
        master, pins = new.instances[name]
        edits.append(f"reconnect\t{db_name(name)}\tD\t{net_ref(pins['D'])}")

    with open(arguments.out, "w") as out:
        out.write("# Generated by scripts/eco_cones.py from the synthesized netlists; do not edit\n")
        out.write("\n".join(edits) + "\n")
    masters = Counter(new.instances[name][0] for name in copied)
    with open(arguments.report, "w") as report:
        report.write(f"registers added    {len(added)}\n")
        report.write(f"registers changed  {len(changed)}\n")
        for name in changed:
            report.write(f"  changed {name}\n")
        report.write(f"gates copied       {len(copied)}\n")
        report.write(f"gates reused       {len(reused)}\n")
        report.write(f"new nets           {len(net_names)}\n")
        for master, count in sorted(masters.items()):
            report.write(f"  {master:28s} {count}\n")
    print(open(arguments.report).read().split("  changed")[0].strip())
    print(f"gates copied {len(copied)}, reused {len(reused)}")


if __name__ == "__main__":
    main()
