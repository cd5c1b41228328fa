#!/usr/bin/env python3
# Expected values at the slice ports

import argparse
import os
import sys
import time

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mfe_model as model  # noqa: E402
from scenarios import SCENARIOS  # noqa: E402

ROOT = os.path.dirname(os.path.abspath(os.path.dirname(__file__)))
CELL_ROWS = model.HEIGHT // model.CELL
SLICE_CELLS = model.WIDTH // model.CELL // model.QUARTERS

EVENT_NONE = 0
EVENT_BIST = 1
EVENT_RESET = 2

# Each run of the slice testbench: the scene scenario whose scene, registers
# and thresholds it takes, the slice index, the whole frames streamed, the
# rows of the frame after them, the windows as (first frame, length, map,
# reference window or None) and the events as (kind, frame, row, cycle in the
# row; frame -1 runs the event with the stream stopped, before frame 0). A
# window after a BIST run or a reset starts without a reference,
# because the slice drops its maps' roles then. A fifth entry of False sends
# the window's first frame with win_first low, so that the slice reads and ORs
# the map; the run must then follow a BIST run, which leaves every map at zero
# (the March test ends with read 0), so the window's cells are its frames'.
RUNS = [
    {"name": "workload", "scenario": "workload", "slice": 0, "frames": 3, "tail": 16,
     "windows": [(0, 1, 0, None), (1, 1, 1, 0), (2, 1, 0, 1), (3, 1, 1, 2)], "events": []},

    {"name": "diagonal", "scenario": "diagonal", "slice": 1, "frames": 2, "tail": 16,
     "windows": [(0, 1, 1, None), (1, 1, 0, 0), (2, 1, 1, 1)], "events": []},

    {"name": "diagonal", "scenario": "diagonal", "slice": 3, "frames": 2, "tail": 16,
     "windows": [(0, 1, 0, None), (1, 1, 1, 0), (2, 1, 0, 1)], "events": []},

    {"name": "moving", "scenario": "moving", "slice": 2, "frames": 5, "tail": 16,
     "windows": [(0, 2, 0, None), (2, 2, 1, 0), (4, 1, 0, 1), (5, 1, 1, 2)], "events": []},

    {"name": "rows126up", "scenario": "rows126up", "slice": 1, "frames": 2, "tail": 16,
     "windows": [(0, 1, 0, None), (1, 1, 1, 0), (2, 1, 0, 1)], "events": []},

    {"name": "rows126", "scenario": "rows126", "slice": 2, "frames": 2, "tail": 16,
     "windows": [(0, 1, 1, None), (1, 1, 0, 0), (2, 1, 1, 1)], "events": []},

    # the first BIST run aborts window 1 in its matcher, the second starts once
    # window 3's vectors are out and spans no window
    {"name": "bist", "scenario": "workload", "slice": 2, "frames": 4, "tail": 90,
     "windows": [(0, 1, 0, None), (1, 1, 1, 0), (2, 1, 1, None), (3, 1, 0, 2)],
     "events": [(EVENT_BIST, 1, 300, 30), (EVENT_BIST, 4, 24, 5)]},

    # the BIST run aborts window 1, a first window on map 1, in its first frame;
    # window 2 then accumulates on map 1 with win_first low, over the zeros
    # that the run left, and window 3 matches against it
    {"name": "afterbist", "scenario": "workload", "slice": 3, "frames": 4, "tail": 16,
     "windows": [(0, 1, 0, None), (1, 1, 1, None), (2, 1, 1, None, False), (3, 1, 0, 2)],
     "events": [(EVENT_BIST, 1, 300, 30)]},

    # a BIST run with the stream stopped, before frame 0 (an event at frame -1),
    # then a first window and one that matches against it
    {"name": "idlebist", "scenario": "workload", "slice": 0, "frames": 2, "tail": 16,
     "windows": [(0, 1, 0, None), (1, 1, 1, 0), (2, 1, 0, 1)],
     "events": [(EVENT_BIST, -1, 0, 0)]},

    # a four-frame window, whose last three frames read and OR the map
    {"name": "static", "scenario": "static", "slice": 3, "frames": 5, "tail": 16,
     "windows": [(0, 1, 1, None), (1, 4, 0, 0), (5, 1, 1, 1)], "events": []},

    # the first reset aborts window 1 in its matcher, the second stops a BIST
    # run, and the third ends in the blanking before row 0, so the slice sees
    # that row's px_sof first
    {"name": "resets", "scenario": "diagonal", "slice": 1, "frames": 6, "tail": 16,
     "windows": [(0, 1, 0, None), (1, 1, 1, 0), (2, 1, 1, None), (3, 1, 1, None), (4, 1, 1, None),
                 (5, 1, 0, 4), (6, 1, 1, 5)],
     "events": [(EVENT_RESET, 1, 500, 20), (EVENT_BIST, 2, 900, 10), (EVENT_RESET, 2, 930, 40),
                (EVENT_RESET, 3, 1023, 20)]},
]


def folder(run):
    return os.path.join(run["scenario"], f"slice{run['slice']}" +
                        ("" if run["name"] == run["scenario"] else f"_{run['name']}"))


def beat_words(beats):
    """Flag words of one quarter, (rows, beats)."""
    shifts = (4 * np.arange(model.LANES)).astype(np.uint64)
    return (beats.astype(np.uint64) << shifts).sum(axis=2)


def fnv_rows(words):
    h = np.full(words.shape[0], 0x811C9DC5, dtype=np.uint64)
    for k in range(words.shape[1]):
        h = ((h ^ words[:, k]) * 0x01000193) & model.MASK32
    return h


