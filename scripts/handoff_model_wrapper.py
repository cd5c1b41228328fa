"""Netlist that holds one instance of a block, and constraints for it, to time its model.

    python3 scripts/handoff_model_wrapper.py BLOCK.v NAME OUTPUT.v [BLOCK.sdc OUTPUT.sdc]

The wrapper NAME_model has the block's ports, each joined to the pin of the same name,
so that constraints written for the block read unchanged. Of the block's constraints,
those that name pins inside it are left out, since the model has none.
"""

import re
import sys


def main():
    if len(sys.argv) not in (4, 6):
        print(__doc__)
        return 2
    netlist, name, output = sys.argv[1:4]
    text = open(netlist).read()
    header = re.search(rf"\bmodule {re.escape(name)}\s*\((.*?)\);(.*?)(?=\n\s*(?:wire|reg|assign|[a-zA-Z_]\w* \S+ \(|endmodule))",
                       text, re.S)
    if not header:
        print(f"wrapper: no module {name} in {netlist}")
        return 1
    ports = [port.strip() for port in header.group(1).split(",") if port.strip()]
    declarations = re.findall(r"^\s*((?:input|output|inout)\b[^;]*;)", header.group(2), re.M)
    declared = set()
    for declaration in declarations:
        declared.update(re.findall(r"(\w+)\s*(?:,|;)", declaration))
    missing = [port for port in ports if port not in declared]
    if missing:
        print(f"wrapper: ports without a direction in {netlist}: {' '.join(missing[:5])}")
        return 1
    with open(output, "w") as out:
        out.write(f"// Wrapper around {name}, written by scripts/handoff_model_wrapper.py\n")
        out.write(f"module {name}_model ({', '.join(ports)});\n")
        for declaration in declarations:
            out.write(f"  {declaration.strip()}\n")
        joins = ", ".join(f".{port}({port})" for port in ports)
        out.write(f"  {name} u_model ({joins});\nendmodule\n")
    print(f"wrapper: wrote {output} with {len(ports)} ports")

    # Keep the constraints that name ports and clocks alone, joining continued lines
    if len(sys.argv) == 6:
        source, target = sys.argv[4:6]
        statements = re.sub(r"\\\n", " ", open(source).read()).splitlines()
        kept = [line for line in statements if "get_pins" not in line and "get_cells" not in line]
        with open(target, "w") as out:
            out.write(f"# Port constraints of {source} for the model, written by scripts/handoff_model_wrapper.py\n")
            out.write("\n".join(kept) + "\n")
        print(f"wrapper: wrote {target}, {len(statements) - len(kept)} statements on inner pins left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
