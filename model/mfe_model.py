#!/usr/bin/env python3
# Ayutthaya-MFE reference model

import argparse
import os
import sys
import time

import numpy as np

HEIGHT = 1024
WIDTH = 2048
LANES = 8
QUARTERS = 4
CELL = 8
MASK32 = 0xFFFFFFFF

REGISTER_RESET = {
    "THR_INIT": 0x20202020,
    "THR_TARGET": 0x00200100,
    "THR_STEP": 0x00000001,
    "WIN_CTRL": 0x00400800,
}

# kernels for 0, 45, 90 and 135 degrees, rows r = -1, 0, 1
KERNELS = np.array([
    [[-1, -2, -1], [0, 0, 0], [1, 2, 1]],
    [[-2, -1, 0], [-1, 0, 1], [0, 1, 2]],
    [[-1, 0, 1], [-2, 0, 2], [-1, 0, 1]],
    [[0, -1, -2], [1, 0, -1], [2, 1, 0]],
], dtype=np.int32)

# reversed slices take the image's 45 degree response from the 135 kernel
REVERSED_KERNEL_ORDER = (0, 3, 2, 1)

# (quarter, lane) of the halo pixels, None for a tied-off input
HALO_NORTH = (None, (0, 7), (1, 0), (2, 7))
HALO_SOUTH = ((1, 7), (2, 0), (3, 7), None)

POPCOUNT4 = np.array([bin(value).count("1") for value in range(16)], dtype=np.int32)


def mix(words):
    a = np.asarray(words, dtype=np.uint64) & MASK32
    a = a ^ (a >> 16)
    a = (a * 0x7FEB352D) & MASK32
    a = a ^ (a >> 15)
    a = (a * 0x846CA68B) & MASK32
    a = a ^ (a >> 16)
    return a


# Scenes

def parse_scene(text):
    kind, vx, vy, seed = (int(field, 0) for field in text.split(","))
    return kind, vx, vy, seed


def scene_frame(scene, frame, height=HEIGHT, width=WIDTH):
    kind, vx, vy, seed = scene
    y = np.arange(height, dtype=np.int64)[:, None]
    x = np.arange(width, dtype=np.int64)[None, :]
    u = x - vx * frame
    v = y - vy * frame

    if kind == 0:
        a = (((v >> 2) * 65599 + (u >> 2)) & MASK32) ^ (seed & MASK32)
        return (mix(a) >> 24).astype(np.int32)
    if kind == 1:
        # the parity of a shifted difference is the same for arithmetic and logical shifts
        odd_band = ((v >> 6) & 1) == 1
        diagonal = np.where(odd_band, u - v, u + v)
        return np.where(((diagonal >> 3) & 1) == 1, 200, 40).astype(np.int32)
    if kind == 2:
        return np.full((height, width), seed & 0xFF, dtype=np.int32)
    raise ValueError(f"unknown scene kind {kind}")


# Edge flags

def kernel_responses(pixels, order=(0, 1, 2, 3)):
    """Responses and 3 x 3 sums for every centre with all eight neighbours."""
    rows, columns = pixels.shape
    views = [[pixels[r:rows - 2 + r, c:columns - 2 + c] for c in range(3)] for r in range(3)]
    responses = np.zeros((4, rows - 2, columns - 2), dtype=np.int32)
    for slot, kernel in enumerate(order):
        for r in range(3):
            for c in range(3):
                weight = int(KERNELS[kernel, r, c])
                if weight:
                    responses[slot] += weight * views[r][c]
    total = sum(views[r][c] for r in range(3) for c in range(3))
    return responses, total


def compare(responses, total, thresholds):
    """Flag nibbles from responses (4, R, C), sums (R, C) and per-row factors (R, 4)."""
    flags = np.zeros(total.shape, dtype=np.uint8)
    for orientation in range(4):
        factor = thresholds[:, orientation].astype(np.int32)[:, None]
        hit = 144 * np.abs(responses[orientation]) > total * factor
        flags |= (hit.astype(np.uint8) << orientation)
    return flags


