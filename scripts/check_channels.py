#!/usr/bin/env python3
"""Holds the top's floorplan to its plan: channels, block orientation, pin sides and routing layers."""

import argparse
import re
import sys

EDGES = ("west", "east", "south", "north")

# Edge of an R0 abstract that each orientation turns it to
TURNED = {
    "N": {"west": "west", "east": "east", "south": "south", "north": "north"},
    "FN": {"west": "east", "east": "west", "south": "south", "north": "north"},
    "FS": {"west": "west", "east": "east", "south": "north", "north": "south"},
    "S": {"west": "east", "east": "west", "south": "north", "north": "south"},
}
CONTROL_PORTS = re.compile(r"^(clk|rst_n|reg_.*|scan_.*)$")
STREAM_PORTS = re.compile(r"^(syndrome|event)_(\w+)\[(\d+)\]$")


def tcl_settings(paths):
    """Plain settings of the flow's files, a later file's value over an earlier one's."""
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    macros = {}
    for path in paths:
        name = pin = use = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pins": []}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin, use = words[1], "SIGNAL"
            elif name and pin and words[0] == "USE":
                use = words[1]
            elif name and pin and words[0] == "RECT" and use == "SIGNAL":
                macros[name]["pins"].append(tuple(float(value) for value in words[1:5]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def pin_edge(macro):
    """Edge of the R0 abstract that holds most of its signal pins."""
    width, height = macro["size"]
    count = dict.fromkeys(EDGES, 0)
    for x0, y0, x1, y1 in macro["pins"]:
        gaps = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
        count[min(gaps, key=gaps.get)] += 1
    return max(count, key=count.get)


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / scale for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M).group(0)
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.S | re.M):
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        if placed:
            components[match.group(1).replace("\\", "")] = {
                "master": match.group(2),
                "origin": (int(placed.group(1)) / scale, int(placed.group(2)) / scale),
                "orient": placed.group(3),
            }
    pins = {}
    section = re.search(r"^PINS.*?^END PINS", text, re.S | re.M)
    for match in re.finditer(r"^\s*- (\S+) (.*?);", section.group(0) if section else "", re.S | re.M):
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(2))
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", match.group(2))
        if layer and placed and not re.search(r"\+ USE (POWER|GROUND)", match.group(2)):
            x = (int(placed.group(1)) + (int(layer.group(2)) + int(layer.group(4))) / 2) / scale
            y = (int(placed.group(2)) + (int(layer.group(3)) + int(layer.group(5))) / 2) / scale
            pins[match.group(1).replace("\\", "")] = {"layer": layer.group(1), "at": (x, y)}
    routed = set()
    section = re.search(r"^NETS.*?^END NETS", text, re.S | re.M)
    if section:
        routed = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section.group(0)))
    return die, components, pins, routed


