"""Floorplan and scan target check of a placed level.

Run it with OpenROAD's Python:

    openroad -python -no_splash -exit scripts/check_floorplan.py --level mfe_top \
        --def build/mfe_top/place/mfe_top.def --lef TECH.lef --lef CELLS.lef ... \
        --settings flow/mfe_top/settings.tcl --report build/mfe_top/checks/floorplan_top.txt

Every item prints PASS or FAIL as it is judged. An item that cannot be judged fails.
The run ends with the count of passed and failed items, and exits 1 if any failed.
"""

import argparse
import fnmatch
import re
import sys

import odb
from openroad import Design, Tech

# Targets of each level
TARGETS = {
    "mfe_top": {
        "utilization": (64.0, 3.0),
        "aspect": (1.1, 0.05),
        "min_halo": 2.0,
        "signal_top": "TopMetal1",
        "supply_top": "TopMetal2",
        "supply_only": ["TopMetal2"],
        "pin_sides": {
            "west": ["clk_pix", "rst_n", "pix_*"],
            "east": ["flag_*", "vec_*"],
            "south": ["tck", "tms", "tdi", "trst_n", "tdo", "scan_*", "test_mode", "pwr_*"],
        },
        "middle_of_edge": {},
        "level_with_slices": {"pix_data": (64, "west"), "flag_data": (32, "east")},
        "max_channel": 50.0,
        "own_chains": 4,
        "chains_per_block": 4,
        "blocks": 4,
    },
    "mfe_slice": {
        "utilization": (62.0, 3.0),
        "aspect": None,
        "min_halo": 2.0,
        "signal_top": "Metal5",
        "supply_top": "TopMetal1",
        "supply_only": ["TopMetal1"],
        "pin_sides": {
            "west": ["clk_pix", "rst_n", "slice_id*", "px_*", "thr_*", "win_*", "cnt_*", "bist_*",
                     "scan_en", "test_mode", "scan_in*"],
            "east": ["flg_*", "mv_*", "scan_out*"],
            "north": ["nb_n_*"],
            "south": ["nb_s_*"],
        },
        "middle_of_edge": {},
        "level_with_slices": {},
        "max_channel": None,
        "own_chains": 4,
        "chains_per_block": 0,
        "blocks": 0,
    },
}

SLICE_MASTER = "mfe_slice"
TABLE_MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
LINEBUF_MASTER = "RM_IHPSG13_1P_64x64_c2_bm_bist"
FILL_PATTERN = re.compile(r"fill|decap", re.IGNORECASE)
# Cells that a scan path passes unchanged: buffers, inverters, delay cells and clamp gates
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate|clkbuf|and2)_")
DEFAULT_SYNC_FIRST = r"sync[^./]*[./]meta(\$|$)"


class Check:
    """Collects the verdict of each item and prints it as it goes."""

    def __init__(self, report_path, pending=None, prefix=""):
        self.lines = []
        self.passed = 0
        self.failed = 0
        self.open = 0
        self.report_path = report_path
        self.pending = pending or {}
        self.prefix = prefix
        self.seen = set()

    def say(self, text):
        print(text, flush=True)
        self.lines.append(text)

    def item(self, name, ok, detail):
        key = self.prefix + name.replace(" ", "_")
        self.seen.add(key)
        if key in self.pending and not ok:
            self.open += 1
            self.say(f"OPEN {name}: {detail} [pending: {self.pending[key]}]")
            return
        if key in self.pending:
            ok = False
            detail += f"; nothing fails under the pending row {key}: remove the row"
        verdict = "PASS" if ok else "FAIL"
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        self.say(f"{verdict} {name}: {detail}")

    def finish(self):
        for key in sorted(set(self.pending) - self.seen):
            self.failed += 1
            self.say(f"FAIL pending: the row {key} names no item of this check")
        self.say(f"{self.passed} passed, {self.open} open, {self.failed} failed")
        if self.report_path:
            with open(self.report_path, "w") as report:
                report.write("\n".join(self.lines) + "\n")
        return 1 if self.failed else 0


