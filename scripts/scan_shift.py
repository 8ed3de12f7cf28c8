#!/usr/bin/env python3
"""Scan shift simulation of a placed or routed level.

Every chain of the level (and, at the top, of the partitions through their scan pins) shifts a
random pattern in shift mode (scan_en = 1, test_mode = 1, 100 MHz clocks), and the scan-out pins
are compared with it, bit by bit, once each chain is full. The scan flops invert, so a chain of
odd length returns the pattern inverted. The simulator is reached through tools/netlist-sim.
"""

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path("/opt/orfs/flow/platforms/asap7/verilog/stdcell")
MEMORY_MODELS = ["fakeram_256x128.v", "fakeram7_256x32.v", "fakeregfile_64x64.v"]
PERIOD_NS = 10
EXTRA_CYCLES = 40


def read_chains(path):
    """Chains as the layout recorded them: index, pins, clock and length."""
    chains = []
    for line in Path(path).read_text().splitlines():
        match = re.match(r"chain (\d+) (\S+) (\S+) (\S+) (\d+)", line)
        if match:
            index, in_pin, out_pin, clock, length = match.groups()
            chains.append({"index": int(index), "in": in_pin, "out": out_pin,
                           "clock": clock, "length": int(length)})
    if not chains:
        sys.exit(f"FAIL: no chains in {path}")
    return chains


def read_ports(netlist, module):
    """Ports of one module of a netlist, as {name: (direction, width)}."""
    text = Path(netlist).read_text()
    start = re.search(rf"^module {module}\s*\(", text, re.M)
    if not start:
        sys.exit(f"FAIL: no module {module} in {netlist}")
    body = text[start.start():text.index("endmodule", start.start())]
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def cell_models(work):
    """The kit's cell models for each threshold voltage; the kit ships RVT only, so the LVT and
    SLVT cells are copies with their names changed and the shared primitives left out."""
    files = sorted(KIT.glob("asap7sc7p5t_*_RVT_*.v"))
    models = [str(path) for path in files]
    for suffix in ("L", "SL"):
        for path in files:
            text = re.sub(r"^primitive .*?^endprimitive\s*$", "", path.read_text(), flags=re.M | re.S)
            copy = work / "cells" / path.name.replace("_RVT_", f"_{suffix}VT_")
            copy.parent.mkdir(parents=True, exist_ok=True)
            copy.write_text(text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{suffix} ").replace(
                "_ASAP7_75t_R(", f"_ASAP7_75t_{suffix}("))
            models.append(str(copy))
    return models


