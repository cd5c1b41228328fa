"""Static IR drop of each rail from a sign-off run, at the workload's power and scaled.

    python3 scripts/handoff_ir.py --run build/signoff/NAME --rails R1,R2 [--scale 1.25] \
        --volts V [--source FOLDER] [--limit PERCENT] [--def LEVEL.def] [--block-run BLOCK=DIR] [--pictures DIR] --output SUMMARY.txt

Each rail's drop is read from the run's ir/RAIL.voltage.csv (instance pins) and checked
against the worst drop that ir/RAIL.log states. A static drop is the grid's resistance
times the current, so it scales linearly with power: the scaled columns are the drop
times --scale. With --block-run, a rail that the block shares gets the block's own worst
drop added to the top's worst drop at the block's pins. With --pictures, a drop map of
each rail is written as PNG, on the outline of --def.
"""

import argparse
import csv
import os
import re
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_common import def_components

# Glyphs of 5 x 7 pixels, one string of five bits a row
FONT = {
    " ": "00000 00000 00000 00000 00000 00000 00000",
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    "A": "01110 10001 10001 11111 10001 10001 10001", "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110", "D": "11100 10010 10001 10001 10001 10010 11100",
    "E": "11111 10000 10000 11110 10000 10000 11111", "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111", "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110", "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001", "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001", "N": "10001 10001 11001 10101 10011 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110", "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101", "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110", "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110", "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010", "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 10001 01010 00100 00100 00100", "Z": "11111 00001 00010 00100 01000 10000 11111",
    ".": "00000 00000 00000 00000 00000 01100 01100", ",": "00000 00000 00000 00000 01100 00100 01000",
    "%": "11000 11001 00010 00100 01000 10011 00011", ":": "00000 01100 01100 00000 01100 01100 00000",
    "_": "00000 00000 00000 00000 00000 00000 11111", "/": "00000 00001 00010 00100 01000 10000 00000",
    "-": "00000 00000 00000 11111 00000 00000 00000", "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000", "+": "00000 00100 00100 11111 00100 00100 00000",
    "=": "00000 00000 11111 00000 11111 00000 00000",
}


def read_log(path):
    text = open(path).read()
    figures = {}
    for key, label in (("supply", "Supply voltage"), ("worst", "Worstcase IR drop"), ("power", "Total power")):
        found = re.search(rf"^{label}\s*:\s*(\S+)", text, re.M)
        if not found:
            raise SystemExit(f"ir: no '{label}' in {path}")
        figures[key] = float(found.group(1))
    return figures


