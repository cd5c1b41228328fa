"""TopMetal2 spacing test cases"""

import os
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
METAL1 = (8, 0)

# Name, expected result, check options, lines as (x, y, width, height) in um
CASES = [
    ("wide_4um_run60", "fail", "", [(0, 0, 10, 60), (14, 0, 10, 60)]),
    ("wide_4um_run40", "pass", "", [(0, 0, 10, 40), (14, 0, 10, 40)]),
    ("wide_6um_run100", "pass", "", [(0, 0, 10, 100), (16, 0, 10, 100)]),
    ("narrow_3um_run100", "pass", "", [(0, 0, 2, 100), (5, 0, 2, 100)]),
    ("wide_5um_run60", "pass", "", [(0, 0, 10, 60), (15, 0, 10, 60)]),
    ("width5_4um_run60", "pass", "", [(0, 0, 5, 60), (9, 0, 5, 60)]),
    ("wide_narrow_4um_run60", "fail", "", [(0, 0, 10, 60), (14, 0, 2, 60)]),
    ("wide_jog_4um_run60", "fail", "", [(0, 0, 10, 60), (14, 0, 3, 30), (14.5, 30, 3, 30)]),
    ("strap_end_4um", "fail", "", [(0, 0, 200, 20), (20, 24, 60, 100)]),
    ("no_topmetal2", "error", "", []),
    ("no_topmetal2_allowed", "pass", "--allow-empty", []),
]


def write_case(path, lines):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_case")
    metal2 = layout.layer(*TOPMETAL2)
    metal1 = layout.layer(*METAL1)

    # Draw every line, and a Metal1 mark so that no case is an empty file
    for x, y, width, height in lines:
        top.shapes(metal2).insert(db.DBox(x, y, x + width, y + height))
    top.shapes(metal1).insert(db.DBox(0, -10, 1, -9))
    layout.write(path)


def main():
    out_dir = sys.argv[1] if len(sys.argv) > 1 else "build/layout_checks/tm2_cases"
    os.makedirs(out_dir, exist_ok=True)

    # Write each case and the list of expected results
    with open(os.path.join(out_dir, "expect.txt"), "w") as expect:
        for name, result, options, lines in CASES:
            path = os.path.join(out_dir, name + ".gds")
            write_case(path, lines)
            expect.write("{} {} {}\n".format(name, result, options).rstrip() + "\n")
            print("wrote {} ({} lines, expected {})".format(path, len(lines), result))


if __name__ == "__main__":
    main()
