#!/usr/bin/env python3
"""Compare the tile's port budgets with the top's measured part of each tile port path."""

import argparse
import fnmatch
import hashlib
import json
import re
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


# Tile constraints

def tcl_words(text):
    words = []
    word = ""
    depth = 0
    for char in text:
        if char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
            if depth < 0:
                raise Unreadable("unbalanced brackets")
        if char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if depth:
        raise Unreadable("unbalanced brackets")
    if word:
        words.append(word)
    return words


def port_target(word, port_sets):
    """The port patterns of [get_ports ...], $name or [concat ...]."""
    if word.startswith("$") and re.fullmatch(r"\$\w+", word):
        name = word[1:]
        if name not in port_sets:
            raise Unreadable(f"${name} is not a set of ports")
        return list(port_sets[name])
    if not (word.startswith("[") and word.endswith("]")):
        raise Unreadable(f"{word} is not a set of ports")
    inner = tcl_words(word[1:-1])
    if inner and inner[0] == "get_ports" and len(inner) == 2:
        patterns = inner[1]
        braced = patterns.startswith("{") and patterns.endswith("}")
        if braced:
            patterns = patterns[1:-1]
        special = r"[{}$;\\]" if braced else r"[\[\]{}$;\\]"
        if re.search(special, patterns):
            raise Unreadable(f"get_ports {patterns} is not a list of plain patterns")
        return patterns.split()
    if inner and inner[0] == "concat" and len(inner) > 1:
        return [pattern for part in inner[1:] for pattern in port_target(part, port_sets)]
    raise Unreadable(f"{word} is not a set of ports")


def read_budgets(path, clock):
    """Every set_input_delay and set_output_delay of the file, in order."""
    lines = Path(path).read_text().split("\n")
    references = set()
    port_sets = {}
    delays = []
    number = 0
    while number < len(lines):
        first = number + 1
        text = lines[number]
        while text.endswith("\\") and number + 1 < len(lines):
            number += 1
            text = text[:-1] + " " + lines[number]
        number += 1
        stripped = text.strip()
        if not stripped or stripped.startswith("#"):
            continue
        try:
            words = tcl_words(stripped)
            command = words[0]
            if command == "source" and words[1:] == ["/opt/signoff/sdc.tcl"]:
                continue
            if command == "set" and len(words) == 3 and re.fullmatch(r"\w+", words[1]):
                if words[2] == f"[at_mean_arrival {clock}]":
                    references.add(words[1])
                else:
                    port_sets[words[1]] = port_target(words[2], port_sets)
                continue
            if command in ("set_input_delay", "set_output_delay") and len(words) == 5:
                reference, side, value, target = words[1:]
                if not (reference.startswith("{*}$") and reference[4:] in references):
                    raise Unreadable(f"{reference} is not the mean arrival of {clock}")
                if side not in ("-max", "-min"):
                    raise Unreadable(f"{side} is neither -max nor -min")
                try:
                    budget = float(value)
                except ValueError:
                    raise Unreadable(f"{value} is not a number") from None
                name = target[1:] if re.fullmatch(r"\$\w+", target) else None
                delays.append({
                    "line": first,
                    "direction": "input" if command == "set_input_delay" else "output",
                    "side": side[1:],
                    "budget": budget,
                    "patterns": port_target(target, port_sets),
                    "name": name,
                })
                continue
            raise Unreadable("not a line of port budgets")
        except (Unreadable, IndexError) as error:
            reason = str(error) if isinstance(error, Unreadable) else "too few words"
            raise Unreadable(f"{path}:{first}: cannot read line ({reason}): {stripped}") from None
    return delays


def matches(pattern, port):
    literal = pattern.replace("[", "[[]")
    bus = re.sub(r"\[\d+\]$", "", port)
    return fnmatch.fnmatchcase(port, literal) or fnmatch.fnmatchcase(bus, literal)


def bus_names(ports):
    """state_in[0] .. state_in[255] as state_in[255:0]."""
    bits = {}
    for port in ports:
        found = re.fullmatch(r"(.*)\[(\d+)\]", port)
        base, index = (found.group(1), int(found.group(2))) if found else (port, None)
        bits.setdefault(base, []).append(index)
    names = []
    for base, indices in bits.items():
        if indices == [None]:
            names.append(base)
            continue
        indices = sorted(indices)
        runs = [[indices[0], indices[0]]]
        for index in indices[1:]:
            if index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        names.extend(f"{base}[{high}:{low}]" if high != low else f"{base}[{low}]" for low, high in runs)
    return ", ".join(names)


