#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# block_picture.py: placement picture of the block and its slices
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# Cells with no function are left out, so that logic, macros and channels show
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
LAYERS = {"cell": (1, 0), "macro": (2, 0), "slice": (3, 0), "die": (4, 0)}
COLOURS = {"cell": 0x9a9a9a, "macro": 0x2f5fa8, "slice": 0xc0392b, "die": 0x000000}


def lef_sizes(files):
    sizes = {}
    for path in files:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def def_contents(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    body = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    places = []
    for line in body.split(";"):
        match = COMPONENT.match(line.replace("\n", " "))
        if match:
            places.append((match.group(1), match.group(2),
                           int(match.group(4)) / units, int(match.group(5)) / units))
    if not places:
        raise SystemExit("FAIL picture: no placed component in %s" % path)
    return die, places


def add_box(cell, layout, kind, x, y, width, height):
    layer = layout.layer(*LAYERS[kind])
    cell.shapes(layer).insert(db.DBox(x, y, x + width, y + height))


def main():
    parser = argparse.ArgumentParser(description="Placement picture of the block with its slices.")
    parser.add_argument("--top", required=True, help="routed DEF of the top")
    parser.add_argument("--slice", required=True, help="routed DEF of the slice")
    parser.add_argument("--lef", action="append", required=True, help="LEF with cell and macro sizes")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=720)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    top_die, top_places = def_contents(args.top)
    slice_die, slice_places = def_contents(args.slice)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("plog")
    part = layout.create_cell("plog_slice")

    # Slice contents, drawn once and placed at every slice instance
    for _, master, x, y in slice_places:
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            raise SystemExit("FAIL picture: no size for %s" % master)
        width, height = sizes[master]
        add_box(part, layout, "macro" if master.startswith("fake") else "cell", x, y, width, height)
    add_box(part, layout, "slice", 0, 0, slice_die[2], slice_die[3])

    # Top contents and the slice instances
    slices = 0
    for _, master, x, y in top_places:
        if master == "plog_slice":
            top.insert(db.DCellInstArray(part.cell_index(), db.DTrans(x, y)))
            slices += 1
        elif not PHYSICAL.match(master):
            if master not in sizes:
                raise SystemExit("FAIL picture: no size for %s" % master)
            width, height = sizes[master]
            add_box(top, layout, "macro" if master.startswith("fake") else "cell", x, y, width, height)
    if slices != 4:
        raise SystemExit("FAIL picture: %d slice instances in %s, 4 expected" % (slices, args.top))
    layer = layout.layer(*LAYERS["die"])
    top.shapes(layer).insert(db.DBox(*top_die))

    # Cells grey, macros blue, slice outlines red
    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("plog").cell_index(), index)
    for kind, (number, datatype) in LAYERS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/%d@%d" % (number, datatype, index + 1)
        properties.fill_color = COLOURS[kind]
        properties.frame_color = COLOURS[kind]
        properties.dither_pattern = 0 if kind in ("cell", "macro") else 1
        properties.width = 2 if kind in ("slice", "die") else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.zoom_box(db.DBox(*top_die).enlarged(2, 2))
    height = int(args.width * (top_die[3] - top_die[1] + 4) / (top_die[2] - top_die[0] + 4))
    view.save_image(args.out, args.width, height)
    print("PASS picture: %s, 4 slices, %d top and %d slice components" % (args.out, len(top_places), len(slice_places)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
