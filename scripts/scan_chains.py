#!/usr/bin/env python3
"""Scan chain tracer."""

import argparse

import gate_netlist as netlist


class Broken(Exception):
    pass


def trace(top, levels, output, fixed, memos, limit):
    level = top
    path = ""
    net = top.net(output)
    flops = {}
    buffers = 0
    inverted = False
    seen = set()
    while True:
        key = (path, net)
        if key in seen:
            raise Broken(f"loop at {path or 'top'} net {net}")
        seen.add(key)
        driver = level.driver(net)
        where = f"{path}." if path else ""
        if driver is None:
            raise Broken(f"{where}{net} has no driver")
        kind = driver[0]
        if kind == "constant":
            raise Broken(f"{where}{net} is tied to {driver[1]}")
        if kind == "port":
            if level is top:
                return driver[2], flops, buffers, inverted
            instance = top.by_name[path]
            net = top.connection(instance, driver[2])
            if net is None:
                raise Broken(f"{path} pin {driver[2]} is unconnected")
            level = top
            path = ""
            continue

        instance, pin = driver[1], driver[2]
        if instance.master in levels:
            level = levels[instance.master]
            path = instance.name
            net = level.net(pin)
            continue
        cell = level.cell(instance)
        if cell is None:
            raise Broken(f"{where}{instance.name} ({instance.master}) has no Liberty cell")
        if cell.sequential and "SCD" in cell.pins and "SCE" in cell.pins:
            flops[path] = flops.get(path, 0) + 1
            if sum(flops.values()) > limit:
                raise Broken(f"more than {limit} flops")
            net = level.connection(instance, "SCD")
            if net is None:
                raise Broken(f"{where}{instance.name} has no SCD connection")
            continue
        passing = netlist.sensitized_input(level, instance, fixed, memos.setdefault(id(level), {}))
        if passing is None:
            inputs = [p for p, d in cell.pins.items() if d[0] == "input"]
            description = "a logic cell that test mode does not open" if inputs else "a tie cell"
            raise Broken(f"{where}{instance.name} ({instance.master}, {description}) drives the chain")
        buffers += 1
        inverted ^= passing[1]
        net = level.connection(instance, passing[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", default="mfe_top")
    parser.add_argument("--blocks", nargs="*", default=["mfe_slice"], help="modules instantiated by the top")
    parser.add_argument("--chains", type=int, default=20)
    parser.add_argument("--input", default="scan_in")
    parser.add_argument("--output", default="scan_out")
    parser.add_argument("--hold", nargs="*", default=["test_mode", "scan_en"],
                        help="ports held high during shift, in every level")
    parser.add_argument("--lengths", help="file to write 'chain length inverted' lines into")
    args = parser.parse_args()

    cells, modules = netlist.read_design(args.liberty, args.netlist, (args.top, *args.blocks))
    top = netlist.Level(modules[args.top], cells, modules)
    levels = {name: netlist.Level(modules[name], cells, modules) for name in args.blocks}
    fixed = {f"port {name}": True for name in args.hold}
    memos = {}

    # Scan flops of each level, for the coverage count
    totals = {}
    unscanned = {}
    for name, level in [(args.top, top)] + list(levels.items()):
        totals[name] = sum(1 for instance in level.module.instances
                           if instance.master in cells and cells[instance.master].sequential
                           and "SCD" in cells[instance.master].pins)
        plain = sum(1 for instance in level.module.instances
                    if instance.master in cells and cells[instance.master].sequential
                    and "SCD" not in cells[instance.master].pins and "Q" in cells[instance.master].pins)
        unscanned[name] = plain
        print(f"{name}: {totals[name]} scan flops, {plain} flops without scan")

    rows = []
    failures = 0
    limit = sum(1 for level in [top] + list(levels.values()) for _ in level.module.instances)
    for chain in range(args.chains):
        output = f"{args.output}[{chain}]"
        try:
            source, flops, buffers, inverted = trace(top, levels, output, fixed, memos, limit)
            if source != f"{args.input}[{chain}]":
                raise Broken(f"starts at {source}, not at {args.input}[{chain}]")
            length = sum(flops.values())
            if length == 0:
                raise Broken("holds no flop")
            where = ", ".join(f"{count} in {path or args.top}" for path, count in flops.items())
            print(f"chain {chain}: {length} flops ({where}), {buffers} buffers and gates"
                  f"{', inverted' if inverted else ''}: PASS", flush=True)
            rows.append((chain, length, int(inverted)))
        except Broken as problem:
            print(f"chain {chain}: {problem}: FAIL", flush=True)
            rows.append((chain, -1, 0))
            failures += 1

    if args.lengths:
        with open(args.lengths, "w") as handle:
            for row in rows:
                handle.write(f"{row[0]} {row[1]} {row[2]}\n")
    stitched = sum(row[1] for row in rows if row[1] > 0)
    copies = {name: sum(1 for instance in top.module.instances if instance.master == name) for name in levels}
    copies[args.top] = 1
    flops_total = sum((totals[name] + unscanned[name]) * copies[name] for name in copies)
    print(f"{stitched} of {flops_total} flops on the {args.chains - failures} chains traced")
    return failures


if __name__ == "__main__":
    netlist.run_check(main, "scan chain trace", "the trace could not run")
