"""Antenna check across hardened block edges"""

import argparse
import os
import re
import subprocess
import sys
import time

import klayout.rdb as rdb

KIT_DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
LAST_RULE = "Executing rule Ant.g"
LISTED = 50

# The kit's deck counts a gate as protected once any diffusion joins its net, even one
# that only a higher metal joins. The edits drop that flag and count a layer's area for a
# gate unless more than 0.16 um2 of diffusion joins it through that layer or below, which
# shows the antennas that a block's abstract hides from the router. The copy is pointed
# back at the kit's folder, where the deck finds its rule values.
EDITS = [
    (r"put\('has_diode', area\(d\) > 0\.16 \? 1 : 0\)", "put('has_diode', 0)"),
    (r"\{ var => eval\(layer\.to_s\) \}", '{ "d" => diode, var => eval(layer.to_s) }'),
    (r"area\(#\{var\}\) / area\)", "area(d) > 0.16 ? 0 : area(#{var}) / area)"),
]


class CheckError(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(description="Run the kit's antenna rules with diodes counted per layer")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--work", required=True, help="folder for the deck, log and marker database")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", help="file for the full report")
    parser.add_argument("--timeout", type=int, default=5400, help="seconds before the run counts as failed")
    return parser.parse_args()


def write_deck(work):
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    kit_deck = os.path.join(pdk_root, KIT_DECK)
    if not os.path.isfile(kit_deck):
        raise CheckError("no kit antenna deck at " + kit_deck)
    text = open(kit_deck).read()

    # Apply each edit exactly once, so that a changed deck stops the check
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, lambda match: replacement, text)
        if count != 1:
            raise CheckError("deck edit '{}' matched {} times in {}".format(pattern, count, kit_deck))
    text, count = re.subn(r"^( *)script_dir = .*$",
                          lambda match: "{}script_dir = '{}'".format(match.group(1), os.path.dirname(kit_deck)),
                          text, flags=re.M)
    if count != 1:
        raise CheckError("script_dir matched {} times in {}".format(count, kit_deck))

    deck = os.path.join(work, "antenna_per_layer.drc")
    with open(deck, "w") as out:
        out.write(text)
    return deck


def run_deck(deck, gds, top, work, threads, timeout):
    markers = os.path.abspath(os.path.join(work, "markers.lyrdb"))
    log = os.path.join(work, "klayout.log")
    for path in (markers, log):
        if os.path.exists(path):
            os.remove(path)

    # The deck writes a relative report beside the input, so every path is absolute
    command = ["klayout", "-b", "-r", deck, "-rd", "input=" + os.path.abspath(gds), "-rd", "topcell=" + top,
               "-rd", "report=" + markers, "-rd", "threads={}".format(threads)]
    print("antenna: running the deck on {} ({} threads)".format(gds, threads), flush=True)
    start = time.time()
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError("deck did not end within {} s (log {})".format(timeout, log))
    seconds = time.time() - start
    if status != 0:
        raise CheckError("deck ended with status {} (log {})".format(status, log))
    log_text = open(log).read()
    if LAST_RULE not in log_text:
        raise CheckError("deck log {} lacks '{}'".format(log, LAST_RULE))
    errors = [line for line in log_text.splitlines() if re.search(r"\berror\b|in `", line, re.I)]
    if errors:
        raise CheckError("deck log {} reports an error: {}".format(log, errors[0].strip()))
    if not os.path.isfile(markers):
        raise CheckError("deck wrote no marker database " + markers)
    return markers, seconds


def read_markers(markers):
    database = rdb.ReportDatabase("antenna")
    database.load(markers)
    categories = list(database.each_category())
    if not categories:
        raise CheckError("marker database {} has no rule categories".format(markers))
    rules = [category for category in categories if category.name().startswith("Ant.")]
    if not rules:
        raise CheckError("marker database {} has no antenna rules".format(markers))

    found = []
    for category in categories:
        for item in database.each_item_per_category(category.rdb_id()):
            shapes = [value.to_s() for value in item.each_value()]
            found.append((category.name(), shapes[0] if shapes else ""))
    return len(rules), found


def main():
    args = parse_args()
    lines = []
    try:
        if not os.path.isfile(args.gds):
            raise CheckError("no such file: " + args.gds)
        os.makedirs(args.work, exist_ok=True)
        deck = write_deck(args.work)
        markers, seconds = run_deck(deck, args.gds, args.top, args.work, args.threads, args.timeout)
        rule_count, found = read_markers(markers)
    except CheckError as error:
        print("antenna: ERROR " + str(error))
        return 2

    # List the markers by rule
    lines.append("antenna: {} cell {}, {} antenna rules read, {:.0f} s".format(
        args.gds, args.top, rule_count, seconds))
    for rule, shape in found[:LISTED]:
        lines.append("antenna: {} at {}".format(rule, shape))
    if len(found) > LISTED:
        lines.append("antenna: {} more markers in {}".format(len(found) - LISTED, markers))
    verdict = "FAIL" if found else "PASS"
    lines.append("antenna: {}, {} markers".format(verdict, len(found)))

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as out:
            out.write(text)
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
