"""Abstract of a level whose top layer carries supplies only.

    python3 scripts/handoff_lef.py RAW.lef SHAPES.txt LAYER OUTPUT.lef

The abstract writer obstructs every layer that the level uses over the whole outline.
On LAYER this level has nothing but its supply straps, buses and taps, so the obstruction
on LAYER is taken out and every supply shape on it (SHAPES.txt: net, layer, x0 y0 x1 y1
in um) becomes a port of its supply pin. A chip can then join the supplies anywhere on
LAYER and route LAYER between the straps.
"""

import re
import sys


def contained(inner, outer):
    return (outer[0] <= inner[0] and outer[1] <= inner[1]
            and inner[2] <= outer[2] and inner[3] <= outer[3])


def read_shapes(path, layer):
    shapes = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 6 or words[1] != layer:
                raise SystemExit(f"lef: unread line {number} of {path}: {line.strip()}")
            shapes.setdefault(words[0], []).append(tuple(float(value) for value in words[2:]))
    return shapes


def microns(value):
    """A coordinate to the nanometre, the LEF's own grid, with no trailing zeros. The general
    format keeps six digits, which moved edges such as 1831.785 um by 5 nm."""
    return f"{value:.3f}".rstrip("0").rstrip(".")


def outer_shapes(boxes):
    """The boxes that no other box holds, such as straps but not the via pads on them."""
    ordered = sorted(set(boxes), key=lambda box: (box[2] - box[0]) * (box[3] - box[1]), reverse=True)
    kept = []
    for box in ordered:
        if not any(contained(box, other) for other in kept):
            kept.append(box)
    return kept


def main():
    if len(sys.argv) != 5:
        print(__doc__)
        return 2
    raw, shapes_path, layer, output = sys.argv[1:]
    text = open(raw).read()
    shapes = read_shapes(shapes_path, layer)
    print(f"lef: {sum(len(boxes) for boxes in shapes.values())} shapes of {len(shapes)} supplies on {layer}")

    # Take the layer out of the obstruction
    obstruction = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    if not obstruction:
        print(f"lef: no obstruction in {raw}")
        return 1
    body = obstruction.group(1)
    entry = re.search(rf"    LAYER {re.escape(layer)} ;\n(     RECT [^\n]*\n?)+", body + "\n")
    if not entry:
        print(f"lef: no obstruction on {layer} in {raw}")
        return 1
    body = body.replace(entry.group(0).rstrip("\n"), "").replace("\n\n", "\n").strip("\n")
    text = text[:obstruction.start(1)] + body + text[obstruction.end(1):]

    # Give each supply pin its shapes on the layer, beside the taps it has
    for net, boxes in sorted(shapes.items()):
        pin = re.search(rf"\n  PIN {re.escape(net)}\n(.*?)\n  END {re.escape(net)}\n", text, re.S)
        if not pin or not re.search(r"USE (POWER|GROUND) ;", pin.group(1)):
            print(f"lef: {net} has shapes on {layer} but no supply pin")
            return 1
        taps = [tuple(float(value) for value in found) for found in re.findall(
            rf"LAYER {re.escape(layer)} ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin.group(1))]
        added = [box for box in outer_shapes(boxes) if box not in taps]
        ports = "".join(f"\n    PORT\n      LAYER {layer} ;\n        RECT  {' '.join(microns(value) for value in box)} ;\n    END"
                        for box in added)
        text = text[:pin.end(1)] + ports + text[pin.end(1):]
        print(f"lef: {net} keeps {len(taps)} taps and gains {len(added)} ports on {layer}")

    with open(output, "w") as out:
        out.write(f"# {layer} is given as supply ports, without obstruction (scripts/handoff_lef.py)\n")
        out.write(text)
    print(f"lef: wrote {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
