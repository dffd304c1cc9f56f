#!/usr/bin/env python3
"""Windows of a sign-off DRC run that held the wires of the nets that a metal fix rerouted."""

import argparse
import glob
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
# GDS layer that every window holds (V1 in the kit's map), whose extent
# gives the window's place on the die's grid
GRID_LAYER = (21, 0)


def windows_read(run):
    """Grid squares of the window files that the run's DRC deck read"""
    windows = {}
    for path in sorted(glob.glob(f"{run}/drc/window*.gds")):
        layout = db.Layout()
        layout.read(path)
        extent = db.Region(layout.top_cell().begin_shapes_rec(layout.find_layer(*GRID_LAYER))).bbox()
        if extent.empty():
            raise SystemExit(f"drc_windows: {path} holds nothing on layer {GRID_LAYER}")
        x = (extent.left + extent.right) / 2 * layout.dbu
        y = (extent.bottom + extent.top) / 2 * layout.dbu
        windows[(int(x // WINDOW_UM), int(y // WINDOW_UM))] = path
    if not windows:
        raise SystemExit(f"drc_windows: no window files in {run}/drc")
    return windows


def net_squares(def_path, names):
    """Grid squares that each named net's routed wires cross"""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nNETS "):text.index("END NETS")]
    squares = {}
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split()[0].replace("\\", "")
        if name not in names:
            continue
        cells = set()
        for segment in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            segment = re.sub(r"RECT\s*\([^)]*\)", "", segment)
            points = []
            last = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)[^)]*\)", segment):
                x = last[0] if x == "*" else float(x) / units
                y = last[1] if y == "*" else float(y) / units
                points.append((x, y))
                last = (x, y)
            for (x0, y0), (x1, y1) in zip(points, points[1:] or points):
                steps = int(max(abs(x1 - x0), abs(y1 - y0))) + 1
                for k in range(steps + 1):
                    cells.add((int((x0 + (x1 - x0) * k / steps) // WINDOW_UM),
                               int((y0 + (y1 - y0) * k / steps) // WINDOW_UM)))
        squares[name] = cells
    missing = [name for name in names if name not in squares]
    if missing:
        raise SystemExit(f"drc_windows: {def_path} has no net {missing[0]}")
    return squares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="folder of the whole sign-off run")
    parser.add_argument("def_path", help="final DEF that the run judged")
    parser.add_argument("rerouted", help="the metal stage's list of rerouted nets")
    arguments = parser.parse_args()

    windows = windows_read(arguments.run)
    names = [line.split("\t")[0] for line in open(arguments.rerouted) if line.strip()]
    squares = net_squares(arguments.def_path, names)
    print(f"{len(windows)} windows of {WINDOW_UM:g} um read by the deck")
    every = set()
    for name in names:
        read = sorted(square for square in squares[name] if square in windows)
        every |= squares[name]
        print(f"{name:20s} {len(squares[name]):3d} windows, {len(read)} read {read}")
    read = sorted(every & set(windows))
    print(f"all rerouted nets: {len(every)} windows, {len(read)} read {read}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
