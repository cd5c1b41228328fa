"""Manifest of a delivery: each file with its size, sha256, the run or stage that wrote
it and the check that judged it.

    python3 scripts/handoff_manifest.py --folder DELIVERY --entries ENTRIES.tsv --output MANIFEST.tsv

ENTRIES.tsv holds a line a file: its path within the folder, its source and the report
of its check (or -), separated by tabs. The manifest fails when a listed file is missing,
when the folder holds a file that is not listed, or when a named report is missing or its
last line does not say PASS.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_common import finish, sha256


def last_line(path):
    with open(path) as lines:
        found = [line.strip() for line in lines if line.strip()]
    return found[-1] if found else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--folder", required=True)
    parser.add_argument("--entries", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    failures = []
    rows = []
    listed = set()

    with open(args.entries) as lines:
        for number, line in enumerate(lines, 1):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                failures.append(f"line {number} of {args.entries} has {len(fields)} fields, not 3")
                continue
            name, source, report = (field.strip() for field in fields)
            listed.add(name)
            path = os.path.join(args.folder, name)
            if not os.path.isfile(path):
                failures.append(f"{name} is missing")
                continue
            check = "-"
            if report != "-":
                if not os.path.exists(report):
                    failures.append(f"{name}: no check report {report}")
                    continue
                check = last_line(report)
                if "PASS" not in check:
                    failures.append(f"{name}: its check says {check!r}")
            rows.append((name, os.path.getsize(path), sha256(path), source, check))
            print(f"manifest: {name} {os.path.getsize(path)} bytes, {check}")

    manifest = os.path.basename(args.output)
    for root, _, files in os.walk(args.folder):
        for file in files:
            name = os.path.relpath(os.path.join(root, file), args.folder)
            if name not in listed and name != manifest:
                failures.append(f"{name} is in the folder but not in the manifest")

    with open(args.output, "w") as out:
        out.write("# Hand-off manifest, written by scripts/handoff_manifest.py\n")
        out.write("file\tbytes\tsha256\tsource\tcheck\n")
        for row in rows:
            out.write("\t".join(str(field) for field in row) + "\n")
    return finish("manifest", failures, note=f"{len(rows)} files")


if __name__ == "__main__":
    sys.exit(main())
