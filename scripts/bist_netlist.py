#!/usr/bin/env python3
"""Memory BIST on the netlists of the top and its partitions, routed or synthesized.

Finds every macro, its engine's compare flop and its bit in the partition's BIST_MACRO_FAIL register for
tb/bist_netlist_tb.sv, and runs the bench through tools/netlist-sim with the kit's cell models and the
memory models that sign-off names.
"""

import argparse
import functools
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
BENCH = ROOT / "tb" / "bist_netlist_tb.sv"
STUCK_MODEL = ROOT / "tests" / "cases" / "fakeram_256x128_stuck.v"
MACRO_COUNT = 25
TIMEOUT_S = 4 * 3600

# Words and the pins that mark an operation and a write
SHAPES = {
    "fakeram_256x128": (256, "ce_in", "we_in"),
    "fakeram7_256x32": (256, "ce_in", "we_in"),
    "fakeregfile_64x64": (64, None, "wen_in"),
}

# Compare flop of each engine (mismatch_q[m] judges read-data slice m) and the macros it covers
ENGINES = {
    "bsar_slice": [(r"u_bist\.mismatch_q", r"g_bank\[{m}\]\.u_sram/u_macro")],
    "bsar_ingress": [(r"u_bist\.u_bank_engine\.mismatch_q", r"u_ebuf\.g_bank\[{m}\]\.u_bank/u_macro"),
                     (r"u_bist\.u_map_engine\.mismatch_q", r"u_map\.u_map/u_macro")],
}
PARTITION_INDEX = {"u_ingress": 0, "u_slice0": 1, "u_slice1": 2, "u_slice2": 3, "u_slice3": 4}

# Bit of each macro in its partition's BIST_MACRO_FAIL (None: the bank number is the bit)
RING_BITS = {
    "bsar_slice": [(r"g_bank\[(\d+)\]\.u_sram/u_macro", None)],
    "bsar_ingress": [(r"u_ebuf\.g_bank\[(\d+)\]\.u_bank/u_macro", None), (r"u_map\.u_map/u_macro", 8)],
}
PARTITION_MACROS = {"bsar_slice": 4, "bsar_ingress": 9}

