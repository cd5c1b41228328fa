#!/usr/bin/env python3
"""Pin map of the top from its DEF."""

import argparse
import hashlib
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
EDGES = ("west", "east", "south", "north")


class Fault(Exception):
    pass


def shown(path):
    path = Path(path).absolute()
    relative = os.path.relpath(path, ROOT)
    return str(path) if relative.startswith("..") else relative


def default_def():
    stages = os.environ.get("TOP_STAGES") or "build/mfe_top"
    return ROOT / stages / "final" / "mfe_top.def"


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Fault(f"cannot read {what} {shown(path)}: {error.strerror}")


# Expand the RTL port list of the top into bits
def rtl_ports(path):
    text = read_text(path, "RTL")
    header = re.search(r"\bmodule\s+mfe_top\s*\((.*?)\);", text, re.S)
    if not header:
        raise Fault(f"no port list of mfe_top in {shown(path)}")
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", re.M)
    for direction, msb, lsb, name in declaration.findall(header.group(1)):
        if msb:
            high, low = sorted((int(msb), int(lsb)), reverse=True)
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise Fault(f"no ports read from {shown(path)}")
    return ports


def supply_ports(path):
    names = re.findall(r"^\s*create_supply_port\s+(\S+)", read_text(path, "power intent"), re.M)
    if not names:
        raise Fault(f"no create_supply_port in {shown(path)}")
    return names


# Turn a pin shape by the orientation of its placement
def oriented(rect, orient):
    x1, y1, x2, y2 = rect
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
    }
    if orient not in turn:
        raise Fault(f"unknown pin orientation {orient}")
    corners = [turn[orient](x, y) for x, y in ((x1, y1), (x2, y2))]
    xs, ys = zip(*corners)
    return min(xs), min(ys), max(xs), max(ys)


def read_def(path):
    text = read_text(path, "DEF")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END\s+PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise Fault(f"{shown(path)} lacks UNITS, DIEAREA or PINS")
    scale = int(units.group(1))
    die = tuple(int(value) / scale for value in die.groups())
    pins = {}
    for entry in re.split(r"^\s*-\s+", section.group(2), flags=re.M)[1:]:
        tokens = entry.replace(";", " ").split()
        pin = {"name": tokens[0], "direction": "", "use": "SIGNAL", "ports": []}
        port = None
        index = 1
        while index < len(tokens):
            word = tokens[index]
            if word == "DIRECTION":
                pin["direction"] = tokens[index + 1].lower()
            elif word == "USE":
                pin["use"] = tokens[index + 1]
            elif word == "PORT" or (word == "LAYER" and port is None):
                port = {"shapes": [], "at": None}
                pin["ports"].append(port)
            if word == "LAYER":
                numbers = []
                cursor = index + 2
                while len(numbers) < 4 and cursor < len(tokens):
                    if re.fullmatch(r"-?\d+", tokens[cursor]):
                        numbers.append(int(tokens[cursor]))
                    cursor += 1
                if len(numbers) < 4:
                    raise Fault(f"unreadable shape of pin {pin['name']}")
                port["shapes"].append((tokens[index + 1], tuple(numbers)))
                index = cursor
                continue
            if word in ("PLACED", "FIXED", "COVER"):
                if port is None:
                    raise Fault(f"pin {pin['name']} is placed before any shape")
                port["at"] = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
                index += 6
                continue
            index += 1
        pins[pin["name"]] = pin
    declared = int(section.group(1))
    if declared != len(pins):
        raise Fault(f"{shown(path)} declares {declared} pins and lists {len(pins)}")
    return scale, die, pins


# Place every shape of a pin on the die, in um
def shapes(pin, scale):
    placed = []
    for port in pin["ports"]:
        if port["at"] is None:
            raise Fault(f"pin {pin['name']} has a port that is not placed")
        x, y, orient = port["at"]
        for layer, rect in port["shapes"]:
            x1, y1, x2, y2 = oriented(rect, orient)
            placed.append((layer, ((x + x1) / scale, (y + y1) / scale, (x + x2) / scale, (y + y2) / scale)))
    if not placed:
        raise Fault(f"pin {pin['name']} has no shape")
    return placed


def edge_of(rect, die):
    x1, y1, x2, y2 = rect
    touching = []
    if x1 <= die[0]:
        touching.append(("west", (y1 + y2) / 2))
    if x2 >= die[2]:
        touching.append(("east", (y1 + y2) / 2))
    if y1 <= die[1]:
        touching.append(("south", (x1 + x2) / 2))
    if y2 >= die[3]:
        touching.append(("north", (x1 + x2) / 2))
    return touching


def bit_key(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines)


def summary_rows(placed):
    groups = {}
    for edge, position, name, direction, layer in placed:
        base, bit = bit_key(name)
        group = groups.setdefault((edge, base), {"bits": [], "positions": [], "layers": set(), "direction": direction})
        group["bits"].append(bit)
        group["positions"].append(position)
        group["layers"].add(layer)
    rows = []
    for (edge, base), group in groups.items():
        bits = group["bits"]
        if bits == [-1]:
            label = f"``{base}``"
        elif sorted(bits) == list(range(min(bits), max(bits) + 1)):
            label = f"``{base}[{max(bits)}:{min(bits)}]``"
        else:
            label = f"``{base}``, {len(bits)} bits"
        rows.append((EDGES.index(edge), min(group["positions"]), edge, label, group["direction"], len(bits),
                     f"{min(group['positions']):.3f}", f"{max(group['positions']):.3f}", ", ".join(sorted(group["layers"]))))
    rows.sort()
    return [row[2:] for row in rows]


