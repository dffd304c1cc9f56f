#!/usr/bin/env python3
"""Picture of the ECO'd top: blocks, the 1.0 cells and the ECO's own cells, from the final DEF."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def components(path):
    """Name, master, place and orientation of every placed component, and the die box."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    found = []
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orientation = match.groups()
            found.append((name, master, int(x) / units, int(y) / units, orientation))
    return die, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--added", required=True, help="names of the ECO's cells, one a line")
    parser.add_argument("--png", required=True)
    arguments = parser.parse_args()

    sizes = macro_sizes(arguments.lef)
    die, placed = components(arguments.def_path)
    new = set(line.strip().replace("\\", "") for line in open(arguments.added) if line.strip())

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(["die", "block", "cell", "new"], 1)}
    top.shapes(layers["die"]).insert(db.DBox(*die))
    counts = {"block": 0, "cell": 0, "new": 0}
    for name, master, x, y, orientation in placed:
        if SKIPPED.match(master) or master not in sizes:
            continue
        width, height = sizes[master]
        if orientation in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        if not master.endswith(("_R", "_L", "_SL")):
            kind = "block"
        elif name.replace("\\", "") in new:
            kind = "new"
        else:
            kind = "cell"
        counts[kind] += 1
        box = db.DBox(x, y, x + width, y + height)
        if kind == "new":
            box = box.enlarged(0.6, 0.6)
        top.shapes(layers[kind]).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.show_layout(layout, False)
    colours = {"die": (0x000000, 0, True), "block": (0x9fb4cc, 1, True), "cell": (0xb0b0b0, 1, False), "new": (0xd01010, 1, False)}
    for kind, (colour, dither, frame_only) in colours.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(layers).index(kind) + 1}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if frame_only else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(*die).enlarged(2, 2))
    view.save_image(arguments.png, 1600, int(1600 * (die[3] - die[1]) / (die[2] - die[0])))
    print(f"{counts['new']} new cells, {counts['cell']} other cells, {counts['block']} blocks in {arguments.png}")


if __name__ == "__main__":
    main()
