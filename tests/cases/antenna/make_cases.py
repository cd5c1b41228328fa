"""Antenna check test cases"""

import os
import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

# Name, expected result, Metal2 plate on the gate's net, where a driver's drain joins it
CASES = [
    ("small_plate", "pass", (0, 5, 2, 7), None),
    ("unprotected_plate", "fail", (0, 5, 100, 15), None),
    ("driver_on_metal1", "pass", (0, 5, 100, 15), "metal1"),
    ("driver_on_metal3", "fail", (0, 5, 100, 15), "metal3"),
]


def write_case(path, plate, driver):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")

    def box(layer, left, bottom, right, top_edge):
        top.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top_edge))

    # Gate of 0.13 x 0.5 um, contacted on a poly pad above the diffusion
    box(ACTIV, 0, 0, 2, 0.5)
    box(GATPOLY, 0.935, -0.3, 1.065, 2.2)
    box(GATPOLY, 0.8, 1.6, 1.2, 2.2)
    box(CONT, 0.91, 1.81, 1.07, 1.97)
    box(METAL1, 0.8, 1.7, 1.2, 2.1)
    box(VIA1, 0.905, 1.805, 1.095, 1.995)

    # Lead and plate on Metal2
    box(METAL2, 0.8, 1.7, 1.2, 5.5)
    box(METAL2, *plate)

    # Drain of a driver, 1 x 1 um, west of the gate
    if driver:
        box(ACTIV, -6, 0, -5, 1)
        box(CONT, -5.58, 0.42, -5.42, 0.58)
        box(METAL1, -5.7, 0.3, -5.3, 0.7)
    if driver == "metal1":
        box(METAL1, -5.7, 0.3, 1.2, 0.7)
        box(METAL1, 0.8, 0.3, 1.2, 2.1)
    elif driver == "metal3":
        # Metal2 island over the drain, joined to the plate only through Metal3
        box(VIA1, -5.595, 0.405, -5.405, 0.595)
        box(METAL2, -5.7, 0.3, -5.3, 3.7)
        box(VIA2, -5.595, 3.405, -5.405, 3.595)
        box(VIA2, 0.905, 3.405, 1.095, 3.595)
        box(METAL3, -5.7, 3.3, 1.2, 3.7)
    layout.write(path)


def main():
    out_dir = sys.argv[1] if len(sys.argv) > 1 else "build/layout_checks/antenna_cases"
    os.makedirs(out_dir, exist_ok=True)

    # Write each case and the list of expected results
    with open(os.path.join(out_dir, "expect.txt"), "w") as expect:
        for name, result, plate, driver in CASES:
            path = os.path.join(out_dir, name + ".gds")
            write_case(path, plate, driver)
            expect.write("{} {}\n".format(name, result))
            print("wrote {} (expected {})".format(path, result))


if __name__ == "__main__":
    main()
