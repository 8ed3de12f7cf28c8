#!/usr/bin/env python3
"""Pin orders of the routed top for the NPU (north edge) and the FlexE shim (south edge).

Each neighbour gets a CSV of our pins, west to east, and a Tcl file of place_pin commands that
puts its own pins on the same tracks, facing ours.
Usage: pin_order.py DEF OUT_DIR
"""
import csv
import io
import os
import re
import sys

GENERATOR = "scripts/pin_order.py"

# Buses of each neighbour
NORTH_BUSES = ["cell_valid", "cell_header", "cell_data",
               "credit_valid", "credit_client", "credit_count", "credit_buf", "credit_init"]
SOUTH_BUSES = [f"{kind}{slice_index}_{field}"
               for slice_index in range(4)
               for kind, fields in (("grant", ("valid", "client")), ("block", ("valid", "data")))
               for field in fields]
NORTH_PORT = re.compile(r"^(cell|credit)_")
SOUTH_PORT = re.compile(r"^(grant|block)\d+_")

NEIGHBOURS = {
    "npu_north_pins": {
        "side": "north",
        "ports": NORTH_PORT,
        "buses": NORTH_BUSES,
        "neighbour": "the NPU",
        "what": "cell bus and credit return",
        "their_edge": "south",
        "edge_index": 1,
    },
    "shim_south_pins": {
        "side": "south",
        "ports": SOUTH_PORT,
        "buses": SOUTH_BUSES,
        "neighbour": "the FlexE shim",
        "what": "grants and blocks of slices 0 to 3",
        "their_edge": "north",
        "edge_index": 3,
    },
}

# Pin shapes turned by the pin's orientation (DEF orientations)
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def fail(message):
    sys.exit(f"pin_order: {message}")


def read_def(path):
    """Die box and pins (name, direction, ports) of a DEF, in database units."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^PINS \d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path}: no UNITS, DIEAREA or PINS section")

    pins = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            fail(f"{path}: a PINS statement that does not start with '-': {statement.strip()[:80]}")
        name = words[1]
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
        # Ports, one where the pin has no '+ PORT'
        ports = []
        current = None
        index = 2
        while index < len(words):
            word = words[index]
            if word == "PORT" or current is None and word == "LAYER":
                current = {"shapes": [], "place": None}
                ports.append(current)
                if word == "PORT":
                    index += 1
                    continue
            if word == "LAYER":
                layer = words[index + 1]
                match = re.match(r"(?:MASK \d+\s+|SPACING \d+\s+|DESIGNRULEWIDTH \d+\s+)*"
                                 r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 " ".join(words[index + 2:index + 14]))
                if not match:
                    fail(f"{path}: pin {name}: unreadable shape on {layer}")
                current["shapes"].append((layer, tuple(int(value) for value in match.groups())))
                index += 2
                continue
            if word in ("PLACED", "FIXED", "COVER"):
                match = re.match(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", " ".join(words[index + 1:index + 6]))
                if not match or current is None:
                    fail(f"{path}: pin {name}: unreadable placement")
                current["place"] = (int(match.group(1)), int(match.group(2)), match.group(3))
            if word == "UNPLACED":
                fail(f"{path}: pin {name} is unplaced")
            index += 1
        if not ports:
            fail(f"{path}: pin {name} has no shape")
        for port in ports:
            if port["place"] is None:
                fail(f"{path}: pin {name} is unplaced")
            if not port["shapes"]:
                fail(f"{path}: pin {name} has a port without a shape")
        pins.append({"name": name, "direction": direction, "ports": ports})
    return int(units.group(1)), tuple(int(value) for value in die.groups()), pins


def pin_box(pin, path):
    """Layer and placed box (database units) of a signal pin with exactly one shape."""
    if len(pin["ports"]) != 1 or len(pin["ports"][0]["shapes"]) != 1:
        fail(f"{path}: pin {pin['name']} has more than one shape")
    port = pin["ports"][0]
    layer, (x1, y1, x2, y2) = port["shapes"][0]
    x, y, orient = port["place"]
    if orient not in ORIENT:
        fail(f"{path}: pin {pin['name']} has orientation {orient}")
    corners = [ORIENT[orient](px, py) for px, py in ((x1, y1), (x2, y2))]
    xs = sorted(x + cx for cx, _ in corners)
    ys = sorted(y + cy for _, cy in corners)
    return layer, (xs[0], ys[0], xs[1], ys[1])


def side_of(box, die):
    sides = []
    if box[3] == die[3]:
        sides.append("north")
    if box[1] == die[1]:
        sides.append("south")
    if box[0] == die[0]:
        sides.append("west")
    if box[2] == die[2]:
        sides.append("east")
    return sides[0] if len(sides) == 1 else None


def bus_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


def um(value, dbu):
    return f"{value / dbu:.3f}"


def order(pins, neighbour, die, dbu, path):
    """Rows of one neighbour's pins, west to east."""
    chosen = [pin for pin in pins if neighbour["ports"].match(pin["name"])]
    found = {bus_of(pin["name"]) for pin in chosen}
    missing = [bus for bus in neighbour["buses"] if bus not in found]
    if missing:
        fail(f"{path}: no port of {', '.join(missing)}")
    extra = sorted(found - set(neighbour["buses"]))
    if extra:
        fail(f"{path}: ports {', '.join(extra)} are not among {neighbour['neighbour']}'s buses")

    rows = []
    for pin in chosen:
        layer, box = pin_box(pin, path)
        side = side_of(box, die)
        if side != neighbour["side"]:
            fail(f"{path}: pin {pin['name']} is on the {side or 'no single'} edge, not the {neighbour['side']} one")
        rows.append({
            "name": pin["name"], "direction": pin["direction"].lower(), "side": side, "layer": layer,
            "x": box[0] + box[2], "y": box[1] + box[3],  # twice the centre, kept exact
            "width": box[2] - box[0], "depth": box[3] - box[1],
        })
    rows.sort(key=lambda row: (row["x"], bus_of(row["name"]), bit_of(row["name"])))
    for left, right in zip(rows, rows[1:]):
        if left["layer"] == right["layer"] and 2 * (right["x"] - left["x"]) < left["width"] + right["width"]:
            fail(f"{path}: pins {left['name']} and {right['name']} overlap")
    return rows


