#!/usr/bin/env python3
# Expected-value generator

import argparse
import os
import sys
import time

# pin the numeric libraries to one thread so runs repeat exactly
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mfe_model as model  # noqa: E402
from scenarios import SCENARIOS  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def generate(scenario, output):
    name = scenario["name"]
    print(f"{name}: scene {scenario['scene']}, {scenario['frames']} frames")
    started = time.perf_counter()
    result = model.run(model.parse_scene(scenario["scene"]), scenario["registers"],
                       scenario["frames"], log=lambda text: print(f"  {text}"))

    # stop on a window sequence that the table does not expect
    lengths = tuple(w.length for w in result["windows"])
    if lengths != tuple(scenario["lengths"]):
        raise SystemExit(f"{name}: window lengths {lengths}, the table expects {scenario['lengths']}")

    directory = os.path.join(output, name)
    model.write_outputs(result, scenario["scene"], directory)
    with open(os.path.join(directory, "command.txt"), "w") as handle:
        handle.write(f"python3 model/gen_vectors.py {name}\n")
    print(f"  wrote {os.path.relpath(directory, ROOT)} in {time.perf_counter() - started:.1f} s")


def main():
    names = [s["name"] for s in SCENARIOS]
    parser = argparse.ArgumentParser(description="Rebuild the testbench's expected-value folders.")
    parser.add_argument("names", nargs="*", help=f"scenarios to rebuild (default: all of {' '.join(names)})")
    parser.add_argument("--out", default=os.path.join(ROOT, "tb", "vectors"))
    args = parser.parse_args()

    unknown = [n for n in args.names if n not in names]
    if unknown:
        parser.error(f"unknown scenario {' '.join(unknown)}")
    for scenario in SCENARIOS:
        if not args.names or scenario["name"] in args.names:
            generate(scenario, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