def write_bench(work, level, ports, groups, passes, seed):
    """Writes tb.sv and one stimulus file for each group of chains (group = scan-in and scan-out
    buses): each pass shifts its own random pattern in and compares at the scan-out pins."""
    longest = max(length for _, _, bits in groups for _, length in bits)
    cycles = longest + EXTRA_CYCLES
    generator = random.Random(seed)
    clocks = [name for name in ports if name.endswith("_clk")]
    clock = "core_clk" if "core_clk" in clocks else clocks[0]

    out = ["`timescale 1ns/1ps", "module tb;", ""]
    out.append("  // Clocks of the tester, in step")
    for name in clocks:
        out.append(f"  reg {name} = 1'b0;")
        out.append(f"  always #{PERIOD_NS // 2} {name} = ~{name};")
    out.append("")
    out.append("  // Shift mode: scan enable and test mode high, other inputs low")
    connections = []
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if name not in clocks:
            if direction == "output":
                out.append(f"  wire {vector}{name};")
            elif name in ("scan_en", "test_mode"):
                out.append(f"  reg {vector}{name} = 1'b1;")
            else:
                out.append(f"  reg {vector}{name} = '0;")
        connections.append(f".{name}({name})")
    out.append(f"  {level} dut ({', '.join(connections)});")
    out.append("")

    out.append("  // Patterns and chain lengths")
    steps = cycles * passes
    for number, (in_bus, out_bus, bits) in enumerate(groups):
        width = max(bit for bit, _ in bits) + 1
        rows = []
        for _ in range(steps):
            row = [0] * width
            for bit, _ in bits:
                row[bit] = generator.randint(0, 1)
            rows.append("".join(str(value) for value in reversed(row)))
        (work / f"pattern_{number}.mem").write_text("\n".join(rows) + "\n")
        lengths = ["0"] * width
        for bit, length in bits:
            lengths[bit] = str(length)
        out.append(f"  reg [{width - 1}:0] pattern_{number} [0:{steps - 1}];")
        out.append(f"  localparam int LENGTH_{number} [0:{width - 1}] = '{{{', '.join(lengths)}}};")
    out.append("")
    out.append("  integer errors = 0;")
    out.append("  integer checked = 0;")
    out.append("  integer step;")
    out.append("  integer expected;")
    out.append("")
    out.append("  initial begin")
    for number in range(len(groups)):
        out.append(f'    $readmemb("{work}/pattern_{number}.mem", pattern_{number});')
    out.append(f"    for (int pass = 0; pass < {passes}; pass++) begin")
    if passes > 1:
        out.append("      scan_sel = pass;")
    out.append(f"      for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    out.append(f"        @(negedge {clock});")
    out.append(f"        step = pass * {cycles} + cycle;")
    out.append("        // What the last edge shifted out, once the chain is full")
    for number, (in_bus, out_bus, bits) in enumerate(groups):
        width = max(bit for bit, _ in bits) + 1
        out.append(f"        for (int index = 0; index < {width}; index++) begin")
        out.append(f"          if (LENGTH_{number}[index] > 0 && cycle >= LENGTH_{number}[index]) begin")
        out.append(f"            expected = pattern_{number}[step - LENGTH_{number}[index]][index] ^ LENGTH_{number}[index][0];")
        out.append("            checked = checked + 1;")
        out.append(f"            if ({out_bus}[index] !== expected[0]) begin")
        out.append("              errors = errors + 1;")
        out.append(f'              $display("MISMATCH {out_bus}[%0d] pass %0d cycle %0d: %b, expected %b", '
                   f"index, pass, cycle, {out_bus}[index], expected[0]);")
        out.append("            end")
        out.append("          end")
        out.append("        end")
    out.append("        // The next bit of each pattern")
    for number, (in_bus, _, _) in enumerate(groups):
        out.append(f"        {in_bus} = pattern_{number}[step];")
    out.append("      end")
    out.append("    end")
    out.append("    if (errors == 0 && checked > 0)")
    out.append('      $display("SCAN SHIFT PASS: %0d bits compared", checked);')
    out.append("    else")
    out.append('      $error("SCAN SHIFT FAIL: %0d of %0d bits wrong", errors, checked);')
    out.append("    $finish;")
    out.append("  end")
    out.append("")
    out.append("endmodule")
    (work / "tb.sv").write_text("\n".join(out) + "\n")
    return cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", help="bsar_slice, bsar_ingress or bsar_top")
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlist of the level, then those of its partitions")
    parser.add_argument("--chains", action="append", required=True,
                        help="scan_chains.txt of the level, then those of its partitions")
    parser.add_argument("--work", required=True, help="folder for the bench and the log")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for path in args.netlist + args.chains:
        if not Path(path).is_file():
            sys.exit(f"FAIL: no file {path}")

    ports = read_ports(args.netlist[0], args.level)
    own = read_chains(args.chains[0])
    groups = [(own[0]["in"].split("[")[0], own[0]["out"].split("[")[0],
               [(chain["index"], chain["length"]) for chain in own])]
    passes = 1
    if args.level == "bsar_top":
        # The partitions' chains through the top's pins: slices share scan_in_slice, and
        # scan_sel picks the slice whose chains reach scan_out_slice.
        chains_of = dict(zip(["bsar_slice", "bsar_ingress"], [read_chains(path) for path in args.chains[1:]]))
        groups.append(("scan_in_slice", "scan_out_slice",
                       [(chain["index"], chain["length"]) for chain in chains_of["bsar_slice"]]))
        groups.append(("scan_in_ingress", "scan_out_ingress",
                       [(chain["index"], chain["length"]) for chain in chains_of["bsar_ingress"]]))
        passes = 4
    for in_bus, out_bus, _ in groups:
        if in_bus not in ports or out_bus not in ports:
            sys.exit(f"FAIL: {args.level} has no pins {in_bus} and {out_bus}")

    cycles = write_bench(work, args.level, ports, groups, passes, args.seed)
    files = cell_models(work) + [str(ROOT / "tb" / "models" / name) for name in MEMORY_MODELS]
    files += [str(Path(path).resolve()) for path in args.netlist] + [str(work / "tb.sv")]
    (work / "files.f").write_text("\n".join(files) + "\n")

    log = work / "scan_shift.log"
    status = subprocess.run([str(ROOT / "tools" / "netlist-sim"), str(work / "files.f"), "tb", str(log)]).returncode
    text = log.read_text() if log.exists() else ""
    chain_count = sum(len(bits) for _, _, bits in groups)
    if status == 0 and "SCAN SHIFT PASS" in text and "MISMATCH" not in text:
        print(f"PASS scan shift of {args.level}: {chain_count} chains, {cycles} cycles a pass, {passes} passes")
        return 0
    for line in text.splitlines():
        if "MISMATCH" in line or "FAIL" in line or "rror" in line:
            print(line)
            break
    failing = sorted({re.search(r"(\w+\[\d+\])", line).group(1)
                      for line in text.splitlines() if line.startswith("MISMATCH")})
    print(f"FAIL scan shift of {args.level}: chains {' '.join(failing) or '(none named)'}, "
          f"simulator exit {status}, log {log}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
