#!/usr/bin/env python3
"""Flat timing summary across modes and corners."""

import argparse
import hashlib
import math
import pathlib
import sys

SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
LINKS = [f"{a}_to_{b}" for n in range(3)
         for a, b in ((SLICES[n], SLICES[n + 1]), (SLICES[n + 1], SLICES[n]))]
CHECKS = ["setup", "hold"]
CLOCKS = ["clk_pix", "tck"]

# Sections that may have no timed path. With the slices off, the isolation and clamp
# registers are held low, so no path crosses a slice boundary in sw_off. While BIST runs,
# the collector takes no flags from the slices.
NO_PATHS_ALLOWED = {"sw_off": {"boundary", "border", "flag", "clock"}, "mbist": {"flag"}}


def expected_keys():
    keys = [("unannotated",), ("setup_wns",), ("setup_tns",), ("setup_worst",), ("hold_whs",), ("hold_worst",),
            ("register_setup_worst",), ("register_hold_worst",), ("port_setup_worst",), ("port_hold_worst",),
            ("top_setup_worst",), ("top_hold_worst",)]
    keys += [("boundary", s, side, c) for s in SLICES for side in ("in", "out") for c in CHECKS]
    keys += [("border", link, c) for link in LINKS for c in CHECKS]
    keys += [("flag", s, c) for s in SLICES + ["ports"] for c in CHECKS]
    keys += [("clock", s, side) for s in SLICES for side in ("slice", "top")]
    keys += [("reference", clock) for clock in CLOCKS]
    return keys


