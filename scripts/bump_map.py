#!/usr/bin/env python3
"""Write the top's flip-chip bump map as the [power] sources of a sign-off configuration."""

import argparse
import re
import sys

# Bumps: 20 um pads on a 35 um checkerboard, fed at three points under each pad
PAD = 20.0
BUMP_PITCH = 35.0
FIRST_ROW = 23.5
FEED_STEP = 6.0


def read_straps(def_path):
    """M9 straps of VDD and VSS in a DEF: {net: [(x, y_low, y_high)]} in um."""
    straps = {"VDD": [], "VSS": []}
    units = 1000.0
    net = None
    inside = False
    point = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("SPECIALNETS"):
            inside = True
            continue
        if line.startswith("END SPECIALNETS"):
            break
        if not inside:
            continue
        header = re.match(r"\s*-\s+(\S+)", line)
        if header:
            net = header.group(1)
        if net in straps and " M9 " in line and "STRIPE" in line:
            (x1, y1), (x2, y2) = point.findall(line)[:2]
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2:
                sys.exit(f"{def_path}: an M9 strap of {net} is not upright")
            low, high = sorted((float(y1) / units, float(y2) / units))
            straps[net].append((float(x1) / units, low, high))
    for net, found in straps.items():
        if not found:
            sys.exit(f"{def_path}: no M9 straps of {net}")
    return straps


def sources(width, height, straps):
    """Feed points of each rail: a bump column stands halfway between neighbouring VDD and VSS
    straps, the rail alternates like a checkerboard, and each bump is fed at up to three points on
    its own rail's strap under its pad, where that strap runs."""
    pairs = []
    vss = sorted(straps["VSS"])
    for x, low, high in sorted(straps["VDD"]):
        partner = min(vss, key=lambda strap: abs(strap[0] - x))
        pairs.append(tuple(sorted([("VDD", x, low, high), ("VSS",) + partner], key=lambda strap: strap[1])))
    pairs = sorted(set(pairs), key=lambda pair: pair[0][1])
    points = {"VDD": [], "VSS": []}
    dropped = 0
    row = 0
    while FIRST_ROW + row * BUMP_PITCH + PAD / 2 <= height:
        y = FIRST_ROW + row * BUMP_PITCH
        for column, pair in enumerate(pairs):
            centre = (pair[0][1] + pair[1][1]) / 2
            if centre + PAD / 2 > width or centre - PAD / 2 < 0:
                continue
            rail = "VDD" if (row + column) % 2 == 0 else "VSS"
            _, x, low, high = [strap for strap in pair if strap[0] == rail][0]
            feeds = sorted({round(min(max(y + step * FEED_STEP, low + 0.1), high - 0.1), 3)
                            for step in (-1, 0, 1)})
            feeds = [feed for feed in feeds if y - PAD / 2 <= feed <= y + PAD / 2]
            if not feeds:
                dropped += 1
                continue
            points[rail].extend((round(x, 3), feed) for feed in feeds)
        row += 1
    if dropped:
        print(f"bump_map: {dropped} bumps lie over no strap of their rail and are left out", file=sys.stderr)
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
    parser.add_argument("--def", dest="def_path", required=True, help="the top's routed DEF, for its M9 straps")
    parser.add_argument("--update", metavar="TOML", help="replace the [power] sources block of this file")
    args = parser.parse_args()
    text = block(sources(*args.die, read_straps(args.def_path)))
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
