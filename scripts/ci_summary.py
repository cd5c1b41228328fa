#!/usr/bin/env python3
"""CI step summary."""

import argparse
import sys
import time


def read_rows(path, problems):
    # One row a step: name, pass or fail, start in epoch seconds, seconds, load average
    results = {}
    try:
        with open(path) as handle:
            rows = [line.rstrip("\n") for line in handle if line.strip()]
    except OSError as error:
        problems.append(f"no step record: {error}")
        return results
    for row in rows:
        fields = row.split("\t")
        if (len(fields) != 5 or fields[1] not in ("pass", "fail")
                or not fields[2].isdigit() or not fields[3].isdigit()):
            problems.append(f"unparsed line: {row}")
            continue
        if fields[0] in results:
            problems.append(f"step {fields[0]} ran twice")
        results[fields[0]] = (fields[1], int(fields[2]), int(fields[3]), fields[4] or "-")
    return results


def main():
    parser = argparse.ArgumentParser(description="Table of the CI steps, failing if any step failed or is missing")
    parser.add_argument("--started", type=int, help="start of the CI run, in epoch seconds")
    parser.add_argument("steps_file")
    parser.add_argument("steps", nargs="+")
    args = parser.parse_args()

    problems = []
    results = read_rows(args.steps_file, problems)
    started = args.started
    if started is None:
        started = min((row[1] for row in results.values()), default=int(time.time()))

    # Table in the order of the step list; a step without a row counts as failed
    print()
    print(f"{'step':<16} {'result':<7} {'start':>7} {'minutes':>7} {'load':>6}")
    passed = failed = 0
    busy = 0
    for name in args.steps:
        result, start, seconds, load = results.pop(name, ("missing", None, 0, "-"))
        busy += seconds
        offset = "-" if start is None else f"{(start - started) / 60:.1f}"
        print(f"{name:<16} {result:<7} {offset:>7} {seconds / 60:7.1f} {load:>6}")
        if result == "pass":
            passed += 1
        else:
            failed += 1
    for name in results:
        problems.append(f"step {name} is not in the list")

    # Wall time of the whole run beside the sum of its steps, which overlap
    print(f"{'wall time':<16} {'':<7} {'':>7} {(time.time() - started) / 60:7.1f}")
    print(f"{'sum of steps':<16} {'':<7} {'':>7} {busy / 60:7.1f}")
    for problem in problems:
        print(problem)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and not problems else 1


if __name__ == "__main__":
    sys.exit(main())
