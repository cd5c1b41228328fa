#!/usr/bin/env python3
"""Power summary of a sign-off run."""

import argparse
import math
import pathlib
import re
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY = re.compile(r'^set "::so::activity\((?P<name>.+)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}$')
APPLY_LOOP = "foreach {objects setter}"
SRAM_PINS = ["A_MEN", "A_REN", "A_WEN", "A_BIST_EN", "A_BIST_MEN"]

# Instances that the layout flow adds, by name
CLOCK_TREE = re.compile(r"^clkbuf_")
FLOW_BUFFERS = re.compile(r"^(rebuffer|fanout|load_slew|hold|input|output|max_length|max_cap|clamp_drive|"
                          r"remap|split|wire|port_|pix_reset_|scan_out_\d+_driver)")
PHYSICAL = re.compile(r"^(FILLER|ANTENNA|TAP|PHY|slice_diode|decap)")
UNNAMED = re.compile(r"^_\d+_$")


class Failures:
    def __init__(self):
        self.count = 0

    def add(self, text):
        print(f"FAIL   {text}")
        self.count += 1


def number(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def unit_of(instance, cell):
    """Group name of an instance, by its name's first part or by the flow's naming."""
    if cell.startswith("RM_"):
        return instance.split(".")[0] + " SRAMs"
    if "." in instance:
        top = instance.split(".")[0]
        return re.sub(r"\d+$", "*", re.sub(r"\[\d+\]", "[*]", top))
    if CLOCK_TREE.match(instance):
        return "clock tree"
    if PHYSICAL.match(instance):
        return "fill, taps and diodes"
    if FLOW_BUFFERS.match(instance):
        return "buffers of the layout flow"
    if UNNAMED.match(instance):
        return "unnamed gates"
    if "$_" in instance:
        return "registers of the level"
    if not cell.startswith("sg13g2_"):
        return "blocks"
    return "other cells"


def read_instances(path, failures):
    rows = []
    with open(path) as handle:
        for number_of_line, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if number_of_line == 1:
                if fields != HEADER:
                    failures.add(f"{path}:1: header is not {' '.join(HEADER)}")
                continue
            if len(fields) != 6:
                failures.add(f"{path}:{number_of_line}: {len(fields)} fields, expected 6: {line.strip()!r}")
                continue
            try:
                internal, switching, leakage, total = (number(text) for text in fields[2:])
            except ValueError:
                failures.add(f"{path}:{number_of_line}: unreadable power: {line.strip()!r}")
                continue
            rows.append((fields[0], fields[1], internal, switching, leakage, total))
    if not rows:
        failures.add(f"{path}: no instance")
    return rows


def read_activity(path, failures):
    activity = {}
    complete = False
    with open(path) as handle:
        for number_of_line, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if text.startswith(APPLY_LOOP):
                complete = True
                break
            match = ACTIVITY.match(text)
            if not match:
                failures.add(f"{path}:{number_of_line}: unparsed line: {text!r}")
                continue
            try:
                rate, duty = number(match["rate"]), number(match["duty"])
            except ValueError:
                failures.add(f"{path}:{number_of_line}: unreadable activity: {text!r}")
                continue
            name = re.sub(r"\\(.)", r"\1", match["name"])
            activity[name] = (rate, duty)
    if not complete:
        failures.add(f"{path}: ends before the loop that applies the activity (truncated?)")
    return activity


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off output folder (power/instances.tsv, activity/activity.tcl)")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW",
                        help="power of a hardened block that its own run gives, added for each instance")
    parser.add_argument("--top", type=int, default=12, help="units listed (default 12)")
    args = parser.parse_args()

    failures = Failures()
    run = pathlib.Path(args.run)
    table_path = run / "power" / "instances.tsv"
    activity_path = run / "activity" / "activity.tcl"
    missing = [path for path in (table_path, activity_path) if not path.is_file()]
    for path in missing:
        failures.add(f"{path}: missing")
    if missing:
        print("RESULT FAIL")
        return 1

    block_mw = {}
    for text in args.macro_mw:
        cell, _, value = text.partition("=")
        try:
            block_mw[cell] = number(value)
        except ValueError:
            failures.add(f"--macro-mw {text}: not CELL=MW")

    # Read both reports
    print(f"reading {table_path}")
    rows = read_instances(table_path, failures)
    print(f"reading {activity_path}")
    activity = read_activity(activity_path, failures)
    print(f"{len(rows)} instances, {len(activity)} pins and ports with activity")

    # Sum by unit
    units = {}
    for instance, cell, internal, switching, leakage, total in rows:
        unit = unit_of(instance, cell)
        if cell in block_mw:
            total += block_mw[cell] / 1000.0
        entry = units.setdefault(unit, {"count": 0, "total": 0.0, "parts": {}})
        entry["count"] += 1
        entry["total"] += total
        if "." in instance:
            part = instance.split(".")[0]
            entry["parts"][part] = entry["parts"].get(part, 0.0) + total
    internal = sum(row[2] for row in rows) * 1000.0
    switching = sum(row[3] for row in rows) * 1000.0
    leakage = sum(row[4] for row in rows) * 1000.0
    total_mw = sum(entry["total"] for entry in units.values()) * 1000.0

    print()
    print(f"total {total_mw:.3f} mW (internal {internal:.3f}, switching {switching:.3f}, leakage {leakage:.4f})")
    blocks = [(row[0], row[1]) for row in rows if unit_of(row[0], row[1]) == "blocks"]
    for instance, cell in blocks:
        if cell in block_mw:
            print(f"  {instance} ({cell}) counted at {block_mw[cell]:.2f} mW, its own run's power")
        else:
            print(f"  {instance} ({cell}) is not in the table's power: give --macro-mw {cell}=MW")

    # List the units
    print()
    print(f"{'unit':32} {'instances':>9} {'mW':>9} {'share':>7}  each")
    ordered = sorted(units.items(), key=lambda item: -item[1]["total"])
    shown = ordered[:args.top]
    rest = ordered[args.top:]
    for unit, entry in shown:
        share = 100.0 * entry["total"] * 1000.0 / total_mw if total_mw else 0.0
        each = ""
        parts = entry["parts"]
        if len(parts) > 1 and not unit.endswith("SRAMs"):
            low, high = min(parts.values()) * 1000.0, max(parts.values()) * 1000.0
            each = f"{len(parts)} x {low:.3f} to {high:.3f} mW"
        print(f"{unit:32} {entry['count']:9d} {entry['total'] * 1000.0:9.3f} {share:6.1f}%  {each}")
    if rest:
        rest_mw = sum(entry["total"] for _, entry in rest) * 1000.0
        rest_count = sum(entry["count"] for _, entry in rest)
        print(f"{f'{len(rest)} more units':32} {rest_count:9d} {rest_mw:9.3f} {100.0 * rest_mw / total_mw:6.1f}%")

    # Check and list every SRAM's enables
    srams = [(row[0], row[1], row[5]) for row in rows if row[1].startswith("RM_")]
    if not srams:
        failures.add(f"{table_path}: no SRAM instance")
    print()
    print("SRAM enables, percent of the window high (toggles per microsecond)")
    print(f"{'instance':30} {'mW':>8} " + " ".join(f"{pin:>16}" for pin in SRAM_PINS))
    for instance, cell, total in sorted(srams):
        cells = []
        for pin in SRAM_PINS:
            value = activity.get(f"{instance}.{pin}")
            if value is None:
                failures.add(f"{instance}: no activity for {pin}")
                cells.append(f"{'-':>16}")
                continue
            rate, duty = value
            cells.append(f"{100.0 * duty:8.3f} ({rate / 1e6:5.2f})")
        print(f"{instance:30} {total * 1000.0:8.4f} " + " ".join(cells))
        men = activity.get(f"{instance}.A_MEN")
        bist_men = activity.get(f"{instance}.A_BIST_MEN")
        if men is None:
            continue
        # The BIST port enables the macro while A_MEN rests, so a window of BIST alone
        # counts as enabled.
        if men[1] <= 0.0 and (bist_men is None or bist_men[1] <= 0.0):
            failures.add(f"{instance}: A_MEN never rises in the window, and the BIST port is idle too")

    print()
    if failures.count:
        print(f"RESULT FAIL ({failures.count} failures)")
        return 1
    print(f"RESULT PASS: {total_mw:.3f} mW, {len(srams)} SRAMs enabled")
    return 0


if __name__ == "__main__":
    sys.exit(main())
