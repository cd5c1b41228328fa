"""Shared readers of the hand-off checks"""

import hashlib
import re


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def def_components(path):
    """Instance and master of each DEF component, or None when the DEF has no COMPONENTS."""
    components = []
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*- (\S+) (\S+)", line)
                if found:
                    components.append((found.group(1), found.group(2)))
    return components if inside else None


def read_ports(path, check):
    """Port lines of a port timing session, which must have reached its end line."""
    ports = {}
    ended = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "port" and len(words) == 7:
                ports[words[1]] = {"direction": words[2], "setup": words[3], "hold": words[4], "constant": words[5],
                                   "delay": words[6]}
            elif words[0] == "unconstrained_endpoints" and len(words) == 2:
                continue
            elif words == ["end"]:
                ended = True
            else:
                raise SystemExit(f"{check}: unread line {number} of {path}: {line.strip()}")
    if not ended:
        raise SystemExit(f"{check}: {path} has no end line, so its session did not finish")
    return ports


def finish(check, failures, label="", note=""):
    """Print each miss and the verdict line, and return the exit status."""
    lead = f"{label}: " if label else ""
    for failure in failures:
        print(f"FAIL: {lead}{failure}")
    note = f"{note}, " if note else ""
    print(f"{check}: {lead}{'FAIL' if failures else 'PASS'}, {note}{len(failures)} misses")
    return 1 if failures else 0
