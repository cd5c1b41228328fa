#!/usr/bin/env python3
"""Testbench runs of a design file in Verilator or poppy."""

import argparse
import concurrent.futures
import json
import os
import subprocess
import sys
import time


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def last_line(text):
    # Verilator closes with its own report lines, which start with "- "
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    return lines[-1] if lines else ""


def figure(text, name):
    for line in text.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE" and words[1] == name:
            return words[2]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design file, such as designs/mfe_top.json")
    parser.add_argument("--simulator", choices=["verilator", "poppy"], default="verilator")
    parser.add_argument("--build", required=True, help="build folder")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=1, help="runs at once, one thread each")
    parser.add_argument("--only", action="append", default=[], help="runs whose name holds this text")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    bench = design["bench"]
    top = bench["top"]
    period = design["clocks"][0]["period_ns"]
    files = args.models + design["files"] + bench["files"]
    includes = (design.get("inc") or []) + (bench.get("inc") or [])
    defines = (design.get("defines") or []) + (bench.get("defines") or [])
    timescale = bench.get("timescale", "1ns/1ps")
    runs = [entry for entry in bench["plusargs"]
            if not args.only or any(text in run_name(entry) for text in args.only)]
    if not runs:
        print("bench: no run selected")
        return 1

    build = os.path.join(args.build, args.simulator)
    os.makedirs(os.path.join(build, "logs"), exist_ok=True)
    options = [f"+incdir+{folder}" for folder in includes] + [f"+define+{name}" for name in defines]

    # Build once for Verilator; poppy builds at every run
    if args.simulator == "verilator":
        command = ["verilator", "--binary", "--timing", "-j", str(args.threads),
                   "--timescale", timescale, "--top-module", top, "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-Mdir", os.path.join(build, "obj")] + options + files
        print(f"bench: building {top} in Verilator, log in {build}/build.log", flush=True)
        start = time.time()
        with open(os.path.join(build, "build.log"), "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            print(f"bench: build failed, see {build}/build.log")
            return 1
        print(f"bench: built in {time.time() - start:.0f} s", flush=True)
    else:
        with open(os.path.join(build, "files.f"), "w") as handle:
            handle.write("\n".join(options + files) + "\n")

    def simulate(entry):
        name = run_name(entry)
        plusargs = entry.split() + [f"+period_ns={period}"]
        if args.simulator == "verilator":
            command = [os.path.join(build, "obj", f"V{top}")] + plusargs
        else:
            command = ["poppy", "sim", "-f", os.path.join(build, "files.f"), "--top", top,
                       "--timescale", timescale, "--threads", "1", "--build-threads", "1"] + plusargs
        log_name = os.path.join(build, "logs", name.replace("=", "_").replace(",", "_") + ".log")
        print(f"bench: {name} ...", flush=True)
        start = time.time()
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        seconds = time.time() - start
        with open(log_name, "w") as log:
            log.write(result.stdout)
        text = result.stdout
        passed = (result.returncode == 0 and last_line(text) == "BENCH PASS"
                  and "BENCH FAIL" not in text)
        cycles = figure(text, "cycles") or "-"
        print(f"bench: {name} {'PASS' if passed else 'FAIL'} in {seconds:.1f} s, {cycles} cycles, log {log_name}",
              flush=True)
        for word in ("fps", "lanes", "latency_cycles"):
            value = figure(text, word)
            if value is not None:
                print(f"bench: {name} FIGURE {word} {value}", flush=True)
        return name, "PASS" if passed else "FAIL", cycles, seconds

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        rows = list(pool.map(simulate, runs))
    failed = sum(row[1] != "PASS" for row in rows)

    print()
    print(f"{'run':24} {'result':6} {'cycles':>10} {'seconds':>8}")
    for name, verdict, cycles, seconds in rows:
        print(f"{name:24} {verdict:6} {cycles:>10} {seconds:8.1f}")
    total = sum(row[3] for row in rows)
    print(f"{'total':24} {'':6} {'':>10} {total:8.1f}")
    if args.jobs > 1:
        print(f"bench: {args.jobs} runs at once, so each time is longer than alone")
    print(f"bench: {len(rows) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
