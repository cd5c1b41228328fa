#!/usr/bin/env python3
"""Mutant port comparison

Rebuilds the testbench of a sign-off mutant run with a recorder bound to a module's
ports, runs every bench run with no mutant and with each mutant named, and prints the
first cycle at which each recorded port file differs from the unmutated one. A mutant
with no difference changes no port of that module in any cycle of the runs.
"""

import argparse
import concurrent.futures
import filecmp
import os
import re
import subprocess
import sys
from pathlib import Path

RECORDER = """// Port recorder, one file per bound instance
module mutant_port_recorder #(parameter int WIDTH = 1) (
  input wire clock,
  input wire [WIDTH-1:0] ports
);
  integer file;
  longint edges = 0;
  initial file = $fopen({"ports_", $sformatf("%m"), ".txt"}, "w");
  always @(posedge clock) begin
    edges++;
    $fdisplay(file, "%0d %h", edges, ports);
  end
endmodule
"""


def fail(message):
    print(f"port diff: {message}")
    sys.exit(2)


def parse():
    parser = argparse.ArgumentParser(description="compare a module's ports under sign-off's mutants")
    parser.add_argument("mutants", type=Path, help="sign-off's mutants folder of a whole or --only mutants run")
    parser.add_argument("--module", required=True, help="module whose ports are recorded")
    parser.add_argument("--clock", required=True, help="clock port of that module")
    parser.add_argument("--ports", required=True, help="comma-separated output ports to record")
    parser.add_argument("--numbers", required=True, help="comma-separated mutant numbers")
    parser.add_argument("--build", type=Path, required=True, help="work folder")
    parser.add_argument("--jobs", type=int, default=4)
    return parser.parse_args()


def build(args, root):
    command_file = args.mutants / "bench0" / "build.log.cmd"
    if not command_file.is_file():
        fail(f"{command_file} is missing")
    command = command_file.read_text().strip()
    match = re.search(r"--Mdir (\S+)", command)
    if not match or "--top-module mfe_tb" not in command:
        fail(f"unexpected build command in {command_file}")
    args.build.mkdir(parents=True, exist_ok=True)
    recorder = args.build / "recorder.sv"
    ports = [name.strip() for name in args.ports.split(",") if name.strip()]
    recorder.write_text(RECORDER + f"\nbind {args.module} mutant_port_recorder #(.WIDTH(1024)) "
                        f"u_port_recorder (.clock({args.clock}), .ports({{{', '.join(ports)}}}));\n")
    objects = (args.build / "obj").resolve()
    command = command.replace(match.group(0), f"--Mdir {objects}")
    command = command + f" {recorder.resolve()}"

    # Keep a bench built from the same command and recorder
    stamp = args.build / "build.cmd"
    if (objects / "bench").is_file() and stamp.is_file() and stamp.read_text() == command + recorder.read_text():
        print(f"port diff: reusing the bench in {objects}", flush=True)
        return objects / "bench"
    print(f"port diff: building the bench in {objects}", flush=True)
    result = subprocess.run(command, shell=True, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-2000:], result.stderr[-2000:])
        fail("bench build failed")
    result = subprocess.run(["make", "-s", "-C", str(objects), "-f", "Vbench.mk", f"-j{args.jobs}",
                             "OPT_FAST=-O1", "OPT_GLOBAL=-O1"], capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-2000:], result.stderr[-2000:])
        fail("bench compile failed")
    stamp.write_text(command + recorder.read_text())
    return objects / "bench"


def runs_of(mutants):
    names = []
    for script in sorted((mutants / "bench0").glob("test=*.log.cmd")):
        if ".again." in script.name:
            continue
        words = script.read_text().split()
        plusargs = [word for word in words if word.startswith("+") and not word.startswith("+signoff_mutant")
                    and not word.startswith("+verilator")]
        names.append((script.name[:-len(".log.cmd")], plusargs))
    if not names:
        fail(f"no bench runs found in {mutants / 'bench0'}")
    return names


def run_one(bench, root, folder, plusargs, number):
    folder.mkdir(parents=True, exist_ok=True)
    tb_link = folder / "tb"
    if not tb_link.exists():
        tb_link.symlink_to((root / "tb").resolve())
    result = subprocess.run([str(bench), "+verilator+seed+1", "+verilator+rand+reset+1", *plusargs,
                             f"+signoff_mutant={number}"], cwd=folder, capture_output=True, text=True, timeout=600)
    (folder / "log.txt").write_text(result.stdout + result.stderr)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith("BENCH ")]
    return verdicts[-1] if verdicts else f"no verdict, exit {result.returncode}"


def first_difference(reference, other):
    with open(reference) as left, open(other) as right:
        for line_left, line_right in zip(left, right):
            if line_left != line_right:
                return line_left.split()[0]
    return "end of file"


def main():
    args = parse()
    root = Path.cwd()
    if not (root / "tb").is_dir():
        fail("run from the project's root")
    bench = build(args, root)
    runs = runs_of(args.mutants)
    numbers = [int(number) for number in args.numbers.split(",")]
    none = 1 << 20
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for number in [none] + numbers:
            for name, plusargs in runs:
                folder = args.build / "runs" / ("none" if number == none else str(number)) / name
                jobs[(number, name)] = pool.submit(run_one, bench, root, folder, plusargs, number)
    for key, job in jobs.items():
        last = job.result()
        if key[0] == none and "BENCH PASS" not in last:
            fail(f"run {key[1]} without a mutant did not pass: {last}")
        print(f"port diff: mutant {'none' if key[0] == none else key[0]} {key[1]}: {last}", flush=True)

    differing = 0
    for number in numbers:
        found = []
        for name, _ in runs:
            reference_folder = args.build / "runs" / "none" / name
            references = sorted(reference_folder.glob("ports_*.txt"))
            if not references:
                fail(f"no port records in {reference_folder}")
            for reference in references:
                other = args.build / "runs" / str(number) / name / reference.name
                if not other.is_file():
                    fail(f"{other} is missing")
                if not filecmp.cmp(reference, other, shallow=False):
                    instance = reference.name[len("ports_"):-len(".txt")]
                    found.append(f"{name} {instance} from edge {first_difference(reference, other)}")
        if found:
            differing += 1
            print(f"mutant {number}: ports differ in {len(found)} records, first {found[0]}")
        else:
            print(f"mutant {number}: no recorded port differs in any cycle of {len(runs)} runs")
    print(f"port diff: {differing} of {len(numbers)} mutants change a recorded port")


if __name__ == "__main__":
    main()
