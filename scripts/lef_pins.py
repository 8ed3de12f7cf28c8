#!/usr/bin/env python3
"""A macro's pins from a LEF abstract, one block per pin in name order, without its obstructions."""

import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: lef_pins.py ABSTRACT.lef")
    header = []
    pins = {}
    current = None
    in_obs = False
    for line in open(sys.argv[1]):
        words = line.split()
        if current is not None:
            pins[current].append(line)
            if words[:2] == ["END", current]:
                current = None
        elif words[:1] == ["PIN"] and len(words) == 2:
            current = words[1]
            if current in pins:
                sys.exit(f"lef_pins: pin {current} appears twice")
            pins[current] = [line]
        elif words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs:
            if words == ["END"]:
                in_obs = False
        else:
            header.append(line)
    if not pins:
        sys.exit(f"lef_pins: no pin in {sys.argv[1]}")
    sys.stdout.writelines(header)
    for name in sorted(pins):
        sys.stdout.writelines(pins[name])


if __name__ == "__main__":
    main()
