#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_picture.py   Floorplan picture of the top from final DEFs
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

LANE_MASTER = "mce_lane"
RAM_MASTER  = "fakeram_256x64"
LANE_COUNT  = 8
RAM_COUNT   = 4
PHYSICAL    = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Region name in the top's DEF, and its label
REGIONS = {
    "south_strip":     "south strip",
    "central_channel": "central channel",
}

# DEF orientations as transformations about the origin
ORIENTS = {
    "N":  db.Trans.R0,
    "W":  db.Trans.R90,
    "S":  db.Trans.R180,
    "E":  db.Trans.R270,
    "FN": db.Trans.M90,
    "FS": db.Trans.M0,
    "FW": db.Trans.M45,
    "FE": db.Trans.M135,
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# name             layer  fill      frame     pattern  width
LAYERS = [
    ("die",              1, 0xffffff, 0x000000, 1,       1),
    ("lane",             2, 0xf3ecd9, 0x4a4a4a, 0,       2),
    ("other",            6, 0x8a8a8a, 0x8a8a8a, 0,       1),
    ("central_channel",  5, 0x16a34a, 0x16a34a, 0,       1),
    ("south_strip",      4, 0x1c4fd6, 0x1c4fd6, 0,       1),
    ("ram",              3, 0xd9480f, 0x7f2704, 0,       1),
    ("label",           10, 0x000000, 0x000000, 0,       0),
]

LABEL_SIZE = 6.5          # um, about 9 px at 600 px
LABEL_FONT = 2            # the view's scalable sans font


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def fail(message):
    sys.exit(f"floorplan_picture: {message}")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:1] == ["END"] and words[1:2] == [macro]:
                macro = None
    return sizes


POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACE = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_def(path):
    """Die, regions and placed components; the file is read up to END COMPONENTS."""
    design = {"dbu": 1000, "die": None, "regions": {}, "components": []}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [(int(x), int(y)) for x, y in POINT.findall(line)]
                    design["die"] = db.Box(min(p[0] for p in points), min(p[1] for p in points),
                                           max(p[0] for p in points), max(p[1] for p in points))
                elif words[0] in ("REGIONS", "COMPONENTS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                if section == "COMPONENTS":
                    break
                section = None
                continue

            statement += " " + line.strip()
            if not statement.endswith(";"):
                continue
            entry, statement = statement.split(), ""
            text = " ".join(entry)
            if section == "REGIONS":
                points = [(int(x), int(y)) for x, y in POINT.findall(text)]
                design["regions"][entry[1]] = [db.Box(*points[index], *points[index + 1])
                                               for index in range(0, len(points) - 1, 2)]
            else:
                place = PLACE.search(text)
                if place:
                    design["components"].append(
                        (entry[1], entry[2], int(place.group(1)), int(place.group(2)), place.group(3)))
    if design["die"] is None:
        fail(f"{path} has no DIEAREA")
    return design


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def placement(size, x, y, orient):
    """Transformation of a master of the given size placed at (x, y) as in DEF."""
    turn = db.Trans(ORIENTS[orient])
    moved = turn * db.Box(0, 0, *size)
    return db.Trans(db.Vector(x - moved.left, y - moved.bottom)) * turn


def to_dbu(size_um, dbu):
    return (round(size_um[0] * dbu), round(size_um[1] * dbu))


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def add_label(layout, cell, layers, text, anchor, halign=db.Text.HAlignCenter):
    label = db.Text(text, db.Trans(db.Vector(anchor.x, anchor.y)))
    label.size = round(LABEL_SIZE / layout.dbu)
    label.halign = halign
    label.valign = db.Text.VAlignCenter
    cell.shapes(layers["label"]).insert(label)


def render(layout, die, out, size):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-font", str(LABEL_FONT))
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.max_hier()

    # Each entry is drawn over those before it
    view.clear_layers()
    for name, number, fill, frame, pattern, width in LAYERS:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.name = name
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        node.width = width
        view.insert_layer(view.end_layers(), node)

    margin = 0.01 * die.width()
    target = db.DBox(die.left - margin, die.bottom - margin, die.right + margin, die.top + margin) * layout.dbu
    view.save_image_with_options(str(out), size, size, 0, 1, 0, target, False)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Draw the top's floorplan from its final DEF and the lane's.")
    parser.add_argument("--top-def", type=Path, required=True)
    parser.add_argument("--lane-def", type=Path, required=True)
    parser.add_argument("--lef", type=Path, nargs="+", required=True,
                        help="standard-cell, SRAM and lane LEFs, for the sizes")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--size", type=int, default=600, help="picture width and height in pixels")
    args = parser.parse_args()

    for path in [args.top_def, args.lane_def, *args.lef]:
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{path} is missing or empty")

    sizes = read_lef_sizes(args.lef)
    for master in (LANE_MASTER, RAM_MASTER):
        if master not in sizes:
            fail(f"no LEF gives the size of {master}")

    top = read_def(args.top_def)
    lane = read_def(args.lane_def)
    dbu = top["dbu"]
    if lane["dbu"] != dbu:
        fail(f"the DEFs differ in units ({dbu} and {lane['dbu']} per um)")

    lane_size = to_dbu(sizes[LANE_MASTER], dbu)
    ram_size = to_dbu(sizes[RAM_MASTER], dbu)
    if lane["die"] != db.Box(0, 0, *lane_size):
        fail(f"the die of {args.lane_def} ({lane['die']}) is not the lane abstract's (0,0;{lane_size[0]},{lane_size[1]})")

    # SRAMs inside a lane
    rams = [placement(ram_size, x, y, orient) * db.Box(0, 0, *ram_size)
            for _, master, x, y, orient in lane["components"] if master == RAM_MASTER]
    if len(rams) != RAM_COUNT:
        fail(f"{args.lane_def} places {len(rams)} {RAM_MASTER}, not {RAM_COUNT}")

    # Lanes and top cells by region
    missing = [name for name in REGIONS if name not in top["regions"]]
    if missing:
        fail(f"{args.top_def} has no region {', '.join(missing)}")

    lanes = {}
    cells = {name: [] for name in [*REGIONS, "other"]}
    unknown = set()
    for name, master, x, y, orient in top["components"]:
        if master == LANE_MASTER:
            lanes[name] = placement(lane_size, x, y, orient)
            continue
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        size = to_dbu(sizes[master], dbu)
        box = placement(size, x, y, orient) * db.Box(0, 0, *size)
        place = next((region for region in REGIONS
                      if any(rect.contains(box.center()) for rect in top["regions"][region])), "other")
        cells[place].append(box)

    if unknown:
        names = sorted(unknown)
        fail(f"no LEF gives the size of {len(names)} masters, {', '.join(names[:4])} among them")
    if len(lanes) != LANE_COUNT:
        fail(f"{args.top_def} places {len(lanes)} {LANE_MASTER}, not {LANE_COUNT}")
    for name, boxes in cells.items():
        if not boxes:
            fail(f"no standard cell of the top sits in {name}")

    # Layout of boxes and labels
    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    cell = layout.create_cell("mce_top")
    layers = {name: layout.layer(number, 0) for name, number, *_ in LAYERS}

    cell.shapes(layers["die"]).insert(top["die"])
    for name, trans in sorted(lanes.items()):
        outline = trans * db.Box(0, 0, *lane_size)
        cell.shapes(layers["lane"]).insert(outline)
        for ram in rams:
            cell.shapes(layers["ram"]).insert(trans * ram)
        add_label(layout, cell, layers, name,
                  db.Point(outline.center().x, outline.bottom + round(0.3 * outline.height())))
    for name, boxes in cells.items():
        cell.shapes(layers[name]).insert(db.Region(boxes).merged())

    # The members of both bands sit west of the east lane column, so each
    # region label goes to the east end of its band to leave them in view.
    for name, text in REGIONS.items():
        band = top["regions"][name][0]
        add_label(layout, cell, layers, text, db.Point(band.right - round(LABEL_SIZE / 2 / layout.dbu),
                                                       band.center().y), db.Text.HAlignRight)

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.unlink(missing_ok=True)
    render(layout, top["die"], args.out, args.size)
    if not args.out.is_file():
        fail(f"{args.out} was not written")

    counts = ", ".join(f"{name} {len(boxes)}" for name, boxes in cells.items())
    print(f"{args.out}: {len(lanes)} lanes, {len(lanes) * len(rams)} SRAMs, top cells {counts}")


if __name__ == "__main__":
    main()
