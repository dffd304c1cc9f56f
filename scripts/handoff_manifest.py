#!/usr/bin/env python3
"""Manifest of the hand-off set: every file with its size, the step that built it and the sign-off run of its layout."""

import argparse
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    # No optional locks, so that reading the state never rewrites the index
    result = subprocess.run(["git", "--no-optional-locks", *arguments], capture_output=True)
    if result.returncode != 0:
        return None
    return result.stdout


def checkout_state():
    head = git("rev-parse", "--short", "HEAD")
    if head is None:
        return "not a git checkout, so the commit is unknown", []
    changed = git("status", "--porcelain").decode().splitlines()
    if not changed:
        return f"commit ``{head.decode().strip()}``, clean tree", []
    return f"commit ``{head.decode().strip()}``, tree not clean ({len(changed)} paths differ)", changed


def sources_at(commit, inputs):
    """Repository files that the run read, and how many of them equal the commit's"""
    sources = {path: digest for path, digest in inputs.items() if not path.startswith("build/")}
    equal = 0
    for path, digest in sources.items():
        text = git("show", f"{commit}:{path}")
        if text is not None and hashlib.sha256(text).hexdigest() == digest:
            equal += 1
    return equal, len(sources)


class Run:
    """A whole sign-off run, named by the checksum of its report, which the run records quote"""

    def __init__(self, level, folder, layout_folder):
        self.level = level
        self.folder = folder
        report_path = Path(folder) / "report.json"
        report = json.loads(report_path.read_text())
        self.verdict = report["verdict"]
        self.inputs = report["inputs"]
        self.digest = sha256(report_path)[:12]
        self.label = f"{folder}, report {self.digest}"
        checks = report["checks"]
        states = [check.get("status", check.get("verdict")) if isinstance(check, dict) else check
                  for check in (checks.values() if isinstance(checks, dict) else checks)]
        passed = sum(1 for state in states if str(state).upper() == "PASS")

        # The layout that the run judged, against the one on disk now
        layout = [f"{layout_folder}/{level}.def", f"{layout_folder}/{level}.gds"]
        self.same_layout = all(path in self.inputs and Path(path).is_file() and sha256(path) == self.inputs[path]
                               for path in layout)

        head = git("rev-parse", "--short", "HEAD")
        sources = ""
        if head is not None:
            equal, total = sources_at(head.decode().strip(), self.inputs)
            sources = f", {equal} of {total} sources equal to ``{head.decode().strip()}``"
        self.record = f"report ``{self.digest}``, {passed} checks passed{sources}"


def describe(level, relative):
    """View and the flow step that built it, from the file's name"""
    name = relative.name
    if relative.parts[1] == "constraints":
        return "constraint source, with the reasons for its exceptions", "repository"
    if relative.parts[1] == "ir":
        match = re.fullmatch(r"instance_(\d+)\.(png|csv)", name)
        if match:
            kind = "map" if match.group(2) == "png" else "values"
            return f"drop {kind} of tile instance {match.group(1)}", "drop check at every instance"
        return "drop figures of the tile instances", "drop check at every instance"
    if name == f"{level}.gds":
        if level == "predecoder":
            return "GDS, tiles merged, macros as empty cells (the kit has no memory layout)", "GDS merge of the final DEF"
        return "GDS", "GDS merge of the final DEF"
    if name == f"{level}.def":
        return "DEF", "final database"
    if name == f"{level}.lef":
        return "LEF abstract", "views stage, SS session"
    if name == f"{level}.v":
        return "netlist with scan, fill and decap left out", "views stage, SS session"
    match = re.fullmatch(rf"{level}_(SS|TT|FF)\.(lib|spef)", name)
    if match:
        corner, kind = match.groups()
        if kind == "lib":
            return f"Liberty, {CORNERS[corner]} corner", f"views stage, {corner} session"
        return f"SPEF, {CORNERS[corner]} corner (one RC corner in the kit's rules)", f"views stage, {corner} session"
    match = re.fullmatch(rf"{level}_(func|shift)\.sdc", name)
    if match:
        return f"SDC, mode {match.group(1)}", "mode constraints on the final database"
    if name == f"{level}_spares.tsv":
        return "spare cells: instance, cell, place, cluster, tie and clock net", "spare check on the final DEF"
    return "other", "unknown"