def read_pending(path, prefix):
    """Rows of the pending list that hold items of this check open, by key."""
    rows = {}
    if not path:
        return rows
    with open(path) as pending:
        for line in pending:
            parts = line.strip().split(None, 1)
            if parts and parts[0].startswith(prefix):
                if len(parts) < 2:
                    raise SystemExit(f"check_floorplan: pending row {parts[0]} has no reason")
                rows[parts[0]] = parts[1]
    return rows


def arguments():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", help="placed design as DEF")
    parser.add_argument("--odb", help="placed design as an OpenROAD database")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF, in order")
    parser.add_argument("--settings", help="the level's flow settings (Tcl)")
    parser.add_argument("--signal-layers", help="the flow's signal layers as MIN-MAX, where no settings file has them")
    parser.add_argument("--supply-top-layer", help="the flow's top supply layer, where no settings file has it")
    parser.add_argument("--sync-first", default=DEFAULT_SYNC_FIRST,
                        help="regular expression for the first stage of a synchronizer")
    parser.add_argument("--report", help="file that receives the verdicts")
    parser.add_argument("--pending", help="the project's pending list; rows check_floorplan_LEVEL_ITEM hold items open")
    return parser.parse_args()


def microns(value, units):
    return value / units


def name_matches(name, patterns):
    base = name.split("[")[0]
    return any(fnmatch.fnmatchcase(name, p) or fnmatch.fnmatchcase(base, p) for p in patterns)


def supply_net(inst):
    for iterm in inst.getITerms():
        if iterm.getSigType() == "POWER" and iterm.getNet() is not None:
            return iterm.getNet().getName()
    return None


# Utilization
def check_utilization(check, block, level, units):
    target, margin = TARGETS[level]["utilization"]
    core = block.getCoreArea()
    area = float(core.dx()) * core.dy()
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        size = float(master.getWidth()) * master.getHeight()
        if level == "mfe_top" and master.getName() == SLICE_MASTER:
            area -= size
        elif not FILL_PATTERN.search(master.getName()):
            used += size
    if area <= 0:
        check.item("utilization", False, "the core has no area outside the slices")
        return
    value = 100.0 * used / area
    where = "outside the slices" if level == "mfe_top" else "of the core"
    check.item("utilization", abs(value - target) <= margin,
               f"{value:.1f} % {where} ({used / units / units:.0f} of {area / units / units:.0f} um2), "
               f"target {target:.0f} % +-{margin:.0f}")


# Outline, width to height
def check_aspect(check, block, level, units):
    target, margin = TARGETS[level]["aspect"]
    die = block.getDieArea()
    if die.dy() <= 0:
        check.item("aspect", False, "the die has no height")
        return
    value = die.dx() / die.dy()
    check.item("aspect", abs(value - target) <= margin,
               f"die {die.dx() / units:.2f} x {die.dy() / units:.2f} um, {value:.3f}:1, "
               f"target about {target}:1 (+-{margin})")