def image_flags(pixels, thresholds):
    """Flags in image orientation, frame borders zero."""
    responses, total = kernel_responses(pixels)
    flags = np.zeros(pixels.shape, dtype=np.uint8)
    flags[1:-1, 1:-1] = compare(responses, total, thresholds[1:-1])
    return flags


def column_map(width=WIDTH):
    """Image column of every (beat, quarter, lane)."""
    quarter_width = width // QUARTERS
    beats = quarter_width // LANES
    b = np.arange(beats)[:, None, None]
    q = np.arange(QUARTERS)[None, :, None]
    j = np.arange(LANES)[None, None, :]
    forward = quarter_width * q + LANES * b + j
    reverse = quarter_width * q + quarter_width - 1 - LANES * b - j
    return np.where(q % 2 == 0, forward, reverse)


def slice_flags(pixels, thresholds):
    """Flags computed slice by slice in arrival order, as (rows, beat, quarter, lane)."""
    rows, width = pixels.shape
    columns = column_map(width)
    beats = columns.shape[0]
    stream = pixels[:, columns]
    result = np.zeros(stream.shape, dtype=np.uint8)

    for q in range(QUARTERS):
        arrival = stream[:, :, q, :].reshape(rows, beats * LANES)

        # take the before and after pixels from the halo inputs
        def halo(source, beat):
            if source is None:
                return np.zeros(rows, dtype=np.int32)
            return stream[:, beat, source[0], source[1]]
        if q % 2 == 0:
            before, after = halo(HALO_NORTH[q], 0), halo(HALO_SOUTH[q], beats - 1)
        else:
            before, after = halo(HALO_SOUTH[q], 0), halo(HALO_NORTH[q], beats - 1)
        window = np.concatenate([before[:, None], arrival, after[:, None]], axis=1)

        order = REVERSED_KERNEL_ORDER if q % 2 else (0, 1, 2, 3)
        responses, total = kernel_responses(window, order)
        flags = np.zeros((rows, beats * LANES), dtype=np.uint8)
        flags[1:-1] = compare(responses, total, thresholds[1:-1])

        # zero the image's left and right border columns
        if q in (0, QUARTERS - 1):
            flags[:, 0] = 0
        result[:, :, q, :] = flags.reshape(rows, beats, LANES)
    return result


def flag_beats(flags):
    """Reorder image-domain flags into (rows, beat, quarter, lane)."""
    return flags[:, column_map(flags.shape[1])]


def flag_row_checksums(beats):
    rows = beats.shape[0]
    shifts = (4 * np.arange(LANES)).astype(np.uint64)
    words = (beats.astype(np.uint64) << shifts).sum(axis=3)
    words = words.reshape(rows, -1)
    h = np.full(rows, 0x811C9DC5, dtype=np.uint64)
    for k in range(words.shape[1]):
        h = ((h ^ words[:, k]) * 0x01000193) & MASK32
    return h


def row_counts(flags):
    return np.stack([((flags >> o) & 1).sum(axis=1) for o in range(4)], axis=1).astype(np.int64)


# Thresholds

def update_thresholds(thresholds, counts, target, band, step):
    t = np.asarray(thresholds, dtype=np.int32)
    c = np.asarray(counts, dtype=np.int32)
    up = c > target + band
    down = (band < target) & (c < target - band)
    raised = np.minimum(t + step, 255)
    lowered = np.maximum(t - step, 1)
    return np.where(up, raised, np.where(down, lowered, t))


def next_table(used, counts, target, band, step, initial_frame):
    """Table contents for the next frame, THR_INIT again after the initial frame."""
    if initial_frame:
        return used.copy()
    return update_thresholds(used, counts, target, band, step)


# Cells and matcher

