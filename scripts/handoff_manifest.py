#!/usr/bin/env python3
"""Manifest of a hand-off folder, with the models that are estimates marked.

A model is an estimate at a corner for which a memory inside its level has no view, since the
memory's only view stands in there. Each memory's corners are read from its operating conditions.
Usage: handoff_manifest.py HANDOFF_DIR RUN SOURCES MEMORY_LIB...
(SOURCES has a line for each file handed over: the file and its source, a tab between them)
"""
import csv
import hashlib
import os
import re
import subprocess
import sys

LEVELS = ["bsar_slice", "bsar_ingress", "bsar_top"]
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ["func", "bist", "shift"]
KIT_CORNER = {"ss": "slow", "tt": "typical", "ff": "fast"}


def fail(message):
    sys.exit(f"handoff_manifest: {message}")


ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def memory_corners(path):
    """Cell name and the corners that a memory's Liberty has operating conditions for."""
    text = open(path).read()
    cells = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    conditions = re.findall(r"operating_conditions\s*\(\s*\"?([\w.]+)\"?\s*\)", text)
    if len(cells) != 1 or not conditions:
        fail(f"{path}: expected one cell and its operating conditions")
    corners = set()
    for name in conditions:
        corner = KIT_CORNER.get(name[:2].lower())
        if corner is None:
            fail(f"{path}: operating conditions {name} name no corner")
        corners.add(corner)
    return cells[0], corners, conditions


def masters(netlist):
    """Cell names instantiated in a Verilog netlist."""
    found = set()
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\(", open(netlist).read(), re.M):
        if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            found.add(match.group(1))
    return found


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def classify(level, name):
    """View and corner or mode of a handed-over file."""
    patterns = [
        (rf"^{level}\.gds$", "gds", ""),
        (rf"^{level}\.lef$", "lef", ""),
        (rf"^{level}\.v$", "netlist", ""),
        (rf"^{level}_(slow|typical|fast)\.lib$", "liberty", None),
        (rf"^{level}_(slow|typical|fast)\.spef$", "spef", None),
        (rf"^{level}_(func|bist|shift)\.sdc$", "sdc", None),
        (rf"^{level}_scan_chains\.txt$", "scan chains", ""),
        (r"^(npu_north|shim_south)_pins\.(csv|tcl)$", "pin order", ""),
    ]
    for pattern, view, fixed in patterns:
        match = re.match(pattern, name)
        if match:
            if fixed is not None:
                return view, fixed
            value = match.group(1)
            return view, f"{value} ({CORNERS[value]})" if value in CORNERS else value
    fail(f"{level}/{name}: a file that belongs to no view")


def main():
    if len(sys.argv) < 5:
        fail("usage: handoff_manifest.py HANDOFF_DIR RUN SOURCES MEMORY_LIB...")
    out, run, sources_path, memory_libs = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]

    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    tree = "clean" if not changes else f"dirty ({len(changes)} paths changed or new)"

    sources = {}
    for line in open(sources_path):
        if line.strip():
            target, source = line.rstrip("\n").split("\t")
            sources[os.path.relpath(target, out)] = source

    # Memories of each level, its partitions' included
    memories = {}
    for path in memory_libs:
        cell, corners, conditions = memory_corners(path)
        memories[cell] = (corners, conditions)
    inside = {}
    for level in LEVELS:
        netlist = os.path.join(out, level, f"{level}.v")
        if not os.path.exists(netlist):
            fail(f"no netlist {netlist}")
        used = masters(netlist)
        inside[level] = {cell for cell in used if cell in memories}
        for part in LEVELS:
            if part in used:
                inside[level] |= inside.get(part, set())

    rows = []
    for folder in LEVELS + ["pins"]:
        level = "bsar_top" if folder == "pins" else folder
        directory = os.path.join(out, folder)
        if not os.path.isdir(directory):
            fail(f"no folder {directory}")
        for name in sorted(os.listdir(directory)):
            relative = f"{folder}/{name}"
            view, corner_or_mode = classify(level, name)
            note = ""
            if view == "liberty":
                corner = corner_or_mode.split()[0]
                short = sorted(cell for cell in inside[level] if corner not in memories[cell][0])
                if short:
                    views = sorted({condition for cell in short for condition in memories[cell][1]})
                    note = (f"estimate: the memories inside ({', '.join(short)}) have a view at "
                            f"{', '.join(views)} only, which stands in at this corner")
            elif view == "spef":
                note = "the kit has one set of extraction rules, so every corner has the same extraction"
            elif view == "sdc":
                note = "sources the sign-off command's sdc.tcl for the port budgets"
            elif view == "scan chains":
                note = ("each chain's scan-in and scan-out ports, clock and length, then its flops from scan-in "
                        "to scan-out; every flop passes QN on, so the data inverts at each stage")
            elif view == "pin order":
                note = "for the NPU, north edge" if name.startswith("npu") else "for the FlexE shim, south edge"
            if relative not in sources:
                fail(f"{relative}: no source recorded")
            rows.append([relative, level, view, corner_or_mode, sources[relative], run, commit, tree, note,
                         sha256(os.path.join(out, relative))])
    missing = sorted(set(sources) - {row[0] for row in rows})
    if missing:
        fail(f"recorded but missing: {', '.join(missing)}")

    with open(os.path.join(out, "MANIFEST.csv"), "w", newline="") as file:
        file.write("# Generated by scripts/handoff_manifest.py\n")
        file.write("# commit is the checkout's HEAD when the hand-off was written, tree whether it had changes, "
                   "layout_run the run named by HANDOFF_RUN\n")
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(["file", "level", "view", "corner_or_mode", "source", "layout_run", "commit", "tree",
                         "note", "sha256"])
        writer.writerows(rows)
    estimates = sum(1 for row in rows if row[8].startswith("estimate"))
    print(f"handoff_manifest: {len(rows)} files, {estimates} estimates, run {run}, commit {commit[:12]} ({tree})")


if __name__ == "__main__":
    main()
