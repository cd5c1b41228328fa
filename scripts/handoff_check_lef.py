"""Abstract against layout: pins on the GDS's shapes and labels, every shape covered.

    $PYTHON_EXE scripts/handoff_check_lef.py --lef BLOCK.lef --gds BLOCK.gds --map KIT.map

Each pin rectangle of the LEF must lie on shapes of its layer in the GDS, and each pin
must have a label of its name on that layer inside one of its rectangles. Every shape
of a routing layer in the GDS must lie under the LEF's obstruction or pins on that layer.
Shapes beyond the outline are reported. Exit 1 on any miss.
"""

import argparse
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_common import finish


def read_map(path):
    """Routing layers of the kit's stream map: name to shape and label (layer, datatype)."""
    layers = {}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if len(words) != 4 or words[0].startswith("#"):
                continue
            name, purposes, number, datatype = words
            if name == "NAME":
                layer = purposes.split("/")[0]
                layers.setdefault(layer, {"shapes": set(), "labels": set()})["labels"].add((int(number), int(datatype)))
                continue
            purposes = purposes.split(",")
            if "NET" in purposes or "PIN" in purposes or "FILL" in purposes:
                layers.setdefault(name, {"shapes": set(), "labels": set()})["shapes"].add((int(number), int(datatype)))
    return {name: entry for name, entry in layers.items() if entry["labels"]}


def read_lef(path):
    """Macro name, size, pins (name to use and [(layer, box)]) and obstruction [(layer, box)]."""
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not macro or not size:
        raise SystemExit(f"lef check: no MACRO or SIZE in {path}")
    pins = {}
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", text, re.S):
        use = re.search(r"USE (\S+) ;", body)
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "rects": read_geometry(body, name)}
    obstruction = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    obs = read_geometry(obstruction.group(1), "OBS") if obstruction else []
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins, obs


def read_geometry(body, owner):
    rects = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = [float(word) for word in words[1:5]]
            rects.append((layer, db.DBox(*values)))
        elif words[0] in {"POLYGON", "PATH", "VIA"}:
            raise SystemExit(f"lef check: {owner} has a {words[0]}, which this check does not read")
    return rects


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--map", required=True)
    args = parser.parse_args()

    kit = read_map(args.map)
    name, size, pins, obs = read_lef(args.lef)
    print(f"lef check: {name}, {len(pins)} pins, {len(obs)} obstruction rectangles in {args.lef}")
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell for cell in layout.top_cells()]
    if len(tops) != 1 or tops[0].name != name:
        print(f"FAIL: the GDS's top cells are {[cell.name for cell in tops]}, not {name} alone")
        return 1
    top = tops[0]
    print(f"lef check: read {args.gds}")

    def indexes(pairs):
        return [layout.find_layer(number, datatype) for number, datatype in pairs
                if layout.find_layer(number, datatype) is not None]

    failures = []

    # Each pin rectangle on shapes of its layer, and a label of the pin inside one of them
    rects = 0
    for pin, entry in sorted(pins.items()):
        labelled = False
        for layer, box in entry["rects"]:
            rects += 1
            if layer not in kit:
                failures.append(f"pin {pin}: layer {layer} is not a routing layer of the map")
                continue
            search = box.to_itype(layout.dbu)
            shapes = db.Region()
            for index in indexes(kit[layer]["shapes"]):
                shapes.insert(db.Region(top.begin_shapes_rec_touching(index, search)))
            if not (db.Region(search) - shapes).is_empty():
                failures.append(f"pin {pin}: {layer} {box} is not on {layer} shapes of the GDS")
            for index in indexes(kit[layer]["labels"] | kit[layer]["shapes"]):
                found = top.begin_shapes_rec_touching(index, search)
                while not found.at_end():
                    shape = found.shape()
                    if shape.is_text() and shape.text_string == pin:
                        text = shape.text.transformed(found.trans())
                        labelled = labelled or search.contains(db.Point(text.x, text.y))
                    found.next()
        if entry["rects"] and not labelled:
            failures.append(f"pin {pin}: no label {pin} inside its rectangles")
        if not entry["rects"]:
            failures.append(f"pin {pin}: no rectangle")
    print(f"lef check: {rects} pin rectangles of {len(pins)} pins read against the GDS")

    # Every shape of a routing layer under the obstruction or a pin of that layer, in
    # database units so that rounding cannot move an edge
    outline = db.DBox(0, 0, *size).to_itype(layout.dbu)
    for layer, entry in kit.items():
        used = indexes(entry["shapes"])
        extent = db.Box()
        for index in used:
            extent += top.bbox_per_layer(index)
        if extent.empty():
            continue
        cover = [box.to_itype(layout.dbu) for owner, box in obs if owner == layer]
        cover += [box.to_itype(layout.dbu) for pin in pins.values() for owner, box in pin["rects"] if owner == layer]
        how = "obstruction" if any(owner == layer for owner, _ in obs) else "pins"
        if not any(extent.inside(box) for box in cover):
            shapes = db.Region()
            for index in used:
                shapes.insert(db.Region(top.begin_shapes_rec(index)))
            left = shapes - db.Region(cover)
            if not left.is_empty():
                failures.append(f"layer {layer}: {left.count()} shapes outside the LEF, within {left.bbox().to_dtype(layout.dbu)}")
                continue
            how = "pins and obstruction" if how == "obstruction" else how
        print(f"lef check: {layer} covered by {how}")
        if not extent.inside(outline):
            beyond = max(outline.left - extent.left, outline.bottom - extent.bottom,
                         extent.right - outline.right, extent.top - outline.top) * layout.dbu
            print(f"note: {layer} reaches {beyond:.3f} um beyond the outline {outline.to_dtype(layout.dbu)}")

    return finish("lef check", failures)


if __name__ == "__main__":
    sys.exit(main())
