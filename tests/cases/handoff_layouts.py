"""Small layouts for the hand-off check cases.

    $PYTHON_EXE tests/cases/handoff_layouts.py FOLDER

Writes blk.gds, a 20 x 20 um block with a Metal2 pin a, a TopMetal1 supply strap VDD and
Metal1 inside, and top.gds, which places blk twice but left the block's cell empty.
"""

import os
import sys

import klayout.db as db


def block(layout):
    cell = layout.create_cell("blk")
    inner = layout.create_cell("blk_inner")
    inner.shapes(layout.layer(8, 0)).insert(db.DBox(2, 2, 18, 18))
    cell.insert(db.DCellInstArray(inner.cell_index(), db.DTrans()))
    for number, datatype in ((10, 0), (10, 2)):
        cell.shapes(layout.layer(number, datatype)).insert(db.DBox(0, 5, 0.5, 5.2))
    cell.shapes(layout.layer(10, 25)).insert(db.DText("a", db.DTrans(db.DVector(0.25, 5.1))))
    for number, datatype in ((126, 0), (126, 2)):
        cell.shapes(layout.layer(number, datatype)).insert(db.DBox(8, 0, 10, 20))
    cell.shapes(layout.layer(126, 25)).insert(db.DText("VDD", db.DTrans(db.DVector(9, 10))))
    return cell


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    layout = db.Layout()
    layout.dbu = 0.001
    block(layout)
    layout.write(os.path.join(folder, "blk.gds"))

    # The top places blk twice, and blk stayed empty
    top_layout = db.Layout()
    top_layout.dbu = 0.001
    top = top_layout.create_cell("top")
    empty = top_layout.create_cell("blk")
    for x in (0, 30):
        top.insert(db.DCellInstArray(empty.cell_index(), db.DTrans(db.DVector(x, 0))))
    top.shapes(top_layout.layer(8, 0)).insert(db.DBox(0, 25, 50, 26))
    top_layout.write(os.path.join(folder, "top.gds"))
    print(f"cases: wrote blk.gds and top.gds in {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
