#!/usr/bin/env python3
"""Power of a level by group of cells, from the per-instance table of the sign-off power check."""

import argparse
import csv
import hashlib
import json
import re
import sys
import textwrap
import tomllib
from collections import deque
from pathlib import Path

import netlist

GROUPS = ("clock", "registers", "hold", "logic", "spares", "physical", "macros", "macros_configured", "tiles")
FLAVOURS = ("R", "L", "SL")
LEAKAGE_ROWS = tuple(f"leakage_{flavour}" for flavour in FLAVOURS) + ("leakage_macros",)
RUNS = ("workload", "peak")
LEVELS = ("tile", "top")

LABELS = {
    "clock": "Clock network",
    "registers": "Registers and clock gates",
    "hold": "Hold buffers",
    "logic": "Combinational logic",
    "spares": "Spare cells",
    "physical": "Fill, decap and tap cells",
    "macros": "SRAM macros, Liberty",
    "macros_configured": "SRAM macros, configured figure",
    "tiles": "Tile instances",
    "leakage_R": "Leakage, R cells",
    "leakage_L": "Leakage, L cells",
    "leakage_SL": "Leakage, SL cells",
    "leakage_macros": "Leakage, SRAM macros",
    "total": "Total",
    "signoff": "Sign-off figure",
}

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)")
HOLD = re.compile(r"(^|\.)hold\d+$")
CLOCK_NAME = re.compile(r"(^|\.)(clkbuf|clkload|ram_clock_buffer|cts)")

# Cells that carry a clock on to their output: buffers and inverters from A
# to Y, clock gates from CLK to GCLK
CLOCK_PASS = ((re.compile(r"^(BUF|HB|INV|CKINV)"), "A", "Y"), (re.compile(r"^ICG"), "CLK", "GCLK"))

# Each line of the table is rounded by the power tool, so its three parts
# add up to its total only to about 1e-7 of it
LINE_TOLERANCE = 1e-6

# The top's peak configuration states the tile's figure to 0.1 uW, so eight
# instances can differ from the tile's own run by about 0.5 uW
FIGURE_TOLERANCE_MW = 0.005


class InputError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    components = {}
    nets = {}
    expected = None
    section = None
    net = None
    connecting = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "COMPONENTS":
                    section, expected = "components", int(words[1])
                elif words[0] == "NETS":
                    section = "nets"
                continue
            if words[0] == "END":
                section = None
                continue

            if section == "components":
                if words[0] == "-":
                    if len(words) < 3:
                        raise InputError(f"{path}:{number}: a component without its cell")
                    components[unescape(words[1])] = words[2]
                continue

            if words[0] == "-":
                net = unescape(words[1])
                nets[net] = []
                connecting = True
                words = words[2:]
            if not connecting:
                continue
            index = 0
            while index < len(words):
                word = words[index]
                if word == "+" or word == ";":
                    connecting = False
                    break
                if word != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                    raise InputError(f"{path}:{number}: can't read the connections of net {net}")
                nets[net].append((unescape(words[index + 1]), words[index + 2]))
                index += 4
    if expected is None or not nets:
        raise InputError(f"{path}: no COMPONENTS or NETS section")
    if len(components) != expected:
        raise InputError(f"{path}: {len(components)} components read, the section states {expected}")
    return components, nets


def trace_clock(components, nets, ports):
    pin_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance != "PIN":
                pin_net[(instance, pin)] = net

    found = {pin for connections in nets.values() for instance, pin in connections if instance == "PIN" and pin in ports}
    roots = [net for net, connections in nets.items() if any(c[0] == "PIN" and c[1] in found for c in connections)]
    if not roots:
        raise InputError(f"no net of the layout reaches a port {' or '.join(ports)}")

    passing = set()
    sinks = set()
    others = []
    seen = set(roots)
    queue = deque(roots)
    while queue:
        for instance, pin in nets[queue.popleft()]:
            if instance == "PIN":
                continue
            cell = components[instance]
            kit = netlist.FLAVOUR.match(cell)
            master = kit.group(1) if kit else cell
            output = None
            driver = False
            for pattern, source, drain in CLOCK_PASS:
                if pattern.match(master):
                    output = drain if pin == source else None
                    driver = pin == drain
            if driver:
                continue
            if output:
                passing.add(instance)
                following = pin_net.get((instance, output))
                if following and following not in seen:
                    seen.add(following)
                    queue.append(following)
            elif not kit or (SEQUENTIAL.match(master) and pin == "CLK"):
                sinks.add(instance)
            else:
                others.append(f"{instance}/{pin} ({cell})")
    return sorted(found), passing, sinks, others