def number(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(f"not a finite number: {text}")
    return value


class Session:
    def __init__(self, path):
        self.path = pathlib.Path(path)
        self.mode, _, self.corner = self.path.stem.rpartition("_")
        self.values = {}
        self.errors = []
        self.negative = []

    def fail(self, message):
        self.errors.append(message)

    def read(self):
        if not self.path.exists():
            self.fail(f"missing, see {self.path.with_suffix('.log')}")
            return
        lines = self.path.read_text().splitlines()
        if not lines or lines[0].split() != ["session", self.mode, self.corner]:
            self.fail(f"first line is not 'session {self.mode} {self.corner}'")
        if lines and lines[-1] == "end":
            lines.pop()
        else:
            self.fail("no closing 'end' line, the session stopped early")
        fields = {}
        for line in lines[1:]:
            words = line.split()
            kind = words[0] if words else ""
            width = {"boundary": 4, "border": 3, "flag": 3, "clock": 3, "reference": 2}.get(kind, 1)
            key = tuple(words[:width])
            if key in fields:
                self.fail(f"repeated line: {line}")
            fields[key] = words[width:]
        for key in fields:
            if key not in expected_keys():
                self.fail(f"unknown line: {' '.join(key)}")
        for key in expected_keys():
            if key not in fields:
                self.fail(f"section missing: {' '.join(key)}")
                continue
            try:
                self.values[key] = self.parse(key, fields[key])
            except (ValueError, IndexError) as error:
                self.fail(f"'{' '.join(key + tuple(fields[key]))}': {error}")

    def parse(self, key, words):
        kind = key[0]
        if kind == "reference":
            return self.reference(key[1], words)
        if words == ["none"]:
            if kind not in NO_PATHS_ALLOWED.get(self.mode, set()) or (kind == "flag" and key[1] == "ports"):
                raise ValueError(f"no timed path, where {self.mode} must have one")
            return None
        if kind == "unannotated":
            if len(words) != 2:
                raise ValueError("expected loaded and unloaded driver counts")
            loaded, unloaded = int(words[0]), int(words[1])
            if loaded:
                self.fail(f"{loaded} loaded drivers without parasitics")
            return loaded, unloaded
        if kind in ("setup_wns", "setup_tns", "hold_whs"):
            if len(words) != 1:
                raise ValueError("expected one number")
            return number(words[0])
        if kind == "clock":
            if len(words) != 5:
                raise ValueError("expected count, min, mean, max and skew")
            count, *times = int(words[0]), *map(number, words[1:])
            if count < 1:
                raise ValueError("no registers")
            return (count, *times)
        if len(words) != 3:
            raise ValueError("expected slack, start and end")
        slack = number(words[0])
        if slack < 0:
            self.negative.append(f"{' '.join(key)} {slack:.3f} {words[1]} -> {words[2]}")
        return (slack, words[1], words[2])

    def reference(self, clock, words):
        # The port budgets count from a register of the top, never from one inside a slice
        if words == ["none"]:
            raise ValueError(f"no port register of the top is clocked by {clock}")
        if len(words) != 4:
            raise ValueError("expected count, mean, reference arrival and reference pin")
        count, mean, arrival, pin = int(words[0]), number(words[1]), number(words[2]), words[3]
        if count < 1:
            raise ValueError("no port registers")
        if pin.split("/")[0] in SLICES:
            raise ValueError(f"reference pin {pin} lies inside a slice")
        return count, mean, arrival, pin

    def worst(self, kind, check):
        slacks = [v[0] for k, v in self.values.items()
                  if v is not None and k[0] == kind and k[-1] == check and not (kind == "flag" and k[1] == "ports")]
        return min(slacks) if slacks else None

    def level(self, side):
        found = [self.values.get(("clock", s, side)) for s in SLICES]
        found = [f for f in found if f]
        if not found:
            return None
        count = sum(f[0] for f in found)
        low = min(f[1] for f in found)
        mean = sum(f[0] * f[2] for f in found) / count
        high = max(f[3] for f in found)
        return low, mean, high, high - low


def show(value):
    return "-" if value is None else f"{value:.3f}"


def table(sessions):
    head = ("mode", "corner", "wns", "tns", "whs", "reg_s", "reg_h", "port_s", "port_h", "bnd_s", "bnd_h", "link_s",
            "link_h", "flag_s", "flag_h", "pix_ref", "tck_ref",
            "slice_ins", "slice_skew", "top_ins", "top_skew")
    rows = [head]
    for s in sessions:
        if s.errors:
            rows.append((s.mode, s.corner) + ("?",) * (len(head) - 2))
            continue
        row = [s.mode, s.corner, show(s.values[("setup_wns",)]), show(s.values[("setup_tns",)]),
               show(s.values[("hold_whs",)])]
        for kind in ("register_setup_worst", "register_hold_worst", "port_setup_worst", "port_hold_worst"):
            value = s.values[(kind,)]
            row.append(show(None if value is None else value[0]))
        for kind in ("boundary", "border", "flag"):
            row += [show(s.worst(kind, "setup")), show(s.worst(kind, "hold"))]
        for clock in CLOCKS:
            row.append(show(s.values[("reference", clock)][2]))
        for side in ("slice", "top"):
            level = s.level(side)
            row += ["-", "-"] if level is None else [f"{level[0]:.3f}/{level[1]:.3f}/{level[2]:.3f}", show(level[3])]
        rows.append(tuple(row))
    widths = [max(len(r[i]) for r in rows) for i in range(len(head))]
    return ["  ".join(c.rjust(w) for c, w in zip(r, widths)) for r in rows]


def slice_table(sessions):
    head = ("mode", "corner", "slice", "slice_n", "slice_mean", "slice_skew", "top_n", "top_mean", "top_skew", "top-slice")
    rows = [head]
    for s in sessions:
        for name in SLICES:
            inside, outside = s.values.get(("clock", name, "slice")), s.values.get(("clock", name, "top"))
            if s.errors or not inside or not outside:
                continue
            rows.append((s.mode, s.corner, name, str(inside[0]), show(inside[2]), show(inside[4]),
                         str(outside[0]), show(outside[2]), show(outside[4]), show(outside[2] - inside[2])))
    widths = [max(len(r[i]) for r in rows) for i in range(len(head))]
    return ["  ".join(c.rjust(w) for c, w in zip(r, widths)) for r in rows]


def reference_table(sessions):
    head = ("mode", "corner", "clock", "registers", "mean", "reference", "pin")
    rows = [head]
    for s in sessions:
        for clock in CLOCKS:
            found = s.values.get(("reference", clock))
            if s.errors or not found:
                continue
            count, mean, arrival, pin = found
            rows.append((s.mode, s.corner, clock, str(count), show(mean), show(arrival), pin))
    widths = [max(len(r[i]) for r in rows) for i in range(len(head))]
    return ["  ".join(c.rjust(w) for c, w in zip(r, widths)) for r in rows]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", help="top's final folder, named in the summary")
    parser.add_argument("--output", help="summary file")
    parser.add_argument("sessions", nargs="+")
    args = parser.parse_args()

    # Read every session
    sessions = []
    for path in args.sessions:
        print(f"flat summary: reading {path}", flush=True)
        session = Session(path)
        session.read()
        for error in session.errors:
            print(f"flat summary: {path}: {error}", flush=True)
        sessions.append(session)

    # Gather the table and the failures
    lines = []
    if args.top:
        netlist = pathlib.Path(args.top) / "mfe_top.v"
        digest = hashlib.sha256(netlist.read_bytes()).hexdigest()[:12] if netlist.exists() else "missing"
        lines.append(f"top {args.top} (mfe_top.v sha256 {digest})")
    lines += table(sessions)
    lines.append("")
    lines += slice_table(sessions)
    lines.append("")
    lines += reference_table(sessions)
    failures = [f"{s.path}: {e}" for s in sessions for e in s.errors]
    failures += [f"{s.mode} {s.corner}: negative slack: {n}" for s in sessions for n in s.negative]

    # Worst path of each section over the sessions
    lines.append("")
    for kind in ("setup_worst", "hold_worst", "port_setup_worst", "port_hold_worst", "top_setup_worst",
                 "top_hold_worst"):
        found = [(s.values[(kind,)], s) for s in sessions if not s.errors and s.values.get((kind,))]
        if found:
            (slack, start, end), s = min(found, key=lambda item: item[0][0])
            lines.append(f"{kind}: {slack:.3f} {start} -> {end} ({s.mode} {s.corner})")

    lines.append("")
    lines += [f"FAIL {f}" for f in failures]
    lines.append(f"flat timing: {'FAIL' if failures else 'PASS'}, {len(sessions)} sessions, {len(failures)} failures")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.output:
        pathlib.Path(args.output).write_text(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