def cell_map(flags):
    rows, columns = flags.shape
    blocks = flags.reshape(rows // CELL, CELL, columns // CELL, CELL)
    return np.bitwise_or.reduce(np.bitwise_or.reduce(blocks, axis=3), axis=1)


def shift_code(dx, dy):
    return 3 * (dy + 1) + (dx + 1)


def rank(mismatch):
    """Winning code and mismatch from mismatches (9, ...) indexed by code."""
    best = np.argmin(mismatch, axis=0)
    lowest = np.min(mismatch, axis=0)
    best = np.where(mismatch[4] == lowest, 4, best)
    return best, lowest


def image_match(current, reference):
    """Shift code and mismatch for every cell, both (rows, columns)."""
    rows, columns = current.shape
    current_pad = np.pad(current, 1)
    reference_pad = np.pad(reference, 2)
    mismatch = np.zeros((9, rows, columns), dtype=np.int32)
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            code = shift_code(dx, dy)
            for j in (-1, 0, 1):
                for i in (-1, 0, 1):
                    ours = current_pad[1 + j:1 + j + rows, 1 + i:1 + i + columns]
                    theirs = reference_pad[2 + dy + j:2 + dy + j + rows,
                                           2 + dx + i:2 + dx + i + columns]
                    mismatch[code] += POPCOUNT4[ours ^ theirs]
    return rank(mismatch)


def arrival_shift(dx, quarter):
    return -dx if quarter % 2 else dx


def slice_match(current, reference):
    """The matcher as the slices run it, with border columns placed by distance from the edge."""
    rows, columns = current.shape
    width = columns // QUARTERS
    codes = np.zeros((rows, columns), dtype=np.int64)
    mismatches = np.zeros((rows, columns), dtype=np.int64)

    def arrival(cells, q):
        own = cells[:, width * q:width * (q + 1)]
        return own[:, ::-1] if q % 2 else own

    # extend each slice by two columns beyond both edges from its neighbours
    extended = []
    for q in range(QUARTERS):
        ours = (np.pad(arrival(current, q), ((0, 0), (2, 2))),
                np.pad(arrival(reference, q), ((0, 0), (2, 2))))
        extended.append(ours)
    for q in range(QUARTERS):
        for neighbour in (q - 1, q + 1):
            if not 0 <= neighbour < QUARTERS:
                continue
            towards_neighbour_is_end = (neighbour > q) == (q % 2 == 0)
            neighbour_edge_is_end = (neighbour < q) == (neighbour % 2 == 0)
            their_current = arrival(current, neighbour)
            their_reference = arrival(reference, neighbour)
            edge = width - 1 if neighbour_edge_is_end else 0
            inward = edge - 1 if neighbour_edge_is_end else edge + 1
            near = 2 + width if towards_neighbour_is_end else 1
            far = near + 1 if towards_neighbour_is_end else near - 1
            extended[q][0][:, near] = their_current[:, edge]
            extended[q][1][:, near] = their_reference[:, edge]
            extended[q][1][:, far] = their_reference[:, inward]

    for q in range(QUARTERS):
        ours, theirs = (np.pad(block, ((2, 2), (0, 0))) for block in extended[q])
        mismatch = np.zeros((9, rows, width), dtype=np.int32)
        for dy in (-1, 0, 1):
            for dx in (-1, 0, 1):
                code = shift_code(dx, dy)
                step = arrival_shift(dx, q)
                for j in (-1, 0, 1):
                    for i in (-1, 0, 1):
                        a = ours[2 + j:2 + j + rows, 2 + i:2 + i + width]
                        b = theirs[2 + dy + j:2 + dy + j + rows,
                                   2 + step + i:2 + step + i + width]
                        mismatch[code] += POPCOUNT4[a ^ b]
        best, lowest = rank(mismatch)
        if q % 2:
            best, lowest = best[:, ::-1], lowest[:, ::-1]
        codes[:, width * q:width * (q + 1)] = best
        mismatches[:, width * q:width * (q + 1)] = lowest
    return codes, mismatches


def vector_words(codes, mismatches):
    rows, columns = codes.shape
    y = np.arange(rows, dtype=np.uint64)[:, None]
    x = np.arange(columns, dtype=np.uint64)[None, :]
    return (x << 17) | (y << 10) | (codes.astype(np.uint64) << 6) | mismatches.astype(np.uint64)


def cell_row_checksums(words):
    return mix(words).sum(axis=1) & MASK32


def marker_word(length, first, aborted=False, dropped=0):
    return (1 << 30) | (int(aborted) << 29) | (int(first) << 28) | (length << 24) | (dropped & 0xFFFF)


def decide_length(length, histogram, high, low):
    total = int(sum(histogram))
    moving = total - int(histogram[4])
    if 256 * moving > high * total:
        return max(length // 2, 1)
    if 256 * moving < low * total:
        return min(length * 2, 8)
    return length


# Scenario run

def registers_from(writes):
    registers = dict(REGISTER_RESET)
    for name, value in writes.items():
        if name not in registers:
            raise ValueError(f"register {name} is not used by the model")
        registers[name] = value & MASK32
    return registers


class Window:
    def __init__(self, index, start, length, first):
        self.index = index
        self.start = start
        self.length = length
        self.first = first
        self.cells = None
        self.histogram = None
        self.vectors = None

    @property
    def last(self):
        return self.start + self.length - 1


def run(scene, writes, frames, cross_check=True, log=print):
    registers = registers_from(writes)
    init = registers["THR_INIT"]
    target = registers["THR_TARGET"] & 0xFFF
    band = (registers["THR_TARGET"] >> 16) & 0xFFF
    step = registers["THR_STEP"] & 0xFF
    first_length = 1 << (registers["WIN_CTRL"] & 3)
    low = (registers["WIN_CTRL"] >> 8) & 0xFF
    high = (registers["WIN_CTRL"] >> 16) & 0xFF

    initial = np.array([(init >> (8 * o)) & 0xFF for o in range(4)], dtype=np.int32)
    table = None
    flag_sums = []
    count_rows = []
    thresholds_used = []
    windows = []
    window = None
    times = []

    for frame in range(frames):
        started = time.perf_counter()
        pixels = scene_frame(scene, frame)

        # pick this frame's thresholds
        used = np.tile(initial, (HEIGHT, 1)) if table is None else table
        thresholds_used.append(used)

        flags = image_flags(pixels, used)
        beats = flag_beats(flags)
        if cross_check:
            other = slice_flags(pixels, used)
            if not np.array_equal(beats, other):
                mismatch = np.argwhere(beats != other)[0]
                raise AssertionError(f"frame {frame}: image and slice flags differ at "
                                     f"(row, beat, quarter, lane) {tuple(mismatch)}")
        flag_sums.append(flag_row_checksums(beats))
        counts = row_counts(flags)
        count_rows.append(counts)

        table = next_table(used, counts, target, band, step, initial_frame=table is None)

        # open a window at its first frame
        if window is None or frame > window.last:
            if not windows:
                length, first = first_length, True
            else:
                previous = windows[-1]
                length = previous.length
                if previous.histogram is not None:
                    length = decide_length(length, previous.histogram, high, low)
                first = False
            window = Window(len(windows), frame, length, first)
            windows.append(window)

        cells = cell_map(flags)
        window.cells = cells if window.cells is None else window.cells | cells

        # run the matcher in the last frame of a window with a reference
        if frame == window.last and not window.first:
            reference = windows[-2].cells
            codes, mismatches = image_match(window.cells, reference)
            if cross_check:
                other_codes, other_mismatches = slice_match(window.cells, reference)
                if not (np.array_equal(codes, other_codes)
                        and np.array_equal(mismatches, other_mismatches)):
                    raise AssertionError(f"frame {frame}: image and slice matchers differ")
            window.vectors = vector_words(codes, mismatches)
            window.histogram = np.bincount(codes.ravel(), minlength=9)

        times.append(time.perf_counter() - started)
        edges = counts.sum(axis=0)
        log(f"frame {frame}: window {window.index} (N={window.length}), "
            f"edges 0/45/90/135 = {'/'.join(str(int(e)) for e in edges)}, "
            f"{times[-1]:.2f} s")

    return {
        "registers": registers,
        "flags": np.concatenate(flag_sums),
        "counts": np.concatenate(count_rows),
        "thresholds": thresholds_used,
        "windows": windows,
        "frames": frames,
        "times": times,
    }


# Output files

def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{int(value):0{digits}x}\n")


def write_outputs(result, scene_text, directory):
    os.makedirs(directory, exist_ok=True)
    frames = result["frames"]
    windows = result["windows"]
    ended = [w for w in windows if w.last < frames]
    matched = [w for w in ended if w.vectors is not None]

    write_lines(os.path.join(directory, "flags.hex"), result["flags"], 8)

    counts = result["counts"]
    packed = (counts[:, 0] | (counts[:, 1] << 12) | (counts[:, 2] << 24) | (counts[:, 3] << 36))
    write_lines(os.path.join(directory, "counts.hex"), packed, 12)

    cell_lines = []
    for w in matched:
        sums = cell_row_checksums(w.vectors)
        per_row = w.vectors.shape[1]
        cell_lines.extend((per_row << 32) | int(s) for s in sums)
    write_lines(os.path.join(directory, "cells.hex"), cell_lines, 12)

    write_lines(os.path.join(directory, "markers.hex"),
                [marker_word(w.length, w.first) for w in ended], 8)

    with open(os.path.join(directory, "summary.txt"), "w") as handle:
        handle.write(summary(result, scene_text))


def summary(result, scene_text):
    registers = result["registers"]
    frames = result["frames"]
    lines = [f"scene {scene_text}, {frames} frames", ""]
    lines.append("registers written before frame 0:")
    for name, address in (("THR_INIT", 0x03), ("THR_TARGET", 0x04),
                          ("THR_STEP", 0x05), ("WIN_CTRL", 0x06)):
        lines.append(f"  0x{address:02x} {name:<10} 0x{registers[name]:08x}")
    lines.append("")
    lines.append("window  frames  N  first  matcher  marker      histogram codes 0..8          moving/total")
    for w in result["windows"]:
        span = f"{w.start}-{w.last}" if w.length > 1 else f"{w.start}"
        if w.last >= frames:
            lines.append(f"{w.index:>6}  {span:<6} {w.length:>2}  {'yes' if w.first else 'no':<5}  "
                         f"in flight at the end, no marker")
            continue
        marker = f"{marker_word(w.length, w.first):08x}"
        if w.histogram is None:
            counts, ratio = "-", "-"
        else:
            counts = " ".join(str(int(v)) for v in w.histogram)
            total = int(w.histogram.sum())
            ratio = f"{total - int(w.histogram[4])}/{total}"
        lines.append(f"{w.index:>6}  {span:<6} {w.length:>2}  {'yes' if w.first else 'no':<5}  "
                     f"{'yes' if w.histogram is not None else 'no':<7}  {marker:<10}  {counts:<30}  {ratio}")
    lines.append("")
    lines.append("A window's marker is written at output row 10 of the frame after its last frame.")
    ended = [w for w in result["windows"] if w.last < frames]
    if ended and ended[-1].last == frames - 1:
        lines.append(f"The marker of window {ended[-1].index} therefore needs input rows 0 to 11 of "
                     f"frame {frames}, and its matcher ends about 620 cycles into frame {frames}.")
    lines.append(f"Window sequence (N): {' '.join(str(w.length) for w in result['windows'])}")
    return "\n".join(lines) + "\n"


def parse_writes(items):
    writes = {}
    for item in items or []:
        name, value = item.split("=")
        writes[name.strip().upper()] = int(value, 0)
    return writes


def main():
    parser = argparse.ArgumentParser(description="Run one event-free scenario of the model.")
    parser.add_argument("--scene", required=True, help="KIND,VX,VY,SEED")
    parser.add_argument("--frames", type=int, required=True)
    parser.add_argument("--reg", action="append", metavar="NAME=VALUE",
                        help="register written before frame 0 (THR_INIT, THR_TARGET, THR_STEP, WIN_CTRL)")
    parser.add_argument("--out", required=True, help="folder for the expected-value files")
    parser.add_argument("--no-cross-check", action="store_true",
                        help="skip the slice-order flag and matcher paths")
    args = parser.parse_args()

    result = run(parse_scene(args.scene), parse_writes(args.reg), args.frames,
                 cross_check=not args.no_cross_check)
    write_outputs(result, args.scene, args.out)
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