def read_report(run):
    path = Path(run) / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise InputError(f"{path}: {error}")
    figures = report.get("figures", {})
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            raise InputError(f"{path}: no figure {key}, so its power check did not finish")
    items = report.get("checks", {}).get("power", {}).get("items", [])
    totals = [item.get("text", "") for item in items if item.get("name") == "total"]
    bench = re.search(r"on the run test=(\w+)", totals[0]) if totals else None
    if not bench:
        raise InputError(f"{path}: the power check names no bench run")
    report["bench_run"] = bench.group(1)
    return report


def judged_layout(report, run, layout):
    key = f"build/{report.get('name')}/final/{report.get('top')}.def"
    judged = report.get("inputs", {}).get(key)
    if judged is None:
        raise InputError(f"{run}/report.json names no layout {key}")
    digest = hashlib.sha256(Path(layout).read_bytes()).hexdigest()
    if digest != judged:
        raise InputError(f"{layout} is not the layout that {run} judged as {key}")


def read_table(path):
    if not Path(path).is_file():
        raise InputError(f"{path} is missing")
    rows = []
    with open(path, newline="") as text:
        reader = csv.reader(text, delimiter="\t")
        header = next(reader, None)
        if tuple(header or ()) != COLUMNS:
            raise InputError(f"{path}: the header is not {' '.join(COLUMNS)}")
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(COLUMNS):
                raise InputError(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: a figure that is not a number")
            if abs(internal + switching + leakage - total) > LINE_TOLERANCE * abs(total) + 1e-15:
                raise InputError(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            rows.append((fields[0], fields[1], internal + switching, leakage))
    if not rows:
        raise InputError(f"{path}: no instance")
    return rows


def configured_macros(path):
    power = {}
    pending = [Path(path)]
    order = []
    while pending:
        current = pending.pop()
        try:
            config = tomllib.loads(current.read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise InputError(f"{current}: {error}")
        order.append(config)
        included = config.get("include", [])
        pending.extend(Path(name) for name in ([included] if isinstance(included, str) else included))
    # Included files first, so that the including file's values win
    for config in reversed(order):
        power.update(config.get("power", {}).get("macro_mw", {}))
    return power


def classify(rows, components, clock_cells, macro_mw, tile_cell, tile_mw):
    groups = {group: [0, 0.0, 0.0] for group in GROUPS + LEAKAGE_ROWS + ("spare_registers",)}

    def add(group, dynamic_mw, leakage_mw):
        groups[group][0] += 1
        groups[group][1] += dynamic_mw
        groups[group][2] += leakage_mw

    names = set()
    for instance, cell, dynamic_w, leakage_w in rows:
        if instance in names:
            raise InputError(f"instance {instance} is in the table twice")
        names.add(instance)
        if components.get(instance) != cell:
            raise InputError(f"instance {instance} is {cell} in the table and {components.get(instance)} in the layout")
        dynamic_mw, leakage_mw = dynamic_w * 1e3, leakage_w * 1e3
        kit = netlist.FLAVOUR.match(cell)

        if not kit:
            if cell == tile_cell:
                add("tiles", dynamic_mw + tile_mw, leakage_mw)
                add("leakage_macros", 0.0, leakage_mw)
                continue
            if cell not in macro_mw:
                raise InputError(f"macro {cell} has no configured figure")
            add("macros", dynamic_mw, leakage_mw)
            add("macros_configured", macro_mw[cell], 0.0)
            add("leakage_macros", 0.0, leakage_mw)
            continue

        master, flavour = kit.groups()
        if instance.startswith("spare_"):
            group = "spares"
            if SEQUENTIAL.match(master):
                add("spare_registers", dynamic_mw, leakage_mw)
        elif PHYSICAL.match(master):
            group = "physical"
        elif SEQUENTIAL.match(master):
            group = "registers"
        elif instance in clock_cells:
            group = "clock"
        elif HOLD.search(instance):
            group = "hold"
        else:
            group = "logic"
        add(group, dynamic_mw, leakage_mw)
        add(f"leakage_{flavour}", 0.0, leakage_mw)

    missing = set(components) - names
    if missing:
        raise InputError(f"{len(missing)} instances of the layout are not in the table, {sorted(missing)[0]} first")
    return groups


def level_breakdown(arguments):
    tile_runs = dict(arguments.tile_run or [])
    runs = dict(arguments.run)
    for run in list(runs) + list(tile_runs):
        if run not in RUNS:
            raise InputError(f"run {run} is neither {' nor '.join(RUNS)}")

    reports = {run: read_report(folder) for run, folder in runs.items()}
    for run, report in reports.items():
        if report["bench_run"] != run:
            raise InputError(f"{runs[run]} measured test={report['bench_run']}, not test={run}")
        judged_layout(report, runs[run], arguments.layout)
    tiles = {run: read_report(folder) for run, folder in tile_runs.items()}
    for run, report in tiles.items():
        if report["bench_run"] != run:
            raise InputError(f"{tile_runs[run]} measured test={report['bench_run']}, not test={run}")
    macro_mw = configured_macros(arguments.config) if arguments.config else {}

    components, nets = read_def(arguments.layout)
    found, clock_cells, sinks, others = trace_clock(components, nets, arguments.clock_port)
    gates = {name for name in clock_cells if components[name].startswith("ICG")}
    clock_cells -= gates
    hinted = {name for name in components if CLOCK_NAME.search(name)}
    registers = {name for name, cell in components.items() if SEQUENTIAL.match(cell) and not cell.startswith("ICG")}
    blocks = {name for name, cell in components.items() if not netlist.FLAVOUR.match(cell)}
    print(f"{arguments.layout}: {len(clock_cells)} clock buffers and inverters and {len(gates)} clock gates "
          f"from {', '.join(found)}, which clock {len(sinks & registers)} of {len(registers)} "
          f"registers and {len(sinks & blocks)} of {len(blocks)} blocks")
    if hinted - clock_cells:
        print(f"  {len(hinted - clock_cells)} cells with a clock tree's name are not on a clock net, "
              f"{sorted(hinted - clock_cells)[0]} first")
    if clock_cells - hinted:
        print(f"  {len(clock_cells - hinted)} cells on a clock net without a clock tree's name, "
              f"{sorted(clock_cells - hinted)[0]} first")
    if others:
        print(f"  {len(others)} other pins on a clock net, counted with their own group: {', '.join(others[:4])}")

    lines = []
    for run, folder in runs.items():
        table = Path(folder) / "power" / "instances.tsv"
        rows = read_table(table)
        report = reports[run]
        figures = report["figures"]
        tile_cell, tile_mw = None, 0.0
        if any(not netlist.FLAVOUR.match(cell) and cell not in macro_mw for _, cell, _, _ in rows):
            if run not in tiles:
                raise InputError(f"{table} holds a block that is no configured macro, and no tile run is given for {run}")
            tile_cell, tile_mw = tiles[run]["top"], tiles[run]["figures"]["power_mw"]
        groups = classify(rows, components, clock_cells, macro_mw, tile_cell, tile_mw)

        # Sums of the table against the run's own figures
        dynamic = sum(row[2] for row in rows) * 1e3
        leakage = sum(row[3] for row in rows) * 1e3
        stated = figures["internal_power_mw"] + figures["switching_power_mw"]
        if abs(dynamic - stated) > 1e-6 * max(stated, 1.0) or abs(leakage - figures["leakage_power_mw"]) > 1e-6:
            raise InputError(f"{table} does not add up to the internal, switching and leakage figures of its report")
        grouped = sum(groups[group][1] + groups[group][2] for group in GROUPS)
        by_flavour = sum(groups[row][2] for row in LEAKAGE_ROWS)
        extra = groups["macros_configured"][1] + groups["tiles"][0] * tile_mw
        if abs(grouped - (dynamic + leakage + extra)) > 1e-6 or abs(by_flavour - leakage) > 1e-6:
            raise InputError(f"{table}: the groups add up to {grouped:.4f} mW, not {dynamic + leakage + extra:.4f}")
        if abs(grouped - figures["power_mw"]) > FIGURE_TOLERANCE_MW:
            raise InputError(f"{table}: the groups add up to {grouped:.4f} mW, the sign-off figure is "
                             f"{figures['power_mw']:.4f} mW")

        print(f"{arguments.level} {run}: {len(rows)} instances, {grouped:.4f} mW against the sign-off "
              f"figure of {figures['power_mw']:.4f} mW")

        # The report's own split counts clock gates with the clock network
        split = [figures.get(f"{name}_power_mw") for name in ("clock", "sequential", "combinational")]
        if all(isinstance(value, (int, float)) for value in split):
            gated = sum(row[2] + row[3] for row in rows if row[0] in gates) * 1e3
            spare_registers = groups["spare_registers"][1] + groups["spare_registers"][2]
            ours = (groups["clock"][1] + groups["clock"][2] + gated,
                    groups["registers"][1] + groups["registers"][2] - gated + spare_registers,
                    sum(groups[group][1] + groups[group][2] for group in ("hold", "logic", "spares")) - spare_registers)
            print("  clock, sequential and combinational: " + ", ".join(f"{mine:.4f}" for mine in ours)
                  + " mW with the clock gates in the clock, the report states "
                  + ", ".join(f"{value:.4f}" for value in split))
        for group in GROUPS + LEAKAGE_ROWS:
            cells, dynamic_mw, leakage_mw = groups[group]
            lines.append((arguments.release, arguments.level, run, group, cells, dynamic_mw, leakage_mw))
        lines.append((arguments.release, arguments.level, run, "total", len(rows), grouped, 0.0))
        lines.append((arguments.release, arguments.level, run, "signoff", "", figures["power_mw"], 0.0))

    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.out, "w") as text:
        text.write(f"# Generated by scripts/power_breakdown.py from {arguments.layout} and its runs\n")
        text.write("release\tlevel\trun\tgroup\tcells\tdynamic_mw\tleakage_mw\n")
        for release, level, run, group, cells, dynamic_mw, leakage_mw in lines:
            text.write(f"{release}\t{level}\t{run}\t{group}\t{cells}\t{dynamic_mw:.6f}\t{leakage_mw:.6f}\n")
    print(f"wrote {arguments.out}")


def shown(group, dynamic_mw, leakage_mw):
    """Figure of a row: internal and switching power for a group, leakage for a leakage row."""
    return leakage_mw if group.startswith("leakage_") else dynamic_mw


def table(arguments):
    figures = {}
    releases = []
    for path in arguments.level_tables:
        with open(path, newline="") as text:
            lines = [line for line in text if not line.startswith("# Generated by ")]
            for fields in csv.DictReader(lines, delimiter="\t"):
                try:
                    value = shown(fields["group"], float(fields["dynamic_mw"]), float(fields["leakage_mw"]))
                except (KeyError, TypeError, ValueError):
                    raise InputError(f"{path}: a line that can't be read")
                if fields["release"] not in releases:
                    releases.append(fields["release"])
                figures[(fields["release"], fields["level"], fields["run"], fields["group"])] = value

    columns = [(release, level, run) for release in releases for level in LEVELS for run in RUNS]
    rows = GROUPS + LEAKAGE_ROWS + ("total", "signoff")
    # Tables of the releases before spare cells have no spare row
    for column in columns:
        spareless = column + ("spares",) not in figures
        for group in rows:
            if group == "spares" and spareless:
                continue
            if column + (group,) not in figures:
                raise InputError(f"no {group} figure for {column[0]}, {column[1]} {column[2]}")

    label_width = max(len(label) for label in LABELS.values())
    width = 9
    span = 4 * width + 3

    def line(cells, widths):
        return " ".join(cell.ljust(size) for cell, size in zip(cells, widths)).rstrip()

    widths = [label_width] + [width] * len(columns)
    span_widths = [label_width] + [span] * len(releases)
    rule = line(["=" * size for size in widths], widths)
    text = [rule]
    text.append(line(["Power, mW"] + list(releases), span_widths))
    text.append(line(["-" * size for size in span_widths], span_widths))
    text.append(line(["Group"] + [level.capitalize() for _, level, _ in columns], widths))
    text.append(line([""] + [run for _, _, run in columns], widths))
    text.append(rule)
    for group in rows:
        text.append(line([LABELS[group]] + [f"{figures[column + (group,)]:.3f}" if column + (group,) in figures
                                             else "none" for column in columns], widths))
    text.append(rule)

    lead = ("Power at TT in mW, from the power check of each whole run. The group rows are internal and "
            "switching power, and the leakage rows give the leakage of the same cells by threshold voltage. "
            "At the top, each tile instance counts with the tile's own figure at the same bench run, its "
            "leakage included, and each SRAM with its Liberty power and the figure that the sign-off "
            "configuration states.")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(textwrap.fill(lead, 76) + "\n\n" + "\n".join(text) + "\n")
    print("\n".join(text))
    print(f"wrote {arguments.out}")


def pair(text):
    run, separator, folder = text.partition("=")
    if not separator or not folder:
        raise argparse.ArgumentTypeError(f"{text} is not RUN=FOLDER")
    return run, folder


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    level = commands.add_parser("level", help="break down the power runs of one level")
    level.add_argument("--release", required=True)
    level.add_argument("--level", required=True, choices=LEVELS)
    level.add_argument("--layout", required=True, help="final DEF that the runs judged")
    level.add_argument("--run", required=True, action="append", type=pair, help="RUN=FOLDER of a sign-off run")
    level.add_argument("--tile-run", action="append", type=pair, help="RUN=FOLDER of the tile's run at the same bench run")
    level.add_argument("--config", help="sign-off configuration that states the macros' figures")
    level.add_argument("--clock-port", action="append", help="clock port of the level")
    level.add_argument("--out", required=True)

    combined = commands.add_parser("table", help="join the levels' breakdowns into one table")
    combined.add_argument("level_tables", nargs="+")
    combined.add_argument("--out", required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "level":
            arguments.clock_port = arguments.clock_port or ["clk", "reg_clk"]
            level_breakdown(arguments)
        else:
            table(arguments)
    except (OSError, InputError) as error:
        print(f"FAIL power_breakdown: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
