"""Sign-off run that judged a level's layout: its folder, verdict and input hashes.

    python3 scripts/handoff_check_run.py --run build/signoff/NAME --file PATH[=COPY] ... [--keep FOLDER ...]

Each file must stand among the run's inputs in report.json with the sha256 of its
present content (or of COPY, where it was copied), so that what the run kept belongs to
the layout as it is now. Each
--keep folder must exist in the run and hold files. Exit 1 on any miss.
"""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_common import finish, sha256


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True)
    parser.add_argument("--file", action="append", default=[])
    parser.add_argument("--keep", action="append", default=[])
    args = parser.parse_args()
    failures = []

    report_path = os.path.join(args.run, "report.json")
    if not os.path.exists(report_path):
        return finish("run check", [f"no {report_path}"])
    report = json.load(open(report_path))
    inputs = report.get("inputs") or {}
    print(f"run check: {args.run} is {report.get('name')}, verdict {report.get('verdict')}"
          f"{', early' if report.get('early') else ''}{', partial' if report.get('not_run') else ''}")
    if report.get("early") or report.get("verdict") == "PARTIAL":
        failures.append(f"{args.run} is not a whole run")

    for entry in args.file:
        path, _, content = entry.partition("=")
        if path not in inputs:
            failures.append(f"{path} is not among the run's inputs")
        elif not os.path.exists(content or path):
            failures.append(f"{content or path} is missing")
        elif inputs[path] != sha256(content or path):
            failures.append(f"{path} changed since the run, which judged sha256 {inputs[path][:12]}")
        else:
            print(f"run check: {path} is the content that the run judged ({inputs[path][:12]})")
    for folder in args.keep:
        where = os.path.join(args.run, folder)
        if not os.path.isdir(where) or not os.listdir(where):
            failures.append(f"the run kept no {folder} folder")
        else:
            print(f"run check: the run kept {folder}/ ({len(os.listdir(where))} files)")

    return finish("run check", failures)


if __name__ == "__main__":
    sys.exit(main())