def packet(current, reference, rows, edge, inward):
    """Border packets of one edge column for every cell row, as Python integers."""
    padded_current = np.pad(current, ((1, 1), (0, 0)))
    padded_reference = np.pad(reference, ((2, 2), (0, 0)))
    packets = []
    for y in range(rows):
        value = 0
        shift = 0
        for k in range(3):
            value |= int(padded_current[y + k, edge]) << shift
            shift += 4
        for column in (edge, inward):
            for k in range(5):
                value |= int(padded_reference[y + k, column]) << shift
                shift += 4
        packets.append(value)
    return packets


def generate(run, output):
    scenario = next(s for s in SCENARIOS if s["name"] == run["scenario"])
    q = run["slice"]
    frames = run["frames"]
    started = time.perf_counter()
    print(f"{run['name']} slice {q}: scene {scenario['scene']}, {frames} frames and {run['tail']} rows")

    # thresholds of every row from the model's own run, one frame beyond the stream
    scene = model.parse_scene(scenario["scene"])
    result = model.run(scene, scenario["registers"], frames + 1, cross_check=False, log=lambda text: None)

    # flag rows of this slice, their counts and each frame's cell map
    row_lines = []
    cells = []
    for frame in range(frames + 1):
        used = result["thresholds"][frame]
        pixels = model.scene_frame(scene, frame)
        flags = model.image_flags(pixels, used)
        beats = model.flag_beats(flags)[:, :, q, :]
        sums = fnv_rows(beat_words(beats))
        counts = np.stack([((beats >> o) & 1).sum(axis=(1, 2)) for o in range(4)], axis=1)
        rows = model.HEIGHT if frame < frames else run["tail"]
        for r in range(rows):
            thresholds = sum(int(used[r, o]) << (8 * o) for o in range(4))
            packed = sum(int(counts[r, o]) << (10 * o) for o in range(4))
            row_lines.append((thresholds << 72) | (packed << 32) | int(sums[r]))
        cells.append(model.cell_map(flags))

    # roles of every frame: bit 0 start pulse, 1 first frame, 2 map, 3 matcher pulse, 15:8 block
    roles = [0] * (frames + 1)
    window_cells = []
    cell_lines = []
    block = 0
    for index, (start, length, map_index, reference, *rest) in enumerate(run["windows"]):
        first = rest[0] if rest else True
        if not first and not any(kind == EVENT_BIST and (frame, row) < (start, 0)
                                 for kind, frame, row, _ in run["events"]):
            raise SystemExit(f"{run['name']}: window {index} reads its map with no BIST run before it")
        current = None
        for frame in range(start, min(start + length, frames + 1)):
            roles[frame] = 1 | (2 if frame == start and first else 0) | (map_index << 2)
            current = cells[frame] if current is None else current | cells[frame]
        window_cells.append(current)
        last = start + length - 1
        if reference is None or last >= frames:
            continue
        roles[last] |= 8 | (block << 8)
        block += 1

        # vectors of this slice and the packets on both of its links
        codes, mismatches = model.slice_match(current, window_cells[reference])
        columns = slice(SLICE_CELLS * q, SLICE_CELLS * (q + 1))
        words = model.vector_words(codes, mismatches)[:, columns]
        sums = model.cell_row_checksums(words)
        reference_cells = window_cells[reference]
        west = SLICE_CELLS * q
        east = west + SLICE_CELLS - 1
        out_north = packet(current, reference_cells, CELL_ROWS, west, west + 1)
        out_south = packet(current, reference_cells, CELL_ROWS, east, east - 1)
        zero = [0] * CELL_ROWS
        in_north = packet(current, reference_cells, CELL_ROWS, west - 1, west - 2) if q > 0 else zero
        in_south = packet(current, reference_cells, CELL_ROWS, east + 1, east + 2) if q < 3 else zero
        for y in range(CELL_ROWS):
            line = int(sums[y])
            for value in (in_north[y], in_south[y], out_north[y], out_south[y]):
                line = (line << 52) | value
            cell_lines.append(line)

    setup = [scene[0], scene[1], scene[2], scene[3], q, frames, run["tail"], block]
    events = list(run["events"])
    for slot in range(4):
        setup.extend(events[slot] if slot < len(events) else (EVENT_NONE, 0, 0, 0))

    directory = os.path.join(output, folder(run))
    os.makedirs(directory, exist_ok=True)
    model.write_lines(os.path.join(directory, "setup.hex"), [v & model.MASK32 for v in setup], 8)
    model.write_lines(os.path.join(directory, "rows.hex"), row_lines, 26)
    model.write_lines(os.path.join(directory, "roles.hex"), roles, 4)
    model.write_lines(os.path.join(directory, "cells.hex"), cell_lines, 60)
    with open(os.path.join(directory, "command.txt"), "w") as handle:
        handle.write(f"python3 model/slice_vectors.py {folder(run)}\n")
    print(f"  wrote {os.path.relpath(directory, ROOT)}: {len(row_lines)} rows, {block} matched windows, "
          f"{time.perf_counter() - started:.1f} s")


def main():
    names = [folder(run) for run in RUNS]
    parser = argparse.ArgumentParser(description="Rebuild the slice testbench's expected-value folders.")
    parser.add_argument("names", nargs="*", help=f"folders to rebuild (default: all of {' '.join(names)})")
    parser.add_argument("--out", default=os.path.join(ROOT, "tb", "vectors"))
    args = parser.parse_args()

    unknown = [n for n in args.names if n not in names]
    if unknown:
        parser.error(f"unknown folder {' '.join(unknown)}")
    for run in RUNS:
        if not args.names or folder(run) in args.names:
            generate(run, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
