#!/usr/bin/env python3
"""Picture of a metal fix: the used spares, the rerouted nets and the cells that they join."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL)")
# The spares' reach limit at the top, which bounds the close-up
CLOSE_UM = 40.0
KINDS = ["die", "block", "cell", "unused", "neighbour", "patched", "joined", "moved", "spare", "frame", "bar", "text"]
STYLES = {
    "die": (0x404040, 1), "block": (0xd6e2f0, 0), "cell": (0xc8c8c8, 1), "unused": (0x9467bd, 1),
    "neighbour": (0x1f77b4, 0), "patched": (0xd62728, 0), "joined": (0xf2a541, 0), "moved": (0x2ca02c, 0),
    "spare": (0x7b0099, 0), "frame": (0x202020, 1), "bar": (0x202020, 0), "text": (0x000000, 1),
}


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


def patch_names(path):
    """Spares that the patch takes, the nets that it connects, and the cells whose pins it moves."""
    spares, nets, moved = [], [], []
    for line in open(path):
        words = line.split("#")[0].split()
        if len(words) != 3 or words[0] not in ("connect", "move"):
            continue
        for word in words[1:]:
            instance = word.split("/")[0]
            if not instance.startswith("spare_"):
                if words[0] == "move" and "/" in word and instance not in moved:
                    moved.append(instance)
            elif instance not in spares:
                spares.append(instance)
        if words[0] == "connect" and "/" not in words[2]:
            nets.append(words[2])
    return spares, nets, moved


def read_def(path, wanted):
    """Die box, placed components, and the pins and wire segments of the wanted nets."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = db.DBox(*(int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()))

    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orientation = match.groups()
            components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orientation)

    nets = {}
    section = text[text.index("\nNETS "):text.index("END NETS")]
    for entry in re.split(r"\n\s*- ", section)[1:]:
        name = entry.split()[0].replace("\\", "")
        if name not in wanted:
            continue
        head, *routes = re.split(r"\+ ROUTED|\bNEW\b", entry)
        pins = [instance.replace("\\", "") for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if instance != "PIN"]
        segments = []
        for route in routes:
            route = re.sub(r"RECT\s*\([^)]*\)", "", route.split(" + ")[0])
            points, last = [], None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)[^)]*\)", route):
                x = last[0] if x == "*" else int(x) / units
                y = last[1] if y == "*" else int(y) / units
                points.append(db.DPoint(x, y))
                last = (x, y)
            segments += [pair for pair in zip(points, points[1:]) if pair[0] != pair[1]]
        nets[name] = (pins, segments)
    missing = sorted(set(wanted) - set(nets))
    if missing:
        raise SystemExit(f"metal_picture: {path} has no net {missing[0]}")
    return die, components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF after the metal stage")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--patch", required=True, help="the metal stage's patch file")
    parser.add_argument("--rerouted", required=True, help="the metal stage's list of rerouted nets")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1400)
    arguments = parser.parse_args()

    # Names from the patch and the stage's net list
    spares, patch_nets, moved = patch_names(arguments.patch)
    if not spares:
        raise SystemExit(f"metal_picture: {arguments.patch} takes no spare")
    rerouted = {}
    for line in open(arguments.rerouted):
        if line.strip():
            name, kind = (line.rstrip("\n").split("\t") + ["patched"])[:2]
            rerouted[name.strip()] = "neighbour" if kind.strip() == "neighbour" else "patched"
    missing = sorted(set(patch_nets) - set(rerouted))
    if missing:
        raise SystemExit(f"metal_picture: the patch connects {missing[0]}, which {arguments.rerouted} does not list")
    sizes = macro_sizes(arguments.lef)
    die, components, nets = read_def(arguments.def_path, set(rerouted))
    for name in spares + moved:
        if name not in components:
            raise SystemExit(f"metal_picture: {arguments.def_path} has no cell {name}")

    def box_of(name):
        master, x, y, orientation = components[name]
        width, height = sizes[master]
        if orientation in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        return db.DBox(x, y, x + width, y + height)

    # Cells joined by the rerouted nets
    cluster = re.match(r"spare_\d+_", spares[0])[0]
    joined = {pin for pins, _ in nets.values() for pin in pins} - set(spares)
    blocks = {name for name, (master, *_) in components.items() if not master.endswith(("_R", "_L", "_SL"))}
    unused = {name for name in components if name.startswith(cluster) and name not in spares}
    kind_of = {name: "cell" for name, (master, *_) in components.items() if not SKIPPED.match(master) and master in sizes}
    kind_of.update({name: "block" for name in blocks})
    kind_of.update({name: "joined" for name in joined - blocks})
    kind_of.update({name: "unused" for name in unused})
    kind_of.update({name: "moved" for name in moved})
    kind_of.update({name: "spare" for name in spares})

    # Areas: every rerouted wire, and a close-up of the spares and the cells near them
    area = db.DBox()
    for _, segments in nets.values():
        for start, end in segments:
            area += db.DBox(start, end)
    area = area.enlarged(3, 3)
    used = db.DBox()
    for name in spares:
        used += box_of(name)
    close = db.DBox()
    for name in (joined - blocks) | set(spares):
        if (box_of(name).center() - used.center()).length() <= CLOSE_UM:
            close += box_of(name)
    close = close.enlarged(1.5, 1.5)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("fix")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(KINDS, 1)}

    def shape(kind, item):
        top.shapes(layers[kind]).insert(item)

    def label(text, place, size):
        shape("text", db.DText(text, db.DTrans(place), size, 0))

    def panel(window, place, wire_um, halo_um):
        for name, kind in kind_of.items():
            box = box_of(name)
            if kind == "spare":
                box = box.enlarged(halo_um, halo_um)
            if box.overlaps(window):
                shape(kind, place * (box & window))
        for name, (_, segments) in nets.items():
            for start, end in segments:
                piece = db.DBox(start, end) & window
                if not piece.empty():
                    shape(rerouted[name], place * db.DPath([piece.p1, piece.p2], wire_um, wire_um / 2, wire_um / 2))
        shape("die", place * window)

    # Whole fix at full scale
    panel(area, db.DCplxTrans(), 0.45, 0.8)
    shape("frame", close)

    # Close-up, scaled to the fix's width, under it
    gap = 0.03 * area.width()
    zoom = area.width() / close.width()
    under = db.DCplxTrans(zoom, 0, False, area.left - close.left * zoom, area.bottom - gap - close.top * zoom)
    panel(close, under, 0.12, 0.1)
    strip = 0.36 * area.width()
    scene = (area + (under * close) + db.DBox(area.right, area.top, area.right + gap + strip, area.top)).enlarged(1, 1)
    pixel = scene.width() / arguments.width
    text_um = 12 * pixel

    # Names of the spares above them and of the moved pins' cells below, stacked
    # so that no two overlap, with a leader where a name had to move off its cell
    taken = []
    for name in spares + moved:
        cell = under * box_of(name)
        upward = name in spares
        for step in range(12):
            rise = (0.4 + 1.3 * step) * text_um
            y = cell.top + rise if upward else cell.bottom - rise - text_um
            tag = db.DBox(cell.left, y, cell.left + 7 * pixel * len(name), y + text_um)
            if not any(tag.overlaps(other.enlarged(pixel, pixel)) for other in taken):
                break
        taken.append(tag)
        label(name, tag.p1, text_um)
        if step:
            start = db.DPoint(cell.center().x, cell.top if upward else cell.bottom)
            end = db.DPoint(cell.center().x, tag.bottom if upward else tag.top)
            shape("bar", db.DPath([start, end], pixel))

    # Whole die and the legend, east of the fix
    scale = strip / die.width()
    beside = db.DCplxTrans(scale, 0, False, area.right + gap - die.left * scale, area.top - die.top * scale)
    shape("die", beside * die)
    for name in blocks:
        shape("block", beside * box_of(name))
    for name, (_, segments) in nets.items():
        for start, end in segments:
            shape(rerouted[name], beside * db.DPath([start, end], 2.0, 1.0, 1.0))
    shape("frame", beside * area)
    legend = [
        ("spare", f"used spares ({len(spares)})"),
        ("moved", f"cells whose pins the patch moves ({len(moved)})"),
        ("joined", f"other cells on the rerouted nets ({len(joined - blocks - set(moved) - unused)})"),
        ("patched", f"nets of the patch ({sum(kind == 'patched' for kind in rerouted.values())})"),
        ("neighbour", f"neighbours moved by the router ({sum(kind == 'neighbour' for kind in rerouted.values())})"),
        ("unused", f"unused spares of {cluster.rstrip('_')}"),
        ("block", "macros and tiles"),
    ]
    row = 2.2 * text_um
    x, y = area.right + gap, (beside * die).bottom - 2 * row
    for kind, text in legend:
        shape(kind, db.DBox(x, y, x + row * 0.8, y + row * 0.6))
        label(text, db.DPoint(x + row * 1.1, y), text_um * 1.6)
        y -= row

    # Scale bars of both panels
    for length, factor, text in ((10, 1, "10 um in the fix"), (2, zoom, "2 um in the close-up")):
        shape("bar", db.DBox(x, y + 0.2 * row, x + length * factor, y + 0.35 * row))
        label(text, db.DPoint(x + length * factor + row * 0.5, y), text_um * 1.6)
        y -= row

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "0")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for kind in KINDS:
        colour, pattern = STYLES[kind]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{KINDS.index(kind) + 1}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    height = int(arguments.width * scene.height() / scene.width())
    view.save_image_with_options(arguments.png, arguments.width, height, 1, 1, 0, scene, False)
    print(f"{len(spares)} spares, {len(nets)} nets, {len(joined - blocks)} cells and {len(joined & blocks)} blocks joined; "
          f"fix {area.width():.0f} x {area.height():.0f} um at ({area.left:.0f}, {area.bottom:.0f}), "
          f"close-up {close.width():.0f} x {close.height():.0f} um at ({close.left:.0f}, {close.bottom:.0f}); {arguments.png}")


if __name__ == "__main__":
    main()