def signoff_column(level, relative, digest, runs):
    judged = [run.label for run in runs.values() if digest in run.inputs.values()]
    if judged:
        return "input of " + " and ".join(f"``{label}``" for label in judged)
    if relative.parts[1] == "constraints":
        return "not compared"
    if relative.parts[1] == "ir":
        return "not tied to a run by checksum"
    run = runs.get(level)
    if run is None:
        return "no sign-off run given"
    if run.same_layout:
        return f"from the layout judged in ``{run.label}``"
    return f"NOT from the layout judged in ``{run.label}``"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", type=Path)
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="whole sign-off run of a level")
    parser.add_argument("--layout", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="folder of a level's final layout, if not build/LEVEL/final")
    parser.add_argument("--target", default="handoff", help="make target that collects the set")
    arguments = parser.parse_args()
    layouts = dict(text.split("=", 1) for text in arguments.layout)

    runs = {}
    for text in arguments.run:
        level, folder = text.split("=", 1)
        try:
            runs[level] = Run(level, folder, layouts.get(level, f"build/{level}/final"))
        except (OSError, KeyError, ValueError) as error:
            print(f"handoff_manifest: no readable sign-off run for {level} in {folder}: {error}", file=sys.stderr)
            return 1

    state, changed = checkout_state()

    # Each level's views first, then its mode constraints, drop figures and constraint sources
    order = {level: index for index, level in enumerate(runs)}
    groups = {"ir": 2, "constraints": 3}

    def place(path):
        relative = path.relative_to(arguments.handoff)
        group = groups.get(relative.parts[1], 1 if path.suffix == ".sdc" else 0)
        return order.get(relative.parts[0], len(order)), group, str(relative)

    files = sorted((path for path in arguments.handoff.rglob("*")
                    if path.is_file() and path.name not in ("MANIFEST.rst", "SHA256SUMS")), key=place)
    rows = []
    sums = []
    for path in files:
        relative = path.relative_to(arguments.handoff)
        level = relative.parts[0]
        digest = sha256(path)
        view, step = describe(level, relative)
        rows.append((f"``{relative}``", view, f"{path.stat().st_size:,}", step,
                     signoff_column(level, relative, digest, runs)))
        sums.append(f"{digest}  {relative}")

    levels = " and ".join(f"``{level}``" for level in runs)
    lines = ["Hand-off set", "============", ""]
    lines += [f"Views of {levels} for chip integration, collected by ``make {arguments.target}``",
              f"from {state}.", ""]
    if changed:
        lines += ["Paths that differ from the commit:", ""]
        lines += [f"- ``{entry[3:]}`` ({entry[:2].strip()})" for entry in changed]
        lines += [""]
    lines += ["Sign-off runs", "-------------", ""]
    lines += table(("Level", "Run folder", "Verdict", "Run", "Judged this layout"),
                   [(f"``{run.level}``", f"``{run.folder}``", run.verdict, run.record,
                     "yes" if run.same_layout else "NO") for run in runs.values()])
    lines += ["", "A run is named by the first 12 digits of its report's SHA-256, which the run records",
              "quote beside the run's row in the table of runs. It judged this layout when the final",
              "DEF and GDS on disk are the files whose checksums its report lists.", ""]
    lines += ["Files", "-----", ""]
    lines += table(("File", "View", "Size (bytes)", "Built by", "Sign-off"), rows)
    lines += ["", "The checksums of every file are in ``SHA256SUMS``.", ""]

    (arguments.handoff / "MANIFEST.rst").write_text("\n".join(lines))
    (arguments.handoff / "SHA256SUMS").write_text("\n".join(sums) + "\n")

    for run in runs.values():
        layout = "this layout" if run.same_layout else "ANOTHER layout"
        print(f"{run.level}: {run.folder} ({run.label}) {run.verdict}, judged {layout}")
    print(f"{len(files)} files, {state.replace('``', '')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
