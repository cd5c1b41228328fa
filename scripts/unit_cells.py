"""Cells and flops of each unit of a synthesized netlist.

    python3 scripts/unit_cells.py --netlist build/mfe_top/synth/mfe_top.v \
        --liberty LIB [--liberty LIB ...] --units top

A flop is counted in the unit whose instance its name starts with, and a cell that the
RTL instantiates by name (clamps, input gates, clock gates) in the unit of its name. Any
other gate is counted in the unit whose flops, macro pins or output ports it drives,
through other gates; a gate that drives into more than one unit, or only into output
ports, is counted as shared. Macros (SRAMs, slices) are not counted. The table is
printed in the specification's format. The run fails on a netlist line that it does not
understand.
"""

import argparse
import re
import sys
from collections import defaultdict

# Units by instance-name prefix, in the order of the specification's tables
UNITS = {
    "top": [
        ("Collector (``mfe_collector``)", [r"u_collector\."]),
        ("Threshold controller (``mfe_threshold``)", [r"u_threshold\."]),
        ("Window controller (``mfe_window``)", [r"u_window\."]),
        ("Ingress and registers (``mfe_ingress``)", [r"u_ingress\."]),
        ("Slice input gates (``u_iso_in*``)", [r"u_iso_in\d"]),
        ("BIST controller (``mfe_mbist``)", [r"u_mbist\."]),
        ("Output clamps (``u_clamp_out*``)", [r"u_clamp_out\d"]),
        ("TAP (``mfe_tap``)", [r"u_tap\."]),
        ("Distributor (``mfe_distributor``)", [r"u_distributor\."]),
        ("Sequencer, clock gates, reset sync", [r"u_power\.", r"u_slice_cg\d", r"u_reset_sync\."]),
    ],
}
SHARED = "Shared between units, port buffers"
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")
NAME = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")


def read_liberty(paths):
    """Output pins and sequential flag of every cell in the Liberty files."""
    outputs = {}
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        with open(path) as liberty:
            for line in liberty:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    outputs.setdefault(cell, set())
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                if cell and re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                    sequential.add(cell)
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    return outputs, sequential


def read_netlist(path):
    """Instances as (cell, name, {pin: [nets]}) and the output ports."""
    instances = []
    ports_out = set()
    current = None
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            text = line.strip()
            if text.startswith("output"):
                for name in NAME.findall(text[len("output"):].split(";")[0]):
                    if not re.match(r"^\[", name):
                        ports_out.add(name)
                continue
            if current is None:
                found = INSTANCE.match(line)
                if found and found.group(1) not in ("module", "input", "output", "wire", "assign"):
                    current = (found.group(1), found.group(2).lstrip("\\").strip(), {})
                continue
            if text == ");":
                instances.append(current)
                current = None
                continue
            found = CONNECTION.match(line)
            if not found:
                raise SystemExit(f"unit_cells: line {number} of {path} is not understood: {text}")
            nets = [name.lstrip("\\").strip() for name in NAME.findall(found.group(2))
                    if not re.fullmatch(r"\d+'[bdh][0-9a-fA-FxzXZ]+|\d+", name)]
            current[2][found.group(1)] = nets
    if current is not None:
        raise SystemExit(f"unit_cells: {path} ends inside instance {current[1]}")
    return instances, ports_out


def unit_of(name, units):
    for title, patterns in units:
        if any(re.match(pattern, name) for pattern in patterns):
            return title
    return None


def main():
    parser = argparse.ArgumentParser(description="Cells and flops of each unit of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--units", choices=sorted(UNITS), required=True)
    args = parser.parse_args()
    units = UNITS[args.units]
    outputs, sequential = read_liberty(args.liberty)
    instances, ports_out = read_netlist(args.netlist)
    print(f"unit_cells: {len(instances)} instances in {args.netlist}", flush=True)

    # Loads of every net, and each gate's output nets
    loads = defaultdict(list)
    gate_outputs = {}
    for index, (cell, name, pins) in enumerate(instances):
        if cell not in outputs:
            for nets in pins.values():
                for net in nets:
                    loads[net].append(index)
            continue
        gate_outputs[index] = [net for pin, nets in pins.items() if pin in outputs[cell] for net in nets]
        for pin, nets in pins.items():
            if pin not in outputs[cell]:
                for net in nets:
                    loads[net].append(index)

    # Cells counted by name: flops, and the gates that the RTL instantiates. Only flops
    # and macros end a cone; the named gates pass it on.
    named = {}
    for index, (cell, name, pins) in enumerate(instances):
        unit = unit_of(name, units)
        if cell in sequential and not cell.startswith("sg13g2_slgcp"):
            named[index] = unit or SHARED
        elif unit and (unit.startswith("Slice input") or unit.startswith("Output clamps")
                       or re.match(r"u_slice_cg\d|u_power\.u_", name)):
            named[index] = unit
    ends = {index: unit for index, unit in named.items() if instances[index][0] in sequential}

    reach = {}

    def reached(index):
        if index in ends:
            return {ends[index]}
        cell = instances[index][0]
        if cell not in outputs:
            return {unit_of(instances[index][1], units) or SHARED}
        if index in reach:
            return reach[index]
        reach[index] = set()
        found = set()
        for net in gate_outputs[index]:
            if net in ports_out:
                found.add(SHARED)
            for load in loads[net]:
                found |= reached(load)
        reach[index] = found
        return found

    sys.setrecursionlimit(100000)
    cells = defaultdict(int)
    flops = defaultdict(int)
    for index, (cell, name, pins) in enumerate(instances):
        if cell not in outputs:
            continue
        if index in named:
            title = named[index]
        else:
            found = reached(index)
            title = found.pop() if len(found) == 1 else SHARED
        cells[title] += 1
        if cell in sequential and not cell.startswith("sg13g2_slgcp"):
            flops[title] += 1

    width = max(len(title) for title, _ in units + [(SHARED, None)])
    rule = f"{'=' * width}  ======  ====="
    print(rule)
    print(f"{'Top unit':<{width}}  {'Cells':>6}  {'Flops':>5}")
    print(rule)
    for title, _ in sorted(units, key=lambda unit: -cells[unit[0]]) + [(SHARED, None)]:
        print(f"{title:<{width}}  {cells[title]:>6,}  {flops[title]:>5,}")
    print(f"{'Total':<{width}}  {sum(cells.values()):>6,}  {sum(flops.values()):>5,}")
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