def write_map(out, def_path, digest, die, placed, taps):
    width, height = die[2] - die[0], die[3] - die[1]
    parts = [
        "Pin map",
        "-------",
        "",
        f"This file is generated by ``scripts/pin_map.py`` from ``{shown(def_path)}``",
        f"(die {width:.2f} x {height:.2f} um, SHA-256 ``{digest[:12]}``), and every port of the",
        "RTL and every supply port of the power intent is on it. After a new layout of the top,",
        "run ``python3 scripts/pin_map.py`` again rather than edit this file; it reads",
        "``$TOP_STAGES/final/mfe_top.def``, or the DEF that ``--def`` names, and fails if a port",
        "is missing. Positions are pin centres in um from the die's lower left corner, along y",
        "on the west and east edges and along x on the south and north edges.",
        "",
        table(["Edge", "Port", "Direction", "Pins", "From (um)", "To (um)", "Layer"], summary_rows(placed)),
        "",
        "Supply taps",
        "~~~~~~~~~~~",
        "",
        "Each rail enters at these shapes, whose centres are given.",
        "",
        table(["Rail", "Layer", "x (um)", "y (um)", "Size (um)"], taps),
    ]
    for edge in EDGES:
        rows = sorted((position, name, direction, layer) for side, position, name, direction, layer in placed if side == edge)
        title = f"{edge.capitalize()} edge"
        parts += ["", title, "~" * len(title), ""]
        if not rows:
            parts.append("No signal pin lies on this edge.")
            continue
        parts.append(table(["Position (um)", "Pin", "Direction", "Layer"],
                           [(f"{position:.3f}", f"``{name}``", direction, layer) for position, name, direction, layer in rows]))
    Path(out).write_text("\n".join(parts) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default=None,
                        help="top DEF (default: $TOP_STAGES/final/mfe_top.def, or build/mfe_top)")
    parser.add_argument("--rtl", default=ROOT / "rtl" / "mfe_top.sv")
    parser.add_argument("--upf", default=ROOT / "upf" / "mfe_top.upf")
    parser.add_argument("--out", default=ROOT / "doc" / "pin_map.rst")
    args = parser.parse_args()
    def_path = Path(args.def_path) if args.def_path else default_def()

    try:
        # Read the expected ports
        expected = rtl_ports(args.rtl)
        supplies = supply_ports(args.upf)
        print(f"pin_map: {len(expected)} port bits in {shown(args.rtl)}, supplies {' '.join(supplies)}")

        # Read the DEF
        print(f"pin_map: reading {shown(def_path)}")
        scale, die, pins = read_def(def_path)
        digest = hashlib.sha256(Path(def_path).read_bytes()).hexdigest()
        print(f"pin_map: {len(pins)} pins, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")

        # Compare the ports with the pins
        missing = [name for name in list(expected) + supplies if name not in pins]
        extra = [name for name in pins if name not in expected and name not in supplies]
        turned = [name for name, direction in expected.items()
                  if name in pins and pins[name]["direction"] != direction]
        faults = []
        if missing:
            faults.append(f"{len(missing)} port(s) missing from the DEF: {', '.join(missing[:12])}"
                          + (" and more" if len(missing) > 12 else ""))
        if extra:
            faults.append(f"{len(extra)} pin(s) of the DEF are no port of the RTL or power intent: {', '.join(extra[:12])}")
        if turned:
            faults.append(f"{len(turned)} pin(s) differ in direction from the RTL: {', '.join(turned[:12])}")
        if faults:
            raise Fault("; ".join(faults))

        # Place the signal pins on their edges
        placed = []
        for name in expected:
            pin = pins[name]
            layer, rect = shapes(pin, scale)[0]
            touching = edge_of(rect, die)
            if len(touching) != 1:
                raise Fault(f"pin {name} at {rect} touches {len(touching)} edges of the die, not one")
            edge, position = touching[0]
            placed.append((edge, position, name, pin["direction"], layer))
        taps = []
        for name in supplies:
            for layer, (x1, y1, x2, y2) in shapes(pins[name], scale):
                taps.append((name, layer, f"{(x1 + x2) / 2:.3f}", f"{(y1 + y2) / 2:.3f}", f"{x2 - x1:.2f} x {y2 - y1:.2f}"))
        for edge in EDGES:
            print(f"pin_map: {sum(1 for item in placed if item[0] == edge)} pins on the {edge} edge")
        print(f"pin_map: {len(taps)} supply taps")

        # Write the map
        write_map(args.out, def_path, digest, die, placed, taps)
        print(f"pin_map: wrote {shown(args.out)}")
    except Fault as fault:
        print(f"pin_map: error: {fault}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