# Keep-outs around macros
def overlap(a, b):
    """Intersection of two boxes given as (x1, y1, x2, y2), or None."""
    box = (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def covered(box, covers):
    """Whether one of the boxes in covers holds box whole."""
    return any(c[0] <= box[0] and c[1] <= box[1] and c[2] >= box[2] and c[3] >= box[3] for c in covers)


def check_halos(check, block, level, units, settings):
    minimum = TARGETS[level]["min_halo"] * units
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        check.item("halos", False, "no macro found")
        return
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    rows = [(r.getBBox().xMin(), r.getBBox().yMin(), r.getBBox().xMax(), r.getBBox().yMax()) for r in block.getRows()]
    blockages = [(b.getBBox().xMin(), b.getBBox().yMin(), b.getBBox().xMax(), b.getBBox().yMax())
                 for b in block.getBlockages() if not b.isSoft()]
    outlines = [(m.getBBox().xMin(), m.getBBox().yMin(), m.getBBox().xMax(), m.getBBox().yMax()) for m in macros]
    problems = []
    kinds = set()
    for macro, outline in zip(macros, outlines):
        halo = macro.getHalo()
        widths = [halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()] if halo is not None else [0, 0, 0, 0]
        planned = settings.get("halo", {}).get(macro.getMaster().getName())
        if planned is not None and abs(min(widths) / units - planned) > 1e-3:
            problems.append(f"{macro.getName()} halo {min(widths) / units:.2f} um, the flow sets {planned:.2f}")
        if min(widths) >= minimum:
            kinds.add("halos")
        else:
            # Without a halo, no row may reach into the ring around the macro unless a
            # blockage or another macro covers it
            x1, y1, x2, y2 = outline
            ring = [(x1 - minimum, y1 - minimum, x1, y2 + minimum), (x2, y1 - minimum, x2 + minimum, y2 + minimum),
                    (x1, y1 - minimum, x2, y1), (x1, y2, x2, y2 + minimum)]
            open_rows = [part for strip in ring for row in rows
                         for part in [overlap(strip, row)] if part and not covered(part, blockages + outlines)]
            if open_rows:
                problems.append(f"{macro.getName()} has neither a halo nor rows kept {minimum / units:.1f} um away")
                continue
            kinds.add("cut rows")
        x1 = outline[0] - max(widths[0], minimum)
        y1 = outline[1] - max(widths[1], minimum)
        x2 = outline[2] + max(widths[2], minimum)
        y2 = outline[3] + max(widths[3], minimum)
        inside = sum(1 for cell in cells if overlap((cell.getBBox().xMin(), cell.getBBox().yMin(),
                                                     cell.getBBox().xMax(), cell.getBBox().yMax()), (x1, y1, x2, y2)))
        if inside:
            problems.append(f"{inside} cells inside the keep-out of {macro.getName()}")
    check.item("halos", not problems,
               "; ".join(problems[:6]) if problems else
               f"{len(macros)} macros keep at least {minimum / units:.1f} um clear of cells, by {' and '.join(sorted(kinds))}")


# Pin sides
def pin_side(box, die, tolerance):
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    side = min(distances, key=distances.get)
    return side if distances[side] <= tolerance else None


def check_pin_sides(check, block, level, units):
    die = block.getDieArea()
    groups = TARGETS[level]["pin_sides"]
    wrong = []
    unassigned = []
    unplaced = []
    count = 0
    places = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        expected = [side for side, patterns in groups.items() if name_matches(name, patterns)]
        if not expected:
            unassigned.append(name)
            continue
        pins = bterm.getBPins()
        boxes = [box for pin in pins for box in pin.getBoxes()]
        if not boxes:
            unplaced.append(name)
            continue
        count += 1
        side = pin_side(boxes[0], die, units)
        places[name] = boxes[0]
        if side != expected[0]:
            wrong.append(f"{name} on {side or 'no edge'}, planned {expected[0]}")
    problems = []
    if unassigned:
        problems.append(f"{len(unassigned)} ports in no group, such as {unassigned[0]}")
    if unplaced:
        problems.append(f"{len(unplaced)} ports without a pin, such as {unplaced[0]}")
    if wrong:
        problems.append(f"{len(wrong)} pins on the wrong edge, such as {wrong[0]}")
    check.item("pin sides", not problems and count > 0,
               "; ".join(problems) if problems else
               f"{count} pins on their planned edges ({', '.join(sorted(groups))})")

    for side, (patterns, share) in TARGETS[level]["middle_of_edge"].items():
        chosen = [box for name, box in places.items() if name_matches(name, patterns)]
        if not chosen:
            check.item(f"pins mid {side}", False, f"no pin matches {' '.join(patterns)}")
            continue
        if side in ("west", "east"):
            low, high = die.yMin(), die.yMax()
            values = [(box.yMin() + box.yMax()) / 2 for box in chosen]
        else:
            low, high = die.xMin(), die.xMax()
            values = [(box.xMin() + box.xMax()) / 2 for box in chosen]
        middle = (low + high) / 2
        half = share * (high - low) / 2
        outside = [v for v in values if abs(v - middle) > half]
        check.item(f"pins mid {side}", not outside,
                   f"{len(chosen)} pins of {' '.join(patterns)} span "
                   f"{min(values) / units:.0f} to {max(values) / units:.0f} um, "
                   f"{'all' if not outside else 'not all'} within the middle {share * 100:.0f} % of the {side} edge")


# Macro places and orientations
def signal_pin_box(inst):
    boxes = [iterm.getBBox() for iterm in inst.getITerms()
             if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getMTerm().getMPins()]
    if not boxes:
        return None
    return (min(b.xMin() for b in boxes), min(b.yMin() for b in boxes),
            max(b.xMax() for b in boxes), max(b.yMax() for b in boxes))


def pin_edge(inst):
    """The edge of the instance that its signal pins lie on."""
    pins = signal_pin_box(inst)
    if pins is None:
        return None
    box = inst.getBBox()
    gaps = {
        "west": pins[0] - box.xMin(),
        "east": box.xMax() - pins[2],
        "south": pins[1] - box.yMin(),
        "north": box.yMax() - pins[3],
    }
    return min(gaps, key=gaps.get)


def find_macros(block, master, pattern):
    regex = re.compile(pattern)
    return [inst for inst in block.getInsts()
            if inst.getMaster().getName() == master and regex.search(inst.getName())]


def check_channels(check, block, units):
    limit = TARGETS["mfe_top"]["max_channel"]
    slices = sorted(find_macros(block, SLICE_MASTER, r""), key=lambda inst: inst.getBBox().yMin())
    if len(slices) < 2:
        check.item("channels", False, f"{len(slices)} slices found, so no channel can be measured")
        return
    widths = []
    for lower, upper in zip(slices, slices[1:]):
        widths.append((upper.getBBox().yMin() - lower.getBBox().yMax()) / units)
    wide = [width for width in widths if width > limit + 1e-6 or width < 0]
    check.item("channels", not wide,
               f"channels between slices {', '.join(f'{width:.2f}' for width in widths)} um, "
               f"{'all' if not wide else 'not all'} within 0 to {limit:.0f} um")


def check_level_pins(check, block, units):
    slices = {inst.getName(): inst.getBBox() for inst in find_macros(block, SLICE_MASTER, r"")}
    for port, (width, side) in TARGETS["mfe_top"]["level_with_slices"].items():
        problems = []
        count = 0
        for bterm in block.getBTerms():
            match = re.fullmatch(rf"{port}\[(\d+)\]", bterm.getName())
            if not match:
                continue
            bit = int(match.group(1))
            box = slices.get(f"u_slice{bit // width}")
            boxes = [pin_box for pin in bterm.getBPins() for pin_box in pin.getBoxes()]
            if box is None or not boxes:
                problems.append(f"{bterm.getName()} has no pin or no slice u_slice{bit // width}")
                continue
            count += 1
            middle = (boxes[0].yMin() + boxes[0].yMax()) / 2
            if not box.yMin() <= middle <= box.yMax():
                problems.append(f"{bterm.getName()} at {middle / units:.1f} um, outside u_slice{bit // width} "
                                f"({box.yMin() / units:.1f} to {box.yMax() / units:.1f} um)")
        check.item(f"{port} by slice", not problems and count > 0,
                   f"{len(problems)} of {count} pins misplaced, such as {problems[0]}" if problems else
                   f"{count} pins on the {side} edge, each level with its quarter's slice")


def check_top_macros(check, block, units):
    core = block.getCoreArea()
    rows = block.getRows()
    site = rows[0].getSite() if rows else None
    slices = sorted(find_macros(block, SLICE_MASTER, r""), key=lambda inst: inst.getName())
    names = [inst.getName() for inst in slices]
    problems = []
    if names != [f"u_slice{index}" for index in range(4)]:
        problems.append(f"slices found: {' '.join(names) or 'none'}")
    for inst in slices:
        if inst.getOrient() != "R0":
            problems.append(f"{inst.getName()} is {inst.getOrient()}, planned R0")
        x, y = inst.getLocation()
        if site is None:
            problems.append("no rows to tell the grid")
        elif (x - core.xMin()) % site.getWidth() or (y - core.yMin()) % site.getHeight():
            problems.append(f"{inst.getName()} at {x / units:.3f} {y / units:.3f} is off the row grid")
    heights = [inst.getLocation()[1] for inst in slices]
    if heights != sorted(heights, reverse=True):
        problems.append("slices are not in order from north (u_slice0) to south (u_slice3)")
    if len({inst.getLocation()[0] for inst in slices}) > 1:
        problems.append("slices do not share one x")
    check.item("slices", not problems,
               "; ".join(problems) if problems else
               "u_slice0 to u_slice3 north to south, R0, one x, on the row grid")

    problems = []
    west_edge = min((inst.getBBox().xMin() for inst in slices), default=core.xMax())
    for index, end in ((0, "north"), (1, "south")):
        found = find_macros(block, TABLE_MASTER, rf"(^|\.)u_table{index}(\.|$)")
        if len(found) != 1:
            problems.append(f"{len(found)} instances of {TABLE_MASTER} for u_table{index}")
            continue
        inst = found[0]
        box = inst.getBBox()
        if inst.getOrient() != "R90":
            problems.append(f"{inst.getName()} is {inst.getOrient()}, planned R90")
        if box.xMax() > west_edge:
            problems.append(f"{inst.getName()} reaches past the west column")
        reach = 10 * units
        if end == "north" and core.yMax() - box.yMax() > reach:
            problems.append(f"{inst.getName()} is not at the north end of the west column")
        if end == "south" and box.yMin() - core.yMin() > reach:
            problems.append(f"{inst.getName()} is not at the south end of the west column")
        edge = pin_edge(inst)
        if edge != "east":
            problems.append(f"{inst.getName()} has its pins facing {edge}, planned east")
    check.item("tables", not problems,
               "; ".join(problems) if problems else
               "u_table0 north and u_table1 south in the west column, R90, pins facing east")


def check_slice_macros(check, block, units):
    core = block.getCoreArea()
    problems = []
    lanes = [inst for inst in block.getInsts()
             if re.search(r"(^|\.)u_lane(\d+|\\?\[\d+\\?\])\.", inst.getName()) and inst.isPlaced()]
    if not lanes:
        check.item("line buffers", False, "no placed cell of u_lane0 to u_lane7 to face")
        return
    lane_x = sum((inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 for inst in lanes) / len(lanes)
    lane_y = sum((inst.getBBox().yMin() + inst.getBBox().yMax()) / 2 for inst in lanes) / len(lanes)
    planned = {0: ("R0", "north"), 1: ("MX", "south"), 2: (None, None)}
    for index, (orient, end) in planned.items():
        found = find_macros(block, LINEBUF_MASTER, rf"(^|\.)u_buf{index}(\.|$)")
        if len(found) != 1:
            problems.append(f"{len(found)} instances of {LINEBUF_MASTER} for u_buf{index}")
            continue
        inst = found[0]
        box = inst.getBBox()
        if orient and inst.getOrient() != orient:
            problems.append(f"{inst.getName()} is {inst.getOrient()}, planned {orient}")
        if end == "north" and core.yMax() - box.yMax() > 10 * units:
            problems.append(f"{inst.getName()} is not at the north edge")
        if end == "south" and box.yMin() - core.yMin() > 10 * units:
            problems.append(f"{inst.getName()} is not at the south edge")
        edge = pin_edge(inst)
        facing = {"south": lane_y < box.yMin(), "north": lane_y > box.yMax(),
                  "west": lane_x < box.xMin(), "east": lane_x > box.xMax()}.get(edge, False)
        if not facing:
            problems.append(f"{inst.getName()} has its pins facing {edge}, away from the lanes")
    check.item("line buffers", not problems,
               "; ".join(problems) if problems else
               "u_buf0 north R0, u_buf1 south MX, all three with their pins facing the lanes")

    turned = [inst.getName() for inst in block.getInsts()
              if inst.getMaster().isBlock() and inst.getOrient() in ("R90", "R270", "MXR90", "MYR90")]
    check.item("macro orientation", not turned,
               f"turned by a right angle: {' '.join(turned)}" if turned else
               "every SRAM keeps its long side horizontal")


def check_macro_overlaps(check, block, units):
    die = block.getDieArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    problems = []
    for inst in macros:
        box = inst.getBBox()
        if not inst.isPlaced():
            problems.append(f"{inst.getName()} is not placed")
        elif box.xMin() < die.xMin() or box.yMin() < die.yMin() or box.xMax() > die.xMax() or box.yMax() > die.yMax():
            problems.append(f"{inst.getName()} leaves the die")
    for index, first in enumerate(macros):
        a = first.getBBox()
        for second in macros[index + 1:]:
            b = second.getBBox()
            if a.xMax() > b.xMin() and b.xMax() > a.xMin() and a.yMax() > b.yMin() and b.yMax() > a.yMin():
                problems.append(f"{first.getName()} overlaps {second.getName()}")
    check.item("macros placed", not problems and bool(macros),
               "; ".join(problems[:6]) if problems else f"{len(macros)} macros inside the die, none overlapping")


# Routing layers
def wire_layers(net):
    """Layers of a net's routed wire."""
    layers = set()
    wire = net.getWire()
    if wire is None:
        return layers
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None:
            layers.add(layer.getName())
    return layers


def sbox_layers(sbox):
    if not sbox.isVia():
        return [sbox.getTechLayer().getName()]
    via = sbox.getBlockVia() or sbox.getTechVia()
    return [via.getBottomLayer().getName(), via.getTopLayer().getName()]


def check_layers(check, tech, block, level, settings):
    target = TARGETS[level]
    order = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
    problems = []

    signal = settings.get("signal_layers")
    supply = settings.get("supply_top_layer")
    if not signal:
        problems.append("the flow's signal layers are not known")
    elif signal[-1] not in order:
        problems.append(f"the flow's top signal layer {signal[-1]} is no routing layer")
    elif order[signal[-1]] > order[target["signal_top"]]:
        problems.append(f"the flow routes signals up to {signal[-1]}, above {target['signal_top']}")
    if not supply:
        problems.append("the flow's top supply layer is not known")
    elif supply != target["supply_top"]:
        problems.append(f"the flow's top supply layer is {supply}, planned {target['supply_top']}")

    signal_top = order[target["signal_top"]]
    supply_top = order[target["supply_top"]]
    routed = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for sbox in swire.getWires():
                    for name in sbox_layers(sbox):
                        if order.get(name, 0) > supply_top:
                            problems.append(f"supply {net.getName()} on {name}")
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                for name in sbox_layers(sbox):
                    if order.get(name, 0) > signal_top:
                        problems.append(f"signal {net.getName()} has a special wire on {name}")
        layers = wire_layers(net)
        if layers:
            routed += 1
        for name in layers:
            if order.get(name, 0) > signal_top or name in target["supply_only"]:
                problems.append(f"signal {net.getName()} routed on {name}")
    for bterm in block.getBTerms():
        limit = supply_top if bterm.getSigType() in ("POWER", "GROUND") else signal_top
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if order.get(box.getTechLayer().getName(), 0) > limit:
                    problems.append(f"pin {bterm.getName()} on {box.getTechLayer().getName()}")
    detail = (f"signals up to {signal[-1] if signal else '?'} (limit {target['signal_top']}), "
              f"supply up to {supply or '?'} (limit {target['supply_top']}), "
              f"{' '.join(target['supply_only'])} for supply only, {routed} routed signal nets")
    check.item("routing layers", not problems, "; ".join(problems[:6]) if problems else detail)


# Scan chains
class Netlist:
    """Connectivity of the placed level, for tracing scan chains."""

    def __init__(self, block, sync_first):
        self.block = block
        self.sync_first = re.compile(sync_first)

    @staticmethod
    def is_scan_flop(inst):
        return any(mterm.getName() == "SCD" for mterm in inst.getMaster().getMTerms())

    def sinks(self, net, seen=None, depth=0):
        """Scan data inputs, block scan inputs and scan output ports that a net reaches through
        buffers, inverters and clamp gates."""
        if net is None or depth > 40:
            return []
        seen = seen if seen is not None else set()
        if net.getName() in seen:
            return []
        seen.add(net.getName())
        found = []
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(("port", bterm.getName(), None))
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if inst.getMaster().isBlock():
                if pin.startswith("scan_in"):
                    found.append(("block", inst.getName(), pin))
            elif self.is_scan_flop(inst):
                if pin == "SCD":
                    found.append(("flop", inst.getName(), pin))
            elif PASS_THROUGH.match(inst.getMaster().getName()):
                for out in inst.getITerms():
                    if out.isOutputSignal():
                        found.extend(self.sinks(out.getNet(), seen, depth + 1))
        return found

    def outputs(self, inst):
        return [iterm.getNet() for iterm in inst.getITerms()
                if iterm.isOutputSignal() and iterm.getNet() is not None]

    def trace(self, port_name):
        """Follow one chain from its scan input port; returns (elements, end, problem)."""
        bterm = self.block.findBTerm(port_name)
        if bterm is None or bterm.getNet() is None:
            return [], None, f"{port_name} drives nothing"
        elements = []
        frontier = self.sinks(bterm.getNet())
        while True:
            if not frontier and not elements:
                return elements, None, f"{port_name} reaches no scan flop, block or scan output"
            if not frontier:
                return elements, None, f"the chain from {port_name} stops after {len(elements)} elements"
            if len(frontier) > 1:
                return elements, None, f"the chain from {port_name} forks into {len(frontier)} ways"
            kind, name, pin = frontier[0]
            if kind == "port":
                return elements, name, None
            inst = self.block.findInst(name)
            elements.append((kind, inst))
            if len(elements) > 100000:
                return elements, None, f"the chain from {port_name} does not end"
            if kind == "block":
                out_pin = pin.replace("scan_in", "scan_out")
                iterm = inst.findITerm(out_pin)
                frontier = self.sinks(iterm.getNet() if iterm else None)
            else:
                frontier = []
                for net in self.outputs(inst):
                    frontier.extend(self.sinks(net))


def check_scan(check, block, level, sync_first):
    target = TARGETS[level]
    netlist = Netlist(block, sync_first)
    inputs = sorted((b.getName() for b in block.getBTerms() if b.getName().startswith("scan_in")),
                    key=lambda name: int(re.search(r"\d+", name).group()) if re.search(r"\d+", name) else 0)
    expected = target["own_chains"] + target["chains_per_block"] * target["blocks"]
    own_flops = [inst for inst in block.getInsts()
                 if not inst.getMaster().isBlock() and netlist.is_scan_flop(inst)]
    chains = []
    open_ports = []
    for port in inputs:
        elements, end, problem = netlist.trace(port)
        if problem:
            open_ports.append(problem)
        else:
            chains.append((port, end, elements))

    stitched_own = [c for c in chains if any(kind == "flop" for kind, _ in c[2])]
    if len(inputs) != expected or not own_flops or open_ports:
        detail = (f"chains are not yet stitched: {len(chains)} of {expected} chains run from scan_in to scan_out, "
                  f"{len(own_flops)} scan flops in {level}, {len(stitched_own)} chains through them")
        if open_ports:
            detail += f"; {open_ports[0]}"
            if len(open_ports) > 1:
                detail += f" and {len(open_ports) - 1} more"
        if len(inputs) != expected:
            detail += f"; {len(inputs)} scan_in ports, planned {expected}"
        check.item("scan chains", False, detail)
        return

    problems = []
    for port, end, elements in chains:
        domains = set()
        for kind, inst in elements:
            if kind == "block":
                domains.add(supply_net(inst) or f"{inst.getName()} supply")
            else:
                domains.add(supply_net(inst) or "unconnected")
        if len(domains) > 1:
            problems.append(f"{port} to {end} crosses {' and '.join(sorted(domains))}")
        flops = [inst for kind, inst in elements if kind == "flop"]
        if flops and netlist.sync_first.search(flops[-1].getName()):
            problems.append(f"{port} to {end} ends on the synchronizer stage {flops[-1].getName()}")
    in_chains = {inst.getName() for _, _, elements in chains for kind, inst in elements if kind == "flop"}
    left_out = len(own_flops) - len(in_chains)
    if left_out:
        problems.append(f"{left_out} scan flops belong to no chain")
    lengths = [sum(1 for kind, _ in elements if kind == "flop") for _, _, elements in chains]
    check.item("scan chains", not problems,
               "; ".join(problems[:6]) if problems else
               f"{len(chains)} chains, none crossing a domain or ending on a synchronizer's first stage, "
               f"{len(in_chains)} flops in {level} in chains of {min(lengths)} to {max(lengths)}")


# Flow settings
def read_settings(design, args):
    settings = {}
    if args.settings:
        design.evalTclString(f"source {{{args.settings}}}")

        def value(name):
            return design.evalTclString(f"if {{[info exists {name}]}} {{set {name}}}")

        layers = value("signal_layers").split()
        if layers:
            settings["signal_layers"] = layers
        supply = value("supply_top_layer").strip()
        if supply:
            settings["supply_top_layer"] = supply
        halos = {}
        for master, variable in ((SLICE_MASTER, "slice_halo"), (TABLE_MASTER, "table_halo")):
            text = value(variable).strip()
            if text:
                halos[master] = float(text)
        settings["halo"] = halos
    if args.signal_layers:
        settings["signal_layers"] = args.signal_layers.split("-")
    if args.supply_top_layer:
        settings["supply_top_layer"] = args.supply_top_layer
    return settings


def main():
    args = arguments()
    prefix = f"check_floorplan_{args.level.removeprefix('mfe_')}_"
    check = Check(args.report, read_pending(args.pending, prefix), prefix)
    check.say(f"check_floorplan: {args.level} from {args.def_file or args.odb}")
    tech = Tech()
    for lef in args.lef:
        tech.readLef(lef)
    design = Design(tech)
    if args.def_file:
        design.readDef(args.def_file)
    elif args.odb:
        design.readDb(args.odb)
    else:
        check.item("design", False, "give --def or --odb")
        return check.finish()
    block = design.getBlock()
    if block is None or not block.getInsts():
        check.item("design", False, "no placed design was read")
        return check.finish()
    units = block.getDbUnitsPerMicron()
    settings = read_settings(design, args)
    check.say(f"check_floorplan: {len(block.getInsts())} instances, {len(block.getBTerms())} ports")

    items = [
        ("utilization", lambda: check_utilization(check, block, args.level, units)),
        ("halos", lambda: check_halos(check, block, args.level, units, settings)),
        ("pin sides", lambda: check_pin_sides(check, block, args.level, units)),
        ("macros placed", lambda: check_macro_overlaps(check, block, units)),
        ("macro rules", lambda: (check_top_macros if args.level == "mfe_top" else check_slice_macros)(check, block, units)),
    ]
    if TARGETS[args.level]["aspect"]:
        items.append(("aspect", lambda: check_aspect(check, block, args.level, units)))
    if args.level == "mfe_top":
        items += [
            ("channels", lambda: check_channels(check, block, units)),
            ("pins by slice", lambda: check_level_pins(check, block, units)),
        ]
    items += [
        ("routing layers", lambda: check_layers(check, tech.getDB().getTech(), block, args.level, settings)),
        ("scan chains", lambda: check_scan(check, block, args.level, args.sync_first)),
    ]
    for name, run in items:
        try:
            run()
        except Exception as error:
            check.item(name, False, f"could not be judged: {type(error).__name__}: {error}")
    return check.finish()


if __name__ == "__main__":
    sys.exit(main())
