"""Netlists of a level: the one for LVS holds every placed cell and the supplies, the one
for simulation and timing holds every cell but the physical ones.

    python3 scripts/handoff_check_netlists.py --netlist LEVEL.v --lvs LEVEL_lvs.v --def LEVEL.def \
        --lef CELLS.lef ... --top NAME

Physical cells are those whose LEF class is CORE SPACER, CORE ANTENNACELL, CORE WELLTAP or
ENDCAP. Exit 1 on any miss.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_common import def_components, finish

PHYSICAL = re.compile(r"CLASS\s+(CORE\s+(SPACER|ANTENNACELL|WELLTAP)|ENDCAP)\b")


def physical_masters(paths):
    names = set()
    for path in paths:
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", open(path).read(), re.S | re.M):
            if PHYSICAL.search(body):
                names.add(name)
    return names


def instances(path, top):
    """Master of each instance in the module, and the module's port names."""
    text = open(path).read()
    module = re.search(rf"^module {re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise SystemExit(f"netlist check: no module {top} in {path}")
    ports = {port.strip() for port in module.group(1).split(",")}
    found = {}
    for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", module.group(2), re.M):
        if master in {"input", "output", "inout", "wire", "assign", "module"}:
            continue
        found[name.lstrip("\\")] = master
    return ports, found


def placed(path):
    return {name.replace("\\", ""): master for name, master in def_components(path) or []}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lvs", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--supplies", default="")
    args = parser.parse_args()
    failures = []

    physical = physical_masters(args.lef)
    layout = placed(args.def_file)
    ports, logic = instances(args.netlist, args.top)
    lvs_ports, everything = instances(args.lvs, args.top)
    counted = sum(1 for master in layout.values() if master in physical)
    print(f"netlist check: {args.top}: {len(layout)} placed cells, {counted} of them physical")

    # The netlist for simulation and timing
    kept = sorted(name for name, master in logic.items() if master in physical)
    if kept:
        failures.append(f"{args.netlist} holds {len(kept)} physical cells, such as {kept[0]}")
    missing = sorted(name for name, master in layout.items() if master not in physical and name not in logic)
    if missing:
        failures.append(f"{args.netlist} lacks {len(missing)} placed cells, such as {missing[0]}")
    print(f"netlist check: {args.netlist}: {len(logic)} cells, no physical cell" if not kept else
          f"netlist check: {args.netlist}: {len(logic)} cells")

    # The netlist for LVS
    absent = sorted(name for name in layout if name not in everything)
    if absent:
        failures.append(f"{args.lvs} lacks {len(absent)} placed cells, such as {absent[0]}")
    extra = sorted(name for name in everything if name not in layout)
    if extra:
        failures.append(f"{args.lvs} holds {len(extra)} cells that the layout does not place, such as {extra[0]}")
    for supply in filter(None, args.supplies.split(",")):
        if supply not in lvs_ports:
            failures.append(f"{args.lvs} has no port {supply}")
    if ports - lvs_ports:
        failures.append(f"{args.lvs} lacks ports {sorted(ports - lvs_ports)[:3]}")
    print(f"netlist check: {args.lvs}: {len(everything)} cells, {len(lvs_ports - ports)} supply ports")

    return finish("netlist check", failures)


if __name__ == "__main__":
    sys.exit(main())
