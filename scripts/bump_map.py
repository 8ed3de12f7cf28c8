#!/usr/bin/env python3
"""Write the top's flip-chip bump map as the [power] sources of a sign-off configuration."""

import argparse
import re
import sys

# M9 straps of the top's grid (flow/common/pdn.tcl): VDD first, VSS 17.5 um to its right
STRAP_OFFSET = 1.0
STRAP_WIDTH = 1.6
STRAP_PITCH = 35.0
RAIL_SPACING = 17.5

# Bumps: 20 um pads on a 35 um checkerboard, fed at three points under each pad
PAD = 20.0
BUMP_PITCH = 35.0
FIRST_ROW = 23.5
FEED_STEP = 6.0


def sources(width, height):
    vdd_first = STRAP_OFFSET + STRAP_WIDTH / 2
    points = {"VDD": [], "VSS": []}
    row = 0
    while FIRST_ROW + row * BUMP_PITCH + PAD / 2 <= height:
        y = FIRST_ROW + row * BUMP_PITCH
        column = 0
        while True:
            # A bump column stands halfway between a VDD strap and the VSS strap to its right
            vdd = vdd_first + column * STRAP_PITCH
            centre = vdd + RAIL_SPACING / 2
            if centre + PAD / 2 > width:
                break
            rail = "VDD" if (row + column) % 2 == 0 else "VSS"
            x = vdd if rail == "VDD" else vdd + RAIL_SPACING
            for step in (-1, 0, 1):
                points[rail].append((round(x, 3), round(y + step * FEED_STEP, 3)))
            column += 1
        row += 1
    return points


def block(points):
    lines = ["[power]"]
    for rail in ("VDD", "VSS"):
        lines.append(f"sources.{rail} = [")
        entries = [f'["M9", {x:g}, {y:g}]' for x, y in points[rail]]
        for start in range(0, len(entries), 6):
            lines.append("  " + ", ".join(entries[start:start + 6]) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), required=True)
    parser.add_argument("--update", metavar="TOML", help="replace the [power] sources block of this file")
    args = parser.parse_args()
    text = block(sources(*args.die))
    if not args.update:
        sys.stdout.write(text)
        return
    with open(args.update) as handle:
        config = handle.read()
    pattern = re.compile(r"^\[power\]\nsources\.VDD = \[\n.*?\]\nsources\.VSS = \[\n.*?\]\n", re.S | re.M)
    if len(pattern.findall(config)) != 1:
        sys.exit(f"{args.update}: no single [power] sources block")
    with open(args.update, "w") as handle:
        handle.write(pattern.sub(lambda match: text, config))


if __name__ == "__main__":
    main()
