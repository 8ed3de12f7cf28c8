#!/usr/bin/env python3
"""The spare session's cells and tie nets, with the frozen layout's nets and supplies."""

import argparse
import re
import sys


def section(lines, name):
    """Index range of a DEF section's entries, header and END lines excluded."""
    start = next((i for i, line in enumerate(lines) if line.startswith(name + " ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END " + name)), None)
    if start is None or end is None or end < start:
        sys.exit(f"spare splice: no {name} section")
    return start, end


def entries(lines, start, end):
    """Entries of a section by name, each as its list of lines."""
    found = {}
    current = None
    for line in lines[start + 1:end]:
        if current is None:
            words = line.split()
            if len(words) < 2 or words[0] != "-":
                sys.exit(f"spare splice: unparsed line: {line.rstrip()}")
            current = [words[1], []]
        current[1].append(line)
        if line.rstrip().endswith(";"):
            found[current[0]] = current[1]
            current = None
    if current is not None:
        sys.exit(f"spare splice: entry {current[0]} does not end")
    return found


def replace_section(lines, name, header, body):
    start, end = section(lines, name)
    return lines[:start] + [header] + body + lines[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the frozen layout")
    parser.add_argument("--inserted", required=True, help="the spare session's layout, wiring held as special nets")
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="spare_")
    args = parser.parse_args()

    start_lines = open(args.start).readlines()
    inserted = open(args.inserted).readlines()

    # Nets: the frozen entries unchanged, then the tie nets
    first, last = section(start_lines, "NETS")
    frozen_nets = entries(start_lines, first, last)
    first, last = section(inserted, "NETS")
    ties = {name: body for name, body in entries(inserted, first, last).items() if name.startswith(args.prefix)}
    if not ties:
        sys.exit("spare splice: no tie net in the spare layout")
    clash = set(ties) & set(frozen_nets)
    if clash:
        sys.exit(f"spare splice: {len(clash)} tie nets are named like frozen nets")
    for name, body in ties.items():
        if not any("ROUTED" in line for line in body):
            sys.exit(f"spare splice: tie net {name} has no wiring")
    first, last = section(start_lines, "NETS")
    nets = start_lines[first + 1:last]
    for body in ties.values():
        nets.extend(body)

    # Via definitions of both
    used = set()
    for body in ties.values():
        for line in body:
            used.update(re.findall(r"\)\s+(\w+)", line))
    start_vias = {}
    if any(line.startswith("VIAS ") for line in start_lines):
        first, last = section(start_lines, "VIAS")
        start_vias = entries(start_lines, first, last)
    own_vias = {}
    if any(line.startswith("VIAS ") for line in inserted):
        first, last = section(inserted, "VIAS")
        own_vias = entries(inserted, first, last)
    for name in used & set(own_vias) & set(start_vias):
        if [line.strip() for line in own_vias[name]] != [line.strip() for line in start_vias[name]]:
            sys.exit(f"spare splice: via {name} is defined differently in the two layouts")
    vias = dict(start_vias)
    vias.update({name: body for name, body in own_vias.items() if name in used and name not in start_vias})

    # The spare layout with the frozen supplies, nets and vias
    first, last = section(start_lines, "SPECIALNETS")
    special = start_lines[first + 1:last]
    out = replace_section(inserted, "SPECIALNETS", f"SPECIALNETS {len(entries(start_lines, first, last))} ;\n", special)
    out = replace_section(out, "NETS", f"NETS {len(frozen_nets) + len(ties)} ;\n", nets)
    if vias:
        body = [line for entry in vias.values() for line in entry]
        out = replace_section(out, "VIAS", f"VIAS {len(vias)} ;\n", body)
    if any(line.startswith("BLOCKAGES ") for line in out):
        sys.exit("spare splice: the spare layout still holds blockages")

    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"spare splice: {len(frozen_nets)} frozen nets kept, {len(ties)} tie nets added, "
          f"{len(vias) - len(start_vias)} via definitions added")


if __name__ == "__main__":
    main()
