#!/usr/bin/env python3
"""CI step summary."""

import sys


def main():
    if len(sys.argv) < 3:
        print("usage: ci_summary.py STEPS.tsv STEP..")
        return 2
    path, expected = sys.argv[1], sys.argv[2:]

    # Read one row a step: name, pass or fail, seconds
    results = {}
    problems = []
    try:
        with open(path) as handle:
            rows = [line.rstrip("\n") for line in handle if line.strip()]
    except OSError as error:
        rows = []
        problems.append(f"no step record: {error}")
    for row in rows:
        fields = row.split("\t")
        if len(fields) != 3 or fields[1] not in ("pass", "fail") or not fields[2].isdigit():
            problems.append(f"unparsed line: {row}")
            continue
        results[fields[0]] = (fields[1], int(fields[2]))

    # Table in run order; a step without a row counts as failed
    print()
    print(f"{'step':<16} {'result':<7} {'minutes':>7}")
    passed = failed = total = 0
    for name in expected:
        result, seconds = results.pop(name, ("missing", 0))
        total += seconds
        print(f"{name:<16} {result:<7} {seconds / 60:7.1f}")
        if result == "pass":
            passed += 1
        else:
            failed += 1
    for name in results:
        problems.append(f"step {name} is not in the list")
    print(f"{'total':<16} {'':<7} {total / 60:7.1f}")
    for problem in problems:
        print(problem)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and not problems else 1


if __name__ == "__main__":
    sys.exit(main())
