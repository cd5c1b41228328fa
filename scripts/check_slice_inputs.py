#!/usr/bin/env python3
"""Slice input gate check."""

import argparse
import fnmatch
import itertools

import gate_netlist as netlist


# Follow buffers back from a net, counting inversions
def root(level, net):
    inverted = False
    hops = 0
    while True:
        driver = level.driver(net)
        if driver is None or driver[0] != "cell":
            return net, inverted, hops
        passing = netlist.pass_through(level.cell(driver[1]))
        if passing is None:
            return net, inverted, hops
        net = level.connection(driver[1], passing[0])
        inverted ^= passing[1]
        hops += 1


# The enable must be high exactly when its register or one of the test inputs is high
def is_enable(level, net, memo, register, inputs):
    leaves = netlist.cone_leaves(level, net, memo)
    registers = [leaf for leaf in leaves if not leaf.startswith("port ")]
    ports = sorted(leaf[5:] for leaf in leaves if leaf.startswith("port "))
    if len(registers) != 1 or not fnmatch.fnmatchcase(registers[0].split(" ", 1)[1], register):
        return False
    if ports != sorted(inputs):
        return False
    names = sorted(leaves)
    for pattern in itertools.product((False, True), repeat=len(names)):
        values = dict(zip(names, pattern))
        if netlist.evaluate_net(level, net, values) != any(pattern):
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="Verilog netlist, repeatable")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the cells, repeatable")
    parser.add_argument("--top", default="mfe_top")
    parser.add_argument("--slice", default="mfe_slice")
    parser.add_argument("--instances", nargs="+", default=[f"u_slice{index}" for index in range(4)])
    parser.add_argument("--gate-cell", default="sg13g2_and2_1")
    parser.add_argument("--clock-pin", default="clk_pix")
    parser.add_argument("--clock-gate", default="sg13g2_*lgcp_*", help="master pattern of the clock gates")
    parser.add_argument("--enable-register", default="u_power.iso_q*",
                        help="name pattern of the register behind the input-gate enable")
    parser.add_argument("--enable-inputs", nargs="*", default=["test_mode"],
                        help="top ports that the enable may also depend on")
    args = parser.parse_args()

    cells, modules = netlist.read_design(args.liberty, args.netlist, (args.top, args.slice))
    top = netlist.Level(modules[args.top], cells, modules)
    slice_module = modules[args.slice]
    inputs = slice_module.input_bits()
    print(f"{args.slice}: {len(inputs)} input pins, {len(slice_module.output_bits())} output pins", flush=True)

    found = [instance for instance in top.module.instances if instance.master == args.slice]
    names = sorted(instance.name for instance in found)
    if names != sorted(args.instances):
        raise netlist.NetlistError(f"instances of {args.slice}: {' '.join(names) or 'none'}, "
                                   f"expected {' '.join(args.instances)}")

    memo = {}
    qualified = {}
    failures = 0
    enable_roots = set()
    for name in args.instances:
        instance = top.by_name[name]
        gated = 0
        problems = []
        clock_source = None
        for pin in inputs:
            net = top.connection(instance, pin)
            if net is None:
                problems.append(f"{pin}: unconnected")
                continue
            driver = top.driver(net)

            # Clock from a clock gate, through buffers only
            if pin == args.clock_pin:
                source, inverted, hops = root(top, net)
                driver = top.driver(source)
                if (driver and driver[0] == "cell" and fnmatch.fnmatchcase(driver[1].master, args.clock_gate)
                        and not inverted):
                    clock_source = f"{driver[1].name} ({driver[1].master}, {hops} buffers)"
                else:
                    behind = f" behind {hops} buffer{'s' if hops > 1 else ''}" if hops else ""
                    problems.append(f"{pin}: from {top.describe(driver)}{behind}, expected a clock gate")
                continue

            # Data and control inputs straight from the gate cell
            if driver is None or driver[0] != "cell" or driver[1].master != args.gate_cell:
                behind = ""
                source, _, hops = root(top, net)
                if hops:
                    behind = f" ({top.describe(top.driver(source))} behind {hops} buffer{'s' if hops > 1 else ''})"
                problems.append(f"{pin}: driven by {top.describe(driver)}{behind}, expected {args.gate_cell}")
                continue
            gate = driver[1]
            cell = top.cell(gate)
            gate_inputs = [p for p, (direction, _) in cell.pins.items() if direction == "input"]
            enables = []
            for gate_pin in gate_inputs:
                source = top.connection(gate, gate_pin)
                if source not in qualified:
                    qualified[source] = is_enable(top, source, memo, args.enable_register, args.enable_inputs)
                if qualified[source]:
                    enables.append((gate_pin, source))
            if len(enables) != 1:
                leaves = set()
                for gate_pin in gate_inputs:
                    leaves |= netlist.cone_leaves(top, top.connection(gate, gate_pin), memo)
                shown = ", ".join(sorted(leaves)[:4])
                problems.append(f"{pin}: {gate.name} has {len(enables)} inputs on the input-gate enable "
                                f"(its inputs depend on {shown})")
                continue
            enable_roots.add(enables[0][1])
            gated += 1

        for problem in problems[:20]:
            print(f"  {name} {problem}")
        if len(problems) > 20:
            print(f"  {name}: {len(problems) - 20} more")
        verdict = "PASS" if not problems else "FAIL"
        print(f"{name}: {gated} of {len(inputs) - 1} inputs gated, clock from {clock_source or 'no clock gate'}: "
              f"{verdict}", flush=True)
        failures += bool(problems)

    print(f"input-gate enable nets: {len(enable_roots)}, each the OR of {args.enable_register} "
          f"and {' '.join(args.enable_inputs) or 'nothing else'}")
    return failures


if __name__ == "__main__":
    netlist.run_check(main, "check-slice-inputs")
