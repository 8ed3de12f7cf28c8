#!/usr/bin/env python3
"""Top-level wires that meet the new obstructions of ECO'd partitions.

An ECO routes nets inside a partition again, so its abstract gains obstructions where the frozen one
had none, and a top-level wire that the frozen abstract let pass over the partition can now touch
one. For each partition, the obstructions of the new abstract that the frozen abstract lacks are
placed at every instance of the partition in the top's routed DEF. Every top-level net with a wire
or via within one spacing of such a shape on the same layer is listed for routing again, and the
shapes are written as routing obstructions for the top's ECO stage, which removes them again after
routing. Output: a Tcl file of eco_top_obstruction and eco_top_reroute calls, and a summary on stdout.
"""

import argparse
import re
import sys
from collections import defaultdict

MARGIN = 0.05  # um, a little over the largest spacing of M2 to M7


def fail(message):
    sys.exit(f"FAIL: {message}")


def lef_obstructions(path):
    """Macro size and the obstruction rectangles of each layer, in um."""
    size = None
    shapes = defaultdict(set)
    layer = None
    in_obs = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "OBS":
            in_obs = True
        elif in_obs and words[0] == "END":
            in_obs = False
        elif in_obs and words[0] == "LAYER":
            layer = words[1]
        elif in_obs and words[0] == "RECT":
            shapes[layer].add(tuple(float(value) for value in words[1:5]))
    if size is None:
        fail(f"{path}: no SIZE")
    return size, shapes


def def_text(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    return text, units


def instances(text, master):
    found = []
    for name, x, y, orient in re.findall(
            rf"^\s*- (\S+) {master} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M):
        found.append((name, int(x), int(y), orient))
    return found


def place(box, origin, orient, size, units):
    x1, y1, x2, y2 = box
    width, _ = size
    ox, oy = origin[0] / units, origin[1] / units
    if orient == "N":
        return (ox + x1, oy + y1, ox + x2, oy + y2)
    if orient == "FN":
        return (ox + width - x2, oy + y1, ox + width - x1, oy + y2)
    fail(f"orientation {orient} is not supported")


def via_layers(name, layer, layer_order, exact):
    """Layers that a via of this name, dropped on this layer, is taken to cover."""
    match = re.fullmatch(r"VIA(\d)(\d)", name)
    if exact and match:
        lower = layer_order.index(f"M{match.group(1)}")
        return layer_order[lower:lower + 3]
    index = layer_order.index(layer)
    return layer_order[max(0, index - 2):index + 3]


def top_shapes(text, units, layer_order, exact=False):
    """Each net's wire and via boxes by layer, in um (vias as small boxes on the layers they join)."""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    shapes = defaultdict(list)
    for block in text[start:end].split("\n    - ")[1:]:
        net = block.split()[0]
        for statement in re.split(r"\b(?:ROUTED|NEW)\b", block)[1:]:
            words = statement.replace("+", " ").split()
            if not words or words[0] not in layer_order:
                continue
            layer = words[0]
            coords = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", statement)
            previous = None
            track = []
            for x, y in coords:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                track.append((x, y))
                previous = (x, y)
            half = 0.02
            for (xa, ya), (xb, yb) in zip(track, track[1:]):
                shapes[layer].append((net, (min(xa, xb) / units - half, min(ya, yb) / units - half,
                                            max(xa, xb) / units + half, max(ya, yb) / units + half)))
            if len(track) == 1:
                x, y = track[0]
                shapes[layer].append((net, (x / units - half, y / units - half, x / units + half, y / units + half)))
            vias = re.findall(r"\)\s+(\S+)\s*$", statement.strip()) if "(" in statement else []
            if vias and track and vias[0] not in ("RECT",):
                x, y = track[-1]
                for other in via_layers(vias[0], layer, layer_order, exact):
                    shapes[other].append((net, (x / units - 0.04, y / units - 0.04, x / units + 0.04, y / units + 0.04)))
    return shapes


def overlaps(a, b, margin):
    return a[0] < b[2] + margin and b[0] < a[2] + margin and a[1] < b[3] + margin and b[1] < a[3] + margin


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="the top's routed DEF")
    parser.add_argument("--partition", nargs=3, action="append", metavar=("MASTER", "FROZEN_LEF", "NEW_LEF"),
                        required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--exact-vias", action="store_true",
                        help="a via of the technology (VIA12 to VIA89) covers only its own two metals and cut")
    args = parser.parse_args()

    layer_order = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8"]
    text, units = def_text(args.def_file)
    wires = top_shapes(text, units, layer_order, args.exact_vias)

    boxes = defaultdict(list)
    for master, frozen_lef, new_lef in args.partition:
        size, frozen = lef_obstructions(frozen_lef)
        new_size, new = lef_obstructions(new_lef)
        if new_size != size:
            fail(f"{master}: the new abstract has another size")
        placed = instances(text, master)
        if not placed:
            fail(f"{master}: no instance in {args.def_file}")
        added = 0
        for layer in layer_order:
            for box in new[layer] - frozen[layer]:
                added += 1
                for name, x, y, orient in placed:
                    boxes[layer].append(place(box, (x, y), orient, size, units))
        print(f"{master}: {added} new obstruction shapes, {len(placed)} instances")

    reroute = set()
    for layer, layer_boxes in boxes.items():
        for net, shape in wires.get(layer, []):
            if any(overlaps(shape, box, MARGIN) for box in layer_boxes):
                reroute.add(net)

    lines = ["# Obstructions and nets of the top's ECO, written by scripts/eco_top_conflicts.py"]
    for layer, layer_boxes in sorted(boxes.items()):
        for box in layer_boxes:
            lines.append(f"eco_top_obstruction {layer} {box[0]:.4f} {box[1]:.4f} {box[2]:.4f} {box[3]:.4f}")
    for net in sorted(reroute):
        lines.append(f"eco_top_reroute {{{net}}}")
    open(args.tcl, "w").write("\n".join(lines) + "\n")
    print(f"top nets to route again: {len(reroute)} {' '.join(sorted(reroute)[:20])}")


if __name__ == "__main__":
    main()
