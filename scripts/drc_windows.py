#!/usr/bin/env python3
"""Windows of a sign-off DRC run that held the wires of the nets that a metal fix rerouted."""

import argparse
import collections
import glob
import math
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
# Cut layers V1 to V7 in the kit's GDS map. A window file holds every shape
# that touches its window and a 0.6 um margin, so the square that holds most
# of its cuts' centres is the window.
CUT_LAYERS = (21, 25, 35, 45, 55, 65, 75)


class Grid:
    """The deck's windows: the die split into ceil(size / 10 um) equal squares each way, so a little under 10 um."""

    def __init__(self, def_text):
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
        corners = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", def_text).groups()]
        self.left, self.bottom = corners[0], corners[1]
        self.columns, self.lines = (math.ceil((corners[i + 2] - corners[i]) / WINDOW_UM) for i in (0, 1))
        self.pitch = ((corners[2] - corners[0]) / self.columns, (corners[3] - corners[1]) / self.lines)

    def square(self, x, y):
        return (min(int((x - self.left) // self.pitch[0]), self.columns - 1),
                min(int((y - self.bottom) // self.pitch[1]), self.lines - 1))


def windows_read(run, grid):
    """Grid squares of the window files that the run's DRC deck read"""
    windows = {}
    for path in sorted(glob.glob(f"{run}/drc/window*.gds")):
        layout = db.Layout()
        layout.read(path)
        votes = collections.Counter()
        for layer in CUT_LAYERS:
            index = layout.find_layer(layer, 0)
            if index is None:
                continue
            for found in layout.top_cell().begin_shapes_rec(index).each():
                centre = found.shape().bbox().transformed(found.trans()).center()
                votes[grid.square(centre.x * layout.dbu, centre.y * layout.dbu)] += 1
        if not votes:
            raise SystemExit(f"drc_windows: {path} holds no cut shape")
        square = votes.most_common(1)[0][0]
        if square in windows:
            raise SystemExit(f"drc_windows: {path} and {windows[square]} both fall on square {square}")
        windows[square] = path
    if not windows:
        raise SystemExit(f"drc_windows: no window files in {run}/drc")
    return windows


def net_squares(text, grid, names):
    """Grid squares that each named net's routed wires cross"""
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
                    cells.add(grid.square(x0 + (x1 - x0) * k / steps, y0 + (y1 - y0) * k / steps))
        squares[name] = cells
    missing = [name for name in names if name not in squares]
    if missing:
        raise SystemExit(f"drc_windows: the DEF has no net {missing[0]}")
    return squares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="folder of the whole sign-off run")
    parser.add_argument("def_path", help="final DEF that the run judged")
    parser.add_argument("rerouted", help="the metal stage's list of rerouted nets")
    arguments = parser.parse_args()

    text = open(arguments.def_path).read()
    grid = Grid(text)
    windows = windows_read(arguments.run, grid)
    names = [line.split("\t")[0] for line in open(arguments.rerouted) if line.strip()]
    squares = net_squares(text, grid, names)
    print(f"{len(windows)} windows of {grid.columns} x {grid.lines} ({grid.pitch[0]:.3f} x {grid.pitch[1]:.3f} um) read by the deck")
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
