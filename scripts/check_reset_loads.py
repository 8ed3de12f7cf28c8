#!/usr/bin/env python3
"""Loads of the asynchronously cleared stages of every reset synchronizer in a top netlist.

Each synchronizer's first two flops clear on the reset pin, so their outputs change with no clock.
Only the next stage of the same synchronizer may sample them, and the early output of the core
synchronizer may also reach the credit_init flop. The check follows each stage's output through
every combinational cell to the flops, ports and partition pins that it reaches, and fails on any
other endpoint.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_read_path import CELL_GROUPS, CONSTANT, THRESHOLDS, CheckError, Parser, read_liberty  # noqa: E402

SYNC_MODULE = "bsar_reset_sync"
ASYNC_STAGES = ["async_q[0]", "async_q[1]"]
NEXT_STAGES = {"async_q[0]": "async_q[1]", "async_q[1]": "retime_q[0]"}
EARLY_EXTRA = {"u_core_rst_sync": ["u_credit_mgr.credit_init"]}
SEQUENTIAL_NAMES = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")


def display(name):
    return name[1:] if name.startswith("\\") else name


def register_name(instance):
    """The RTL register of a flop instance, without the suffix that synthesis appends."""
    return display(instance).split("$", 1)[0]


def sync_instances(rtl):
    """Names of the reset synchronizers that the top's RTL instantiates."""
    text = re.sub(r"//[^\n]*", " ", rtl.read_text())
    names = re.findall(rf"\b{SYNC_MODULE}\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(", text)
    if not names:
        raise CheckError(f"{rtl}: no instance of {SYNC_MODULE}")
    return names


def read_cells(platform):
    cells = {}
    for group in CELL_GROUPS:
        for threshold in THRESHOLDS:
            matches = sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{threshold}VT_SS_nldm_*.lib*"))
            if len(matches) != 1:
                raise CheckError(f"{len(matches)} Liberty files of {group} {threshold}VT")
            read_liberty(matches[0], cells)
    return cells


class Netlist:
    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.loads = {}
        self.outputs = {}
        self.ports = {}
        for name, direction in module.directions.items():
            if name in module.vectors:
                first, last = module.vectors[name]
                step = -1 if first > last else 1
                bits = [f"{name}[{index}]" for index in range(first, last + step, step)]
            else:
                bits = [name]
            for bit in bits:
                self.ports.setdefault(module.net(bit), []).append((bit, direction))
        for instance in module.instances.values():
            for pin, bits in instance.connections.items():
                direction = self.direction(instance.master, pin)
                for index, net in enumerate(bits):
                    if net == CONSTANT:
                        continue
                    net = module.net(net)
                    if direction == "output":
                        self.outputs.setdefault(instance.name, {})[pin] = net
                    else:
                        self.loads.setdefault(net, []).append((instance, pin, index, len(bits), direction))

    def direction(self, master, pin):
        cell = self.cells.get(master)
        if cell is None:
            return "partition"
        if pin not in cell["pins"]:
            raise CheckError(f"cell {master} has no pin {pin}")
        return cell["pins"][pin]["direction"]

    def sequential(self, master):
        cell = self.cells.get(master)
        return cell is None or cell["ff"] or bool(SEQUENTIAL_NAMES.match(master))

    def flop(self, register):
        found = [instance for instance in self.module.instances.values()
                 if register_name(instance.name) == register]
        if len(found) != 1:
            raise CheckError(f"{len(found)} flops for {register} in the netlist")
        return found[0]

    def endpoints(self, start):
        """Every sequential pin, partition pin and port in the combinational fanout of a net."""
        found = []
        frontier = [(start, [])]
        seen = set()
        while frontier:
            net, route = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit, direction in self.ports.get(net, []):
                if direction != "input":
                    found.append((f"{direction} port {bit}", route))
            for instance, pin, index, width, direction in self.loads.get(net, []):
                name = display(instance.name)
                where = f"{pin}[{index}]" if width > 1 else pin
                if direction == "partition":
                    found.append((f"partition {instance.master} {name} pin {where}", route))
                elif self.sequential(instance.master):
                    found.append((f"{instance.master} {name} pin {where}", route))
                else:
                    step = f"{instance.master} {name}"
                    for output in self.outputs.get(instance.name, {}).values():
                        frontier.append((output, route + [step]))
        return found


def check(netlist, top, syncs):
    failed = 0
    total = 0
    for sync in syncs:
        for stage in ASYNC_STAGES:
            flop = netlist.flop(f"{sync}.{stage}")
            clear = flop.connections.get("RESETN", [CONSTANT])
            if not clear or clear[0] == CONSTANT:
                raise CheckError(f"{display(flop.name)} has no asynchronous clear")
            outputs = netlist.outputs.get(flop.name, {})
            if not outputs:
                raise CheckError(f"{display(flop.name)} drives nothing")
            allowed = {f"{sync}.{NEXT_STAGES[stage]}"}
            if stage == ASYNC_STAGES[-1]:
                allowed.update(EARLY_EXTRA.get(sync, []))
            expected = {register_name(netlist.flop(name).name) for name in allowed}
            endpoints = []
            for output in outputs.values():
                endpoints += netlist.endpoints(output)
            bad = []
            good = set()
            for endpoint, route in endpoints:
                words = endpoint.split()
                if len(words) == 4 and words[2] == "pin" and words[3] == "D" and register_name(words[1]) in expected:
                    good.add(register_name(words[1]))
                else:
                    bad.append((endpoint, route))
            total += len(endpoints)
            summary = f"{sync}.{stage}: {len(endpoints)} loads, {len(bad)} not allowed"
            if expected - good:
                summary += f", does not reach {', '.join(sorted(expected - good))}"
            print(f"RESET_LOADS {top} {summary}")
            for endpoint, route in bad:
                via = f" via {', '.join(route)}" if route else ""
                print(f"RESET_LOAD {top} {sync}.{stage}: {endpoint}{via}")
            if bad or expected - good:
                failed += 1
    stages = len(syncs) * len(ASYNC_STAGES)
    if failed:
        return False, f"FAIL reset_loads {top}: {failed} of {stages} asynchronous stages reach other loads"
    return True, (f"PASS reset_loads {top}: {len(syncs)} synchronizers, each asynchronous stage into its "
                  f"next stage only ({total} loads, credit_init included)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", type=Path, help="synthesized netlist of the top, flat")
    parser.add_argument("--top", default="bsar_top")
    parser.add_argument("--rtl", type=Path, default=Path(__file__).resolve().parent.parent / "rtl" / "bsar_top.sv",
                        help="the top's RTL, which names the synchronizers")
    parser.add_argument("--platform", type=Path, default=Path("/opt/orfs/flow/platforms/asap7"))
    args = parser.parse_args()

    try:
        if not args.netlist.is_file():
            raise CheckError(f"cannot read {args.netlist}")
        modules = Parser(args.netlist).modules()
        if args.top not in modules:
            raise CheckError(f"no module {args.top} in {args.netlist}")
        netlist = Netlist(modules[args.top], read_cells(args.platform))
        passed, line = check(netlist, args.top, sync_instances(args.rtl))
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL reset_loads: {error}")
        return 1
    print(line)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
