#!/usr/bin/env python3
# Slice testbench run on an edited expected-value folder

import argparse
import os
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a slice folder of tb/vectors, flip one bit and run the bench on it.")
    parser.add_argument("folder", help="folder under tb/vectors, such as workload/slice0")
    parser.add_argument("file", help="file of the folder to edit, such as rows.hex")
    parser.add_argument("line", type=int, help="line to edit, from 0")
    parser.add_argument("bit", type=int, help="bit of the line's value to flip")
    parser.add_argument("--bench", required=True, help="the built testbench")
    parser.add_argument("--out", required=True, help="case output folder")
    args = parser.parse_args()

    # copy the clean folder beside the case
    root = os.path.join(args.out, "vectors")
    target = os.path.join(root, args.folder)
    shutil.rmtree(root, ignore_errors=True)
    shutil.copytree(os.path.join("tb", "vectors", args.folder), target)

    # flip the bit
    path = os.path.join(target, args.file)
    with open(path) as handle:
        lines = handle.read().split()
    digits = len(lines[args.line])
    value = int(lines[args.line], 16) ^ (1 << args.bit)
    lines[args.line] = f"{value:0{digits}x}"
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{args.folder}/{args.file} line {args.line}: bit {args.bit} flipped")

    # run the bench on the copy, named as the folder names it
    scene, name = args.folder.split("/")
    plusargs = [f"+scene={scene}", f"+slice={name[5]}", f"+vectors={root}", "+period_ns=6.45"]
    if "_" in name:
        plusargs.append(f"+event={name.split('_', 1)[1]}")
    result = subprocess.run([args.bench] + plusargs, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout, end="")
    lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    passed = result.returncode == 0 and lines and lines[-1] == "BENCH PASS"
    print(f"bench: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