def read_voltages(path):
    points = []
    with open(path) as source:
        rows = csv.reader(source)
        header = next(rows, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise SystemExit(f"ir: unexpected header in {path}: {header}")
        for row in rows:
            if len(row) != 6:
                raise SystemExit(f"ir: unread row in {path}: {row}")
            points.append((row[0], float(row[3]), float(row[4]), float(row[5])))
    if not points:
        raise SystemExit(f"ir: no voltages in {path}")
    return points


def rail_drop(run, rail):
    """Drop at every pin of the rail, in volts, with the log's figures."""
    log = read_log(os.path.join(run, "ir", f"{rail}.log"))
    points = read_voltages(os.path.join(run, "ir", f"{rail}.voltage.csv"))
    ground = log["supply"] == 0.0
    drops = [(name, x, y, volts if ground else log["supply"] - volts) for name, x, y, volts in points]
    # Of equal drops, name a cell with logic rather than a filler
    worst = max(drops, key=lambda point: (point[3], not point[0].startswith("FILLER")))
    # The log gives three digits, so agree to within one unit of the last
    if abs(worst[3] - log["worst"]) > 0.01 * log["worst"] + 1e-6:
        raise SystemExit(f"ir: {rail} worst drop {worst[3]:.6f} V in the voltages, {log['worst']:.6f} V in the log")
    return log, drops, worst


def colour(fraction):
    """Blue through green and yellow to red."""
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 180, 200)), (0.6, (90, 200, 60)), (0.8, (240, 210, 40)), (1.0, (220, 40, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def draw_text(image, x, y, text, scale=2, ink=(0, 0, 0)):
    for char in text.upper():
        glyph = FONT.get(char, FONT[" "]).split()
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    fill(image, x + column * scale, y + row * scale, scale, scale, ink)
        x += 6 * scale


def fill(image, x, y, width, height, ink):
    for row in range(max(y, 0), min(y + height, len(image))):
        for column in range(max(x, 0), min(x + width, len(image[0]))):
            image[row][column] = ink


def write_png(path, image, notes):
    height, width = len(image), len(image[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    text = b"".join(chunk(b"tEXt", key.encode() + b"\x00" + value.encode()) for key, value in notes.items())
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + text + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def picture(path, level, rail, run, drops, worst, outline, supply):
    """Drop map: the worst drop of the pins in each pixel, on the level's outline."""
    width = 640
    scale = (width - 40) / outline[0]
    map_height = round(outline[1] * scale)
    top, left = 52, 20
    image = [[(255, 255, 255)] * width for _ in range(top + map_height + 60)]
    fill(image, left, top, round(outline[0] * scale), map_height, (225, 225, 225))
    peak = worst[3] or 1.0
    size = 9 if len(drops) < 50 else 2
    cells = {}
    for name, x, y, drop in drops:
        key = (left + int(x * scale), top + map_height - 1 - int(y * scale))
        cells[key] = max(cells.get(key, 0.0), drop)
    for (x, y), drop in sorted(cells.items(), key=lambda item: item[1]):
        fill(image, x - size // 2, y - size // 2, size, size, colour(drop / peak))
    if len(drops) < 50:
        for name, x, y, drop in drops:
            draw_text(image, left + int(x * scale) + 8, top + map_height - int(y * scale) - 7, f"{drop * 1000:.2f} MV")
    name, x, y, drop = worst
    draw_text(image, 8, 6, f"{level} {rail} STATIC DROP, RUN {os.path.basename(run)}")
    draw_text(image, 8, 26, f"WORST {drop * 1000:.2f} MV ({100 * drop / supply:.2f}%) AT {x:.0f},{y:.0f} UM")
    bar_top = top + map_height + 12
    for step in range(300):
        fill(image, left + step, bar_top, 1, 14, colour(step / 299))
    draw_text(image, left + 310, bar_top, f"0 TO {drop * 1000:.2f} MV")
    draw_text(image, left, bar_top + 24, "SCRIPTS/HANDOFF_IR.PY", scale=1, ink=(90, 90, 90))
    write_png(path, image, {"Title": f"{level} {rail} static IR drop, sign-off run {run}",
                            "Software": "scripts/handoff_ir.py"})


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True)
    parser.add_argument("--source", help="the run's own folder, where --run is a copy")
    parser.add_argument("--rails", required=True)
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit", type=float)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--block-run", action="append", default=[])
    parser.add_argument("--pictures")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    source = args.source or args.run
    level = os.path.basename(os.path.normpath(source))
    limit = f"{args.limit:g}" if args.limit is not None else "-"
    both_limit = f"{2 * args.limit:g}" if args.limit is not None else "-"
    if args.pictures and not args.def_file:
        raise SystemExit("ir: --pictures needs --def for the outline")
    outline = read_outline(args.def_file) if args.def_file else None

    lines = [f"# Static IR drop of {level} from sign-off run {source}, written by scripts/handoff_ir.py",
             f"# Drop in mV and in % of {args.volts:g} V; the scaled columns are x{args.scale:g}, since static drop is linear in current",
             "# The limit is each level's share at the workload's power, and the two levels' together on rows into a block",
             "rail\tpower_mw\tdrop_mv\tdrop_pct\tworst_at\tx_um\ty_um\tscaled_mv\tscaled_pct\tlimit_pct"]
    for rail in args.rails.split(","):
        log, drops, worst = rail_drop(args.run, rail)
        name, x, y, drop = worst
        lines.append(f"{rail}\t{log['power'] * 1000:.2f}\t{drop * 1000:.3f}\t{100 * drop / args.volts:.3f}\t{name}\t"
                     f"{x:.1f}\t{y:.1f}\t{args.scale * drop * 1000:.3f}\t{100 * args.scale * drop / args.volts:.3f}\t{limit}")
        print(f"ir: {level} {rail}: {drop * 1000:.2f} mV ({100 * drop / args.volts:.2f}%) at {name} ({x:.1f}, {y:.1f}), "
              f"{args.scale * drop * 1000:.2f} mV ({100 * args.scale * drop / args.volts:.2f}%) at x{args.scale:g}")

        # Add a block's own drop to the top's drop at the block's pins
        for block, block_run in (entry.split("=", 1) for entry in args.block_run):
            if not os.path.exists(os.path.join(block_run, "ir", f"{rail}.log")):
                continue
            if not args.def_file:
                raise SystemExit("ir: --block-run needs --def to find the block's instances")
            copies = {name for name, master in def_components(args.def_file) or [] if master == block}
            pins = [point for point in drops if point[0] in copies]
            if not pins:
                raise SystemExit(f"ir: {rail} has no pin of a {block} instance in {args.run}")
            _, _, inner = rail_drop(block_run, rail)
            edge = max(pins, key=lambda point: point[3])
            both = edge[3] + inner[3]
            lines.append(f"{rail} in {block}\t-\t{both * 1000:.3f}\t{100 * both / args.volts:.3f}\t"
                         f"{edge[0]}/{inner[0]}\t-\t-\t{args.scale * both * 1000:.3f}\t"
                         f"{100 * args.scale * both / args.volts:.3f}\t{both_limit}")
            print(f"ir: {level} {rail} into {block}: {edge[3] * 1000:.2f} mV at {edge[0]}'s pins and "
                  f"{inner[3] * 1000:.2f} mV inside, {both * 1000:.2f} mV ({100 * both / args.volts:.2f}%)")

        if args.pictures:
            path = os.path.join(args.pictures, f"{level}_{rail}_drop.png")
            picture(path, level, rail, source, drops, worst, outline, args.volts)
            print(f"ir: wrote {path}")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\nend\n")
    print(f"ir: wrote {args.output}")
    return 0


def read_outline(def_file):
    """Width and height of the DEF's die, in um."""
    with open(def_file) as lines:
        units = None
        for line in lines:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found and units:
                x0, y0, x1, y1 = (int(value) for value in found.groups())
                return (x1 - x0) / units, (y1 - y0) / units
    raise SystemExit(f"ir: no DIEAREA in {def_file}")


if __name__ == "__main__":
    sys.exit(main())
