#!/usr/bin/env python3
"""Map of a level's spare cells over its placement, as a PNG drawn by KLayout."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def sizes(paths):
    found = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                found[macro] = (float(words[1]), float(words[3]))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1800)
    args = parser.parse_args()

    cell_sizes = sizes(args.lef)
    text = open(args.layout).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("map")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(("die", "logic", "block", "spare", "tie"))}
    top.shapes(layers["die"]).insert(db.DBox(*die))
    counts = {}
    for entry in text[start:end].split(";")[1:]:
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        placed = re.search(r"\( (-?\d+) (-?\d+) \) (\w+)", entry)
        if PHYSICAL.match(master) or not placed or master not in cell_sizes:
            continue
        width, height = cell_sizes[master]
        if placed.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(placed.group(1)) / units, int(placed.group(2)) / units
        if name.startswith("spare_"):
            kind = "tie" if master.startswith("TIE") else "spare"
            # Spares are drawn larger than they are, so that a cluster shows at the picture's scale
            grow = 0.004 * (die[2] - die[0])
            box = db.DBox(x - grow, y - grow, x + width + grow, y + height + grow)
        else:
            kind = "logic" if master.endswith(("_R", "_L", "_SL")) else "block"
            box = db.DBox(x, y, x + width, y + height)
        top.shapes(layers[kind]).insert(box)
        counts[kind] = counts.get(kind, 0) + 1
    if not counts.get("spare"):
        sys.exit(f"spare map: no spare cell in {args.layout}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.show_layout(layout, False)
    view.max_hier()
    styles = {"die": ("#000000", 1), "logic": ("#b0b0b0", 0), "block": ("#6a8ccf", 0), "spare": ("#d01010", 0),
              "tie": ("#f0a000", 0)}
    view.clear_layers()
    for kind, (colour, dither) in styles.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(layers).index(kind)}/0"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 1 if kind == "die" else dither
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(db.DBox(*die).enlarged(2, 2))
    height = int(args.width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
    view.save_image(args.png, args.width, height)
    print(f"spare map: {counts.get('spare', 0)} spares, {counts.get('tie', 0)} ties, {counts.get('logic', 0)} other cells drawn in {args.png}")


if __name__ == "__main__":
    main()
