#!/usr/bin/env python3
"""Netlist probes for the power-cycle bench."""

import argparse
import re
import sys

import gate_netlist as netlist


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return f"\\{name} "


def state_pins(cell):
    return [pin for pin, (direction, _) in cell.pins.items() if direction == "output"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", default="mfe_top")
    parser.add_argument("--slice", default="mfe_slice")
    parser.add_argument("--instances", nargs="+", default=[f"u_slice{index}" for index in range(4)])
    parser.add_argument("--scope", default="dut", help="instance of the top in the bench")
    parser.add_argument("--memory-core", default="i_SRAM_1P_behavioral_bm_bist",
                        help="instance inside the SRAM model that holds memory and dr_r")
    parser.add_argument("--clock-gates", default="sg13g2_*lgcp_*")
    parser.add_argument("--clamp-cell", default="sg13g2_and2_1", help="library gate that clamps a slice output")
    parser.add_argument("--flops", choices=["force", "check"], default="force",
                        help="force the slice flops unknown while off, or only check their reset at power-up")
    parser.add_argument("--out", required=True, help="folder for slice_power.svh and top_flops.svh")
    args = parser.parse_args()

    cells, modules = netlist.read_design(args.liberty, args.netlist, (args.top, args.slice))
    top = modules[args.top]
    block = modules[args.slice]
    found = sorted(instance.name for instance in top.instances if instance.master == args.slice)
    if found != sorted(args.instances):
        raise netlist.NetlistError(f"instances of {args.slice}: {' '.join(found) or 'none'}")

    # Slice state: flops by output pin, SRAMs by depth
    flops = []
    memories = []
    for instance in block.instances:
        cell = cells.get(instance.master)
        if cell is None:
            raise netlist.NetlistError(f"{instance.name}: no Liberty cell {instance.master}")
        if not cell.sequential or re.fullmatch(args.clock_gates.replace("*", ".*"), instance.master):
            continue
        size = re.search(r"_(\d+)x(\d+)_", instance.master)
        if size:
            memories.append((instance.name, int(size.group(1))))
        else:
            pins = [pin for pin in state_pins(cell) if pin in instance.pins]
            flops.append((instance.name, pins, "RESET_B" in cell.pins))
    unreset = sum(1 for _, _, has_reset in flops if not has_reset)
    print(f"{args.slice}: {len(flops)} flops ({unreset} without reset), {len(memories)} SRAMs, "
          f"{len(block.output_bits())} output bits", flush=True)
    if not flops or not memories:
        raise netlist.NetlistError(f"{args.slice} has no flops or no SRAMs")

    outputs = [name for name in block.port_order if block.ports[name][0] == "output"]
    lines = [f"// Slice state while VDD_SW is off, from {' and '.join(args.netlist)}", ""]
    lines.append(f"localparam int SLICE_FLOPS = {len(flops) * len(args.instances)};")
    lines.append(f"localparam int SLICE_FLOPS_WITHOUT_RESET = {unreset * len(args.instances)};")
    lines.append(f"localparam bit SLICE_FLOPS_FORCED = {int(args.flops == 'force')};")
    lines.append("")
    lines.append("task automatic slice_fill_x();")
    for instance in args.instances:
        for name, depth in memories:
            core = f"{args.scope}.{instance}.{escaped(name)}.{args.memory_core}"
            lines.append(f"  for (int word = 0; word < {depth}; word++) {core}.memory[word] = 'x;")
            lines.append(f"  {core}.dr_r = 'x;")
    lines.append("endtask")
    lines.append("")
    lines.append("task automatic slice_force_x();")
    for instance in args.instances:
        for port in outputs:
            lines.append(f"  force {args.scope}.{instance}.{port} = 'x;")
        for name, pins, _ in flops if args.flops == "force" else []:
            for pin in pins:
                lines.append(f"  force {args.scope}.{instance}.{escaped(name)}.{pin} = 1'bx;")
    lines.append("  slice_fill_x();")
    lines.append("endtask")
    lines.append("")
    lines.append("// Flops come back at their reset value only while their reset is asserted")
    lines.append("task automatic slice_release(output int unreset);")
    lines.append("  unreset = 0;")
    lines.append("  slice_fill_x();")
    for instance in args.instances:
        for name, pins, has_reset in flops:
            path = f"{args.scope}.{instance}.{escaped(name)}"
            if has_reset:
                lines.append(f"  if ({path}.RESET_B !== 1'b0) unreset++;")
            else:
                lines.append("  unreset++;")
            for pin in pins if args.flops == "force" else []:
                lines.append(f"  release {path}.{pin};")
        for port in outputs:
            lines.append(f"  release {args.scope}.{instance}.{port};")
    lines.append("endtask")
    with open(f"{args.out}/slice_power.svh", "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Top flops outside the slices
    top_flops = []
    for instance in top.instances:
        cell = cells.get(instance.master)
        if instance.master == args.slice or cell is None or not cell.sequential:
            continue
        if re.search(r"_(\d+)x(\d+)_", instance.master) or re.fullmatch(args.clock_gates.replace("*", ".*"),
                                                                         instance.master):
            continue
        for pin in state_pins(cell):
            if pin in instance.pins:
                top_flops.append(f"{escaped(instance.name)}.{pin}")
    print(f"{args.top}: {len(top_flops)} flop outputs outside the slices", flush=True)
    if not top_flops:
        raise netlist.NetlistError(f"{args.top} has no flops")
    lines = [f"// Flop outputs of the top outside the slices, from {' and '.join(args.netlist)}", ""]
    lines.append(f"localparam int TOP_FLOPS = {len(top_flops)};")
    lines.append("wire [TOP_FLOPS-1:0] top_flop_q = {")
    body = [f"  {args.scope}.{item}" for item in reversed(top_flops)]
    lines.append(",\n".join(body))
    lines.append("};")
    lines.append("")
    lines.append("function automatic string top_flop_name(int index);")
    lines.append("  case (index)")
    for index, item in enumerate(top_flops):
        text = item.replace("\\", "").replace(" ", "")
        lines.append(f'    {index}: return "{text}";')
    lines.append('    default: return "?";')
    lines.append("  endcase")
    lines.append("endfunction")
    with open(f"{args.out}/top_flops.svh", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    # Clamp gates behind every slice output, through buffers
    level = netlist.Level(top, cells, modules)
    clamps = []
    problems = []
    for name in args.instances:
        instance = level.by_name[name]
        for pin in block.output_bits():
            net = level.connection(instance, pin)
            pending = [net] if net is not None else []
            while pending:
                for kind, load, load_pin in level.loads.get(pending.pop(), []):
                    if kind != "cell":
                        problems.append(f"{name} {pin} reaches port {load_pin} before a clamp")
                    elif not state_pins(level.cell(load)):
                        continue
                    elif load.master == args.clamp_cell:
                        output = state_pins(level.cell(load))[0]
                        clamps.append((f"{escaped(load.name)}.{output}", f"{name} {pin}"))
                    elif netlist.pass_through(level.cell(load)) is not None:
                        pending.append(level.connection(load, state_pins(level.cell(load))[0]))
                    else:
                        problems.append(f"{name} {pin} reaches {load.master} {load.name} before a clamp")
    for problem in problems[:20]:
        print(f"  {problem}")
    print(f"{args.top}: {len(clamps)} clamp gates on slice outputs, {len(problems)} outputs unclamped", flush=True)
    if problems or not clamps:
        raise netlist.NetlistError("slice outputs without a clamp")
    lines = [f"// Clamp gates on the slice outputs, from {' and '.join(args.netlist)}", ""]
    lines.append(f"localparam int CLAMPS = {len(clamps)};")
    lines.append("")
    lines.append("function automatic int clamps_open(output string example);")
    lines.append("  int count = 0;")
    for index, (item, source) in enumerate(clamps):
        lines.append(f"  if ({args.scope}.{item} !== 1'b0) begin")
        lines.append(f'    if (count == 0) example = "{source}";')
        lines.append("    count++;")
        lines.append("  end")
    lines.append("  return count;")
    lines.append("endfunction")
    with open(f"{args.out}/clamps.svh", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {args.out}/slice_power.svh, {args.out}/top_flops.svh and {args.out}/clamps.svh")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (netlist.NetlistError, OSError, ValueError, KeyError) as error:
        print(f"error: {error}")
        print("probes: FAIL")
        sys.exit(1)
