#!/usr/bin/env python3
"""Reach, completeness and tie-off of the spare cells in a placed or routed layout."""

import argparse
import math
import re
import sys
from pathlib import Path

STANDARD_CELL = re.compile(r"^(.+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL", "TIELO", "TIEHI")
TIES = ("TIELOx1", "TIEHIx1")
UPRIGHT = {"N", "S", "FN", "FS"}
TURNED = {"E", "W", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
ATTRIBUTES = {"SOURCE", "WEIGHT", "REGION", "HALO", "ROUTEHALO", "PROPERTY", "EEQMASTER", "GENERATE",
              "MASKSHIFT"}
PORT = "PIN"


class CheckError(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.size = None
        self.inputs = []
        self.outputs = []


class Layout:
    def __init__(self):
        self.units = None
        self.components = {}
        self.nets = {}


# Cell views

def read_lef(path, macros):
    macro = None
    pin = None
    direction = use = ""
    skip_to = None
    found = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if skip_to:
                if words[:2] == ["END", skip_to]:
                    skip_to = None
                continue
            key = words[0]
            if macro is None:
                # The property definitions hold lines such as "MACRO width INTEGER ;"
                if key == "PROPERTYDEFINITIONS":
                    skip_to = key
                elif key == "MACRO" and len(words) > 1:
                    macro = Macro(words[1])
                    found += 1
                continue
            if pin is not None:
                if key == "END" and words[1:2] == [pin]:
                    if use not in ("POWER", "GROUND"):
                        (macro.outputs if direction == "OUTPUT" else macro.inputs).append(pin)
                    pin = None
                elif key == "DIRECTION" and len(words) > 1:
                    direction = words[1]
                elif key == "USE" and len(words) > 1:
                    use = words[1]
                continue
            if key == "END" and words[1:2] == [macro.name]:
                if macro.size is None:
                    raise CheckError(f"{path}:{number}: MACRO {macro.name} has no SIZE")
                macros[macro.name] = macro
                macro = None
            elif key == "CLASS" and len(words) > 1:
                macro.kind = words[1]
            elif key == "SIZE":
                try:
                    if words[2] != "BY":
                        raise ValueError
                    macro.size = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise CheckError(f"{path}:{number}: unparsed SIZE of {macro.name}") from None
            elif key == "PIN" and len(words) > 1:
                pin = words[1]
                direction = use = ""
    if macro is not None or skip_to:
        raise CheckError(f"{path}: ends inside {macro.name if macro else skip_to}")
    if not found:
        raise CheckError(f"{path}: no MACRO")


# Layout

def unescape(name):
    return name.replace("\\", "")


def parse_component(words, layout):
    name, master = unescape(words[1]), words[2]
    origin = orientation = None
    index = 3
    while index < len(words):
        if words[index] != "+":
            raise CheckError(f"'{words[index]}' where a + was expected")
        keyword = words[index + 1]
        index += 2
        if keyword in PLACEMENTS:
            if words[index] != "(" or words[index + 3] != ")":
                raise CheckError(f"{keyword} without ( x y )")
            origin = (int(words[index + 1]), int(words[index + 2]))
            orientation = words[index + 4]
            if orientation not in UPRIGHT and orientation not in TURNED:
                raise CheckError(f"orientation {orientation}")
            index += 5
        elif keyword == "UNPLACED":
            origin = None
        elif keyword in ATTRIBUTES:
            while index < len(words) and words[index] != "+":
                index += 1
        else:
            raise CheckError(f"attribute + {keyword}")
    if origin is None:
        raise CheckError(f"component {name} is not placed")
    if name in layout.components:
        raise CheckError(f"component {name} appears twice")
    layout.components[name] = (master, origin, orientation)


def parse_net(words, layout):
    name = unescape(words[1])
    pins = []
    index = 2
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        if end - index < 3:
            raise CheckError(f"connection {' '.join(words[index:end + 1])} of net {name}")
        pins.append((unescape(words[index + 1]), words[index + 2]))
        index = end + 1
    if index < len(words) and words[index] != "+":
        raise CheckError(f"'{words[index]}' in the connections of net {name}")
    if name in layout.nets:
        raise CheckError(f"net {name} appears twice")
    layout.nets[name] = pins


def read_def(path):
    layout = Layout()
    parsers = {"COMPONENTS": parse_component, "NETS": parse_net}
    declared = {}
    ended = set()
    section = None
    statement = []
    start = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) > 3:
                    layout.units = int(words[3])
                elif words[0] in parsers and len(words) > 1:
                    section = words[0]
                    if section in declared:
                        raise CheckError(f"{path}:{number}: a second {section} section")
                    declared[section] = int(words[1])
                continue
            if not statement and words[:2] == ["END", section]:
                ended.add(section)
                section = None
                continue
            if statement and words[0] == "-":
                raise CheckError(f"{path}:{start}: {section} entry without its closing ;")

            # Routing lines make up most of a routed DEF: only lines with a ; are split word by word
            if ";" not in line:
                if not statement:
                    if words[0] != "-":
                        raise CheckError(f"{path}:{number}: unparsed {section} line: {line.strip()}")
                    start = number
                statement.extend(words)
                continue
            for word in words:
                if word == ";":
                    try:
                        parsers[section](statement, layout)
                    except (CheckError, IndexError, ValueError) as error:
                        raise CheckError(f"{path}:{start}: unparsed {section} entry ({error}): "
                                         f"{' '.join(statement[:12])}") from None
                    statement = []
                elif not statement:
                    if word != "-":
                        raise CheckError(f"{path}:{number}: unparsed {section} line: {line.strip()}")
                    start = number
                    statement.append(word)
                else:
                    statement.append(word)
    if section is not None:
        raise CheckError(f"{path}: no END {section}")
    for name, count in (("COMPONENTS", len(layout.components)), ("NETS", len(layout.nets))):
        if name not in ended:
            raise CheckError(f"{path}: no {name} section")
        if declared[name] != count:
            raise CheckError(f"{path}: {name} {declared[name]} declared, {count} read")
    if not layout.units:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    return layout


# Cell roles

def centre(origin, orientation, macro, units):
    """Centre in half database units, which keeps it an integer."""
    width, height = (round(side * units) for side in macro.size)
    if orientation in TURNED:
        width, height = height, width
    return 2 * origin[0] + width, 2 * origin[1] + height


def classify(layout, macros, prefix):
    spares = {}
    ties = {}
    logic = []
    unknown = sorted({master for master, _, _ in layout.components.values() if master not in macros})
    if unknown:
        raise CheckError(f"masters not in the LEFs ({len(unknown)}): {' '.join(unknown[:5])}")
    for name, (master, origin, orientation) in layout.components.items():
        macro = macros[master]
        standard = STANDARD_CELL.match(master)
        cell_type = standard.group(1) if standard and macro.kind != "BLOCK" else None
        place = centre(origin, orientation, macro, layout.units)
        if name.startswith(prefix):
            cluster, _, role = name[len(prefix):].partition("_")
            if not cluster or not role:
                raise CheckError(f"spare {name} has no cluster in its name")
            if cell_type is None or (cell_type.startswith(PHYSICAL) and not cell_type.startswith(TIES)):
                raise CheckError(f"spare {name} is a {master}, not a logic cell or a tie cell")
            if cell_type.startswith(TIES):
                ties[name] = (cluster, master)
            else:
                spares[name] = (cluster, cell_type, master, place)
        elif cell_type and not cell_type.startswith(PHYSICAL):
            logic.append((name, place))
    return spares, ties, logic


# Reach

class Grid:
    """Spares of one type in square buckets, searched ring by ring around a point."""

    def __init__(self, points, low, high):
        self.low = low
        area = (high[0] - low[0] + 1) * (high[1] - low[1] + 1)
        self.step = max(math.isqrt(area // len(points)), 1)
        self.buckets = {}
        for point in points:
            self.buckets.setdefault(self.key(point), []).append(point)
        self.rings = max(self.key(high)) + 1
        self.offsets = [[(0, 0)]]

    def key(self, point):
        return (point[0] - self.low[0]) // self.step, (point[1] - self.low[1]) // self.step

    def ring(self, ring):
        while len(self.offsets) <= ring:
            size = len(self.offsets)
            cells = [(column, row) for column in range(-size, size + 1) for row in (-size, size)]
            cells += [(column, row) for row in range(-size + 1, size) for column in (-size, size)]
            self.offsets.append(cells)
        return self.offsets[ring]

    def nearest(self, point):
        x, y = point
        column, row = self.key(point)
        best = None
        for ring in range(self.rings + 1):
            for offset_column, offset_row in self.ring(ring):
                for spare_x, spare_y in self.buckets.get((column + offset_column, row + offset_row), ()):
                    distance = abs(spare_x - x) + abs(spare_y - y)
                    if best is None or distance < best:
                        best = distance

            # Anything in a further ring lies outside this box
            if best is not None:
                left = self.low[0] + (column - ring) * self.step
                bottom = self.low[1] + (row - ring) * self.step
                span = (2 * ring + 1) * self.step
                if best <= min(x - left, left + span - x, y - bottom, bottom + span - y):
                    break
        return best


def check_reach(level, spares, logic, limit, units):
    points = [place for _, place in logic] + [spare[3] for spare in spares.values()]
    low = (min(x for x, _ in points), min(y for _, y in points))
    high = (max(x for x, _ in points), max(y for _, y in points))
    passed = True
    for cell_type in sorted({spare[1] for spare in spares.values()}):
        grid = Grid([spare[3] for spare in spares.values() if spare[1] == cell_type], low, high)
        worst = (-1, None, None)
        for name, place in logic:
            distance = grid.nearest(place)
            if distance > worst[0]:
                worst = (distance, name, place)
        distance, name, place = worst
        scale = 2 * units
        ok = distance / scale <= limit
        passed &= ok
        print(f"SPARE reach {level} {cell_type} {distance / scale:.2f} <={limit:g} {'PASS' if ok else 'FAIL'} "
              f"worst {name} at ({place[0] / scale:.3f}, {place[1] / scale:.3f})")
    return passed


# Clusters

def check_clusters(level, spares, ties):
    clusters = {cluster: set() for cluster, _ in ties.values()}
    for cluster, cell_type, _, _ in spares.values():
        clusters.setdefault(cluster, set()).add(cell_type)
    sizes = {}
    for cluster, _, _, _ in spares.values():
        sizes[cluster] = sizes.get(cluster, 0) + 1
    reference = max(sorted(clusters), key=lambda name: (len(clusters[name]), sizes.get(name, 0)))
    expected = clusters[reference]
    incomplete = 0
    for cluster in sorted(clusters):
        missing = sorted(expected - clusters[cluster])
        extra = sorted(clusters[cluster] - expected)
        for cell_type in missing:
            print(f"SPARE cluster {level} {cluster} missing {cell_type} FAIL")
        for cell_type in extra:
            print(f"SPARE cluster {level} {cluster} extra {cell_type} FAIL")
        incomplete += bool(missing or extra)
    verdict = "FAIL" if incomplete else "PASS"
    print(f"SPARE cluster {level} {len(clusters) - incomplete} of {len(clusters)} clusters hold the "
          f"{len(expected)} types of {reference} {verdict}")
    return not incomplete


# Tie-off

def check_ties(level, layout, macros, spares, ties):
    on_net = {}
    for net, pins in layout.nets.items():
        for pin in pins:
            on_net[pin] = net
    offences = []

    def drives(instance, pin):
        if instance == PORT or instance not in layout.components:
            return True
        return pin in macros[layout.components[instance][0]].outputs

    inputs = 0
    for name in sorted(spares):
        cluster, _, master, _ = spares[name]
        for pin in macros[master].inputs:
            inputs += 1
            net = on_net.get((name, pin))
            if net is None:
                offences.append((name, pin, "input on no net"))
                continue
            drivers = [driver for driver in layout.nets[net] if drives(*driver)]
            tie = drivers[0][0] if len(drivers) == 1 else None
            if tie not in ties or ties[tie][0] != cluster:
                named = ", ".join(" ".join(driver) for driver in drivers) or "nothing"
                reason = f"input on net {net} driven by {named}, not by a tie cell of {cluster}"
                offences.append((name, pin, reason))
        for pin in macros[master].outputs:
            net = on_net.get((name, pin))
            if net is not None and len(layout.nets[net]) > 1:
                offences.append((name, pin, f"output on net {net} with {len(layout.nets[net]) - 1} other pins"))

    for name in sorted(ties):
        cluster, master = ties[name]
        for pin in macros[master].outputs:
            net = on_net.get((name, pin))
            for load, load_pin in layout.nets.get(net, ()):
                if (load, load_pin) == (name, pin):
                    continue
                spare = spares.get(load)
                if spare is None or spare[0] != cluster or load_pin not in macros[spare[2]].inputs:
                    offences.append((name, pin, f"tie output drives {load} {load_pin}, not a spare input of "
                                                f"{cluster}"))

    for name, pin, reason in offences:
        print(f"SPARE pin {level} {name} {pin} {reason} FAIL")
    print(f"SPARE ties {level} {inputs} inputs on {len(ties)} tie cells {'FAIL' if offences else 'PASS'}")
    return not offences


# Counts

def print_counts(level, spares, ties, logic):
    clusters = {cluster for cluster, _, _, _ in spares.values()} | {cluster for cluster, _ in ties.values()}
    share = 100 * len(spares) / len(logic)
    print(f"SPARE count {level} clusters {len(clusters)} spares {len(spares)} ties {len(ties)} "
          f"logic {len(logic)} share {share:.2f}%")
    types = {}
    for _, cell_type, _, _ in spares.values():
        types[cell_type] = types.get(cell_type, 0) + 1
    for cell_type in sorted(types):
        print(f"SPARE type {level} {cell_type} {types[cell_type]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", type=Path, required=True, help="cell or macro LEF")
    parser.add_argument("--level", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest reach in um")
    parser.add_argument("--prefix", default="spare_")
    args = parser.parse_args()
    level = args.level

    try:
        if args.limit <= 0:
            raise CheckError(f"limit {args.limit:g} um")
        if not args.prefix:
            raise CheckError("empty prefix")
        macros = {}
        for path in args.lef:
            read_lef(path, macros)
        layout = read_def(args.def_path)
        spares, ties, logic = classify(layout, macros, args.prefix)
        if not spares:
            raise CheckError(f"no spare: none of the {len(layout.components)} components of {args.def_path} "
                             f"is named {args.prefix}*, other than tie cells")
        if not logic:
            raise CheckError(f"no logic cell in {args.def_path}")
    except (CheckError, OSError, ValueError) as error:
        print(f"SPARE error {level} {error}")
        print(f"SPARE {level} FAIL")
        return 1

    passed = check_reach(level, spares, logic, args.limit, layout.units)
    passed &= check_clusters(level, spares, ties)
    passed &= check_ties(level, layout, macros, spares, ties)
    print_counts(level, spares, ties, logic)
    print(f"SPARE {level} {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
