#!/usr/bin/env python3
"""Read path of every memory macro in the netlists of the levels.

Each read-data bit of each macro must reach the data input of exactly one flop, with nothing but
buffers, inverters and delay cells in between. The read-data pins are taken from the macros' LEF
and Liberty views (outputs with a memory_read group), and the netlists are those written without
physical cells. A level is checked through the partitions that it instantiates.
"""

import argparse
import gzip
import re
import sys
from pathlib import Path

MACROS = ["fakeram_256x128", "fakeram7_256x32", "fakeregfile_64x64"]
CELL_GROUPS = ["SEQ", "INVBUF", "SIMPLE", "AO", "OA"]
THRESHOLDS = ["R", "L", "SL"]
BUFFER_NAMES = re.compile(r"(BUF|INV|HB)")
FLOP_NAMES = re.compile(r"(DFF|SDF)")
CONSTANT = "'constant"


class CheckError(Exception):
    pass


# Liberty

LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|([{}])|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;')


def read_liberty(path, cells):
    """Pins of every cell of one Liberty file, as cells[name] = {"pins": {...}, "ff": bool}."""
    opener = gzip.open if path.suffix == ".gz" else open
    stack = []
    types = {}
    with opener(path, "rt") as stream:
        for line in stream:
            # Table rows carry neither braces nor attributes
            if "{" not in line and "}" not in line and ":" not in line:
                continue
            for group, args, brace, attribute, value in LIBERTY_TOKEN.findall(line):
                if group:
                    stack.append((group, args.strip().strip('"'), {}))
                elif brace == "{":
                    stack.append(("", "", {}))
                elif brace == "}":
                    if not stack:
                        raise CheckError(f"{path}: unbalanced braces")
                    closed = stack.pop()
                    finish_group(closed, stack, cells, types)
                elif attribute and stack:
                    stack[-1][2][attribute] = value.strip().strip('"')
    if stack:
        raise CheckError(f"{path}: {len(stack)} groups left open")


def finish_group(closed, stack, cells, types):
    kind, name, attributes = closed
    parent = stack[-1] if stack else None
    if kind == "type" and parent:
        types[name] = attributes
    elif kind in ("pin", "bus") and parent and parent[0] == "cell":
        pins = parent[2].setdefault("'pins", {})
        pin = {"direction": attributes.get("direction", ""),
               "function": attributes.get("function", ""),
               "clock": attributes.get("clock", "") == "true",
               "read": attributes.get("'read", False)}
        if kind == "bus":
            bus_type = types.get(attributes.get("bus_type", ""))
            if bus_type is None:
                raise CheckError(f"bus {name} has no type")
            pin["bits"] = bus_bits(name, bus_type)
        pins[name] = pin
    elif kind == "memory_read" and parent and parent[0] == "bus":
        parent[2]["'read"] = True
    elif kind == "ff" and parent and parent[0] == "cell":
        parent[2]["'ff"] = True
    elif kind == "cell":
        cells[name] = {"pins": attributes.get("'pins", {}), "ff": attributes.get("'ff", False)}


def bus_bits(name, bus_type):
    first = int(bus_type["bit_from"])
    last = int(bus_type["bit_to"])
    step = -1 if first > last else 1
    return [f"{name}[{index}]" for index in range(first, last + step, step)]


# LEF of the macros

def read_lef_pins(path, macro):
    """Signal pins of one macro and their directions, from its LEF."""
    pins = {}
    current = None
    inside = False
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:2] == ["END", macro]:
            break
        elif inside and words[:1] == ["PIN"]:
            current = words[1]
            pins[current] = {"direction": "", "use": "SIGNAL"}
        elif inside and current and words[:1] == ["DIRECTION"]:
            pins[current]["direction"] = words[1].lower()
        elif inside and current and words[:1] == ["USE"]:
            pins[current]["use"] = words[1]
    if not pins:
        raise CheckError(f"{path}: no pins of {macro}")
    return {name: pin["direction"] for name, pin in pins.items() if pin["use"] == "SIGNAL"}


