#!/usr/bin/env python3
"""Picture of a routed level's spare clusters, coloured by the clock root of their flops."""

import argparse
import collections
import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay

SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+)$")
SITE_LABEL = re.compile(r"^\w+(\+\w+)*$")

ROOT_COLOURS = {"clk": 0x1f5fd0, "reg_clk": 0xe8590c, "gated": 0xb0179d, "other": 0x505050}
BACKGROUND = {"die": 0x404040, "rows": 0xeaeaea, "tile": 0xdde4ee, "macro": 0xeee4cf}

# The view's bitmap font at size 0 is 8 px a character and about 15 px high
FONT_WIDTH_PX = 8
LINE_PX = 18
MARGIN_PX = 14
MARKER_PX = 9


def lef_views(paths):
    """Size and class of every macro, and the size of every site."""
    sizes, classes, sites = {}, {}, {}
    for path in paths:
        macro = site = None
        for line in open(path):
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                macro, site = words[1], None
            elif words[0] == "SITE" and macro is None:
                site = words[1]
            elif words[0] == "END" and words[1] in (macro, site):
                macro = site = None
            elif words[0] == "CLASS" and macro:
                classes[macro] = words[1].rstrip(";")
            elif len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                size = (float(words[1]), float(words[3].rstrip(";")))
                if macro:
                    sizes[macro] = size
                elif site:
                    sites[site] = size
    return sizes, classes, sites


def def_layout(path):
    """Die box, rows and placed components of a DEF, in um."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, across, up, step_x, step_y = match.groups()
        rows.append((site, int(x) / units, int(y) / units, int(across), int(up), int(step_x) / units, int(step_y) / units))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = []
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orientation = match.groups()
            components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orientation))
    return die, rows, components


def cell_box(sizes, master, x, y, orientation):
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def add_text(cell, layer, text, x, y, right=False):
    """Text centred on y, starting at x (ending there when right is set)."""
    shape = db.DText(text, db.DTrans(db.DVector(x, y)))
    shape.halign = db.DText.HAlignRight if right else db.DText.HAlignLeft
    shape.valign = db.DText.VAlignCenter
    cell.shapes(layer).insert(shape)


def clock_kind(roots):
    """Colour group of a cluster from its flops' clock roots."""
    if any(root.startswith("gated") for root in roots):
        return "gated"
    if len(roots) == 1 and next(iter(roots)) in ROOT_COLOURS:
        return next(iter(roots))
    return "other"


def read_spares(path):
    with open(path, newline="") as file:
        return list(csv.DictReader(file, delimiter="\t"))