def layer_index(name):
    return int(re.match(r"M(\d+)", name).group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--setup", action="append", required=True,
                        help="the top's flow settings; a file given later overrides the ones before")
    args = parser.parse_args()

    settings = tcl_settings(args.setup)
    limit = float(settings["channel_limit"])
    tile_master = settings["tile_master"]
    ram_master = settings["ram_master"]
    top_layer = max(layer_index(name) for name in settings["signal_layers"].split("-"))
    macros = read_lef(args.lef)
    die, components, pins, routed = read_def(args.def_file)
    failures = []

    def fail(item, text):
        failures.append(item)
        print(f"FAIL {item}: {text}")

    # Blocks and their outlines
    blocks = []
    for name, component in sorted(components.items()):
        if component["master"] not in (tile_master, ram_master):
            continue
        if component["orient"] not in TURNED:
            fail(f"orientation/{name}", f"{component['orient']} turns the block; the plan keeps it upright")
            continue
        width, height = macros[component["master"]]["size"]
        x, y = component["origin"]
        band = re.search(r"(\d+)", name)
        blocks.append({
            "name": name,
            "kind": "tile" if component["master"] == tile_master else "macro",
            "band": int(band.group(1)) if band else None,
            "box": (x, y, x + width, y + height),
            "pins": TURNED[component["orient"]][pin_edge(macros[component["master"]])],
        })
    tiles = [block for block in blocks if block["kind"] == "tile"]
    rams = [block for block in blocks if block["kind"] == "macro"]
    print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {len(tiles)} tiles, {len(rams)} macros")
    if len(tiles) != 8 or len(rams) != 16:
        fail("blocks", "the plan has 8 tiles and 16 macros")

    # Blocks must not overlap
    for index, block in enumerate(blocks):
        for other in blocks[index + 1:]:
            x0, y0, x1, y1 = block["box"]
            u0, v0, u1, v1 = other["box"]
            if min(x1, u1) - max(x0, u0) > 1e-6 and min(y1, v1) - max(y0, v0) > 1e-6:
                fail(f"overlap/{block['name']}", f"overlaps {other['name']}")

    # Channels: the gap from each block to its nearest neighbour on each side
    widest = {}
    for block in blocks:
        x0, y0, x1, y1 = block["box"]
        for edge in EDGES:
            nearest = None
            for other in blocks:
                u0, v0, u1, v1 = other["box"]
                if edge in ("west", "east"):
                    facing = min(y1, v1) - max(y0, v0) > 1e-6
                    gap = x0 - u1 if edge == "west" else u0 - x1
                else:
                    facing = min(x1, u1) - max(x0, u0) > 1e-6
                    gap = y0 - v1 if edge == "south" else v0 - y1
                if other is not block and facing and gap > -1e-6 and (nearest is None or gap < nearest[0]):
                    nearest = (gap, other)
            if nearest is None:
                continue
            gap, other = nearest
            kind = "-".join(sorted((block["kind"], other["kind"])))
            widest[kind] = max(widest.get(kind, 0.0), gap)
            if gap > limit + 1e-6:
                fail(f"channel/{block['name']}/{edge}", f"{gap:.3f} um to {other['name']}, over {limit} um")
    for kind, gap in sorted(widest.items()):
        print(f"widest {kind} channel {gap:.3f} um")

    # Orientation: tiles face the spine, each band's macros face each other
    middle = (die[1] + die[3]) / 2
    for tile in tiles:
        facing = "south" if tile["box"][1] > middle else "north"
        if tile["pins"] != facing:
            fail(f"orientation/{tile['name']}", f"pins face {tile['pins']}, not the spine ({facing})")
    for band in sorted({ram["band"] for ram in rams}):
        pair = sorted((ram for ram in rams if ram["band"] == band), key=lambda ram: ram["box"][0])
        if len(pair) != 2:
            fail(f"orientation/band{band}", f"{len(pair)} macros, not a pair")
            continue
        west, east = pair
        if west["pins"] != "east" or east["pins"] != "west":
            fail(f"orientation/band{band}", f"pins face {west['pins']} and {east['pins']}, not each other")

    # Pin sides and layers
    tile_of_band = {tile["band"]: tile for tile in tiles}
    for name, pin in sorted(pins.items()):
        x, y = pin["at"]
        if layer_index(pin["layer"]) > top_layer:
            fail(f"layer/{name}", f"pin on {pin['layer']}, above M{top_layer}")
        stream = STREAM_PORTS.match(name)
        if stream:
            bit = int(stream.group(3))
            band = bit // 128 if stream.group(2) == "data" else bit
            tile = tile_of_band.get(band)
            if tile is None:
                fail(f"pin/{name}", f"no tile for band {band}")
                continue
            edge = "north" if tile["box"][1] > middle else "south"
            on_edge = abs(y - (die[3] if edge == "north" else die[1])) < 1.0
            over_tile = tile["box"][0] <= x <= tile["box"][2]
            if not (on_edge and over_tile):
                fail(f"pin/{name}", f"at ({x:.3f}, {y:.3f}), not on the {edge} edge over {tile['name']}")
            if pin["layer"] != settings["stream_pin_layer"]:
                fail(f"pin/{name}", f"on {pin['layer']}, not {settings['stream_pin_layer']}")
        elif CONTROL_PORTS.match(name):
            if abs(x - die[0]) >= 1.0:
                fail(f"pin/{name}", f"at ({x:.3f}, {y:.3f}), not on the west edge")

    # Routing layers of the settings and of any signal wires
    if top_layer > 7:
        fail("layer/settings", f"signal routing up to M{top_layer}, above M7")
    for layer in sorted(routed):
        if layer_index(layer) > top_layer:
            fail(f"layer/{layer}", f"signal wires on {layer}, above M{top_layer}")

    if failures:
        print(f"{len(failures)} failed")
        return 1
    print("PASS channels, orientation, pin sides and layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
