#!/usr/bin/env python3
"""Static drop at every tile instance: the top's drop where the tile draws current, plus the tile's own map."""

import argparse
import json
import math
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy

# DEF orientation: (mirror x, mirror y) of the abstract within its placed box
ORIENTATIONS = {"N": (False, False), "FS": (False, True), "S": (True, True), "FN": (True, False)}

PIXELS_PER_UM = 4
MAP_GAP = 12
TEXT_SCALE = 2


class InputError(Exception):
    pass


def run_power(run):
    path = Path(run) / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise InputError(f"{path}: {error}")
    power = report.get("figures", {}).get("power_mw")
    if power is None:
        power = report.get("checks", {}).get("power", {}).get("figures", {}).get("power_mw", {}).get("value")
    if not isinstance(power, (int, float)) or power <= 0:
        raise InputError(f"{path}: no power_mw figure, so the power run did not finish")
    return float(power)


def read_drops(path, supply):
    """Points of a voltage file and their drop in volts."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error}")
    if not lines:
        raise InputError(f"{path}: empty")
    header = [word.strip() for word in lines[0].split(",")]
    try:
        columns = [header.index(name) for name in ("Instance", "X location", "Y location", "Voltage")]
    except ValueError:
        raise InputError(f"{path}: header is not a voltage file's: {lines[0]}")
    names, points = [], []
    for number, line in enumerate(lines[1:], 2):
        words = line.split(",")
        try:
            names.append(words[columns[0]])
            points.append([float(words[column]) for column in columns[1:]])
        except (IndexError, ValueError):
            raise InputError(f"{path} line {number}: cannot read '{line}'")
    if not points:
        raise InputError(f"{path}: no points")
    points = numpy.array(points)
    if not numpy.all(numpy.isfinite(points)):
        raise InputError(f"{path}: a value is not a number")

    # A ground rail is solved against 0 V, or against the supply by a
    # solver that takes one source voltage for both rails, so the reference
    # is the one of the two that the values lie next to.
    voltages = points[:, 2]
    reference = supply if numpy.median(voltages) > supply / 2 else 0.0
    return names, points[:, 0], points[:, 1], numpy.abs(voltages - reference)


def read_def(path, master=None):
    """Units, die box, design name and the placed instances of one master."""
    units, die, design, placed = None, None, None, []
    statement, in_components = "", False
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not in_components:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    die = [float(value) for value in re.findall(r"-?\d+", line)[:4]]
                elif words[0] == "COMPONENTS":
                    if master is None:
                        break
                    in_components = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
            statement = ""
            if match and match.group(2) == master:
                name, _, x, y, orientation = match.groups()
                placed.append((name, float(x), float(y), orientation))
    if units is None or die is None or design is None:
        raise InputError(f"{path}: no DESIGN, UNITS or DIEAREA line")
    return units, [value / units for value in die], design, [
        (name, x / units, y / units, orientation) for name, x, y, orientation in placed]


def level_maps(runs, supply):
    """Drop maps, by net, of the level's run with the largest power, and each run's power."""
    powers = [run_power(run) for run in runs]
    ir = Path(runs[powers.index(max(powers))]) / "ir"
    files = sorted(ir.glob("*.voltage.csv"))
    if not files:
        raise InputError(f"{ir}: no voltage files")
    maps = {file.name.split(".")[0]: read_drops(file, supply) for file in files}
    return maps, powers


def nearest(x, y, from_x, from_y, values):
    """Value of the nearest of the given points at each of x, y."""
    found = numpy.empty(len(x))
    for start in range(0, len(x), 512):
        dx = x[start:start + 512, None] - from_x[None, :]
        dy = y[start:start + 512, None] - from_y[None, :]
        found[start:start + 512] = values[numpy.argmin(dx * dx + dy * dy, axis=1)]
    return found


# Drawing

FONT = {
    "0": (14, 17, 19, 21, 25, 17, 14), "1": (4, 12, 4, 4, 4, 4, 14), "2": (14, 17, 1, 2, 4, 8, 31),
    "3": (31, 2, 4, 2, 1, 17, 14), "4": (2, 6, 10, 18, 31, 2, 2), "5": (31, 16, 30, 1, 1, 17, 14),
    "6": (6, 8, 16, 30, 17, 17, 14), "7": (31, 1, 2, 4, 8, 8, 8), "8": (14, 17, 17, 14, 17, 17, 14),
    "9": (14, 17, 17, 15, 1, 2, 12), ".": (0, 0, 0, 0, 0, 12, 12), "%": (24, 25, 2, 4, 8, 19, 3),
    "V": (17, 17, 17, 17, 17, 10, 4), "D": (28, 18, 17, 17, 17, 18, 28), "S": (15, 16, 16, 14, 1, 1, 30),
    " ": (0,) * 7,
}

STOPS = [(0.0, (20, 30, 150)), (0.25, (0, 150, 230)), (0.5, (40, 190, 80)), (0.75, (250, 210, 0)), (1.0, (215, 20, 20))]
OVER_LIMIT = (255, 0, 255)


def colours(fraction):
    """RGB of each fraction of the limit; above the limit is magenta."""
    out = numpy.zeros(fraction.shape + (3,))
    clipped = numpy.clip(fraction, 0.0, 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        inside = (clipped >= low) & (clipped <= high)
        t = ((clipped - low) / (high - low))[inside, None]
        out[inside] = (1 - t) * numpy.array(low_rgb) + t * numpy.array(high_rgb)
    out[fraction > 1.0] = OVER_LIMIT
    return out.astype(numpy.uint8)


def raster(x, y, values, box):
    """Worst value in each pixel of the box; empty pixels take their neighbours'."""
    left, bottom, right, top = box
    width = int(math.ceil((right - left) * PIXELS_PER_UM))
    height = int(math.ceil((top - bottom) * PIXELS_PER_UM))
    image = numpy.full((height, width), -1.0)
    columns = numpy.clip(((x - left) * PIXELS_PER_UM).astype(int), 0, width - 1)
    rows = numpy.clip(((top - y) * PIXELS_PER_UM).astype(int), 0, height - 1)
    numpy.maximum.at(image, (rows, columns), values)
    for _ in range(width + height):
        empty = image < 0
        if not empty.any():
            break
        grown = image.copy()
        grown[1:, :] = numpy.maximum(grown[1:, :], image[:-1, :])
        grown[:-1, :] = numpy.maximum(grown[:-1, :], image[1:, :])
        grown[:, 1:] = numpy.maximum(grown[:, 1:], image[:, :-1])
        grown[:, :-1] = numpy.maximum(grown[:, :-1], image[:, 1:])
        image[empty] = grown[empty]
    return image