# Inputs of the session

def read_measured(path):
    header = {}
    rows = []
    columns = None
    finished = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("# measured "):
            finished = True
        elif line.startswith("# "):
            key, _, value = line[2:].partition(" ")
            header[key] = value
        elif columns is None:
            columns = line.split("\t")
        else:
            rows.append(dict(zip(columns, line.split("\t"))))
    if not finished or not rows:
        raise Unreadable(f"{path} is not a finished measurement")
    return header, rows


def judged(run, path):
    report = json.loads((Path(run) / "report.json").read_text())
    digest = hashlib.sha256(Path(path).read_bytes()).hexdigest()
    return report["inputs"].get(str(path)) == digest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--budgets", required=True, help="the tile's interface constraints")
    parser.add_argument("--measured", required=True, help="pin figures of the timing session")
    parser.add_argument("--tile-run", required=True, help="the tile's sign-off run, for its mean clock arrival")
    parser.add_argument("--tile-def", help="the tile's routed DEF, which the tile's run must have judged")
    parser.add_argument("--top-run", help="the top's sign-off run whose parasitics were read")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--no-budget", nargs="*", default=[], help="ports that need no budget")
    parser.add_argument("--untimed", nargs="*", default=[], help="ports that the top holds constant in the mode")
    parser.add_argument("--table", help="the table as TSV")
    parser.add_argument("--detail", help="the worst pin of every port or bus, as TSV")
    parser.add_argument("--report", action="store_true", help="exit 0 where every group was measured")
    args = parser.parse_args()

    try:
        header, rows = read_measured(args.measured)
        period = float(header["period"].split()[0])
        clock = header["period"].split()[2]
        corner = header["period"].split()[4]
        delays = read_budgets(args.budgets, clock)
    except (Unreadable, KeyError, IndexError, ValueError, OSError) as error:
        print(f"FAIL input: {error}")
        return 1

    # Layouts behind the figures
    problems = []
    if args.top_run:
        if Path(header["layout"]).read_bytes() != (Path(args.top_run) / "layout/final.def").read_bytes():
            problems.append(f"{args.top_run} did not extract the layout {header['layout']}")
    if args.tile_def and not judged(args.tile_run, args.tile_def):
        problems.append(f"{args.tile_run} did not judge the {args.tile_def} on disk")
    figure = f"clock_arrival_{clock}_{args.mode}_{corner}_ns"
    figures = json.loads((Path(args.tile_run) / "report.json").read_text())["figures"]
    if figure not in figures:
        problems.append(f"{args.tile_run} has no figure {figure}")
    for problem in problems:
        print(f"FAIL input: {problem}")
    if problems:
        return 1
    insertion = figures[figure] * 1000.0

    # Ports of the tile, the same at every instance
    instances = {}
    for row in rows:
        instances.setdefault(row["instance"], {})[row["port"]] = row
    directions = {row["port"]: row["direction"] for row in rows}
    for instance, pins in instances.items():
        if set(pins) != set(directions):
            print(f"FAIL input: {instance} has other pins than the first instance")
            return 1

    # Groups, one for each -max line
    groups = [delay for delay in delays if delay["side"] == "max"]
    owner = {}
    errors = []
    for group in groups:
        group["ports"] = [port for port in directions if directions[port] == group["direction"]
                          and any(matches(pattern, port) for pattern in group["patterns"])]
        group["label"] = group["name"] or " ".join(group["patterns"])
        if not group["ports"]:
            errors.append(f"line {group['line']} ({group['label']}) matches no {group['direction']} of the tile")
        for port in group["ports"]:
            if port in owner:
                errors.append(f"{port} has a budget on line {owner[port]['line']} and on line {group['line']}")
            owner[port] = group
    for port in directions:
        if port in args.no_budget and port in owner:
            errors.append(f"{port} is listed as needing no budget, but line {owner[port]['line']} gives it one")
        elif port not in args.no_budget and port not in owner:
            errors.append(f"{port} has no budget and is not listed as needing none")
    for port in args.no_budget + args.untimed:
        if port not in directions:
            errors.append(f"{port} is listed but is no pin of the tile")
    for error in errors:
        print(f"FAIL budgets: {error}")
    if errors:
        return 1

    # Top's part of each pin, from the mean clock arrival at the tile's registers
    unmeasured = []
    buses = {}
    for group in groups:
        group["worst"] = None
        group["untimed"] = []
        for port in group["ports"]:
            timed = []
            for instance, pins in instances.items():
                row = pins[port]
                if row["far_end"] == "-":
                    continue
                if row["start_clock"] != clock or row["end_clock"] != clock:
                    unmeasured.append(f"{instance}/{port}: its worst path runs from {row['start_clock']} to {row['end_clock']}")
                    continue
                mean = (float(row["clock_early"]) + float(row["clock_late"])) / 2 + insertion
                if group["direction"] == "input":
                    part = float(row["arrival"]) - mean
                else:
                    part = period - float(row["uncertainty"]) + mean - float(row["required"])
                timed.append((part, f"{instance}/{port}", row["far_end"]))
            if port in args.untimed:
                if timed:
                    unmeasured.append(f"{port} is listed as untimed, but the top times it at {timed[0][1]}")
                group["untimed"].append(port)
            elif len(timed) < len(instances):
                unmeasured.append(f"{port} has no timed path at {len(instances) - len(timed)} of {len(instances)} instances")
            bus = (group["label"], re.sub(r"\[\d+\]$", "", port))
            for one in timed:
                if group["worst"] is None or one[0] > group["worst"][0]:
                    group["worst"] = one
                if bus not in buses or one[0] > buses[bus][0]:
                    buses[bus] = one
        if group["worst"] is None:
            unmeasured.append(f"{group['label']} has no timed pin")

    # Table
    table = [("group", "direction", "ports", "top part (ps)", "worst pin", "far end", "budget (ps)", "margin (ps)", "verdict")]
    over = 0
    for group in groups:
        ports = bus_names([port for port in group["ports"] if port not in group["untimed"]])
        if group["worst"] is None:
            table.append((group["label"], group["direction"], ports, "-", "-", "-", f"{group['budget']:g}", "-", "FAIL"))
            continue
        part, pin, far_end = group["worst"]
        margin = group["budget"] - part
        verdict = "PASS" if margin >= 0 else "FAIL"
        over += verdict == "FAIL"
        group["verdict"] = verdict
        table.append((group["label"], group["direction"], ports, f"{part:.1f}", pin, far_end,
                      f"{group['budget']:g}", f"{margin:+.1f}", verdict))

    print(f"layout       {header['layout']}")
    print(f"parasitics   {header['parasitics']}" + (f" (extracted by the sign-off run {args.top_run})" if args.top_run else ""))
    print(f"constraints  {header['constraints']}, mode {args.mode}, corner {corner}, period {period:g} ps")
    print(f"tile view    {header['tile_view']}")
    print(f"tile budgets {args.budgets}")
    print(f"tile clock   {insertion:.1f} ps from the clock pin to the mean register arrival ({figure} of {args.tile_run})")
    print()
    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    for row in table:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print()
    excluded = [f"{port} (needs no budget)" for port in args.no_budget]
    excluded += [f"{port} (held constant at the top in {args.mode})" for port in args.untimed]
    if excluded:
        print("not measured: " + ", ".join(excluded))
    if args.table:
        Path(args.table).parent.mkdir(parents=True, exist_ok=True)
        Path(args.table).write_text("".join("\t".join(row) + "\n" for row in table))

    if args.detail:
        Path(args.detail).write_text("group\tport\ttop part (ps)\tworst pin\tfar end\n" + "".join(
            f"{label}\t{bus}\t{part:.1f}\t{pin}\t{far_end}\n" for (label, bus), (part, pin, far_end) in buses.items()))

    for group in groups:
        if group.get("verdict") == "FAIL":
            part, pin, far_end = group["worst"]
            print(f"FAIL {group['label']}: top part {part:.1f} ps at {pin} (far end {far_end}) is over the budget "
                  f"of {group['budget']:g} ps by {part - group['budget']:.1f} ps")
    for problem in unmeasured:
        print(f"FAIL not measured: {problem}")
    print(f"{len(groups)} groups, {over} over budget")
    if unmeasured:
        return 1
    return 0 if args.report or not over else 1


if __name__ == "__main__":
    sys.exit(main())
