#!/usr/bin/env python3
"""Functional ECO of a routed level: the fan-in cones that a new synthesis changed.

Both synthesized netlists (the frozen release's and the patched RTL's) are flattened with the
layout's instance names. Every input pin of a register, clock gate and macro, and every output
port, is an end point. Its cone is hashed down to register, clock gate, macro and port outputs,
which keep their names across synthesis. An end point whose hash differs, or which is new, gets
its cone copied from the new netlist. The result is a Tcl script of plain odb edits for the
routed database (flow/eco/eco_level.tcl sources it) and a summary.
"""

import argparse
import hashlib
import re
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
MACRO = re.compile(r"^(fakeram|fakeregfile)")
PATTERNS = 1 << 16
CONSTANT = {"1'b0": "CONST0", "1'h0": "CONST0", "1'b1": "CONST1", "1'h1": "CONST1"}


def fail(message):
    sys.exit(f"FAIL: {message}")


# Pin directions and bus widths of the kit's cells and macros
def read_lef_pins(lef_files):
    cells = {}
    for path in lef_files:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                cells[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return cells


def bus_widths(pins):
    """Bus pins of a leaf cell as {base: (msb, lsb)}."""
    widths = {}
    for pin in pins:
        match = re.match(r"^(.+)\[(\d+)\]$", pin)
        if match:
            base, bit = match.group(1), int(match.group(2))
            msb, lsb = widths.get(base, (bit, bit))
            widths[base] = (max(msb, bit), min(lsb, bit))
    return widths


# Cell functions from the kit's Liberty, as Python expressions over bit-parallel integers
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*+^&|]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def atom():
        token = take()
        if token == "!":
            return f"(MASK ^ {atom()})"
        if token == "(":
            inner = expr_or()
            if take() != ")":
                raise ValueError(text)
            result = f"({inner})"
        elif token in ("0", "1"):
            result = "0" if token == "0" else "MASK"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    def expr_and():
        terms = [atom()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in (")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            terms.append(atom())
        return " & ".join(terms)

    def expr_xor():
        terms = [expr_and()]
        while peek() == "^":
            take()
            terms.append(expr_and())
        return " ^ ".join(f"({t})" for t in terms)

    def expr_or():
        terms = [expr_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(expr_xor())
        return " | ".join(f"({t})" for t in terms)

    result = expr_or()
    if position != len(tokens):
        raise ValueError(text)
    return result


def read_liberty_functions(lib_files):
    import gzip
    functions = {}
    for path in lib_files:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[(cell, pin)] = compile(parse_function(match.group(1)), f"{cell}.{pin}", "eval")
    return functions


# Netlist
def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_top_level(text, separator=","):
    parts, depth, current = [], 0, []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def read_netlist(path):
    """Modules as {name: {"ports": [names], "dirs": {}, "widths": {}, "insts": [...], "assigns": []}}."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        name, header, body = unescape(match.group(1)), match.group(2), match.group(3)
        module = {"ports": [unescape(p) for p in split_top_level(header)], "dirs": {}, "widths": {},
                  "insts": [], "assigns": []}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            decl = re.match(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if decl:
                kind, msb, lsb, names = decl.groups()
                for one in split_top_level(names):
                    one = unescape(one)
                    if msb is not None:
                        module["widths"][one] = (int(msb), int(lsb))
                    if kind != "wire":
                        module["dirs"][one] = kind
                continue
            assign = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if assign:
                module["assigns"].append((assign.group(1), assign.group(2)))
                continue
            inst = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not inst:
                fail(f"{path}: unparsed statement in {name}: {statement[:120]}")
            cell, inst_name, conns = unescape(inst.group(1)), unescape(inst.group(2)), inst.group(3)
            pins = {}
            for conn in split_top_level(conns):
                conn = conn.strip()
                pin = re.match(r"^\.(\\\S+\s|[^\s(]+)\s*\((.*)\)$", conn, re.S)
                if not pin:
                    fail(f"{path}: unparsed connection of {inst_name}: {conn[:120]}")
                pins[unescape(pin.group(1))] = pin.group(2).strip()
            module["insts"].append((cell, inst_name, pins))
        modules[name] = module
    if not modules:
        fail(f"{path}: no module")
    return modules


def expression_bits(expression, widths):
    """Bits of a connection, most significant first, as net names or constants."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_top_level(expression[1:-1]):
            bits += expression_bits(part, widths)
        return bits
    constant = re.match(r"^(\d+)'([bh])([0-9a-fA-F_xz]+)$", expression)
    if constant:
        size, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "")
        value = int(digits, 2 if base == "b" else 16)
        return [f"CONST{(value >> bit) & 1}" for bit in range(size - 1, -1, -1)]
    name = unescape(expression)
    select = re.match(r"^(.+?)\s*\[(\d+)\]$", expression)
    if select and unescape(select.group(1)) in widths:
        return [f"{unescape(select.group(1))}[{select.group(2)}]"]
    part = re.match(r"^(.+?)\s*\[(\d+):(\d+)\]$", expression)
    if part and unescape(part.group(1)) in widths:
        base, msb, lsb = unescape(part.group(1)), int(part.group(2)), int(part.group(3))
        step = -1 if msb >= lsb else 1
        return [f"{base}[{bit}]" for bit in range(msb, lsb + step, step)]
    if name in widths:
        msb, lsb = widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [name]


def pin_bits(pin, width):
    if width is None:
        return [pin]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{pin}[{bit}]" for bit in range(msb, lsb + step, step)]


class Flat:
    """A flattened netlist: leaf cells with their pins on canonical nets."""

    def __init__(self, modules, top, library):
        self.library = library
        self.cells = {}      # instance -> (cell, {pin: net})
        self.drivers = {}    # net -> (instance, pin) or ("PORT", name) or constant
        self.ports = {}      # port bit -> (direction, net)
        top_module = modules[top]
        nets = {}
        for port in top_module["ports"]:
            for bit in pin_bits(port, top_module["widths"].get(port)):
                nets[bit] = bit
                direction = top_module["dirs"][port]
                self.ports[bit] = (direction, bit)
                if direction == "input":
                    self.drivers[bit] = ("PORT", bit)
        self.modules = modules
        self.expand(top, "", nets)

    def expand(self, name, prefix, port_nets):
        module = self.modules[name]
        widths = module["widths"]

        def net_of(bit):
            if bit.startswith("CONST"):
                return bit
            if bit in port_nets:
                return port_nets[bit]
            return prefix + bit

        aliases = {}
        for left, right in module["assigns"]:
            for target, source in zip(expression_bits(left, widths), expression_bits(right, widths)):
                aliases[target] = source
        for cell, inst, pins in module["insts"]:
            path = prefix + inst
            if cell in self.modules:
                sub = self.modules[cell]
                sub_nets = {}
                for pin, expression in pins.items():
                    bits = [net_of(aliases.get(bit, bit)) for bit in expression_bits(expression, widths)]
                    sub_bits = pin_bits(pin, sub["widths"].get(pin))
                    if len(bits) != len(sub_bits):
                        fail(f"width of {path}.{pin}: {len(bits)} against {len(sub_bits)}")
                    sub_nets.update(zip(sub_bits, bits))
                self.expand(cell, path + "/", sub_nets)
                continue
            if cell not in self.library:
                fail(f"{path}: cell {cell} has no LEF")
            directions = self.library[cell]
            buses = bus_widths(directions)
            connected = {}
            for pin, expression in pins.items():
                bits = [net_of(aliases.get(bit, bit)) for bit in expression_bits(expression, widths)]
                names = pin_bits(pin, buses.get(pin))
                if len(bits) != len(names):
                    fail(f"width of {path}.{pin}: {len(bits)} against {len(names)}")
                for pin_name, net in zip(names, bits):
                    connected[pin_name] = net
                    if directions.get(pin_name) == "OUTPUT":
                        if net in self.drivers:
                            fail(f"net {net} has two drivers")
                        self.drivers[net] = (path, pin_name)
            self.cells[path] = (cell, connected)
        for target, source in aliases.items():
            if net_of(target) != net_of(source):
                fail(f"{name}: assign {target} = {source} is not supported")

    def is_boundary(self, inst):
        cell = self.cells[inst][0]
        return bool(SEQUENTIAL.match(cell) or MACRO.match(cell))

    def endpoints(self):
        """Input pins of boundary cells and output ports, each with the net it reads."""
        points = {}
        for inst, (cell, pins) in self.cells.items():
            if not self.is_boundary(inst):
                continue
            for pin, net in pins.items():
                if self.library[cell].get(pin) == "INPUT":
                    points[(inst, pin)] = net
        for bit, (direction, net) in self.ports.items():
            if direction == "output":
                points[("PORT", bit)] = net
        return points

    def net_hash(self, net, memo):
        if net in memo:
            return memo[net]
        if net.startswith("CONST"):
            memo[net] = net
            return net
        driver = self.drivers.get(net)
        if driver is None:
            value = "UNDRIVEN"
        elif driver[0] == "PORT" or self.is_boundary(driver[0]):
            value = f"B:{driver[0]}:{driver[1]}"
        else:
            cell, pins = self.cells[driver[0]]
            directions = self.library[cell]
            inputs = sorted((pin, self.net_hash(n, memo)) for pin, n in pins.items()
                            if directions.get(pin) == "INPUT")
            value = hashlib.sha1(repr((cell, driver[1], inputs)).encode()).hexdigest()
        memo[net] = value
        return value

    def simulate(self, functions, width, seed):
        """Every net's value on width random patterns of the boundary outputs, as one integer."""
        import random
        mask = (1 << width) - 1
        values = {"CONST0": 0, "CONST1": mask}

        def boundary(net):
            driver = self.drivers[net]
            key = f"{seed}:{driver[0]}:{driver[1]}"
            return random.Random(key).getrandbits(width)

        for net, driver in self.drivers.items():
            if driver[0] == "PORT" or self.is_boundary(driver[0]):
                values[net] = boundary(net)
        pending = [net for net in self.drivers if net not in values]
        for start in pending:
            stack = [start]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                driver = self.drivers.get(net)
                if driver is None:
                    values[net] = 0
                    stack.pop()
                    continue
                cell, pins = self.cells[driver[0]]
                inputs = [n for p, n in pins.items() if self.library[cell].get(p) == "INPUT"]
                missing = [n for n in inputs if n not in values]
                if missing:
                    stack.extend(missing)
                    continue
                key = (cell, driver[1])
                if key not in functions:
                    fail(f"no Liberty function for {cell} pin {driver[1]}")
                local = {p: values[n] for p, n in pins.items() if self.library[cell].get(p) == "INPUT"}
                values[net] = eval(functions[key], {"MASK": mask, "v": local}) & mask
                stack.pop()
        return values

    def cone(self, net, gates, leaves):
        """Gates of the cone behind a net (new netlist), and the boundary nets it reads."""
        stack = [net]
        while stack:
            current = stack.pop()
            if current.startswith("CONST"):
                leaves.add(current)
                continue
            driver = self.drivers.get(current)
            if driver is None:
                fail(f"net {current} of a changed cone has no driver")
            if driver[0] == "PORT" or self.is_boundary(driver[0]):
                leaves.add(current)
                continue
            if driver[0] in gates:
                continue
            gates.add(driver[0])
            cell, pins = self.cells[driver[0]]
            for pin, n in pins.items():
                if self.library[cell].get(pin) == "INPUT":
                    stack.append(n)


def tcl_name(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="odb edits to write")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    library = read_lef_pins(args.lef)
    old = Flat(read_netlist(args.old), args.top, library)
    new = Flat(read_netlist(args.new), args.top, library)

    old_points = old.endpoints()
    new_points = new.endpoints()
    removed = sorted(set(old_points) - set(new_points))
    if removed:
        fail(f"{len(removed)} end points went away, such as {removed[0]}: this stage only adds")
    # An end point is changed when its function of the boundary outputs differs on random patterns,
    # two draws of PATTERNS each. The sign-off's equivalence check then proves the result in full.
    functions = read_liberty_functions(args.liberty)
    changed = set(point for point in new_points if point not in old_points)
    for seed in (1, 2):
        old_values = old.simulate(functions, PATTERNS, seed)
        new_values = new.simulate(functions, PATTERNS, seed)
        for point, net in new_points.items():
            if point in old_points and new_values[net] != old_values[old_points[point]]:
                changed.add(point)
    # A new register takes its clock from the layout's tree; a changed clock is no ECO of this kind
    for point in list(changed):
        if point[0] != "PORT" and new.library[new.cells[point[0]][0]].get(point[1]) == "INPUT" \
                and point[1] in ("CLK", "GCLK", "CLKN"):
            if point[0] in old.cells:
                fail(f"the clock of {point[0]} changed")
            changed.discard(point)
    changed = sorted(changed)
    new_registers = sorted({inst for inst, _ in changed if inst != "PORT" and inst not in old.cells})
    for inst in new_registers:
        if not SEQUENTIAL.match(new.cells[inst][0]) or new.cells[inst][0].startswith("ICG"):
            fail(f"new instance {inst} ({new.cells[inst][0]}) is not a plain register")

    # Cones to copy
    gates, leaves = set(), set()
    for point in changed:
        new.cone(new_points[point], gates, leaves)
    for leaf in leaves:
        if leaf.startswith("CONST"):
            continue
        driver = new.drivers[leaf]
        if driver[0] != "PORT" and driver[0] not in old.cells and driver[0] not in new_registers:
            fail(f"cone input {leaf} comes from {driver[0]}, which the old netlist lacks")

    # Each new register takes its clock, scan enable and place from a register of its cone, the one
    # whose name shares the longest start with its own
    def reference_of(inst):
        point_gates, point_leaves = set(), set()
        new.cone(new.cells[inst][1]["D"], point_gates, point_leaves)
        candidates = []
        for leaf in point_leaves:
            driver = new.drivers.get(leaf)
            if driver and driver[0] in old.cells and SEQUENTIAL.match(old.cells[driver[0]][0]) \
                    and not old.cells[driver[0]][0].startswith("ICG") and "/" not in driver[0]:
                shared = len(next((p for p in reversed([inst[:n] for n in range(len(inst) + 1)])
                                   if driver[0].startswith(p)), ""))
                candidates.append((-shared, driver[0]))
        if not candidates:
            fail(f"new register {inst} reads no register of the frozen layout to take its clock from")
        return sorted(candidates)[0][1]

    lines = ["# odb edits of the functional ECO, written by scripts/eco_cones.py", ""]
    lines.append(f"set eco_new_registers {{{' '.join(tcl_name(r) for r in new_registers)}}}")
    lines.append("set eco_gates {}")
    lines.append("set eco_rewired {}")
    lines.append("")
    lines.append("# New registers, as plain flops that the stage then swaps and stitches")
    for inst in new_registers:
        cell = new.cells[inst][0]
        lines.append(f"eco_add_register {tcl_name(inst)} {cell} {tcl_name(reference_of(inst))}")
    lines.append("")
    lines.append("# Nets of the cones")
    net_names = {}
    for index, gate in enumerate(sorted(gates)):
        cell, pins = new.cells[gate]
        for pin, net in pins.items():
            if library[cell].get(pin) == "OUTPUT" and net not in net_names:
                net_names[net] = f"eco_net_{len(net_names)}"
    for net in sorted(net_names.values()):
        lines.append(f"eco_add_net {net}")
    lines.append("")

    def source_of(net):
        if net in net_names:
            return f"net {net_names[net]}"
        if net.startswith("CONST"):
            return f"const {net[-1]}"
        driver = new.drivers[net]
        if driver[0] == "PORT":
            return f"port {tcl_name(driver[1])}"
        return f"pin {tcl_name(driver[0])} {driver[1]}"

    lines.append("# Gates of the cones")
    for index, gate in enumerate(sorted(gates)):
        cell, pins = new.cells[gate]
        name = f"eco_gate_{index}"
        connections = []
        for pin, net in sorted(pins.items()):
            connections.append(f"{pin} {{{source_of(net)}}}")
        lines.append(f"eco_add_gate {name} {cell} {{{' '.join(connections)}}}")
    lines.append("")
    lines.append("# End points on their new cones")
    for point in changed:
        net = new_points[point]
        if point[0] == "PORT":
            lines.append(f"eco_rewire_port {tcl_name(point[1])} {{{source_of(net)}}}")
        else:
            lines.append(f"eco_rewire_pin {tcl_name(point[0])} {point[1]} {{{source_of(net)}}}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    summary = [f"end points changed: {len(changed)}",
               f"new registers: {len(new_registers)}",
               f"gates copied: {len(gates)}",
               f"old end points gone: {len(removed)}"]
    summary += [f"changed {point[0]} {point[1]}" for point in changed]
    summary += [f"gone {point[0]} {point[1]}" for point in removed]
    Path(args.summary).write_text("\n".join(summary) + "\n")
    print("\n".join(summary[:4]))


if __name__ == "__main__":
    main()