def write_csv(rows, neighbour, die, dbu, source):
    out = io.StringIO()
    out.write(f"# Generated by {GENERATOR} from {source}\n")
    out.write(f"# Bhaktapur-SAR's {neighbour['side']} edge, facing {neighbour['neighbour']} "
              f"({neighbour['what']}), west to east\n")
    out.write(f"# um, in the frame of Bhaktapur-SAR (bsar_top, {um(die[2] - die[0], dbu)} x "
              f"{um(die[3] - die[1], dbu)}, origin at its south-west corner); x and y are the pin's centre\n")
    writer = csv.writer(out, lineterminator="\n")
    writer.writerow(["name", "direction", "side", "layer", "x", "y", "width", "depth"])
    for row in rows:
        writer.writerow([row["name"], row["direction"], row["side"], row["layer"],
                         f"{row['x'] / 2 / dbu:.4f}".rstrip("0").rstrip("."),
                         f"{row['y'] / 2 / dbu:.4f}".rstrip("0").rstrip("."),
                         um(row["width"], dbu), um(row["depth"], dbu)])
    return out.getvalue()


def write_tcl(rows, neighbour, die, dbu, source):
    edge_y = die[3] if neighbour["side"] == "north" else die[1]
    their = neighbour["their_edge"]
    lines = [
        f"# Generated by {GENERATOR} from {source}",
        f"# Pins of {neighbour['neighbour']}'s {their} edge, facing Bhaktapur-SAR's {neighbour['side']} edge "
        f"({neighbour['what']}), west to east",
        f"# Each pin goes on the same track, layer and width as its partner, which stands on Bhaktapur-SAR's "
        f"{neighbour['side']} edge (y = {um(edge_y, dbu)} um in its own frame).",
        "# The pins keep Bhaktapur-SAR's port names. Set bsar_west_x to the x of Bhaktapur-SAR's west edge",
        f"# in the neighbour's frame (default 0; a multiple of the {'/'.join(sorted({row['layer'] for row in rows}))} "
        "pitch keeps the pins on track) and bsar_edge_y",
        f"# to the y of the {their} edge that the pins go on (default the die's {their} edge), then source this file",
        "# after the neighbour's own pin placement.",
        "",
        "if {![info exists bsar_west_x]} {",
        "  set bsar_west_x 0",
        "}",
        "if {![info exists bsar_edge_y]} {",
        f"  set bsar_edge_y [lindex [ord::get_die_area] {neighbour['edge_index']}]",
        "}",
        "",
    ]
    # The location is the pin's centre, so it stands half a pin depth inside the edge
    inward = "+" if their == "south" else "-"
    for row in rows:
        x = f"{row['x'] / 2 / dbu:.4f}".rstrip("0").rstrip(".")
        half_depth = f"{row['depth'] / 2 / dbu:.4f}".rstrip("0").rstrip(".")
        lines.append(f"place_pin -pin_name {{{row['name']}}} -layer {row['layer']} "
                     f"-location [list [expr {{$bsar_west_x + {x}}}] [expr {{$bsar_edge_y {inward} {half_depth}}}]] "
                     f"-pin_size {{{um(row['width'], dbu)} {um(row['depth'], dbu)}}}")
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 3:
        fail("usage: pin_order.py DEF OUT_DIR")
    path, out_dir = sys.argv[1], sys.argv[2]
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    source = os.path.relpath(os.path.abspath(path), root)
    if source.startswith(".."):
        source = os.path.abspath(path)
    dbu, die, pins = read_def(path)

    os.makedirs(out_dir, exist_ok=True)
    for stem, neighbour in NEIGHBOURS.items():
        rows = order(pins, neighbour, die, dbu, path)
        for suffix, writer in (("csv", write_csv), ("tcl", write_tcl)):
            with open(os.path.join(out_dir, f"{stem}.{suffix}"), "w") as file:
                file.write(writer(rows, neighbour, die, dbu, source))
        layers = sorted({row["layer"] for row in rows})
        print(f"pin_order: {stem}: {len(rows)} pins on the {neighbour['side']} edge ({', '.join(layers)}), "
              f"x {rows[0]['x'] / 2 / dbu:.3f} to {rows[-1]['x'] / 2 / dbu:.3f} um")


if __name__ == "__main__":
    main()