def text(canvas, string, left, top):
    for index, character in enumerate(string):
        for row, bits in enumerate(FONT[character]):
            for column in range(5):
                if bits >> (4 - column) & 1:
                    y = top + row * TEXT_SCALE
                    x = left + (index * 6 + column) * TEXT_SCALE
                    canvas[y:y + TEXT_SCALE, x:x + TEXT_SCALE] = 0


def write_png(path, rgb):
    height, width, _ = rgb.shape
    rows = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                           + chunk(b"IEND", b""))


def draw(path, images, labels, limit):
    """Maps side by side, each with its label, over a colour bar from 0 to the limit."""
    height, width = images[0].shape
    label_height = 7 * TEXT_SCALE + 8
    bar_top = label_height + height + 10
    canvas_width = len(images) * width + (len(images) - 1) * MAP_GAP + 2 * MAP_GAP
    canvas = numpy.full((bar_top + 12 + 7 * TEXT_SCALE + 12, canvas_width, 3), 255, numpy.uint8)
    for index, (image, label) in enumerate(zip(images, labels)):
        left = MAP_GAP + index * (width + MAP_GAP)
        text(canvas, label, left, 4)
        canvas[label_height:label_height + height, left:left + width] = colours(image / limit)
    bar_width = canvas_width - 2 * MAP_GAP
    bar = colours(numpy.linspace(0.0, 1.0, bar_width))
    canvas[bar_top:bar_top + 10, MAP_GAP:MAP_GAP + bar_width] = bar[None, :, :]
    for tick in range(int(limit) + 1):
        x = MAP_GAP + int(round(tick / limit * (bar_width - 1)))
        canvas[bar_top + 10:bar_top + 14, x] = 0
        label = f"{tick}%"
        left = min(max(x - len(label) * 3 * TEXT_SCALE, 0), canvas_width - len(label) * 6 * TEXT_SCALE)
        text(canvas, label, left, bar_top + 16)
    write_png(path, canvas)


