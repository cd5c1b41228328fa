"""GDS of a routed block: its DEF streamed with the kit's layer map, each cell filled
from the kit's GDS.

    $PYTHON_EXE flow/common/def_to_gds.py --def BLOCK.def --lyt TECH.lyt --lef A.lef ... \
        --gds CELLS.gds ... --allow-empty REGEX --out BLOCK.gds
"""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=GDS: a hardened block whose cell takes its own GDS's tree")
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Stream the DEF with the technology's options. LEF and map paths are made absolute,
    # since the technology counts them from the DEF's folder.
    tech = db.Technology()
    tech.load(args.lyt)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.lyt)), config.map_file)
    config.read_lef_with_def = False
    print(f"gds: reading {args.def_file} with {len(args.lef)} LEF files")
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"gds: top cell {top.name}, {layout.cells()} cells")

    # Empty every cell but the top and the vias, then take the cells from the kit's GDS
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        print(f"gds: merging {path}")
        layout.read(path)

    # Fill each hardened block from its own GDS. Its tree is copied whole, so that the
    # block's copies of the kit's cells stay its own.
    for block in args.block:
        name, path = block.split("=", 1)
        print(f"gds: block {name} from {path}")
        source = db.Layout()
        source.read(path)
        if not source.has_cell(name) or not layout.has_cell(name):
            print(f"gds: no cell {name} in {path} or in the DEF")
            return 1
        layout.cell(name).copy_tree(source.cell(name))

    # Copy the tree under the top cell alone, so that unused kit cells stay out
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(top.name)
    merged_top.copy_tree(top)

    # Every cell that is placed must now have a layout
    allow_empty = re.compile(args.allow_empty)
    empty = sorted(cell.name for cell in merged.each_cell()
                   if cell.cell_index() != merged_top.cell_index() and cell.is_empty()
                   and not allow_empty.match(cell.name))
    if empty:
        print(f"gds: {len(empty)} cells have no layout: {' '.join(empty[:20])}")
        return 1

    # Write no time stamps, so that the same layout streams to the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    options.format = "GDS2"
    merged.write(args.out, options)
    print(f"gds: wrote {args.out}, {merged.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
