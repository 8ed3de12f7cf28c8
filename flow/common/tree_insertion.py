#!/usr/bin/env python3
"""Copy a partition's timing model with its clock tree paths longer by a fixed time (ps).

The top's tree builder then brings the partition's clock pin that much earlier, and the step after
the tree sets it against the top's registers with buffers alone.
"""
import re
import sys

VALUES = re.compile(r'values\("([^"]*)"\)')


def main():
    source, target, extra = sys.argv[1], sys.argv[2], float(sys.argv[3])
    lines = []
    inside = False
    changed = 0
    for line in open(source):
        if "timing_type :" in line:
            inside = "_clock_tree_path;" in line
        elif "timing()" in line:
            inside = False
        if inside and VALUES.search(line):
            numbers = VALUES.search(line).group(1).split(",")
            line = VALUES.sub('values("' + ",".join(f"{float(n) + extra:.2f}" for n in numbers) + '")', line)
            changed += 1
        lines.append(line)
    if changed == 0:
        sys.exit(f"{source}: no clock tree path found")
    with open(target, "w") as out:
        out.writelines(lines)


if __name__ == "__main__":
    main()
