#!/usr/bin/env python3
"""Equivalence of a level's last netlist with its RTL."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

TOOLS = os.path.dirname(os.path.abspath(__file__))


def say(level, text):
    print(f"eq {level}: {text}", flush=True)


def pick_netlist(level, candidates):
    # The first candidate, in flow order, that no earlier stage has overtaken; a later
    # stage's file that is older than an earlier stage's is left from a previous run.
    present = [path for path in candidates if os.path.isfile(path)]
    for index, path in enumerate(present):
        earlier = present[index + 1:]
        newest = max((os.path.getmtime(other) for other in earlier), default=0.0)
        if os.path.getmtime(path) >= newest:
            return path
        say(level, f"{path} passed over, older than a stage before it")
    return None


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode


def tail(path, count=15):
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    for line in lines[-count:]:
        print(f"    {line}")


def drop_ports(text, top, ports):
    # Each port leaves the module's port list and its direction becomes a wire
    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        raise ValueError(f"no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            raise ValueError(f"no port {port} on {top}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
        if count != 1:
            raise ValueError(f"no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--design", required=True, help="design file, such as designs/mfe_slice.json")
    parser.add_argument("--job", required=True, help="job file, with inputs under in/")
    parser.add_argument("--work", required=True, help="work folder, made afresh")
    parser.add_argument("--netlists", nargs="+", required=True,
                        help="netlists (.v) and databases (.odb), latest flow stage first")
    parser.add_argument("--stages", required=True, help="synthesis stages, as hints")
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty, cells first")
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--drop-port", action="append", default=[], help="scan output that the layout drives")
    parser.add_argument("--patch", help="command run on the netlist copy, for bad cases")
    parser.add_argument("--pnr", default="laypnr -no_splash -exit", help="layout tool for a database")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    level = args.level
    started = time.time()

    with open(args.design) as handle:
        design = json.load(handle)
    for path in design["files"] + [args.job, args.stages] + args.libs:
        if not os.path.exists(path):
            say(level, f"FAIL, {path} is missing")
            return 1

    # Work in the real folder, inputs one folder below
    work = os.path.realpath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    inputs = os.path.join(work, "in")
    os.makedirs(os.path.join(inputs, "lib"))
    for lib in args.libs:
        shutil.copy(lib, os.path.join(inputs, "lib"))
    shutil.copytree(args.stages, os.path.join(inputs, "stages"))
    with open(args.job) as handle:
        job = handle.read()
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write(job.rstrip("\n") + f"\nthreads: {args.threads}\n")

    # Last netlist of the flow
    source = pick_netlist(level, args.netlists)
    if source is None:
        say(level, "FAIL, the flow has written no netlist yet")
        return 1
    say(level, f"netlist from {source}")
    netlist = os.path.join(work, "netlist.v")
    if source.endswith(".odb"):
        script = os.path.join(work, "write_netlist.tcl")
        with open(script, "w") as handle:
            handle.write(f"read_db {os.path.abspath(source)}\nwrite_verilog {netlist}\n")
        command = args.pnr.split() + [script]
        if run(command, os.path.join(work, "write_netlist.log")) != 0 or not os.path.isfile(netlist):
            say(level, f"FAIL, no netlist written from {source}")
            tail(os.path.join(work, "write_netlist.log"))
            return 1
    else:
        shutil.copy(source, netlist)

    # Copy without the scan outputs
    with open(netlist) as handle:
        text = handle.read()
    try:
        text = drop_ports(text, level, args.drop_port)
    except ValueError as error:
        say(level, f"FAIL, netlist copy: {error}")
        return 1
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(text)
    if args.patch:
        say(level, f"patching the copy: {args.patch}")
        if subprocess.run(args.patch + " " + os.path.join(inputs, "net.v"), shell=True).returncode != 0:
            say(level, "FAIL, the patch did not apply")
            return 1

    # Reference from the design file, scan outputs removed
    say(level, "writing the reference")
    command = ["gatesyn", "ref", "--top", level, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "ref.findings"), "--threads", str(args.threads)]
    for lib in args.libs:
        command += ["--lib", lib]
    for box in args.blackbox:
        command += ["--blackbox", box]
    for port in args.drop_port:
        command += ["--remove-port", port]
    for folder in design.get("inc") or []:
        command += ["-I", folder]
    for define in design.get("defines") or []:
        command += ["-D", define]
    command += design["files"]
    log = os.path.join(work, "ref.log")
    if run(command, log) != 0:
        say(level, "FAIL, no reference written")
        tail(log)
        return 1
    with open(os.path.join(inputs, "ref.findings")) as handle:
        kinds = sorted({line.split()[0] for line in handle if line.strip()})
    say(level, f"reference findings: {' '.join(kinds) or 'none'}")
    if "stop" in kinds:
        say(level, "FAIL, the reference stopped")
        return 1

    # Proof
    say(level, "proving, log in " + os.path.join(work, "eqcheck.out"))
    log = os.path.join(work, "eqcheck.out")
    status = run(["eqcheck", "--config", "job.yaml"], log, cwd=work)
    with open(log, errors="replace") as handle:
        verdicts = [line for line in handle if "Verdict:" in line]
    if verdicts:
        print(verdicts[-1].split("[eqcheck] ", 1)[-1].rstrip(), flush=True)
    else:
        tail(log)
    seconds = time.time() - started
    if status == 0 and verdicts and "EQUIVALENT (exit 0)" in verdicts[-1]:
        say(level, f"PASS, equivalent, {seconds:.0f} s")
        return 0
    meaning = {1: "not equivalent", 2: "no answer"}.get(status, "not run through")
    say(level, f"FAIL, {meaning} (exit {status}), {seconds:.0f} s")
    return 1


if __name__ == "__main__":
    sys.exit(main())
