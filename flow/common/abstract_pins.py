#!/usr/bin/env python3
"""Give a partition abstract's pins the metal of their own nets at the edge.

The abstract keeps the real shapes within its edge detail as obstructions, and among them the wire
of each pin's own net, which overlaps the pin. The top's wires end on the pins, and the line-end
keep-out of M4 and M5 (LEF58_EOLKEEPOUT) then reached into that obstruction: sign-off's routing
check counted 5,022 such faults at the top (run T7), on metal that is one net in the layout. Each
obstruction rectangle that overlaps a pin rectangle on the same layer becomes part of that pin.

The abstract holds no cut layers, so the top's router placed its own vias on those pins as little
as 24 nm from the partition's vias there, where the deck wants 33 (138 V4.S.1-2-3 markers in run
R12). The cuts of V2 to V6 within the edge detail are therefore copied from the partition's GDS
into the abstract's obstructions, and the router keeps its cut spacing to them. V1 is left out:
the top has no cells, hence no V1, within a partition's edge detail.
Usage: abstract_pins.py LEF GDS (the LEF is rewritten in place)
"""
import re
import sys

import klayout.db as kdb

# The abstract's edge detail (flow/common/views.tcl, write_abstract_lef -edge_detail), um
EDGE_DETAIL = 1.0
# Cut layers the top can reach at a partition's edge, with their GDS layer numbers
CUT_LAYERS = {"V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65}

RECT = re.compile(r"^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def edge_cuts(gds, width, height):
    """Cut rectangles (um) of the partition's GDS within EDGE_DETAIL of its edge, by LEF layer."""
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cell()
    dbu = layout.dbu
    outline = kdb.Box(0, 0, round(width / dbu), round(height / dbu))
    inset = round(EDGE_DETAIL / dbu)
    band = kdb.Region(outline) - kdb.Region(outline.enlarged(-inset, -inset))
    cuts = {}
    for name, number in CUT_LAYERS.items():
        index = layout.find_layer(number, 0)
        if index is None:
            continue
        region = kdb.Region(top.begin_shapes_rec(index)) & band
        for polygon in region.each():
            box = polygon.bbox()
            if not polygon.is_box():
                sys.exit(f"{gds}: a {name} cut that is not a rectangle at {box}")
            cuts.setdefault(name, []).append(
                (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
    return cuts


def main():
    path, gds = sys.argv[1], sys.argv[2]
    lines = open(path).read().split("\n")
    size = [line.split() for line in lines if line.strip().startswith("SIZE ")]
    if len(size) != 1:
        sys.exit(f"{path}: no single SIZE statement")
    width, height = float(size[0][1]), float(size[0][3])

    # Pin rectangles by layer, with the line index of each pin's END of PORT
    pins = []          # (layer, rect, pin name)
    pin_port_end = {}  # pin name -> index of the first 'END' closing its PORT
    obs = []           # (index, layer, rect)
    section = None
    layer = None
    pin = None
    supplies = set()
    for index, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith("PIN "):
            section, pin = "pin", stripped.split()[1]
        elif section == "pin" and stripped.startswith("USE ") and stripped.split()[1] in ("POWER", "GROUND"):
            supplies.add(pin)
        elif stripped == "OBS":
            section = "obs"
        elif section == "pin" and stripped == "END" and pin not in pin_port_end:
            pin_port_end[pin] = index
        elif stripped.startswith("END ") and section == "pin" and stripped.split()[1] == pin:
            section = None
        elif section == "obs" and stripped == "END":
            section = None
        if stripped.startswith("LAYER "):
            layer = stripped.split()[1]
        match = RECT.match(line)
        if match and section in ("pin", "obs"):
            rect = tuple(float(value) for value in match.groups()[1:])
            if section == "pin":
                pins.append((layer, rect, pin))
            else:
                obs.append((index, layer, rect))
    if not pins or not obs:
        sys.exit(f"{path}: no pins or no obstructions found")

    # Obstruction rectangles that overlap a pin of the same layer
    # Signal pins only, and only obstructions that continue a pin along its own width: the
    # abstract's closed interior is one obstruction too, and joined to the supply pins it gave VDD
    # an M6 pin over a whole partition, which the top then tied its grid to (run T15).
    by_layer = {}
    for layer_name, rect, name in pins:
        if name not in supplies:
            by_layer.setdefault(layer_name, []).append((rect, name))
    moved = {}
    remove = set()
    for index, layer_name, rect in obs:
        for pin_rect, name in by_layer.get(layer_name, []):
            across = (1, 3) if pin_rect[2] - pin_rect[0] >= pin_rect[3] - pin_rect[1] else (0, 2)
            if overlaps(rect, pin_rect) and all(abs(rect[i] - pin_rect[i]) < 1e-6 for i in across):
                moved.setdefault(name, []).append((layer_name, rect))
                remove.add(index)
                break
    if not moved:
        sys.exit(f"{path}: no obstruction overlaps a pin; nothing to do is unexpected")

    cuts = edge_cuts(gds, width, height)
    if not cuts.get("V4"):
        sys.exit(f"{gds}: no V4 cut within {EDGE_DETAIL} um of the edge; the pins' own vias are missing")

    out = []
    section = None
    for index, line in enumerate(lines):
        if index in remove:
            continue
        stripped = line.strip()
        if stripped == "OBS":
            section = "obs"
        elif section == "obs" and stripped == "END":
            for layer_name in sorted(cuts):
                out.append(f"      LAYER {layer_name} ;")
                for rect in cuts[layer_name]:
                    out.append("        RECT  " + " ".join(f"{value:.4f}".rstrip("0").rstrip(".") for value in rect) + " ;")
            section = None
        for name, end_index in pin_port_end.items():
            if index == end_index and name in moved:
                for layer_name, rect in moved[name]:
                    out.append(f"      LAYER {layer_name} ;")
                    out.append("        RECT  " + " ".join(f"{value:g}" for value in rect) + " ;")
        out.append(line)
    open(path, "w").write("\n".join(out))
    print(f"abstract_pins: {len(remove)} obstruction rectangles joined to {len(moved)} pins, "
          + ", ".join(f"{len(cuts[name])} {name}" for name in sorted(cuts))
          + f" cuts added as obstructions in {path}")


if __name__ == "__main__":
    main()