def read_macros(platform):
    """Read-data pins of every macro, which both views must agree on."""
    macros = {}
    for macro in MACROS:
        lef = read_lef_pins(platform / "lef" / f"{macro}.lef", macro)
        cells = {}
        read_liberty(platform / "lib" / "NLDM" / f"{macro}.lib", cells)
        if macro not in cells:
            raise CheckError(f"no cell {macro} in its Liberty")
        liberty_bits = {}
        read_bits = []
        for name, pin in cells[macro]["pins"].items():
            for bit in pin.get("bits", [name]):
                liberty_bits[bit] = pin["direction"]
            if pin["direction"] == "output" and pin["read"]:
                read_bits += pin.get("bits", [name])
        if liberty_bits != lef:
            differ = sorted(set(liberty_bits.items()) ^ set(lef.items()))
            raise CheckError(f"{macro}: LEF and Liberty pins differ, such as {differ[:3]}")
        outputs = sorted(name for name, direction in lef.items() if direction == "output")
        if not read_bits or sorted(read_bits) != outputs:
            raise CheckError(f"{macro}: outputs {outputs[:3]}... are not all read data in its Liberty")
        macros[macro] = {"directions": lef, "read": read_bits}
    return macros


# Verilog netlists

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.vectors = {}
        self.instances = {}
        self.aliases = {}

    def net(self, key):
        while key in self.aliases:
            key = self.aliases[key]
        return key


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.connections = {}


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for escaped, name, constant, number, other in VERILOG_TOKEN.findall(text):
        if escaped:
            tokens.append(("name", "\\" + escaped))
        elif name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("constant", constant))
        elif number:
            tokens.append(("number", number))
        else:
            tokens.append(("symbol", other))
    return tokens


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path.read_text())
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end" or (expected is not None and token[1] != expected):
            raise CheckError(f"{self.path}: expected {expected or 'more'} at token {self.position}, "
                             f"found {token[1]!r}")
        self.position += 1
        return token[1]

    def modules(self):
        modules = {}
        while self.peek()[0] != "end":
            self.take("module")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.ports.append(self.take())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word)
            elif word == "assign":
                self.assign(module)
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take())
            self.take(":")
            last = int(self.take())
            self.take("]")
            width = (first, last)
        while True:
            name = self.take()
            if width:
                module.vectors[name] = width
            if kind != "wire":
                module.directions[name] = kind
            if self.take() == ";":
                return

    def assign(self, module):
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise CheckError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
        for target, source in zip(left, right):
            target, source = module.net(target), module.net(source)
            if target != source:
                module.aliases[target] = source

    def instance(self, module, master):
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group()
        instance = Instance(self.take(), master)
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            instance.connections[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[instance.name] = instance

    def skip_group(self):
        self.take("(")
        depth = 1
        while depth:
            token = self.take()
            depth += {"(": 1, ")": -1}.get(token, 0)

    def expression(self, module):
        """Bits of an expression, most significant first."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if kind == "constant":
            self.take()
            width = int(value.split("'")[0])
            return [CONSTANT] * width
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take())
            last = first
            if self.peek()[1] == ":":
                self.take(":")
                last = int(self.take())
            self.take("]")
        elif name in module.vectors:
            first, last = module.vectors[name]
        else:
            return [name]
        step = -1 if first > last else 1
        return [f"{name}[{index}]" for index in range(first, last + step, step)]


def expand_ports(module):
    bits = {}
    for name in module.ports:
        direction = module.directions.get(name)
        if direction is None:
            raise CheckError(f"port {name} of {module.name} has no direction")
        if name in module.vectors:
            first, last = module.vectors[name]
            step = -1 if first > last else 1
            for index in range(first, last + step, step):
                bits[f"{name}[{index}]"] = direction
        else:
            bits[name] = direction
    return bits


# Design

class Design:
    def __init__(self, modules, cells, macros):
        self.modules = modules
        self.cells = cells
        self.macros = macros
        self.port_bits = {name: expand_ports(module) for name, module in modules.items()}
        self.port_nets = {}
        for name, module in modules.items():
            self.port_nets[name] = {module.net(bit): (bit, direction)
                                    for bit, direction in self.port_bits[name].items()}
        self.nets = {}

    def pin_bits(self, master, pin):
        """Bits of a pin of a master, most significant first, and their directions."""
        if master in self.macros:
            directions = self.macros[master]["directions"]
            if pin in directions:
                return [(pin, directions[pin])]
            bits = [bit for bit in directions if bit.rsplit("[", 1)[0] == pin]
            bits.sort(key=lambda bit: -int(bit.rsplit("[", 1)[1].rstrip("]")))
            return [(bit, directions[bit]) for bit in bits]
        if master in self.modules:
            module = self.modules[master]
            ports = self.port_bits[master]
            if pin not in module.directions:
                return []
            return [(bit, direction) for bit, direction in ports.items()
                    if bit == pin or bit.rsplit("[", 1)[0] == pin]
        pins = self.cells[master]["pins"]
        return [(pin, pins[pin]["direction"])] if pin in pins else []

    def known(self, master):
        return master in self.macros or master in self.modules or master in self.cells

    def connectivity(self, name):
        """Every instance pin of a module on each of its nets, with the pin's direction."""
        if name in self.nets:
            return self.nets[name]
        module = self.modules[name]
        nets = {}
        for instance in module.instances.values():
            if not self.known(instance.master):
                raise CheckError(f"{name}: no Liberty, LEF or module for master {instance.master} "
                                 f"of {display(instance.name)}")
            for pin, bits in instance.connections.items():
                pins = self.pin_bits(instance.master, pin)
                if not pins:
                    raise CheckError(f"{name}: {instance.master} has no pin {pin}")
                if bits and len(bits) != len(pins):
                    raise CheckError(f"{name}: pin {pin} of {display(instance.name)} has {len(bits)} bits, "
                                     f"{len(pins)} expected")
                for net, (bit, direction) in zip(bits, pins):
                    if net != CONSTANT:
                        nets.setdefault(module.net(net), []).append((instance, bit, direction))
        self.nets[name] = nets
        return nets

    def macro_instances(self, name, prefix=""):
        """Macro instances below a module, as (module, instance, hierarchical name)."""
        found = []
        for instance in self.modules[name].instances.values():
            path = prefix + display(instance.name)
            if instance.master in self.macros:
                found.append((name, instance, path))
            elif instance.master in self.modules:
                found += self.macro_instances(instance.master, path + "/")
            elif instance.master not in self.cells:
                raise CheckError(f"no Liberty, LEF or netlist for master {instance.master} of {path}")
        return found

    def buffer_pins(self, master):
        """Input and output of a buffer, inverter or delay cell, or None for any other cell."""
        if not BUFFER_NAMES.match(master) or master not in self.cells:
            return None
        pins = self.cells[master]["pins"]
        inputs = [name for name, pin in pins.items() if pin["direction"] == "input"]
        outputs = [name for name, pin in pins.items() if pin["direction"] == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        if pins[outputs[0]]["function"].replace(" ", "") not in (inputs[0], "!" + inputs[0]):
            return None
        return inputs[0], outputs[0]

    def is_flop_data(self, master, pin):
        if not FLOP_NAMES.match(master) or master not in self.cells:
            return False
        cell = self.cells[master]
        data = cell["pins"].get(pin)
        return pin == "D" and cell["ff"] and data is not None and data["direction"] == "input" \
            and not data["clock"]

    def bit_nets(self, instance):
        nets = {}
        for pin, bits in instance.connections.items():
            for net, (bit, _) in zip(bits, self.pin_bits(instance.master, pin)):
                nets[bit] = net
        return nets

    def trace(self, module_name, macro, bit):
        """Flops and findings on the way from one read-data bit, and the longest buffer chain."""
        module = self.modules[module_name]
        nets = self.connectivity(module_name)
        ports = self.port_nets[module_name]
        flops = []
        findings = []
        start = self.bit_nets(macro).get(bit)
        if start is None or start == CONSTANT:
            return flops, ["unconnected" if start is None else "tied to a constant"], 0
        frontier = [(module.net(start), (macro, bit), [])]
        seen = set()
        depth = 0
        while frontier:
            net, driver, route = frontier.pop()
            where = " after " + ", ".join(route) if route else ""
            if net in seen:
                findings.append(f"loop back to net {display(net)}{where}")
                continue
            seen.add(net)
            if net in ports:
                port, direction = ports[net]
                findings.append(f"{direction} port {display(port)}{where}")
            pins = [entry for entry in nets.get(net, []) if (entry[0], entry[1]) != driver]
            loads = [entry for entry in pins if entry[2] == "input"]
            for instance, pin, direction in pins:
                if direction != "input":
                    findings.append(f"second driver {instance.master} {display(instance.name)} "
                                    f"pin {pin} ({direction}){where}")
            if not loads and net not in ports:
                findings.append(f"no load on net {display(net)}{where}")
            for instance, pin, direction in loads:
                buffer = self.buffer_pins(instance.master)
                if buffer and pin == buffer[0]:
                    output = instance.connections[buffer[1]] if buffer[1] in instance.connections else []
                    step = f"{instance.master} {display(instance.name)}"
                    if not output or output[0] == CONSTANT:
                        findings.append(f"unconnected output of {step}")
                    else:
                        frontier.append((module.net(output[0]), (instance, buffer[1]), route + [step]))
                        depth = max(depth, len(route) + 1)
                elif self.is_flop_data(instance.master, pin):
                    flops.append((instance, route))
                else:
                    findings.append(f"{instance.master} {display(instance.name)} pin {pin}{where}")
        if not findings and len(flops) != 1:
            names = ", ".join(display(flop.name) for flop, _ in flops)
            findings.append(f"{len(flops)} flops ({names})" if flops else "no flop")
        return flops, findings, depth


def display(name):
    return name[1:] if name.startswith("\\") else name


def check_level(design, level):
    """Findings of one level, printed as they come, and its summary line."""
    instances = design.macro_instances(level)
    pins = 0
    failed = 0
    depths = {}
    for module_name, macro, path in instances:
        for bit in design.macros[macro.master]["read"]:
            pins += 1
            flops, findings, depth = design.trace(module_name, macro, bit)
            if findings:
                failed += 1
                for finding in findings:
                    print(f"READ_PATH {level} {path} {bit}: {finding}")
            else:
                depths[depth] = depths.get(depth, 0) + 1
    counts = f"{len(instances)} macros, {pins} read-data pins"
    if not instances:
        return False, f"FAIL read_path {level}: no macros"
    if failed:
        return False, f"FAIL read_path {level}: {counts}, {failed} not into a single flop"
    shape = ", ".join(f"{count} through {depth} buffer stage{'s' if depth > 1 else ''}" if depth
                      else f"{count} direct" for depth, count in sorted(depths.items()))
    return True, f"PASS read_path {level}: {counts}, each into one flop ({shape})"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlists", nargs="*", type=Path, help="netlists of the levels and their partitions")
    parser.add_argument("--level", action="append", default=[],
                        help="module to check, once for each; every module of the netlists by default")
    parser.add_argument("--platform", type=Path, default=Path("/opt/orfs/flow/platforms/asap7"))
    args = parser.parse_args()

    try:
        if not args.netlists:
            raise CheckError("no netlists")
        modules = {}
        for path in args.netlists:
            if not path.is_file():
                raise CheckError(f"cannot read {path}")
            found = Parser(path).modules()
            if not found:
                raise CheckError(f"no module in {path}")
            modules.update(found)
        macros = read_macros(args.platform)
        cells = {}
        for group in CELL_GROUPS:
            for threshold in THRESHOLDS:
                matches = sorted((args.platform / "lib" / "NLDM").glob(
                    f"asap7sc7p5t_{group}_{threshold}VT_SS_nldm_*.lib*"))
                if len(matches) != 1:
                    raise CheckError(f"{len(matches)} Liberty files of {group} {threshold}VT")
                read_liberty(matches[0], cells)
        design = Design(modules, cells, macros)
        levels = args.level or list(modules)
        for level in levels:
            if level not in modules:
                raise CheckError(f"no module {level} in the netlists")
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL read_path: {error}")
        return 1

    failed = 0
    for level in levels:
        try:
            passed, line = check_level(design, level)
        except (CheckError, KeyError, ValueError) as error:
            passed, line = False, f"FAIL read_path {level}: {error}"
        print(line)
        failed += not passed
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