def anchor_labels(path):
    """Labels of the sites placed at named logic; row k of the file is cluster spare_k."""
    labels = {}
    if not path:
        return labels
    for number, line in enumerate(open(path)):
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 4 and SITE_LABEL.match(fields[3]):
            labels[f"spare_{number}"] = (fields[3], fields[2])
    return labels


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spares", required=True, help="list of spares with cluster and clock root")
    parser.add_argument("--sites", help="spare sites of the level, whose named rows are drawn as anchored clusters")
    parser.add_argument("--title", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--png", required=True)
    arguments = parser.parse_args()

    sizes, classes, sites = lef_views(arguments.lef)
    die, rows, components = def_layout(arguments.def_path)
    listed = {row["instance"]: row for row in read_spares(arguments.spares)}

    # Spares by name against the list
    placed = {name: (master, x, y, orientation) for name, master, x, y, orientation in components if SPARE_NAME.match(name)}
    problems = [f"{name} is in the list but not in the DEF" for name in sorted(set(listed) - set(placed))]
    problems += [f"{name} is in the DEF but not in the list" for name in sorted(set(placed) - set(listed))]
    for name in sorted(set(listed) & set(placed)):
        row = listed[name]
        master, x, y, orientation = placed[name]
        if master not in sizes:
            problems.append(f"{name} is a {master}, which no LEF given describes")
        if row["cluster"] != f"spare_{SPARE_NAME.match(name).group(1)}":
            problems.append(f"{name} is listed in cluster {row['cluster']}")
        if row["cell"] != master or abs(float(row["x_um"]) - x) > 0.0005 or abs(float(row["y_um"]) - y) > 0.0005:
            problems.append(f"{name} is listed as {row['cell']} at ({row['x_um']}, {row['y_um']}), "
                            f"placed as {master} at ({x:.3f}, {y:.3f})")
    if problems:
        print("\n".join(problems))
        sys.exit(f"{len(problems)} differences between {arguments.def_path} and {arguments.spares}")

    # Clusters
    boxes = {}
    roots = collections.defaultdict(set)
    for name, (master, x, y, orientation) in placed.items():
        cluster = listed[name]["cluster"]
        box = cell_box(sizes, master, x, y, orientation)
        boxes[cluster] = boxes[cluster] + box if cluster in boxes else box
        if listed[name]["clock_net"] not in ("", "-"):
            roots[cluster].add(listed[name]["clock_root"] or "none")
    kinds = {cluster: clock_kind(roots[cluster]) for cluster in boxes}
    anchors = {cluster: label for cluster, label in anchor_labels(arguments.sites).items() if cluster in boxes}
    for cluster, (label, clock) in anchors.items():
        if kinds[cluster] != clock:
            print(f"warning: {cluster} is placed for {label} on {clock} but its flops run on {kinds[cluster]}")

    # Scale from the picture width; texts and markers are sized in pixels
    die_box = db.DBox(*die)
    um_per_px = die_box.width() / (arguments.width - 2 * MARGIN_PX)
    margin = MARGIN_PX * um_per_px
    line = LINE_PX * um_per_px
    marker_size = MARKER_PX * um_per_px

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    order = ["rows", "tile", "macro", "die", "leader", "clk", "reg_clk", "gated", "other", "anchor", "text", "cover"]
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(order, 1)}

    # Die, blocks and rows
    top.shapes(layers["die"]).insert(die_box)
    block_counts = collections.Counter()
    for name, master, x, y, orientation in components:
        if classes.get(master) == "BLOCK" and master in sizes:
            kind = "macro" if master.startswith("fakeram") else "tile"
            block_counts[kind] += 1
            top.shapes(layers[kind]).insert(cell_box(sizes, master, x, y, orientation))
    row_area = db.Region()
    for site, x, y, across, up, step_x, step_y in rows:
        if site not in sites:
            sys.exit(f"no LEF given describes the site {site} of the rows")
        site_width, site_height = sites[site]
        width = (across - 1) * step_x + site_width
        height = (up - 1) * step_y + site_height
        row_area.insert(db.DBox(x, y, x + width, y + height).to_itype(layout.dbu))
    if not block_counts:
        top.shapes(layers["rows"]).insert(row_area.merged())

    # Cluster markers, grown to a visible size
    markers = {}
    for cluster, box in boxes.items():
        grow_x = max(0.0, marker_size - box.width()) / 2
        grow_y = max(0.0, marker_size - box.height()) / 2
        markers[cluster] = box.enlarged(grow_x, grow_y)

    # Clusters on neighbouring rows give markers that cover each other, so
    # such markers are pushed apart until each one shows
    pushed = set()
    for _ in range(50):
        moved = False
        names = sorted(markers)
        for index, first in enumerate(names):
            for second in names[index + 1:]:
                overlap = markers[first] & markers[second]
                if overlap.empty() or overlap.width() <= 0 or overlap.height() <= 0:
                    continue
                along_x = overlap.width() < overlap.height()
                share = (overlap.width() if along_x else overlap.height()) / 2 + um_per_px
                sign = 1 if (markers[second].center().x if along_x else markers[second].center().y) >= \
                    (markers[first].center().x if along_x else markers[first].center().y) else -1
                step = db.DVector(sign * share, 0) if along_x else db.DVector(0, sign * share)
                markers[first] = markers[first].moved(-step)
                markers[second] = markers[second].moved(step)
                pushed.update((first, second))
                moved = True
        if not moved:
            break
    for cluster, marker in markers.items():
        top.shapes(layers[kinds[cluster]]).insert(marker)

    # Anchored clusters, each label moved off the markers and the labels placed before it
    taken = list(markers.values())
    for cluster in sorted(anchors, key=lambda name: -markers[name].center().y):
        label = anchors[cluster][0]
        frame = markers[cluster].enlarged(3 * um_per_px, 3 * um_per_px)
        top.shapes(layers["anchor"]).insert(frame)
        width = (len(label) * FONT_WIDTH_PX + 4) * um_per_px
        height = 15 * um_per_px
        gap = 6 * um_per_px
        spot = None
        for step in [0, 1, -1, 2, -2, 3, -3, 4, -4, 5, -5, 6, -6]:
            for side in (1, -1):
                y = frame.center().y - height / 2 + step * line
                x = frame.right + gap if side > 0 else frame.left - gap - width
                box = db.DBox(x, y, x + width, y + height)
                if die_box.contains(box.p1) and die_box.contains(box.p2) and not any(box.overlaps(other) for other in taken):
                    spot = box
                    break
            if spot:
                break
        spot = spot or db.DBox(frame.right + gap, frame.center().y - height / 2, frame.right + gap + width,
                               frame.center().y + height / 2)
        taken.append(spot)
        right = spot.left > frame.right
        end = db.DPoint(spot.left if right else spot.right, spot.center().y)
        start = db.DPoint(frame.right if right else frame.left, frame.center().y)
        top.shapes(layers["leader"]).insert(db.DPath([start, end], 1.2 * um_per_px))
        add_text(top, layers["text"], label, end.x, end.y, right=not right)

    # Title above the die and legend below it, clock roots on the first line.
    # The view marks every text origin with a dot, so each text starts one
    # space after its origin and the dot is painted over in white.
    counts = collections.Counter(kinds.values())
    title = f"{arguments.title}, {len(boxes)} spare clusters by clock root"
    origins = [db.DPoint(die_box.left - FONT_WIDTH_PX * um_per_px, die_box.top + line * 0.7)]
    lines = [[(kind, f"{kind} ({counts[kind]} clusters)") for kind in ("clk", "reg_clk", "gated")], []]
    if counts["other"]:
        lines[0].append(("other", f"no single free-running root ({counts['other']})"))
    if anchors:
        lines[1].append(("anchor", "anchored at named logic"))
    for kind, text in (("tile", "tile"), ("macro", "SRAM macro")):
        if block_counts[kind]:
            lines[1].append((kind, text))
    if not block_counts:
        lines[1].append(("rows", "standard-cell rows"))
    swatch = 11 * um_per_px
    y = die_box.bottom - margin * 0.4
    for entries in lines:
        x = die_box.left
        y -= line
        for kind, text in entries:
            span = swatch + (len(text) * FONT_WIDTH_PX + 30) * um_per_px
            if x + span > die_box.right and x > die_box.left:
                x, y = die_box.left, y - line
            box = db.DBox(x, y, x + swatch, y + swatch)
            top.shapes(layers[kind]).insert(box.enlarged(-2 * um_per_px, -2 * um_per_px) if kind == "anchor" else box)
            origins.append(db.DPoint(x + swatch + 3 * um_per_px, y + swatch / 2))
            x += span
    texts = [title] + [text for entries in lines for kind, text in entries]
    for origin, text in zip(origins, texts):
        add_text(top, layers["text"], " " + text, origin.x, origin.y)
        top.shapes(layers["cover"]).insert(db.DBox(origin, origin).enlarged(1.5 * um_per_px, 1.5 * um_per_px))
    view_box = db.DBox(die_box.left - margin, y - margin * 0.6, die_box.right + margin, die_box.top + line * 1.4)

    # Drawing
    view = lay.LayoutView()
    for key, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                       ("text-font", "0"), ("default-font-size", "0")]:
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.clear_layers()
    styles = {kind: (colour, 0xffffff, 0, 1) for kind, colour in ROOT_COLOURS.items()}
    styles.update({
        "rows": (BACKGROUND["rows"], BACKGROUND["rows"], 0, 1),
        "tile": (BACKGROUND["tile"], 0x9fb0c8, 0, 1),
        "macro": (BACKGROUND["macro"], 0xc4ae86, 0, 1),
        "die": (BACKGROUND["die"], BACKGROUND["die"], 1, 1),
        "anchor": (0x000000, 0x000000, 1, 2),
        "leader": (0x000000, 0x000000, 0, 1),
        "text": (0x000000, 0x000000, 1, 1),
        "cover": (0xffffff, 0xffffff, 0, 1),
    })
    for kind in order:
        fill, frame, dither, width = styles[kind]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{order.index(kind) + 1}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    height = round(arguments.width * view_box.height() / view_box.width())
    view.save_image_with_options(arguments.png, arguments.width, height, 0, 1, 0, view_box, False)

    spread = ", ".join(f"{kind} {counts[kind]}" for kind in ROOT_COLOURS if counts[kind])
    print(f"{len(boxes)} clusters ({spread}), {len(anchors)} anchored, {len(placed)} spare cells, "
          f"{len(pushed)} markers pushed apart, in {arguments.png}")


if __name__ == "__main__":
    main()
