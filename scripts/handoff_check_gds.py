"""Merged GDS of a level: each hardened block is its own GDS, every placed cell has a layout.

    $PYTHON_EXE scripts/handoff_check_gds.py --gds TOP.gds --top NAME --def TOP.def \
        [--block NAME=BLOCK.gds ...] [--allow-empty REGEX]

The top cell must be NAME alone. Each block must be placed as often as the DEF places it,
and its cell tree must equal the top cell of the block's own GDS. No cell may be empty but
those that REGEX names. Exit 1 on any miss.
"""

import argparse
import collections
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_common import def_components, finish


def placed_masters(path):
    """Count of each master in the DEF's COMPONENTS."""
    components = def_components(path)
    if components is None:
        raise SystemExit(f"gds check: no COMPONENTS in {path}")
    return collections.Counter(master for _, master in components)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--allow-empty", default="^$")
    args = parser.parse_args()
    failures = []

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    print(f"gds check: {args.gds} has {layout.cells()} cells, top {', '.join(tops)}")
    if tops != [args.top]:
        print(f"FAIL: the top cells are {tops}, not {args.top} alone")
        return 1
    top = layout.top_cell()

    # Each block placed as often as the DEF says, and equal to its own GDS
    counts = placed_masters(args.def_file)
    placed = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        placed[name] = placed.get(name, 0) + instance.size()
    for block in args.block:
        name, path = block.split("=", 1)
        if not layout.has_cell(name):
            failures.append(f"block {name}: no cell in {args.gds}")
            continue
        if placed.get(name, 0) != counts.get(name, 0) or not counts.get(name):
            failures.append(f"block {name}: placed {placed.get(name, 0)} times in the GDS, {counts.get(name, 0)} in the DEF")
        own = db.Layout()
        own.read(path)
        if not own.has_cell(name):
            failures.append(f"block {name}: no cell {name} in {path}")
            continue
        cell = layout.cell(name)
        if cell.is_empty():
            failures.append(f"block {name}: the cell is empty, so it was not merged")
            continue
        # The merge gives the block's copies of shared kit cells a suffix ($1), which is
        # taken off again in a copy of its tree before the two are compared. The copy keeps
        # only the layers that the block uses, since layers that one side lacks differ.
        copy = db.Layout()
        copy.dbu = layout.dbu
        copy.create_cell(name).copy_tree(cell)
        for index in list(copy.layer_indexes()):
            if copy.cell(name).bbox_per_layer(index).empty():
                copy.delete_layer(index)
        for each in list(copy.each_cell()):
            plain = re.sub(r"\$\d+$", "", each.name)
            if plain != each.name and not copy.has_cell(plain):
                each.name = plain
        flags = db.LayoutDiff.SmartCellMapping | db.LayoutDiff.Silent
        same = db.LayoutDiff().compare(copy.cell(name), own.cell(name), flags)
        if not same:
            failures.append(f"block {name}: differs from the top cell of {path}")
        else:
            print(f"gds check: block {name} placed {placed[name]} times, equal to {path}")

    # Every cell below the top holds a layout
    allow = re.compile(args.allow_empty)
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.cell_index() != top.cell_index() and cell.is_empty() and not allow.match(cell.name))
    if empty:
        failures.append(f"{len(empty)} empty cells: {' '.join(empty[:10])}")
    else:
        print(f"gds check: every cell below {args.top} holds a layout, the kit's empty ones aside")

    return finish("gds check", failures)


if __name__ == "__main__":
    sys.exit(main())
