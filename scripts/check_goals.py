#!/usr/bin/env python3
"""Release goals of the 1.25 GHz top on its routed layout: hold buffers by the net they sit on, and own cells as placed."""

import argparse
import collections
import re
import sys

import netlist

# Cells without logic, by their LEF class
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")
BUFFER = re.compile(r"^(BUF|HB)")
DELAY_CELL = re.compile(r"^HB")
ROW_PORT = re.compile(r"^syndrome_")

# Groups of hold buffers, in the order in which a buffer is given to one
GROUPS = (
    ("row", "row inputs, syndrome_* to a register"),
    ("row_logic", "syndrome_* into logic"),
    ("scan", "scan paths, to a scan input or output"),
    ("tile", "tile inputs"),
    ("macro", "macro inputs"),
    ("port", "other input ports"),
    ("logic", "registers and logic"),
)


class InputError(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.directions = {}
        self.ranges = {}


def read_lef(path, masters):
    """Class and pin directions of every macro in a LEF file."""
    master = None
    pin = None
    with open(path) as source:
        for line in source:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], Master(words[1]))
                pin = None
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master.kind = " ".join(words[1:])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                master.directions[pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == master.name:
                    master = None
                elif words[1] == pin:
                    pin = None
    if master is not None:
        raise InputError(f"{path}: macro {master.name} has no END")
    for master in masters.values():
        for pin in master.directions:
            match = re.match(r"^(.*)\[(\d+)\]$", pin)
            if match:
                high, low = master.ranges.get(match.group(1), (-1, 1 << 30))
                index = int(match.group(2))
                master.ranges[match.group(1)] = (max(high, index), min(low, index))


def read_components(path):
    """Components of a DEF file as (name, master, placement status)."""
    components = []
    declared = None
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                break
        else:
            raise InputError(f"{path} has no COMPONENTS section")
        statement = ""
        for line in source:
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            words = statement.split()
            statement = ""
            if len(words) < 4 or words[0] != "-" or words[-1] != ";":
                raise InputError(f"{path}: cannot read the component statement '{' '.join(words)}'")
            status = next((word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), "UNPLACED")
            components.append((words[1].replace("\\", ""), words[2], status))
        else:
            raise InputError(f"{path}: the COMPONENTS section has no end")
    if statement.strip():
        raise InputError(f"{path}: the last component statement has no end")
    if len(components) != declared:
        raise InputError(f"{path}: COMPONENTS declares {declared} and holds {len(components)}")
    return components


def placed_cells(components, masters, path):
    """Own cells as placed: every placed component but blocks, spare cells, taps, fill and decap."""
    counted = 0
    left_out = collections.Counter()
    for name, master_name, status in components:
        master = masters.get(master_name)
        if master is None or master.kind is None:
            raise InputError(f"{path}: no LEF class for {master_name} of {name}")
        if status not in ("PLACED", "FIXED"):
            raise InputError(f"{path}: {name} is not placed")
        if master.kind.startswith("BLOCK"):
            left_out[master_name] += 1
        elif name.startswith("spare_"):
            left_out["spare cells"] += 1
        elif master.kind.startswith(PHYSICAL_CLASSES):
            left_out["tap, fill and decap"] += 1
        else:
            counted += 1
    return counted, left_out


def connections(module, masters, path):
    """Driver and loads of every net bit, and the instances by name."""
    drivers = {}
    loads = collections.defaultdict(list)
    for port, direction in module.directions.items():
        for bit in module.bits(port):
            if direction == "input":
                drivers[bit] = (None, bit)
            else:
                loads[bit].append((None, bit))
    instances = {}
    for instance in module.instances:
        instances[instance.name] = instance
        master = masters.get(instance.master)
        if master is None:
            raise InputError(f"{path}: no LEF for {instance.master} of {instance.name}")
        for pin, bits in instance.pins.items():
            for pin_bit, net in netlist.pin_bits(pin, bits, master.ranges):
                if net is None:
                    continue
                direction = master.directions.get(pin_bit)
                if direction == "OUTPUT":
                    if net in drivers:
                        raise InputError(f"{path}: net {net} has two drivers")
                    drivers[net] = (instance.name, pin_bit)
                elif direction == "INPUT":
                    loads[net].append((instance.name, pin_bit))
                else:
                    raise InputError(f"{path}: pin {pin_bit} of {instance.master} has no direction in the LEF")
    return drivers, loads, instances


def group_hold_buffers(module, masters, tile_master, path):
    """Each hold buffer's group, from the driver and the loads of the buffer chain or tree that holds it."""
    drivers, loads, instances = connections(module, masters, path)

    def is_buffer(name):
        return name is not None and BUFFER.match(instances[name].master) is not None

    def single(instance, pin):
        bits = instance.pins.get(pin)
        if not bits or len(bits) != 1 or bits[0] is None:
            raise InputError(f"{path}: buffer {instance.name} ({instance.master}) has no net on {pin}")
        return bits[0]

    # Hold repair adds cells named hold*, and it can also swap a buffer that
    # was there, a port buffer most of all, for a delay cell. Both count.
    counts = dict.fromkeys((key for key, _ in GROUPS), 0)
    resized = dict.fromkeys((key for key, _ in GROUPS), 0)
    for instance in module.instances:
        added = instance.name.startswith("hold")
        if not added and not DELAY_CELL.match(instance.master):
            continue
        if not BUFFER.match(instance.master):
            raise InputError(f"{path}: hold cell {instance.name} is a {instance.master}, not a buffer")

        # Driver ahead of the chain
        name, net = instance.name, single(instance, "A")
        while True:
            if net not in drivers:
                raise InputError(f"{path}: the input of {name} is driven by nothing")
            driver, pin = drivers[net]
            if not is_buffer(driver):
                break
            name, net = driver, single(instances[driver], "A")

        # Loads past the tree
        ends = []
        pending = [single(instance, "Y")]
        while pending:
            for load, load_pin in loads[pending.pop()]:
                if is_buffer(load):
                    pending.append(single(instances[load], "Y"))
                else:
                    ends.append((load, load_pin))

        def register_pin(wanted):
            return any(load is not None and load_pin == wanted and "CLK" in masters[instances[load].master].directions
                       for load, load_pin in ends)

        def block_pin(kind_of):
            return any(load is not None and kind_of(instances[load].master) for load, _ in ends)

        from_row = driver is None and ROW_PORT.match(pin) is not None
        if from_row and register_pin("D"):
            group = "row"
        elif from_row:
            group = "row_logic"
        elif register_pin("SI") or any(
                (load is None and load_pin.startswith("scan_out"))
                or (load is not None and instances[load].master == tile_master and load_pin.startswith("scan_in"))
                for load, load_pin in ends):
            group = "scan"
        elif block_pin(lambda master: master == tile_master):
            group = "tile"
        elif block_pin(lambda master: masters[master].kind.startswith("BLOCK")):
            group = "macro"
        elif driver is None:
            group = "port"
        else:
            group = "logic"
        counts[group] += 1
        if not added:
            resized[group] += 1
    return counts, resized


def verdict(label, figure, limit):
    good = figure <= limit
    print(f"{'PASS' if good else 'FAIL'} {label}: {figure} (limit {limit})")
    return good


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the top")
    parser.add_argument("--netlist", required=True, help="netlist written with that DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and of every block")
    parser.add_argument("--module", default="predecoder")
    parser.add_argument("--tile-master", default="predecoder_tile")
    parser.add_argument("--row-hold-limit", type=int, required=True)
    parser.add_argument("--hold-limit", type=int, required=True)
    parser.add_argument("--placed-limit", type=int, required=True)
    parser.add_argument("--scan-hold-limit", type=int, help="hold buffers on scan paths, where a release sets a goal")
    arguments = parser.parse_args()
    checks = 3 if arguments.scan_hold_limit is None else 4

    try:
        masters = {}
        for path in arguments.lef:
            read_lef(path, masters)
        components = read_components(arguments.layout)
        placed, left_out = placed_cells(components, masters, arguments.layout)
        modules = netlist.read(arguments.netlist)
        if arguments.module not in modules:
            raise InputError(f"{arguments.netlist} holds no module {arguments.module}")
        module = modules[arguments.module]

        # The netlist must be the layout's own
        in_layout = sorted((name, master) for name, master, _ in components)
        in_netlist = sorted((instance.name, instance.master) for instance in module.instances)
        if in_layout != in_netlist:
            strays = sorted(set(in_layout) ^ set(in_netlist))
            raise InputError(f"{arguments.netlist} and {arguments.layout} differ in {len(strays)} cells, "
                             f"such as {strays[0][0]} ({strays[0][1]})")
        counts, resized = group_hold_buffers(module, masters, arguments.tile_master, arguments.netlist)
    except (OSError, ValueError, InputError, netlist.NetlistError) as error:
        print(f"FAIL input: {error}")
        print(f"0 passed, {checks} failed")
        sys.exit(1)

    blocks = ", ".join(f"{number} {name}" for name, number in sorted(left_out.items()))
    print(f"read {arguments.layout}: {len(components)} components, {placed} own cells as placed; left out {blocks}")
    print(f"read {arguments.netlist}: {len(module.instances)} instances, the same as the layout's")
    print("hold buffers by the net they sit on, with the buffers that hold repair resized to delay cells")
    for key, label in GROUPS:
        print(f"  {label:40s} {counts[key]:6d}   resized {resized[key]:5d}")
    total = sum(counts.values())
    print(f"  {'all':40s} {total:6d}   resized {sum(resized.values()):5d}")

    results = [
        verdict("hold buffers on the row inputs", counts["row"], arguments.row_hold_limit),
        verdict("hold buffers at the top", total, arguments.hold_limit),
        verdict("top's own cells as placed", placed, arguments.placed_limit),
    ]
    if arguments.scan_hold_limit is not None:
        results.append(verdict("hold buffers on scan paths", counts["scan"], arguments.scan_hold_limit))
    print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
