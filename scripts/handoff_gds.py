#!/usr/bin/env python3
"""Top's GDS for hand-off, with every partition's own layout in it.

Each partition cell of the top is compared with the partition's GDS. Empty cells, as after a
stream-out from abstracts alone, are filled from the partitions' files, and any other difference
stops the hand-off.
Usage: handoff_gds.py TOP_GDS OUT_GDS PARTITION_GDS...
"""
import shutil
import sys

import klayout.db as kdb


def signature(layout, cell):
    """Shapes by layer and instances by cell name in a cell, and which cells below it hold anything.

    Library cells below a partition are shared with the top in a merged layout and may hold the
    shapes of each file that brought them, so only whether they hold anything is compared.
    """
    counts = {}
    for layer in layout.layer_indexes():
        shapes = cell.shapes(layer).size()
        if shapes:
            info = layout.get_info(layer)
            counts[(info.layer, info.datatype)] = shapes
    for instance in cell.each_inst():
        key = ("instance", instance.cell.name)
        counts[key] = counts.get(key, 0) + instance.size()
    for index in cell.called_cells():
        child = layout.cell(index)
        counts[("filled", child.name)] = not is_empty(layout, child)
    return counts


def is_empty(layout, cell):
    return cell.child_instances() == 0 and all(cell.shapes(layer).is_empty() for layer in layout.layer_indexes())


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: handoff_gds.py TOP_GDS OUT_GDS PARTITION_GDS...")
    top_path, out_path, part_paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    top = kdb.Layout()
    top.read(top_path)

    missing = []
    for path in part_paths:
        part = kdb.Layout()
        part.read(path)
        name = part.top_cell().name
        cell = top.cell(name)
        if cell is None:
            sys.exit(f"handoff_gds: {top_path} has no cell {name}")
        if is_empty(top, cell):
            missing.append((name, path))
            continue
        mine, theirs = signature(top, cell), signature(part, part.top_cell())
        if mine != theirs:
            differ = sorted(key for key in set(mine) | set(theirs) if mine.get(key) != theirs.get(key))
            sys.exit(f"handoff_gds: {name} in {top_path} differs from {path} in {len(differ)} counts, "
                     f"first {differ[0]}: {mine.get(differ[0], 0)} against {theirs.get(differ[0], 0)}")
        shapes = sum(count for key, count in mine.items() if isinstance(key[0], int))
        print(f"handoff_gds: {name} in the top matches {path} ({shapes} shapes)")

    if not missing:
        shutil.copyfile(top_path, out_path)
        print(f"handoff_gds: {top_path} is merged already, copied to {out_path}")
        return

    # Partition layouts read over their empty cells
    options = kdb.LoadLayoutOptions()
    options.cell_conflict_resolution = kdb.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for name, path in missing:
        top.read(path, options)
        part = kdb.Layout()
        part.read(path)
        if signature(top, top.cell(name)) != signature(part, part.top_cell()):
            sys.exit(f"handoff_gds: {name} from {path} did not merge whole")
        print(f"handoff_gds: {name} was empty in {top_path}, merged from {path}")
    if len(top.top_cells()) != 1:
        sys.exit(f"handoff_gds: the merged layout has {len(top.top_cells())} top cells")
    top.write(out_path)
    print(f"handoff_gds: wrote {out_path}")


if __name__ == "__main__":
    main()
