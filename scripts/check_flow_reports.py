"""Flow report gate of a level.

Reads the check files that the layout stages write (one "name value" line a check,
headed by "stage NAME") and fails on any fault that signoff/pending does not list:

    python3 scripts/check_flow_reports.py --level mfe_slice --pending signoff/pending \
        build/mfe_slice/reports/place.checks build/mfe_slice/reports/modes_place_func.checks ...

Every check prints PASS, LISTED (failed, with the pending row that covers it) or FAIL as it is judged.
A missing file, a line that cannot be read, an unknown or missing check fails too.
The run ends with the counts, and exits 1 if anything failed.
"""

import argparse
import fnmatch
import re
import sys

# Counts that must be zero, with the sign-off check (and the start of its item names)
# whose pending rows cover them
COUNTS = {
    "unplaced_instances": ("placement", None),
    "illegal_macros": ("macros", None),
    "unconnected_supply_pins": ("grid", None),
    "unrouted_nets": ("routing", "opens"),
    "router_violations": ("routing", "rules/"),
    "wiring_faults": ("routing", "opens"),
    "overflow": ("routing", None),
    "antenna_violations": ("antenna", None),
    "unmatched_constraints": ("sdc", None),
    "unconstrained_endpoints": ("constrained", None),
    "missing_port_delays": ("constrained", None),
    "unclocked_registers": ("constrained", None),
    "timing_loops": ("constrained", None),
}

# Figures that are only reported
NOTED = re.compile(r"^(mode|setup_tns_\w+|hold_tns_\w+)$")

# Slack figures, which must not be negative: setup_wns_CORNER, hold_wns_CORNER
SLACK = re.compile(r"^(setup|hold)_wns_(\w+)$")

# Sign-off's corner names for the flow's corners
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C", "typ": "typ_1p20V_25C"}
MODES = ["func", "shift", "mbist"]

# What each kind of file must hold
STAGE_KEYS = {"unplaced_instances", "illegal_macros", "unconnected_supply_pins"}
ROUTED_KEYS = STAGE_KEYS | {"unrouted_nets", "router_violations", "wiring_faults", "antenna_violations"}
MODE_KEYS = {"mode", "unmatched_constraints", "unconstrained_endpoints", "missing_port_delays",
             "unclocked_registers", "timing_loops"}
REQUIRED = {"final": ROUTED_KEYS, "global_route": STAGE_KEYS | {"overflow"}}


def read_pending(path, level):
    """Row keys of the pending list that belong to the level."""
    keys = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            key = text.split()[0]
            if key.startswith(level + ":"):
                keys.append(key)
    return keys


def covered(pending, level, check, items=(), prefix=None):
    """The pending row that covers a failed check: the whole check, one of the items
    (patterns allowed in the row) or, with a prefix, every item that starts so."""
    whole = f"{level}:{check}"
    for key in pending:
        if key == whole:
            return key
        if prefix is not None and key.startswith(f"{whole}:{prefix}"):
            return key
        if any(fnmatch.fnmatchcase(f"{whole}:{item}", key) for item in items):
            return key
    return None


def read_checks(path):
    """Stage name and the list of (key, value) of a check file; raises ValueError."""
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    if not lines or not lines[0].startswith("stage "):
        raise ValueError("the first line is not 'stage NAME'")
    stage = lines[0].split(maxsplit=1)[1].strip()
    entries = []
    for number, line in enumerate(lines[1:], 2):
        parts = line.split()
        if len(parts) != 2:
            raise ValueError(f"line {number} is not 'name value': {line!r}")
        entries.append((number, parts[0], parts[1]))
    return stage, entries


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    passed = listed = failed = 0

    def judge(ok, text, check=None, items=(), prefix=None):
        nonlocal passed, listed, failed
        if ok:
            passed += 1
            print(f"PASS   {text}")
            return
        row = check and covered(pending, args.level, check, items, prefix)
        if row:
            listed += 1
            print(f"LISTED {text} (pending: {row})")
        else:
            failed += 1
            print(f"FAIL   {text}")

    try:
        pending = read_pending(args.pending, args.level)
    except OSError as error:
        print(f"FAIL   pending list: {error}")
        return 1
    print(f"pending: {len(pending)} rows of {args.level}")

    for path in args.files:
        print(f"file {path}")
        try:
            stage, entries = read_checks(path)
        except (OSError, ValueError) as error:
            judge(False, f"{path}: cannot be read: {error}")
            continue
        keys = {key for _, key, _ in entries}
        mode = dict((key, value) for _, key, value in entries).get("mode")
        required = MODE_KEYS if mode else REQUIRED.get(stage, STAGE_KEYS)
        missing = sorted(required - keys)
        judge(not missing, f"{stage}: checks present" + (f", missing {' '.join(missing)}" if missing else ""))
        if not any(SLACK.match(key) for key in keys):
            judge(False, f"{stage}: no slack figure")
        modes = [mode] if mode else MODES

        for number, key, value in entries:
            where = f"{stage} {key} {value}"
            if NOTED.match(key):
                print(f"NOTE   {where}")
                continue
            slack = SLACK.match(key)
            if key not in COUNTS and not slack:
                judge(False, f"{path}:{number}: unknown check {key}")
                continue
            try:
                number_value = float(value) if slack else int(value)
            except ValueError:
                judge(False, f"{path}:{number}: {key} has no number: {value!r}")
                continue
            if slack:
                kind, corner = slack.groups()
                if corner not in CORNERS:
                    judge(False, f"{path}:{number}: unknown corner {corner}")
                    continue
                items = [f"{kind}/{name}/{CORNERS[corner]}" for name in modes]
                judge(number_value >= 0.0, where, "slack", items)
            else:
                check, prefix = COUNTS[key]
                judge(number_value == 0, where, check, prefix=prefix)

    print(f"{passed} passed, {listed} listed as pending, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
