#!/usr/bin/env python3
"""Inputs of the top's drop analysis: cell powers, each tile's current by place, and the bump feed points."""

import argparse
import json
import sys
import tomllib
from pathlib import Path


class InputError(Exception):
    pass


def run_power(run):
    path = Path(run) / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise InputError(f"{path}: {error}")
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)) or power <= 0:
        raise InputError(f"{path}: no power_mw figure, so the power run did not finish")
    return float(power)


def largest(runs):
    powers = [run_power(run) for run in runs]
    return Path(runs[powers.index(max(powers))]), max(powers)


def read_toml(path):
    try:
        return tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"{path}: {error}")


def cell_powers(run, macro_mw, tile_master):
    """Power of each of the top's own instances in W, macros with their added share."""
    path = run / "power" / "instances.tsv"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error}")
    header = lines[0].split("\t") if lines else []
    if header[:2] != ["instance", "cell"] or "total_w" not in header:
        raise InputError(f"{path}: header is not the power table's: {lines[:1]}")
    total_column = header.index("total_w")
    powers = []
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        try:
            name, cell, watts = words[0], words[1], float(words[total_column])
        except (IndexError, ValueError):
            raise InputError(f"{path} line {number}: cannot read '{line}'")
        if cell == tile_master:
            continue
        powers.append((name, watts + macro_mw.get(cell, 0.0) / 1000))
    if not powers:
        raise InputError(f"{path}: no instances")
    return powers


def tile_sinks(run, net, top_layer, below_layer):
    """Current that the tile's grid draws from each point of its top supply layer, from its own solution."""
    path = run / "ir" / f"{net}.current.csv"
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error}")
    sinks = []
    with handle:
        header = handle.readline().strip().split(",")
        if len(header) != 7 or header[-1] != "Current":
            raise InputError(f"{path}: header is not a current file's: {header}")
        for number, line in enumerate(handle, 2):
            words = line.strip().split(",")
            try:
                layers = (words[0], words[3])
                ends = ((float(words[1]), float(words[2])), (float(words[4]), float(words[5])))
                amps = abs(float(words[6]))
            except (IndexError, ValueError):
                raise InputError(f"{path} line {number}: cannot read '{line.strip()}'")
            if set(layers) == {top_layer, below_layer}:
                sinks.append(ends[layers.index(top_layer)] + (amps,))
    if not sinks:
        raise InputError(f"{path}: no via between {below_layer} and {top_layer}")
    return sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", nargs="+", required=True, metavar="RUN", help="sign-off runs of the top at each load")
    parser.add_argument("--tile", nargs="+", required=True, metavar="RUN", help="sign-off runs of the tile at each load")
    parser.add_argument("--limits", required=True, help="the top's limits, with the macros' added power")
    parser.add_argument("--sources", required=True, help="the top's bump feed points")
    parser.add_argument("--tile-master", default="predecoder_tile")
    parser.add_argument("--supply", type=float, default=0.70)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        top_run, top_mw = largest(args.top)
        tile_run, tile_mw = largest(args.tile)
        macro_mw = read_toml(args.limits).get("power", {}).get("macro_mw", {})
        powers = cell_powers(top_run, macro_mw, args.tile_master)
        sources = read_toml(args.sources).get("power", {}).get("sources", {})
        if set(sources) != {"VDD", "VSS"}:
            raise InputError(f"{args.sources}: feed points of {sorted(sources)}, not of VDD and VSS")
        sinks = {net: tile_sinks(tile_run, net, "M6", "M5") for net in ("VDD", "VSS")}
    except InputError as error:
        print(f"FAIL input: {error}")
        return 1

    # The tile's solution must account for the power of its run on each rail
    for net, points in sinks.items():
        drawn_mw = 1000 * args.supply * sum(amps for _, _, amps in points)
        if abs(drawn_mw - tile_mw) > 0.01 * tile_mw:
            print(f"FAIL input: the tile's {net} vias carry {drawn_mw:.2f} mW, its run {tile_mw:.2f} mW")
            return 1

    own_mw = 1000 * sum(watts for _, watts in powers)
    bands = 8
    if abs(own_mw + bands * tile_mw - top_mw) > 0.01 * top_mw:
        print(f"FAIL input: {own_mw:.2f} mW of the top's own and {bands} tiles at {tile_mw:.2f} mW "
              f"do not make the top's {top_mw:.2f} mW")
        return 1

    with open(out / "powers.tsv", "w") as file:
        file.writelines(f"{name}\t{watts:.6e}\n" for name, watts in powers)
    for net, points in sinks.items():
        with open(out / f"sinks_{net}.csv", "w") as file:
            file.writelines(f"{x:.4f},{y:.4f},{amps:.6e}\n" for x, y, amps in points)
        # Each feed point is a source of 1 um on its M9 strap
        with open(out / f"feeds_{net}.vsrc", "w") as file:
            file.writelines(f"{x:.3f},{y:.3f},1.0,{args.supply:.2f}\n" for _, x, y in sources[net])
    (out / "tile_watts").write_text(f"{tile_mw / 1000:.6e}\n")
    (out / "runs.txt").write_text(f"top {top_run} {top_mw:.2f} mW\ntile {tile_run} {tile_mw:.2f} mW\n")
    print(f"top: {top_run} at {top_mw:.2f} mW, {own_mw:.2f} mW of it in its own cells and macros")
    print(f"tile: {tile_run} at {tile_mw:.2f} mW, drawn at {len(sinks['VDD'])} VDD and {len(sinks['VSS'])} VSS points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
