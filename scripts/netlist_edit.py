#!/usr/bin/env python3
"""Pin ties in a netlist copy."""

import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def split_top(text):
    items = []
    depth = 0
    current = ""
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == "," and depth == 0:
            items.append(current)
            current = ""
        else:
            current += char
    items.append(current)
    return items


def tie(statement, pin, value):
    match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", pin)
    name, bit = match.group(1), match.group(2)
    start = statement.find(f".{name}(")
    if start < 0:
        raise ValueError(f"pin {name} is not connected in {statement.split('(')[0].strip()}")
    open_at = start + len(name) + 1
    depth = 0
    for position in range(open_at, len(statement)):
        if statement[position] == "(":
            depth += 1
        elif statement[position] == ")":
            depth -= 1
            if depth == 0:
                break
    inner = statement[open_at + 1:position]
    if bit is None:
        replaced = value
    else:
        body = inner.strip()
        if not (body.startswith("{") and body.endswith("}")):
            raise ValueError(f"pin {name} is not a concatenation")
        items = split_top(body[1:-1])
        index = len(items) - 1 - int(bit)
        if index < 0:
            raise ValueError(f"pin {name} has {len(items)} bits")
        items[index] = f" {value}" if items[index].startswith((" ", "\n")) else value
        replaced = "{" + ",".join(items) + "}"
    return statement[:open_at + 1] + replaced + statement[position:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edits", required=True,
                        help="lines of MODULE INSTANCE_PATTERN PIN VALUE [COUNT]; PIN may be one bit of a bus, "
                             "as PIN[3]; COUNT limits the ties to the first instances in netlist order")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    edits = []
    with open(args.edits) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) not in (4, 5):
                raise ValueError(f"unparsed edit: {line.strip()}")
            edits.append([words[0], words[1], words[2], words[3], int(words[4]) if len(words) == 5 else None, 0])

    with open(args.netlist) as handle:
        text = handle.read()
    pieces = re.split(r"(;)", text)
    module = None
    for index, piece in enumerate(pieces):
        header = re.search(r"\bmodule\s+(\\\S+|\w+)", piece)
        if header:
            module = header.group(1).lstrip("\\")
        if re.search(r"\bendmodule\b", piece):
            tail = piece.split("endmodule")[-1]
            module = None
            header = re.search(r"\bmodule\s+(\\\S+|\w+)", tail)
            if header:
                module = header.group(1).lstrip("\\")
            continue
        match = INSTANCE.match(piece)
        if not match or module is None or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        name = match.group(2).lstrip("\\")
        for edit in edits:
            if edit[0] != module or not fnmatch.fnmatchcase(name, edit[1]):
                continue
            if edit[4] is not None and edit[5] >= edit[4]:
                continue
            pieces[index] = tie(pieces[index], edit[2], edit[3])
            edit[5] += 1
            print(f"edit: {module} {name} pin {edit[2]} tied to {edit[3]}")
    for edit in edits:
        if edit[5] == 0:
            raise ValueError(f"no instance {edit[1]} in module {edit[0]}")
    with open(args.output, "w") as handle:
        handle.write("".join(pieces))
    print(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"error: {error}")
        sys.exit(1)
