"""TopMetal2 wide-line spacing check"""

import argparse
import os
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)
WIDE_WIDTH = 5.0
MIN_SPACE = 5.0
RUN_LENGTH = 50.0
SPACE_SEARCH = 100.0
LISTED = 50


class CheckError(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(description="Check rule TM2.bR on a GDS")
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell (default: the only top cell)")
    parser.add_argument("--report", help="file for the full report")
    parser.add_argument("--allow-empty", action="store_true",
                        help="pass a layout without TopMetal2, with zero lines")
    return parser.parse_args()


def box_text(box, dbu):
    return "({:.3f}, {:.3f}) to ({:.3f}, {:.3f})".format(
        box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)


def load(path, top_name):
    if not os.path.isfile(path):
        raise CheckError("no such file: " + path)

    # Read only TopMetal2 and the inductor marker, which keeps a full-chip GDS quick
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    options.layer_map.map(db.LayerInfo(*TOPMETAL2), 0)
    options.layer_map.map(db.LayerInfo(*INDUCTOR), 1)
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(path, options)

    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CheckError("no cell {} in {}".format(top_name, path))
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CheckError("{} top cells in {}, give --top".format(len(tops), path))
        top = tops[0]
    return layout, top


def flat_region(layout, top, layer):
    index = layout.find_layer(db.LayerInfo(*layer))
    if index is None:
        return None
    return db.Region(top.begin_shapes_rec(index))


def close_pairs(metal, wide, space, min_run):
    # Pair facing edges across their common projection, wide to wide and narrow to wide
    options = dict(whole_edges=False, metrics=db.Metrics.Projection, min_projection=min_run,
                   zero_distance_mode=db.ZeroDistanceMode.NeverIncludeZeroDistance)
    wide_pairs = wide.space_check(space, **options)
    narrow_pairs = (metal - wide).separation_check(wide, space, **options)
    return wide_pairs, narrow_pairs


def ordered(pairs):
    return sorted(pairs.each(), key=lambda pair: (pair.distance(), pair.bbox().left, pair.bbox().bottom))


def main():
    args = parse_args()
    lines = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    say("reading {}".format(args.gds))
    layout, top = load(args.gds, args.top)
    dbu = layout.dbu
    say("top cell {}, database unit {} um".format(top.name, dbu))

    # Collect TopMetal2, outside inductor regions as the rule allows
    metal = flat_region(layout, top, TOPMETAL2)
    if metal is None or metal.is_empty():
        if not args.allow_empty:
            raise CheckError("no TopMetal2 ({}/{}) under {}".format(*TOPMETAL2, top.name))
        metal = db.Region()
        say("no TopMetal2 ({}/{}) under {}".format(*TOPMETAL2, top.name))
    shape_count = metal.count()
    inductor = flat_region(layout, top, INDUCTOR)
    if inductor is not None and not inductor.is_empty():
        say("inductor regions: {}, left out".format(inductor.count()))
        metal = metal - inductor
    metal.merge()
    say("TopMetal2 shapes {}, merged polygons {}".format(shape_count, metal.count()))

    # Select wide parts by an opening of half the width
    half = int(round(WIDE_WIDTH / 2 / dbu))
    wide = metal.sized(-half).sized(half) & metal
    wide.merge()
    say("wide parts (over {:.1f} um): {}".format(WIDE_WIDTH, wide.count()))

    space = int(round(MIN_SPACE / dbu))
    min_run = int(round(RUN_LENGTH / dbu)) + 1

    # Check facing edge pairs whose common run is over the limit
    say("checking spacing under {:.1f} um with a run over {:.1f} um".format(MIN_SPACE, RUN_LENGTH))
    wide_pairs, narrow_pairs = close_pairs(metal, wide, space, min_run)
    violations = ordered(wide_pairs) + ordered(narrow_pairs)

    # Join the wide side of every short close pair, so that a run split at a jog still counts
    short_wide, short_narrow = close_pairs(metal, wide, space, None)
    wide_sides = db.Edges()
    for pair in short_wide.each():
        wide_sides.insert(pair.first)
        wide_sides.insert(pair.second)
    for pair in short_narrow.each():
        wide_sides.insert(pair.second)
    wide_sides.merge()
    runs = wide_sides.with_length(min_run, None, False)
    split_runs = [edge for edge in runs.each()
                  if not any(pair.bbox().overlaps(edge.bbox()) or pair.bbox().touches(edge.bbox())
                             for pair in violations)]

    # Measure the least spacing between wide parts, and beside a long run
    search = int(round(SPACE_SEARCH / dbu))
    nearest = [pair.distance() for pair in wide.space_check(search).each()]
    nearest_long = [pair.distance() for pairs in close_pairs(metal, wide, search, min_run)
                    for pair in pairs.each()]

    say("figures:")
    say("  TopMetal2 area {:.1f} um2".format(metal.area() * dbu * dbu))
    say("  wide lines {}".format(wide.count()))
    if nearest:
        say("  least spacing between wide lines {:.3f} um".format(min(nearest) * dbu))
    else:
        say("  least spacing between wide lines: none under {:.0f} um".format(SPACE_SEARCH))
    if nearest_long:
        say("  least spacing beside a wide run over {:.0f} um {:.3f} um".format(
            RUN_LENGTH, min(nearest_long) * dbu))
    else:
        say("  least spacing beside a wide run over {:.0f} um: none under {:.0f} um".format(
            RUN_LENGTH, SPACE_SEARCH))
    say("  close runs along wide edges {}, longest {:.3f} um".format(
        wide_sides.count(), max([edge.length() for edge in wide_sides.each()], default=0) * dbu))

    say("violations {} (wide to wide {}, narrow to wide {}), split runs {}".format(
        len(violations), wide_pairs.count(), narrow_pairs.count(), len(split_runs)))
    for number, pair in enumerate(violations):
        text = "  TM2.bR space {:.3f} um, run {:.3f} um at {}".format(
            pair.distance() * dbu, min(pair.first.length(), pair.second.length()) * dbu,
            box_text(pair.bbox(), dbu))
        if number < LISTED:
            print(text)
        lines.append(text)
    for number, edge in enumerate(split_runs):
        text = "  TM2.bR split run {:.3f} um at {}".format(edge.length() * dbu, box_text(edge.bbox(), dbu))
        if number < LISTED:
            print(text)
        lines.append(text)
    if len(violations) + len(split_runs) > LISTED:
        print("  ({} listed in all, see the report)".format(len(violations) + len(split_runs)))

    result = "FAIL" if violations or split_runs else "PASS"
    say("TM2.bR {}".format(result))
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return 1 if result == "FAIL" else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print("ERROR: {}".format(error), flush=True)
        sys.exit(2)
    except Exception as error:
        print("ERROR: {}: {}".format(type(error).__name__, error), flush=True)
        sys.exit(2)