INSTANCE = re.compile(r"^\s*([\w$]+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)


def fail(message):
    print(f"FAIL bist netlist: {message}")
    sys.exit(1)


def partition_name(index):
    return "ingress" if index == 0 else f"slice{index - 1}"


@functools.cache
def module_texts(netlist):
    text = Path(netlist).read_text()
    return {start.group(1): text[start.start():text.index("endmodule", start.start())]
            for start in re.finditer(r"^module ([\w$]+)\s*\(", text, re.M)}


def module_text(netlist, module):
    if module not in module_texts(netlist):
        fail(f"no module {module} in {netlist}")
    return module_texts(netlist)[module]


def macros_under(modules, module, names=()):
    """Macros below a module, each as its instance names from there down and its cell.

    The routed netlists are flat, and synthesis keeps each memory wrapper as a module of its own."""
    found = []
    for cell, name, _ in INSTANCE.findall(modules[module]):
        if cell in SHAPES:
            found.append((names + (name.lstrip("\\"),), cell))
        elif cell in modules and cell != module:
            found += macros_under(modules, cell, names + (name.lstrip("\\"),))
    return found


def escaped(name):
    """A netlist name as a Verilog identifier, escaped where it needs to be."""
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def signoff_models():
    """Model files that the sign-off configurations name for each macro."""
    models = {}
    # The build's own configurations only: those of the release 1.1 ECO and the 1.2 spare stage
    # name the models of a patched copy
    for level in ("bsar_slice", "bsar_ingress", "bsar_top"):
        config = ROOT / "signoff" / f"{level}.toml"
        for macro in tomllib.loads(config.read_text()).get("macro", []):
            if "model" in macro:
                models.setdefault(macro["name"], set()).add(tuple(macro["model"]))
    return models


def memory_models(stuck):
    models = signoff_models()
    files = []
    for name in SHAPES:
        named = models.get(name, set())
        if len(named) != 1:
            fail(f"sign-off names {len(named)} different models for {name}: {sorted(named)}")
        for path in next(iter(named)):
            model = ROOT / path
            if model.parent != ROOT / "tb" / "models" or not model.is_file():
                fail(f"sign-off model {path} of {name} is not a file in tb/models")
            files.append(str(STUCK_MODEL if stuck and name == "fakeram_256x128" else model))
    return files


def cell_models(work):
    """The kit's cell models; the kit ships RVT only, so the LVT and SLVT cells are renamed copies
    without the shared primitives."""
    files = sorted(KIT.glob("asap7sc7p5t_*_RVT_*.v"))
    if not files:
        fail(f"no cell models in {KIT}")
    models = [str(path) for path in files]
    for suffix in ("L", "SL"):
        for path in files:
            text = re.sub(r"^primitive .*?^endprimitive\s*$", "", path.read_text(), flags=re.M | re.S)
            copy = work / "cells" / path.name.replace("_RVT_", f"_{suffix}VT_")
            copy.parent.mkdir(parents=True, exist_ok=True)
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
            models.append(str(copy))
    return models


def ring_bit(module, macro):
    for pattern, bit in RING_BITS[module]:
        match = re.fullmatch(pattern, macro)
        if match:
            return int(match.group(1)) if bit is None else bit
    fail(f"{macro} in {module} has no bit in BIST_MACRO_FAIL")


def find_macros(netlists):
    """Every macro under the top with its pins and compare flop, as bench rows."""
    partitions = [(cell, name) for cell, name, _ in INSTANCE.findall(module_text(netlists["bsar_top"], "bsar_top"))
                  if cell in ENGINES]
    if sorted(name for _, name in partitions) != sorted(PARTITION_INDEX):
        fail(f"top partitions {sorted(name for _, name in partitions)}, expected {sorted(PARTITION_INDEX)}")
    rows = []
    for module, partition in sorted(partitions, key=lambda item: PARTITION_INDEX[item[1]]):
        cells = INSTANCE.findall(module_text(netlists[module], module))
        macros = {"/".join(names): (names, cell)
                  for names, cell in macros_under(module_texts(netlists[module]), module)}
        flops = {}
        for cell, name, pins in cells:
            name = name.lstrip("\\")
            for flop_pattern, macro_pattern in ENGINES[module]:
                match = re.fullmatch(flop_pattern + r"(?:\[(\d+)\])?\$\S*", name)
                if not match:
                    continue
                output = re.search(r"\.(QN?)\(", pins)
                if not output:
                    fail(f"compare flop {name} ({cell}) in {module} has no Q or QN")
                macro = re.sub(r"\\(.)", r"\1", macro_pattern.format(m=match.group(1) or 0))
                flops.setdefault(macro, []).append((name, output.group(1)))
        for macro, (names, cell) in sorted(macros.items()):
            found = flops.get(macro, [])
            if len(found) != 1:
                fail(f"{partition}/{macro}: {len(found)} compare flops in {module}")
            flop, pin = found[0]
            words, op_pin, write_pin = SHAPES[cell]
            path = f"dut.{partition}." + ".".join(escaped(name) for name in names)
            op = f"{path}.{op_pin}" if op_pin else f"({path}.wen_in | {path}.ren_in)"
            compare = f"dut.{partition}.{escaped(flop)}.{pin}"
            rows.append({"name": f"{partition}/{macro}", "hier": f"dut.{partition}." + ".".join(names),
                         "words": words, "partition": PARTITION_INDEX[partition], "op": op,
                         "write": f"{path}.{write_pin}", "mismatch": compare if pin == "Q" else f"~{compare}",
                         "ring_bit": ring_bit(module, macro)})
        if len(flops) != len(macros):
            fail(f"{module}: compare flops for {sorted(set(flops) - set(macros))} name no macro")
        bits = sorted(row["ring_bit"] for row in rows if row["partition"] == PARTITION_INDEX[partition])
        if bits != list(range(PARTITION_MACROS[module])):
            fail(f"{partition}: BIST_MACRO_FAIL bits {bits} for its macros, "
                 f"expected 0 to {PARTITION_MACROS[module] - 1}")
    if len(rows) != MACRO_COUNT:
        fail(f"{len(rows)} macros under the top, expected {MACRO_COUNT}")
    return rows


def write_include(work, rows):
    out = ["// Generated by scripts/bist_netlist.py from the netlists: macros, their pins, compare flops",
           "// and bits in BIST_MACRO_FAIL",
           f"localparam int MACROS = {len(rows)};",
           "string macro_name [MACROS];",
           "int macro_words [MACROS];",
           "int macro_partition [MACROS];",
           "int macro_ring_bit [MACROS];",
           "logic [MACROS-1:0] macro_op;",
           "logic [MACROS-1:0] macro_write;",
           "logic [MACROS-1:0] macro_mismatch;",
           "logic [SLICES:0] partition_mode;",
           ""]
    for partition, index in PARTITION_INDEX.items():
        out.append(f"assign partition_mode[{index}] = dut.{partition}.bist_mode;")
    for number, row in enumerate(rows):
        out.append(f"assign macro_op[{number}] = {row['op']};")
        out.append(f"assign macro_write[{number}] = {row['write']};")
        out.append(f"assign macro_mismatch[{number}] = {row['mismatch']};")
    out.append("")
    out.append("initial begin")
    for number, row in enumerate(rows):
        out.append(f"  macro_name[{number}] = \"{row['name']}\";")
        out.append(f"  macro_words[{number}] = {row['words']};")
        out.append(f"  macro_partition[{number}] = {row['partition']};")
        out.append(f"  macro_ring_bit[{number}] = {row['ring_bit']};")
    out.append("end")
    (work / "bist_macros.svh").write_text("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlists of bsar_top, bsar_slice and bsar_ingress, each holding its own module")
    parser.add_argument("--work", required=True, help="folder for the bench inputs and the log")
    parser.add_argument("--stuck", metavar="MACRO",
                        help="plant the stuck bit of tests/cases/fakeram_256x128_stuck.v in this macro, "
                             "such as u_slice2/g_bank[1].u_sram/u_macro")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=TIMEOUT_S, help="seconds")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlists = {}
    for path in args.netlist:
        if not Path(path).is_file():
            fail(f"no file {path}")
        for module in re.findall(r"^module (\w+)", Path(path).read_text(), re.M):
            netlists[module] = str(Path(path).resolve())
    for level in ("bsar_top", "bsar_slice", "bsar_ingress"):
        if level not in netlists:
            fail(f"no netlist holds {level}")

    rows = find_macros(netlists)
    plusargs = []
    if args.stuck:
        target = [row for row in rows if row["name"] == args.stuck]
        if len(target) != 1 or not target[0]["name"].split("/", 1)[1].startswith("g_bank"):
            fail(f"--stuck {args.stuck} names no fakeram_256x128 macro")
        plusargs.append(f"+stuck_macro={target[0]['hier']}")
    write_include(work, rows)

    files = plusargs + [f"+incdir+{work}", str(ROOT / "rtl" / "bsar_pkg.sv")]
    files += cell_models(work) + memory_models(args.stuck)
    files += [netlists[level] for level in ("bsar_top", "bsar_slice", "bsar_ingress")] + [str(BENCH)]
    (work / "files.f").write_text("\n".join(files) + "\n")

    log = work / "bist_netlist.log"
    environment = dict(os.environ, NETLIST_SIM_THREADS=str(args.threads))
    started = time.monotonic()
    try:
        status = subprocess.run([str(ROOT / "tools" / "netlist-sim"), str(work / "files.f"), "bist_netlist_tb",
                                 str(log)], env=environment, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        status = None
    seconds = time.monotonic() - started
    text = log.read_text() if log.exists() else ""

    # Summary
    keep = ("FIGURE", "READBACK", "PINS", "RING_FAIL", "RING_MACRO_FAIL", "MACRO_FAIL", "STUCK", "BENCH FAIL",
            "BIST_NETLIST")
    summary = [line for line in text.splitlines() if line.startswith(keep)]
    summary.append(f"simulation {seconds:.0f} s wall, {args.threads} threads, exit {status}, log {log}")
    (work / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    if status is None:
        fail(f"simulation stopped after the time-out of {args.timeout} s, log {log}")
    if args.stuck and sum(line.startswith("STUCK ") for line in text.splitlines()) != 1:
        fail(f"the stuck bit went into {sum(line.startswith('STUCK ') for line in text.splitlines())} instances")

    # A bench without the per-macro read-back is no pass, and an unknown word counts as missing
    readback = [line.split()[1] for line in text.splitlines()
                if re.fullmatch(r"READBACK \w+ BIST_MACRO_FAIL [0-9a-f]{8}", line)]
    if sorted(readback) != sorted(partition_name(index) for index in PARTITION_INDEX.values()):
        fail(f"BIST_MACRO_FAIL read back over the ring as a known word for {sorted(readback)}, expected every "
             f"partition once (simulator exit {status}, log {log})")
    if status == 0 and "BIST_NETLIST PASS" in text and "BENCH FAIL" not in text:
        print(f"PASS bist netlist: {len(rows)} macros, none failing at its compare flop or over the ring")
        return 0
    print(f"FAIL bist netlist: simulator exit {status}, log {log}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
