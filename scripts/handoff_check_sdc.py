"""Plain constraints of a mode: read alone, every port constrained, none more lenient
than the mode's own SDC.

    python3 scripts/handoff_check_sdc.py --sdc PLAIN.sdc --alone PORTS.txt --alone-log SESSION.log \
        [--original PORTS.txt --plain PORTS.txt] [--tolerance NS] [--label TEXT]

--alone is the session that read PLAIN.sdc with the delivered netlist and parasitics.
--original and --plain are sessions on the routed database with the mode's own SDC and
with PLAIN.sdc. The file itself must hold SDC commands alone, with no variable, no
sourced file and no helper. The session must read it without a warning or error, and
every port that is not a clock must have a port delay or a timed path, be held constant or
reach no cell. Against the
mode's own SDC, input slacks must agree and output slacks may only be lower.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_common import finish, read_ports

COMMANDS = {"create_clock", "set_clock_uncertainty", "set_clock_latency", "set_clock_transition",
            "set_propagated_clock", "set_case_analysis", "set_timing_derate", "set_max_fanout",
            "set_max_transition", "set_max_capacitance", "set_driving_cell", "set_input_transition",
            "set_load", "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay",
            "set_false_path", "set_multicycle_path", "set_clock_groups", "set_disable_timing"}
QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "all_inputs", "all_outputs",
           "all_clocks", "all_registers", "current_design"}


def text_misses(path):
    misses = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            command = line.split()[0]
            if command not in COMMANDS:
                misses.append(f"line {number}: {command} is not an SDC command of the plain set")
            for query in re.findall(r"(?:^|\s)\[(\w+)", line):
                if query not in QUERIES:
                    misses.append(f"line {number}: [{query} ...] is not an object query")
            if "$" in line or "/opt/" in line or "sdc.tcl" in line or "mean_arrival" in line or "clock_arrival" in line:
                misses.append(f"line {number}: a variable, a path or the helper: {line[:60]}")
    return misses


def session_misses(path):
    """Warnings and errors that the session printed while it read the constraints."""
    misses = []
    reading = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("ports: reading constraints"):
                reading = True
            elif line.startswith("ports: constraints read"):
                reading = False
            elif reading and re.match(r"\[(WARNING|ERROR)|Error", line):
                misses.append(line.strip())
    if reading is None:
        misses.append(f"{path} never started reading the constraints")
    elif reading:
        misses.append(f"{path} stopped while it read the constraints")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--alone", required=True)
    parser.add_argument("--alone-log", required=True)
    parser.add_argument("--original")
    parser.add_argument("--plain")
    parser.add_argument("--tolerance", type=float, default=0.001)
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    label = args.label or args.sdc
    failures = [f"text, {miss}" for miss in text_misses(args.sdc)]
    failures += [f"reading, {miss}" for miss in session_misses(args.alone_log)]

    # Every port timed or held
    alone = read_ports(args.alone, "sdc check")
    held = open_ports = blocked = 0
    for port, entry in sorted(alone.items()):
        timed = entry["setup"] != "none" or entry["hold"] != "none"
        if entry["constant"] == "open":
            open_ports += 1
        elif entry["constant"] != "-":
            held += 1
        elif not timed and entry["delay"] == "delay":
            blocked += 1
        elif not timed:
            failures.append(f"unconstrained port {port}: no port delay, no timed path and no constant")
    print(f"sdc check: {label}: {len(alone)} ports read alone, {held} held constant, {open_ports} reach no cell, "
          f"{blocked} with a port delay whose paths the mode stops")

    # Against the mode's own constraints on the same database
    if args.original and args.plain:
        original = read_ports(args.original, "sdc check")
        plain = read_ports(args.plain, "sdc check")
        input_gap = (0.0, "-")
        output_gap = (0.0, "-")
        for port in sorted(set(original) | set(plain)):
            if port not in original or port not in plain:
                failures.append(f"port {port} is missing from one session")
                continue
            for side in ("setup", "hold"):
                mine, theirs = plain[port][side], original[port][side]
                if "none" in (mine, theirs):
                    if mine != theirs:
                        failures.append(f"port {port}: {side} is timed under one constraint set only")
                    continue
                gap = float(mine) - float(theirs)
                if original[port]["direction"] == "input":
                    if abs(gap) > abs(input_gap[0]):
                        input_gap = (gap, f"{port} {side}")
                    if abs(gap) > args.tolerance:
                        failures.append(f"port {port}: {side} slack {mine} plain, {theirs} own, inputs must agree")
                else:
                    if gap < output_gap[0]:
                        output_gap = (gap, f"{port} {side}")
                    if gap > args.tolerance:
                        failures.append(f"port {port}: {side} slack {mine} plain, {theirs} own, more lenient")
        print(f"sdc check: {label}: inputs agree within {abs(input_gap[0]):.4f} ns ({input_gap[1]}), "
              f"outputs up to {-output_gap[0]:.4f} ns lower ({output_gap[1]})")

    return finish("sdc check", failures, label)


if __name__ == "__main__":
    sys.exit(main())