def read_bumps(path, supply):
    """Centres of the bumps of one rail, from the floorplan's source file."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error}")
    centres = []
    for number, line in enumerate(lines, 1):
        try:
            x, y, _, volts = (float(word) for word in line.split(","))
        except ValueError:
            raise InputError(f"{path} line {number}: cannot read '{line}'")
        centres.append((x, y))
    if not centres:
        raise InputError(f"{path}: no bumps")
    return numpy.array(centres)


def sink_drops(folder, net, supply):
    """Drop at each point where a tile draws current, from the top's solution with the tiles resolved."""
    names, x, y, drop = read_drops(Path(folder) / f"{net}.voltage.csv", supply)
    sinks = numpy.array([name.startswith("ir_sink_") for name in names])
    if not sinks.any():
        raise InputError(f"{folder}/{net}.voltage.csv: no tile sink points")
    return x[sinks], y[sinks], drop[sinks]


def block_drops(folder, net, supply, instances):
    """Drop of each tile instance where the solver takes it as one node."""
    names, _, _, drop = read_drops(Path(folder) / f"{net}.voltage.csv", supply)
    found = {name.replace("\\", ""): value for name, value in zip(names, drop)}
    missing = [name for name, _, _, _ in instances if name.replace("\\", "") not in found]
    if missing:
        raise InputError(f"{folder}/{net}.voltage.csv: no point for {missing[0]}")
    return {name.replace("\\", ""): found[name.replace("\\", "")] for name, _, _, _ in instances}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--resolved", required=True, metavar="DIR",
                        help="the top's solution with each tile's current at its own M6 straps, at the larger load")
    parser.add_argument("--lumped", required=True, metavar="DIR",
                        help="the same solution with each tile as one block, for comparison")
    parser.add_argument("--command", required=True, nargs="+", metavar="RUN",
                        help="sign-off runs of the top at each load, whose solver takes each tile as one node")
    parser.add_argument("--tile", nargs="+", required=True, metavar="RUN",
                        help="sign-off runs of the tile at each load; the one of the largest power gives its own maps")
    parser.add_argument("--bumps", required=True, help="bump file of each rail, with NET in place of the rail's name")
    parser.add_argument("--supply", type=float, default=0.70, help="supply in V")
    parser.add_argument("--limit", type=float, default=3.0, help="drop limit at every instance, in %% of the supply")
    parser.add_argument("--top-limit", type=float, default=2.0, help="the top's share of the drop at virus power, in %%")
    parser.add_argument("--load", type=float, default=1.25, help="multiple of the larger measured power")
    parser.add_argument("--out", default="build/checks/ir", help="folder for the maps and the summary")
    args = parser.parse_args()

    try:
        tile_maps, tile_powers = level_maps(args.tile, args.supply)
        command_powers = [run_power(run) for run in args.command]
        command_run = Path(args.command[command_powers.index(max(command_powers))])
        _, die, tile_design, _ = read_def(Path(args.tile[0]) / "layout" / "final.def")
        _, _, _, instances = read_def(command_run / "layout" / "final.def", tile_design)
        if not instances:
            raise InputError(f"the top's layout places no {tile_design}")
        for name, _, _, orientation in instances:
            if orientation not in ORIENTATIONS:
                raise InputError(f"{name} is placed {orientation}, which the maps do not follow")
        nets = sorted(tile_maps)
        if nets != ["VDD", "VSS"]:
            raise InputError(f"the tile's maps are of {nets}, not of VDD and VSS")
        sinks = {net: sink_drops(args.resolved, net, args.supply) for net in nets}
        lumped = {net: block_drops(args.lumped, net, args.supply, instances) for net in nets}
        command = {net: block_drops(command_run / "ir", net, args.supply, instances) for net in nets}
        bumps = {net: read_bumps(args.bumps.replace("NET", net), args.supply) for net in nets}
    except InputError as error:
        print(f"FAIL input: {error}")
        print("0 passed, 1 failed")
        return 1

    # Drop is linear in the current, so every solution at the larger measured
    # load is scaled by the load multiple alone
    listed = ", ".join(f"{Path(run).name} {power:.2f} mW" for run, power in zip(args.tile, tile_powers))
    print(f"tile: {listed}; its own maps from the larger, scaled by {args.load:g}")
    print(f"top: solutions at {max(command_powers):.2f} mW ({command_run.name}) scaled by {args.load:g}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    width, height = die[2] - die[0], die[3] - die[1]
    scale = 100 * args.load / args.supply
    rows, items = [], []
    for name, place_x, place_y, orientation in instances:
        label = name.replace("\\", "")
        band = re.search(r"\[(\d+)\]", label)
        band = band.group(1) if band else label
        box = (place_x, place_y, place_x + width, place_y + height)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        mirror_x, mirror_y = ORIENTATIONS[orientation]
        images, texts, points = [], [], []
        for net in nets:
            _, x, y, drop = tile_maps[net]
            local_x, local_y = x - die[0], y - die[1]
            x = place_x + (width - local_x if mirror_x else local_x)
            y = place_y + (height - local_y if mirror_y else local_y)

            sink_x, sink_y, sink_drop = sinks[net]
            inside = (sink_x >= box[0]) & (sink_x <= box[2]) & (sink_y >= box[1]) & (sink_y <= box[3])
            if not inside.any():
                print(f"FAIL {label} {net}: the resolved solution has no sink point inside the outline")
                items.append("FAIL")
                continue

            # Each cell takes the top's drop at the nearest point where its tile
            # draws current from the M6 straps
            top_pct = scale * nearest(x, y, sink_x[inside], sink_y[inside], sink_drop[inside])
            tile_pct = scale * drop
            total = top_pct + tile_pct
            worst = int(numpy.argmax(total))
            status = "PASS" if total[worst] <= args.limit else "FAIL"
            print(f"{status} {label} {net} {total[worst]:.3f}% at ({x[worst]:.2f}, {y[worst]:.2f}) um: "
                  f"top {top_pct[worst]:.3f}%, tile {tile_pct[worst]:.3f}%, limit {args.limit:g}%")
            items.append(status)

            top_range = scale * sink_drop[inside]
            top_virus = top_range.max() / args.load
            top_status = "PASS" if top_virus <= args.top_limit else "FAIL"
            print(f"{top_status} {label} {net} top share {top_virus:.3f}% at virus power, "
                  f"limit {args.top_limit:g}%")
            items.append(top_status)

            offset = bumps[net][numpy.argmin(numpy.hypot(bumps[net][:, 0] - centre[0], bumps[net][:, 1] - centre[1]))]
            rows.append((label, net, total[worst], x[worst], y[worst], top_pct[worst], tile_pct[worst],
                         top_range.min(), top_range.max(), scale * lumped[net][label], scale * command[net][label],
                         scale * command[net][label] + tile_pct.max(), offset[0] - centre[0], offset[1] - centre[1],
                         status if top_status == "PASS" else "FAIL"))
            points.append((net, x, y, top_pct, tile_pct, total))
            images.append(raster(x, y, total, box))
            texts.append(f"{net} {total[worst]:.2f}%")
        if images:
            draw(out / f"instance_{band}.png", images, texts, args.limit)
        with open(out / f"instance_{band}.csv", "w") as table:
            table.write("net,x_um,y_um,top_pct,tile_pct,total_pct\n")
            for net, x, y, top_pct, tile_pct, total in points:
                for values in zip(x, y, top_pct, tile_pct, total):
                    table.write(net + "," + ",".join(f"{value:.4f}" for value in values) + "\n")

    columns = ("instance", "net", "worst_pct", "x_um", "y_um", "top_pct", "tile_pct", "top_min_pct", "top_max_pct",
               "one_block_pct", "one_node_pct", "one_node_worst_pct", "bump_dx_um", "bump_dy_um", "status")
    with open(out / "summary.tsv", "w") as summary:
        summary.write("\t".join(columns) + "\n")
        for row in rows:
            summary.write("\t".join(f"{value:.4f}" if isinstance(value, float) else str(value) for value in row) + "\n")
    passed = items.count("PASS")
    print(f"{passed} passed, {len(items) - passed} failed")
    return 0 if passed == len(items) else 1


if __name__ == "__main__":
    sys.exit(main())
