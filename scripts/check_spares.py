#!/usr/bin/env python3
"""Spare-cell clusters of a routed level: share, mix, reach to the registers, ties and the spare flops' clock roots; writes the list of spares."""

import argparse
import collections
import gzip
import re
import sys

SUPPLY_USES = ("POWER", "GROUND")
TIE_CLASSES = ("CORE TIELOW", "CORE TIEHIGH")
SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+)$")
PLACED = ("PLACED", "FIXED", "COVER")
ROTATED = ("E", "W", "FE", "FW")
SEQUENTIAL_KINDS = (("flip-flop", "flip-flops"), ("latch", "latches"), ("clock gate", "clock gates"))


class InputError(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.size = None
        self.directions = {}
        self.uses = {}
        self.sequential = None

    def signal_pins(self, direction):
        return [pin for pin, way in self.directions.items() if way == direction and self.uses.get(pin) not in SUPPLY_USES]

    @property
    def has_signals(self):
        return any(use not in SUPPLY_USES for use in self.uses.values())

    @property
    def is_tie(self):
        return self.kind in TIE_CLASSES

    @property
    def is_clock_gate(self):
        return self.sequential == "clock gate" or self.name.startswith("ICG")

    @property
    def is_buffer_or_inverter(self):
        # The trace reads no combinational Liberty, so a row cell without
        # state that has one input and one output is taken as a repeater
        return (self.sequential is None and (self.kind or "").startswith("CORE") and not self.is_tie
                and len(self.signal_pins("INPUT")) == 1 and len(self.signal_pins("OUTPUT")) == 1)

    @property
    def clock_pin(self):
        pins = [pin for pin in self.signal_pins("INPUT") if self.uses.get(pin) == "CLOCK"]
        return pins[0] if len(pins) == 1 else None


# Where a clock pin's clock comes from: the root port, the clock gate
# nearest the pin, and, when no root is found, the driver where the trace
# stopped and why
ClockPath = collections.namedtuple("ClockPath", "root gate stop reason")


class Instance:
    def __init__(self, name, master, status, x, y, orientation):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orientation = orientation

    def box(self, units):
        width, height = self.master.size
        if self.orientation in ROTATED:
            width, height = height, width
        x, y = self.x / units, self.y / units
        return x, y, x + width, y + height


def plain(name):
    return name.replace("\\", "")


# Views of the kit

def read_lef(path, masters):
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
            elif words[0] == "SIZE" and pin is None:
                master.size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                master.uses.setdefault(pin, "SIGNAL")
            elif words[0] == "DIRECTION" and pin is not None:
                master.directions[pin] = words[1]
            elif words[0] == "USE" and pin is not None:
                master.uses[pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == master.name:
                    master = None
                elif words[1] == pin:
                    pin = None
    if master is not None:
        raise InputError(f"{path}: macro {master.name} has no END")


def read_liberty(path, sequential):
    """Kind of every sequential cell in a Liberty file: flip-flop, latch or clock gate."""
    opener = gzip.open if path.endswith(".gz") else open
    cell = None
    cells = 0
    with opener(path, "rt") as source:
        for line in source:
            words = line.strip()
            match = re.match(r"^cell\s*\(\s*\"?([\w.]+)\"?\s*\)", words)
            if match:
                cell = match.group(1)
                cells += 1
                sequential.setdefault(cell, None)
            elif cell is None:
                continue
            elif words.startswith("clock_gating_integrated_cell"):
                sequential[cell] = "clock gate"
            elif re.match(r"^(ff|ff_bank)\s*\(", words) and sequential[cell] is None:
                sequential[cell] = "flip-flop"
            elif re.match(r"^(latch|latch_bank)\s*\(", words) and sequential[cell] is None:
                sequential[cell] = "latch"
    if not cells:
        raise InputError(f"{path} has no cell")


# Layout

def statements(source, path, section):
    """Statements of a DEF section up to its END line, each as a list of words."""
    words = []
    for number, line in source:
        if line.startswith(f"END {section}"):
            if words:
                raise InputError(f"{path}:{number}: the last statement of {section} has no end")
            return
        if not words and not line.lstrip().startswith("- "):
            if line.strip() and not line.lstrip().startswith("#"):
                raise InputError(f"{path}:{number}: cannot read '{line.strip()[:60]}' in {section}")
            continue
        words.extend(line.split())
        if words[-1] == ";":
            yield number, words
            words = []
    raise InputError(f"{path}: the {section} section has no end")


def read_def(path, masters):
    layout = {"units": None, "design": None, "instances": {}, "ports": {}, "nets": {}, "uses": {}}
    found = set()
    with open(path) as file:
        source = enumerate(file, 1)
        for number, line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                layout["design"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout["units"] = int(words[3])
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                declared = int(words[1])
                read = {"COMPONENTS": read_components, "PINS": read_pins, "NETS": read_nets,
                        "SPECIALNETS": skip_statements}[words[0]](statements(source, path, words[0]), path, masters, layout)
                if read != declared:
                    raise InputError(f"{path}: {words[0]} declares {declared} and holds {read}")
                found.add(words[0])
            elif words[0] == "END" and words[1:] == ["DESIGN"]:
                found.add("END DESIGN")
    for section in ("COMPONENTS", "PINS", "NETS", "END DESIGN"):
        if section not in found:
            raise InputError(f"{path} has no {section}")
    if layout["units"] is None or layout["design"] is None:
        raise InputError(f"{path} has no UNITS or DESIGN line")
    return layout


def read_components(statements, path, masters, layout):
    count = 0
    for number, words in statements:
        count += 1
        name, master_name = words[1], words[2]
        master = masters.get(master_name)
        if master is None or master.kind is None or master.size is None:
            raise InputError(f"{path}:{number}: no LEF with class and size for {master_name} of {plain(name)}")
        status, x, y, orientation = "UNPLACED", None, None, None
        for at, word in enumerate(words):
            if word == "+" and words[at + 1] in PLACED:
                if words[at + 2] != "(" or words[at + 5] != ")":
                    raise InputError(f"{path}:{number}: cannot read the place of {plain(name)}")
                status = words[at + 1]
                x, y, orientation = int(words[at + 3]), int(words[at + 4]), words[at + 6]
        layout["instances"][name] = Instance(name, master, status, x, y, orientation)
    return count


def read_pins(statements, path, masters, layout):
    count = 0
    for number, words in statements:
        count += 1
        direction = None
        for at, word in enumerate(words):
            if word == "+" and words[at + 1] == "DIRECTION":
                direction = words[at + 2]
        layout["ports"][words[1]] = direction
    return count


def read_nets(statements, path, masters, layout):
    """Connections of every net, and its USE, with the wiring skipped."""
    count = 0
    for number, words in statements:
        count += 1
        name = words[1]
        pins = []
        at = 2
        while at < len(words) and words[at] == "(":
            if at + 3 >= len(words) or words[at + 3] != ")":
                raise InputError(f"{path}:{number}: cannot read a connection of net {plain(name)}")
            pins.append((words[at + 1], words[at + 2]))
            at += 4
        if words[at] not in ("+", ";"):
            raise InputError(f"{path}:{number}: cannot read net {plain(name)} at '{words[at]}'")
        layout["nets"][name] = pins
        for place, word in enumerate(words[at:-1], at):
            if word == "+" and words[place + 1] == "USE":
                layout["uses"][name] = words[place + 2]
                break
    return count


def skip_statements(statements, path, masters, layout):
    return sum(1 for _ in statements)


# Judgement

class Level:
    def __init__(self, layout):
        self.layout = layout
        self.units = layout["units"]
        self.instances = layout["instances"]
        self.pin_net = {}
        self.drivers = collections.defaultdict(list)
        for net, pins in layout["nets"].items():
            for owner, pin in pins:
                if owner == "PIN":
                    if layout["ports"].get(pin) == "INPUT":
                        self.drivers[net].append(("PIN", pin))
                    continue
                instance = self.instances.get(owner)
                if instance is None:
                    raise InputError(f"net {plain(net)} names {plain(owner)}, which is no component")
                if pin not in instance.master.directions:
                    raise InputError(f"net {plain(net)} names pin {pin} of {plain(owner)}, which {instance.master.name} lacks")
                self.pin_net[owner, pin] = net
                if instance.master.directions[pin] == "OUTPUT":
                    self.drivers[net].append((owner, pin))

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        return drivers[0] if len(drivers) == 1 else None

    def clock_root(self, net, clock_ports):
        """Port at the root of the clock tree that drives a net, and the cells on the way, or the reason there is none."""
        cells = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.driver(net)
            if driver is None:
                return None, f"net {plain(net)} has {len(self.drivers.get(net, []))} drivers"
            owner, pin = driver
            if owner == "PIN":
                if pin not in clock_ports:
                    return None, f"{plain(net)} comes from port {pin}, which is no clock port"
                if not cells:
                    return None, f"{plain(net)} is the port's own net, on no leaf of the tree"
                return pin, cells
            master = self.instances[owner].master
            inputs = [pin for pin in master.signal_pins("INPUT") if master.uses.get(pin) == "CLOCK"] or master.signal_pins("INPUT")
            if len(inputs) != 1:
                return None, f"{plain(net)} is driven by {plain(owner)} ({master.name}), which is no clock buffer or gate"
            cells += 1
            net = self.pin_net.get((owner, inputs[0]))
            if net is None:
                return None, f"clock input {inputs[0]} of {plain(owner)} is on no net"
        return None, f"the clock of {plain(net)} runs in a loop"

    def trace_clock(self, net, clock_ports):
        """Clock path of a net up through buffers, inverters and clock gates to a clock port."""
        gate = None
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.driver(net)
            if driver is None:
                return ClockPath(None, gate, None, f"{plain(net)} has {len(self.drivers.get(net, []))} drivers")
            owner, pin = driver
            if owner == "PIN":
                if pin in clock_ports:
                    return ClockPath(pin, gate, None, None)
                return ClockPath(None, gate, pin, f"{plain(net)} comes from port {pin}, which is no clock port")
            master = self.instances[owner].master
            if master.is_clock_gate:
                gate = gate or owner
                clock_input = master.clock_pin
            elif master.is_buffer_or_inverter:
                clock_input = master.signal_pins("INPUT")[0]
            else:
                return ClockPath(None, gate, owner, f"{plain(net)} is driven by {plain(owner)} ({master.name}), "
                                 "which is no clock buffer, inverter or gate")
            net = self.pin_net.get((owner, clock_input)) if clock_input else None
            if net is None:
                return ClockPath(None, gate, owner, f"the clock input of {plain(owner)} is on no net")
        return ClockPath(None, gate, None, f"the clock of {plain(net)} runs in a loop")

    def pin_clock(self, name, clock_ports):
        """Clock path at the clock pin of a register."""
        pin = self.instances[name].master.clock_pin
        net = self.pin_net.get((name, pin)) if pin else None
        if net is None:
            return ClockPath(None, None, None, f"{plain(name)} has no clock pin on a net")
        return self.trace_clock(net, clock_ports)


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def nearest(registers, names, centres, units, reach):
    """Farthest of the named registers from its nearest cluster centre, and those beyond reach."""
    worst = None
    beyond = []
    for name in names:
        x, y = centre(registers[name].box(units))
        number, distance = min(((number, abs(x - cx) + abs(y - cy)) for number, (cx, cy) in centres.items()),
                               key=lambda item: item[1])
        if worst is None or distance > worst[2]:
            worst = (name, number, distance, (x, y))
        if distance > reach:
            beyond.append(name)
    return worst, beyond


def verdict(good, text):
    print(f"{'PASS' if good else 'FAIL'} {text}")
    return good


def listed(names, most=4):
    names = sorted(names)
    text = ", ".join(names[:most])
    return text + (f" and {len(names) - most} more" if len(names) > most else "")


def judge(level, arguments, mix, used):
    units = level.units
    instances = level.instances
    results = []

    # Spares by cluster
    spares = {name: instance for name, instance in instances.items() if name.startswith("spare_")}
    clusters = collections.defaultdict(dict)
    misnamed = []
    for name, instance in spares.items():
        match = SPARE_NAME.match(name)
        if match is None:
            misnamed.append(name)
            continue
        clusters[int(match.group(1))][match.group(2)] = instance
    unplaced = [name for name, instance in spares.items() if instance.status not in PLACED]
    if unplaced:
        raise InputError(f"{len(unplaced)} spares are not placed, such as {unplaced[0]}")
    missing_used = sorted(set(used) - set(spares))
    if missing_used:
        raise InputError(f"the list of used spares names {listed(missing_used)}, which the layout lacks")

    # Standard cells as the sign-off placement figure counts them: every row
    # cell with a signal pin, so tie cells count and taps, fill and decap do not
    cells = [instance for instance in instances.values() if instance.master.kind.startswith("CORE") and instance.master.has_signals]
    # A spare that a fix has used is one of the design's own cells
    free = len(spares) - len(used)
    own = len(cells) - free
    share = 100.0 * free / len(cells) if cells else 0.0
    low, high = arguments.share
    taken = f", {len(used)} used by a fix counted as own cells" if used else ""
    results.append(verdict(low <= share <= high,
                           f"share: {free} free spares (tie cells included) of {len(cells)} standard cells as placed{taken}, "
                           f"{share:.2f}% (limit {low:g}% to {high:g}%); {100.0 * free / max(own, 1):.2f}% "
                           f"of the {own} own cells"))

    # Mix of every cluster
    faults = [f"{name} is not named spare_<cluster>_<kind>" for name in misnamed]
    complete = {}
    in_use = []
    for number in sorted(clusters):
        cluster = clusters[number]
        lacking = [kind for kind in mix if kind not in cluster]
        unknown = sorted(kind for kind in cluster if kind not in mix)
        swapped = [f"{kind} is {cluster[kind].master.name}" for kind in mix if kind in cluster and cluster[kind].master.name != mix[kind]]
        if lacking or unknown or swapped:
            faults.append(f"spare_{number}: " + "; ".join(
                ([f"lacks {' '.join(lacking)}"] if lacking else []) + ([f"has {' '.join(unknown)} beside the plan"] if unknown else []) + swapped))
        elif any(instance_name in used for instance_name in (f"spare_{number}_{kind}" for kind in cluster)):
            in_use.append(number)
        else:
            boxes = [instance.box(units) for instance in cluster.values()]
            complete[number] = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                                max(box[2] for box in boxes), max(box[3] for box in boxes))
    if not clusters:
        faults.append("the layout has no spare cluster")
    # A cluster that a fix has drawn on no longer holds the whole mix, so
    # reach counts only the clusters that are complete and unused
    drawn = f" ({len(in_use)} drawn on by a fix: {', '.join(f'spare_{number}' for number in in_use)})" if in_use else ""
    results.append(verdict(not faults, f"mix: {len(complete)} of {len(clusters)} clusters complete and unused{drawn}, "
                           f"{len(mix)} cells each as planned" + (": " + ", ".join(faults[:6]) if faults else "")
                           + (f", and {len(faults) - 6} more faults" if len(faults) > 6 else "")))

    # Reach from every register to the nearest complete cluster
    registers = {name: instance for name, instance in instances.items() if name not in spares
                 and instance.master.sequential is not None and instance.master.kind.startswith("CORE")}
    if not registers:
        raise InputError("the layout has no register")
    kinds = collections.Counter(instance.master.sequential for instance in registers.values())
    centres = {number: centre(box) for number, box in complete.items()}
    register_kinds = ", ".join(f"{kinds[kind]} {kind if kinds[kind] == 1 else plural}"
                               for kind, plural in SEQUENTIAL_KINDS if kinds[kind])
    flop_clocks = {}
    worst_by_root = {}
    worst = None
    if arguments.clock_root:
        flop_clocks, worst_by_root = judge_clock_roots(level, arguments, spares, clusters, complete, registers,
                                                       register_kinds, used, results)
    elif not centres:
        results.append(verdict(False, f"reach: no complete cluster for {len(registers)} registers ({register_kinds})"))
    else:
        worst, beyond = nearest(registers, registers, centres, units, arguments.reach)
        results.append(verdict(not beyond, f"reach: worst {worst[2]:.1f} um from a register to the centre of a complete "
                               f"cluster (limit {arguments.reach:g} um), {len(beyond)} of {len(registers)} registers "
                               f"({register_kinds}) beyond" + (f": {listed(plain(name) for name in beyond)}" if beyond else "")))

    # Ties, clock pins and open outputs
    faults = []
    tie_nets = {}
    clock_nets = {}
    clock_ports = set(arguments.clock_port)
    for name in sorted(spares):
        instance = spares[name]
        master = instance.master
        tied = set()
        for pin in master.signal_pins("INPUT"):
            net = level.pin_net.get((name, pin))
            if net is None:
                faults.append(f"{name}/{pin} is on no net")
                continue
            if master.sequential is not None and master.uses.get(pin) == "CLOCK":
                clock_nets[name] = net
                port, reason = level.clock_root(net, clock_ports)
                if port is None and name not in used:
                    faults.append(f"{name}/{pin}: {reason}")
                continue
            driver = level.driver(net)
            if driver is not None and driver[0] != "PIN" and instances[driver[0]].master.is_tie:
                tied.add(net)
            elif name not in used:
                faults.append(f"{name}/{pin} is on {plain(net)}, which no tie cell drives")
        for pin in master.signal_pins("OUTPUT"):
            net = level.pin_net.get((name, pin))
            if master.is_tie:
                if net is None:
                    faults.append(f"tie cell {name} drives no net")
                else:
                    tied.add(net)
            elif net is not None and name not in used:
                faults.append(f"{name}/{pin} drives {plain(net)}")
        tie_nets[name] = sorted(tied)
    inputs = sum(len(instance.master.signal_pins("INPUT")) for instance in spares.values())
    outputs = sum(len(instance.master.signal_pins("OUTPUT")) for instance in spares.values() if not instance.master.is_tie)
    excepted = f"; {len(used)} spares used by a fix and excepted: {listed(used)}" if used else ""
    if faults:
        more = f", and {len(faults) - 6} more" if len(faults) > 6 else ""
        results.append(verdict(False, f"ties: {len(faults)} {'fault' if len(faults) == 1 else 'faults'} in {inputs} spare inputs and {outputs} outputs: "
                               + ", ".join(faults[:6]) + more + excepted))
    else:
        results.append(verdict(True, f"ties: {inputs - len(clock_nets)} spare inputs on tie nets, {len(clock_nets)} flop "
                               f"clock pins on leaves of the tree, {outputs} outputs open{excepted}"))

    # Short table
    by_cell = collections.Counter(instance.master.name for instance in spares.values())
    print(f"  {'clusters':16s} {len(clusters)}, {len(complete)} complete")
    print(f"  {'spares by cell':16s} " + ", ".join(f"{name} {number}" for name, number in sorted(by_cell.items())))
    print(f"  {'share':16s} {len(spares)} of {len(cells)} standard cells as placed, {share:.2f}%")
    if complete:
        number, box = max(complete.items(), key=lambda item: (item[1][2] - item[1][0]) + (item[1][3] - item[1][1]))
        print(f"  {'widest cluster':16s} spare_{number}, {box[2] - box[0]:.1f} x {box[3] - box[1]:.1f} um")
    if worst is not None:
        name, number, distance, (x, y) = worst
        cx, cy = centres[number]
        print(f"  {'worst reach':16s} {distance:.1f} um, {plain(name)} at ({x:.2f}, {y:.2f}) "
              f"to spare_{number} centred at ({cx:.2f}, {cy:.2f})")
    if arguments.clock_root:
        roots = collections.Counter(clock_text(path) for path in flop_clocks.values())
        print(f"  {'flop clocks':16s} " + ", ".join(f"{root} {number}" for root, number in sorted(roots.items())))
    for root, (name, number, distance, (x, y)) in worst_by_root.items():
        cx, cy = centres[number]
        print(f"  {'reach of ' + root:16s} {distance:.1f} um, {plain(name)} at ({x:.2f}, {y:.2f}) "
              f"to spare_{number} centred at ({cx:.2f}, {cy:.2f})")
    return results, spares, clusters, tie_nets, clock_nets, flop_clocks


def clock_text(path):
    """Clock root of a spare flop as the list gives it."""
    if path.gate is not None:
        return f"gated:{plain(path.gate)}"
    if path.root is not None:
        return path.root
    return f"driver:{plain(path.stop)}" if path.stop else "none"


def judge_clock_roots(level, arguments, spares, clusters, complete, registers, register_kinds, used, results):
    """Free-running spare flops, and reach from every register to clusters of its own clock root."""
    units = level.units
    clock_ports = set(arguments.clock_port)
    flop_clocks = {name: level.pin_clock(name, clock_ports) for name, instance in spares.items()
                   if instance.master.sequential is not None}

    # Spare flops on a free-running leaf of their tree
    running = collections.Counter()
    stopped = collections.defaultdict(list)
    excepted = [name for name in flop_clocks if name in used]
    for name, path in flop_clocks.items():
        if name in used:
            continue
        if path.gate is not None:
            gate = level.instances[path.gate]
            stopped[f"behind clock gate {plain(path.gate)} ({gate.master.name})"].append(name)
        elif path.root is None:
            stopped[f"on no clock root, as {path.reason}"].append(name)
        else:
            running[path.root] += 1
    judged = len(flop_clocks) - len(excepted)
    count = judged - sum(running.values())
    if len(running) == 1:
        spread = f"all on {next(iter(running))}"
    else:
        spread = " and ".join(f"{running[root]} on {root}" for root in arguments.clock_port if running[root])
    taken = f"; {len(excepted)} used by a fix and excepted: {listed(excepted)}" if excepted else ""
    if stopped:
        faults = [f"{listed(names)} {reason}" for reason, names in sorted(stopped.items())]
        others = f"; the other {sum(running.values())} run freely, {spread}" if running else ""
        results.append(verdict(False, f"clocks: {count} of {judged} spare flops {'does' if count == 1 else 'do'} not run freely: "
                               + "; ".join(faults) + others + taken))
    else:
        results.append(verdict(True, f"clocks: {judged} spare flops run freely on a leaf of their own tree"
                               + (f", {spread}" if running else "") + taken))

    # A cluster serves a root when all its flops run freely on that one root
    serves = {}
    for number in complete:
        paths = [flop_clocks[instance.name] for instance in clusters[number].values() if instance.name in flop_clocks]
        roots = {path.root if path.gate is None else None for path in paths}
        if not paths:
            serves[number] = clock_ports
        elif len(roots) == 1 and None not in roots:
            serves[number] = roots
        else:
            serves[number] = set()

    # Registers by clock root, the gated ones by the root ahead of the gate
    members = collections.defaultdict(list)
    rootless = []
    for name in registers:
        path = level.pin_clock(name, clock_ports)
        if path.root is None:
            rootless.append(f"{plain(name)} ({path.reason})")
        else:
            members[path.root].append(name)

    # Nearest serving cluster of every register
    figures = []
    worst_by_root = {}
    good = not rootless
    for root in arguments.clock_port:
        if not members[root]:
            continue
        centres = {number: centre(box) for number, box in complete.items() if root in serves[number]}
        if not centres:
            figures.append(f"{root} has no such cluster for its {len(members[root])} registers")
            good = False
            continue
        worst, beyond = nearest(registers, members[root], centres, units, arguments.reach)
        worst_by_root[root] = worst
        good = good and not beyond
        figures.append(f"{root} worst {worst[2]:.1f} um, {len(beyond)} of {len(members[root])} beyond"
                       + (f": {listed(plain(name) for name in beyond)}" if beyond else ""))
    if rootless:
        figures.append(f"{len(rootless)} on no clock root: {listed(rootless)}")
    results.append(verdict(good, f"reach: {len(registers)} registers ({register_kinds}) to the centre of the nearest "
                           f"complete cluster whose flops run freely on their own clock root (limit {arguments.reach:g} um); "
                           + "; ".join(figures)))
    return flop_clocks, worst_by_root


def write_list(path, level, spares, tie_nets, clock_nets, mix, used, flop_clocks=None):
    order = {kind: index for index, kind in enumerate(mix)}

    def place(name):
        match = SPARE_NAME.match(name)
        return (int(match.group(1)), order.get(match.group(2), len(order)), name) if match else (-1, 0, name)

    with open(path, "w") as file:
        roots = "\tclock_root" if flop_clocks is not None else ""
        file.write(f"instance\tcell\tx_um\ty_um\torientation\tcluster\ttie_net\tclock_net{roots}\tused\n")
        for name in sorted(spares, key=place):
            instance = spares[name]
            match = SPARE_NAME.match(name)
            fields = [name, instance.master.name, f"{instance.x / level.units:.3f}", f"{instance.y / level.units:.3f}",
                      instance.orientation, f"spare_{match.group(1)}" if match else "-",
                      ",".join(plain(net) for net in tie_nets.get(name, [])) or "-",
                      plain(clock_nets[name]) if name in clock_nets else "-"]
            if flop_clocks is not None:
                fields.append(clock_text(flop_clocks[name]) if name in flop_clocks else "")
            fields.append("yes" if name in used else "no")
            file.write("\t".join(fields) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the level")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and of every block")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the sequential cells")
    parser.add_argument("--mix", action="append", required=True, metavar="KIND=CELL", help="planned cell of each kind of a cluster")
    parser.add_argument("--reach", type=float, required=True, help="farthest register from a cluster's centre, Manhattan (um)")
    parser.add_argument("--share", type=float, nargs=2, default=(1.0, 2.0), metavar=("LOW", "HIGH"),
                        help="spares as a percentage of the standard cells as placed")
    parser.add_argument("--clock-port", action="append", default=[], help="input port at the root of a clock tree")
    parser.add_argument("--clock-root", action="store_true",
                        help="fail a spare flop that does not run freely on a leaf of its tree, and measure reach by "
                        "clock root to clusters whose flops all run freely on the register's own root")
    parser.add_argument("--used", help="file of spares used by a metal-only fix, one name a line")
    parser.add_argument("--list", help="TSV of every spare to write: place in um, lower left as in the DEF")
    arguments = parser.parse_args()
    mix = dict(text.split("=", 1) for text in arguments.mix)

    try:
        if not arguments.clock_port:
            raise InputError("no clock port given")
        masters = {}
        for path in arguments.lef:
            read_lef(path, masters)
        sequential = {}
        for path in arguments.liberty:
            read_liberty(path, sequential)
        for master in masters.values():
            master.sequential = sequential.get(master.name)
            clocked = any(master.uses.get(pin) == "CLOCK" for pin in master.signal_pins("INPUT"))
            if clocked and master.name not in sequential and (master.kind or "").startswith("CORE"):
                raise InputError(f"no Liberty for {master.name}, whose LEF has a clock pin")
        used = []
        if arguments.used:
            with open(arguments.used) as file:
                used = [line.split("#", 1)[0].strip() for line in file]
            used = [name for name in used if name]
        layout = read_def(arguments.layout, masters)
        level = Level(layout)
        print(f"read {arguments.layout}: {layout['design']}, {len(level.instances)} components, {len(layout['nets'])} nets")
        results, spares, clusters, tie_nets, clock_nets, flop_clocks = judge(level, arguments, mix, used)
        if arguments.list:
            write_list(arguments.list, level, spares, tie_nets, clock_nets, mix, used,
                       flop_clocks if arguments.clock_root else None)
            print(f"wrote {arguments.list}: {len(spares)} spares in {len(clusters)} clusters")
    except (OSError, ValueError, IndexError, InputError) as error:
        print(f"FAIL input: {error}")
        print(f"0 passed, {5 if arguments.clock_root else 4} failed")
        sys.exit(1)

    print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
