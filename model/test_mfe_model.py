#!/usr/bin/env python3
# Model self-test

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mfe_model as model  # noqa: E402


class CheckFailed(Exception):
    pass


def expect(name, got, wanted):
    if got != wanted:
        raise CheckFailed(f"{name}: got {got}, expected {wanted}")


# Compare boundary
#
# Each window is a flat background k with one pixel raised by p, so the kernel
# responses are p times the raised position's weight and S = 9k + p.
# Equal cases meet 144|G| = S*T exactly; over cases give 144|G| = S*T + 1.

BOUNDARY_CASES = [
    # orientation, raised (r, c), weight, k, p, T, G, S, flag
    (0, (1, 0), 2, 3, 9, 72, 18, 36, 0),        # 144*18 = 2592 = 36*72
    (0, (1, 0), 2, 8, 17, 55, 34, 89, 1),       # 144*34 = 4896 = 89*55 + 1
    (1, (-1, -1), -2, 3, 5, 45, -10, 32, 0),    # 144*10 = 1440 = 32*45
    (1, (-1, -1), -2, 7, 32, 97, -64, 95, 1),   # 144*64 = 9216 = 95*97 + 1
    (2, (0, 1), 2, 2, 9, 96, 18, 27, 0),        # 144*18 = 2592 = 27*96
    (2, (0, 1), 2, 32, 25, 23, 50, 313, 1),     # 144*50 = 7200 = 313*23 + 1
    (3, (-1, 1), -2, 2, 14, 126, -28, 32, 0),   # 144*28 = 4032 = 32*126
    (3, (-1, 1), -2, 47, 20, 13, -40, 443, 1),  # 144*40 = 5760 = 443*13 + 1
]


def boundary_frame(k, p, raised, width, centre):
    pixels = np.full((3, width), k, dtype=np.int32)
    pixels[1 + raised[0], centre + raised[1]] += p
    return pixels


def check_boundary(case):
    orientation, raised, weight, k, p, factor, response, total, flag = case
    name = f"boundary {45 * orientation} deg, T={factor}"
    pixels = boundary_frame(k, p, raised, 3, 1)
    responses, sums = model.kernel_responses(pixels)
    expect(f"{name}: G", int(responses[orientation, 0, 0]), response)
    expect(f"{name}: S", int(sums[0, 0]), total)

    thresholds = np.full((3, 4), factor, dtype=np.int32)
    flags = model.image_flags(pixels, thresholds)
    expect(f"{name}: image flag", int(flags[1, 1] >> orientation) & 1, flag)

    # repeat in every quarter of a 64-column frame through the slice path
    for quarter in range(4):
        centre = 16 * quarter + 8
        pixels = boundary_frame(k, p, raised, 64, centre)
        beats = model.slice_flags(pixels, thresholds)
        image = model.image_flags(pixels, thresholds)
        expect(f"{name}: slice path equals image path, quarter {quarter}",
               bool(np.array_equal(beats, model.flag_beats(image))), True)
        expect(f"{name}: image flag, quarter {quarter}", int(image[1, centre] >> orientation) & 1, flag)


# Reversed slice diagonal
#
# Background 10 with a pixel of 100 below right of the centre gives G45 = 180,
# G135 = 0, G0 = G90 = 90 and S = 180. With T45 = 20 and the other factors 255
# only the 45 degree flag is set (25920 > 3600, 12960 < 45900). The mirrored
# pixel, below left, gives the 135 degree flag under T135 = 20.

def check_reversed_diagonal():
    for quarter in range(4):
        for raised, orientation in (((1, 1), 1), ((1, -1), 3)):
            name = f"diagonal {45 * orientation} deg in quarter {quarter}"
            centre = 16 * quarter + 8
            pixels = boundary_frame(10, 90, raised, 64, centre)
            thresholds = np.full((3, 4), 255, dtype=np.int32)
            thresholds[:, orientation] = 20
            beats = model.slice_flags(pixels, thresholds)
            columns = model.column_map(64)
            where = np.argwhere(columns == centre)[0]
            nibble = int(beats[1, where[0], where[1], where[2]])
            expect(f"{name}: slice flags", nibble, 1 << orientation)


# Matcher ties

def match_both(current, reference, row, column):
    codes, mismatches = model.image_match(current, reference)
    slice_codes, slice_mismatches = model.slice_match(current, reference)
    return ((int(codes[row, column]), int(mismatches[row, column])),
            (int(slice_codes[row, column]), int(slice_mismatches[row, column])))


def check_tie_centre():
    # reference cell two columns right: shifts with dx = +1 cost 4, the other six cost 0
    current = np.zeros((8, 32), dtype=np.uint8)
    reference = np.zeros((8, 32), dtype=np.uint8)
    reference[5, 22] = 0xF
    image, slices = match_both(current, reference, 5, 20)
    expect("tie with code 4: image matcher", image, (4, 0))
    expect("tie with code 4: slice matcher", slices, (4, 0))


def check_tie_lowest():
    # reference cells left and right: codes 3 and 5 cost 0, code 4 costs 12
    for column in (8, 13, 20):
        current = np.zeros((8, 32), dtype=np.uint8)
        reference = np.zeros((8, 32), dtype=np.uint8)
        current[5, column] = 0xF
        reference[5, column - 1] = 0xF
        reference[5, column + 1] = 0xF
        image, slices = match_both(current, reference, 5, column)
        expect(f"tie to lowest code at column {column}: image matcher", image, (3, 0))
        expect(f"tie to lowest code at column {column}: slice matcher", slices, (3, 0))


def check_reversed_shift():
    # one reference cell left of the current cell gives code 3 in every slice
    for column in (8, 13, 20, 29):
        current = np.zeros((8, 32), dtype=np.uint8)
        reference = np.zeros((8, 32), dtype=np.uint8)
        current[5, column] = 0xF
        reference[5, column - 1] = 0xF
        image, slices = match_both(current, reference, 5, column)
        expect(f"shift at column {column}: image matcher", image, (3, 0))
        expect(f"shift at column {column}: slice matcher", slices, (3, 0))


def check_out_of_frame():
    # only shifts with dx = -1 avoid the reference cell at (0, 1), and the far
    # corner cell must not wrap into the blocks of codes 0 and 3
    current = np.zeros((8, 32), dtype=np.uint8)
    reference = np.zeros((8, 32), dtype=np.uint8)
    reference[0, 1] = 0xF
    reference[7, 31] = 0xF
    image, slices = match_both(current, reference, 0, 0)
    expect("out-of-frame cells: image matcher", image, (0, 0))
    expect("out-of-frame cells: slice matcher", slices, (0, 0))


# Threshold update

THRESHOLD_CASES = [
    # T, count, TARGET, BAND, STEP, result
    (250, 289, 256, 32, 10, 255),
    (255, 2048, 256, 32, 1, 255),
    (5, 223, 256, 32, 10, 1),
    (1, 0, 256, 32, 1, 1),
    (100, 288, 256, 32, 1, 100),
    (100, 224, 256, 32, 1, 100),
    (100, 0, 32, 32, 1, 100),
    (100, 0, 32, 40, 1, 100),
    (100, 2048, 256, 32, 0, 100),
]


def check_thresholds():
    for factor, count, target, band, step, result in THRESHOLD_CASES:
        got = int(model.update_thresholds(factor, count, target, band, step))
        expect(f"threshold T={factor} C={count} TARGET={target} BAND={band} STEP={step}", got, result)


def check_initial_frames():
    # a flat scene counts zero edges, so rows fall by STEP from the third frame
    result = model.run((2, 0, 0, 0x80), {"THR_INIT": 0x30201005, "THR_STEP": 4}, 3,
                       cross_check=False, log=lambda text: None)
    wanted = [(0x05, 0x10, 0x20, 0x30), (0x05, 0x10, 0x20, 0x30), (0x01, 0x0C, 0x1C, 0x2C)]
    for frame, values in enumerate(wanted):
        rows = result["thresholds"][frame]
        expect(f"thresholds of frame {frame}, row 500", tuple(int(v) for v in rows[500]), values)
        expect(f"thresholds of frame {frame} equal on every row",
               bool((rows == rows[0]).all()), True)


# Window length

LENGTH_CASES = [
    # N, moving, total, HIGH, LOW, result
    (4, 8192, 32768, 64, 8, 4),
    (4, 8193, 32768, 64, 8, 2),
    (1, 32768, 32768, 64, 8, 1),
    (2, 1024, 32768, 64, 8, 2),
    (2, 1023, 32768, 64, 8, 4),
    (8, 0, 32768, 64, 8, 8),
]


def check_window_length():
    for length, moving, total, high, low, result in LENGTH_CASES:
        histogram = [0] * 9
        histogram[4] = total - moving
        histogram[0] = moving
        got = model.decide_length(length, histogram, high, low)
        expect(f"length N={length} moving={moving}/{total} HIGH={high} LOW={low}", got, result)


# Diagonal scene pixels

def check_diagonal_scene():
    scene = (1, 8, 0, 3)
    cases = [(0, 0, 0, 40), (0, 0, 8, 200), (0, 64, 0, 40), (0, 64, 8, 200), (1, 0, 0, 200)]
    for frame, y, x, value in cases:
        pixels = model.scene_frame(scene, frame, height=72, width=16)
        expect(f"diagonal scene frame {frame} ({y}, {x})", int(pixels[y, x]), value)


CHECKS = {
    **{f"boundary-{45 * case[0]}-{'over' if case[-1] else 'equal'}":
       (lambda case=case: check_boundary(case)) for case in BOUNDARY_CASES},
    "reversed-diagonal": check_reversed_diagonal,
    "tie-centre": check_tie_centre,
    "tie-lowest": check_tie_lowest,
    "reversed-shift": check_reversed_shift,
    "out-of-frame": check_out_of_frame,
    "threshold-update": check_thresholds,
    "initial-frames": check_initial_frames,
    "window-length": check_window_length,
    "diagonal-scene": check_diagonal_scene,
}


# Mutations that each check must catch

def mutate_compare_ge():
    def compare(responses, total, thresholds):
        flags = np.zeros(total.shape, dtype=np.uint8)
        for o in range(4):
            hit = 144 * np.abs(responses[o]) >= total * thresholds[:, o].astype(np.int32)[:, None]
            flags |= hit.astype(np.uint8) << o
        return flags
    model.compare = compare


def mutate_compare_margin():
    def compare(responses, total, thresholds):
        flags = np.zeros(total.shape, dtype=np.uint8)
        for o in range(4):
            hit = 144 * np.abs(responses[o]) > total * thresholds[:, o].astype(np.int32)[:, None] + 1
            flags |= hit.astype(np.uint8) << o
        return flags
    model.compare = compare


def mutate_no_exchange():
    model.REVERSED_KERNEL_ORDER = (0, 1, 2, 3)


def mutate_kernel_swap():
    model.KERNELS = model.KERNELS[[0, 3, 2, 1]]


def mutate_tie_lowest_only():
    def rank(mismatch):
        return np.argmin(mismatch, axis=0), np.min(mismatch, axis=0)
    model.rank = rank


def mutate_tie_highest():
    def rank(mismatch):
        lowest = np.min(mismatch, axis=0)
        best = 8 - np.argmin(mismatch[::-1], axis=0)
        return np.where(mismatch[4] == lowest, 4, best), lowest
    model.rank = rank


def mutate_no_negation():
    model.arrival_shift = lambda dx, quarter: dx


def mutate_wrap_edges():
    def image_match(current, reference):
        rows, columns = current.shape
        current_pad = np.pad(current, 1, mode="wrap")
        reference_pad = np.pad(reference, 2, mode="wrap")
        mismatch = np.zeros((9, rows, columns), dtype=np.int32)
        for dy in (-1, 0, 1):
            for dx in (-1, 0, 1):
                for j in (-1, 0, 1):
                    for i in (-1, 0, 1):
                        ours = current_pad[1 + j:1 + j + rows, 1 + i:1 + i + columns]
                        theirs = reference_pad[2 + dy + j:2 + dy + j + rows,
                                               2 + dx + i:2 + dx + i + columns]
                        mismatch[model.shift_code(dx, dy)] += model.POPCOUNT4[ours ^ theirs]
        return model.rank(mismatch)
    model.image_match = image_match


def mutate_no_clamp():
    def update(thresholds, counts, target, band, step):
        t = np.asarray(thresholds, dtype=np.int32)
        c = np.asarray(counts, dtype=np.int32)
        down = (band < target) & (c < target - band)
        return np.where(c > target + band, t + step, np.where(down, t - step, t))
    model.update_thresholds = update


def mutate_unsigned_difference():
    def update(thresholds, counts, target, band, step):
        t = np.asarray(thresholds, dtype=np.int32)
        c = np.asarray(counts, dtype=np.int32)
        return np.where(c > target + band, np.minimum(t + step, 255),
                        np.where(c < ((target - band) & 0xFFF), np.maximum(t - step, 1), t))
    model.update_thresholds = update


def mutate_update_initial():
    def next_table(used, counts, target, band, step, initial_frame):
        return model.update_thresholds(used, counts, target, band, step)
    model.next_table = next_table


def mutate_length_ge():
    def decide(length, histogram, high, low):
        total = int(sum(histogram))
        moving = total - int(histogram[4])
        if 256 * moving >= high * total:
            return max(length // 2, 1)
        if 256 * moving <= low * total:
            return min(length * 2, 8)
        return length
    model.decide_length = decide


def mutate_inverted_stripes():
    original = model.scene_frame

    def scene_frame(scene, frame, height=model.HEIGHT, width=model.WIDTH):
        kind, vx, vy, seed = scene
        if kind != 1:
            return original(scene, frame, height, width)
        y = np.arange(height, dtype=np.int64)[:, None]
        x = np.arange(width, dtype=np.int64)[None, :]
        u, v = x - vx * frame, y - vy * frame
        diagonal = np.where(((v >> 6) & 1) == 1, u - v, u + v)
        return np.where(((diagonal // 8) % 2 == 0), 200, 40).astype(np.int32)
    model.scene_frame = scene_frame


MUTATIONS = {
    "compare-ge": mutate_compare_ge,
    "compare-margin": mutate_compare_margin,
    "no-exchange": mutate_no_exchange,
    "kernel-swap": mutate_kernel_swap,
    "tie-lowest-only": mutate_tie_lowest_only,
    "tie-highest": mutate_tie_highest,
    "no-negation": mutate_no_negation,
    "wrap-edges": mutate_wrap_edges,
    "no-clamp": mutate_no_clamp,
    "unsigned-difference": mutate_unsigned_difference,
    "update-initial": mutate_update_initial,
    "length-ge": mutate_length_ge,
    "inverted-stripes": mutate_inverted_stripes,
}


def run_checks(names, quiet=False):
    failed = []
    for name in names:
        try:
            CHECKS[name]()
            if not quiet:
                print(f"  pass  {name}")
        except CheckFailed as error:
            failed.append(name)
            if not quiet:
                print(f"  FAIL  {name}: {error}")
    return failed


def main():
    parser = argparse.ArgumentParser(description="Hand-worked checks of the model.")
    parser.add_argument("--mutate", choices=sorted(MUTATIONS) + ["all"],
                        help="break the model on purpose and show which checks fail")
    args = parser.parse_args()
    names = list(CHECKS)

    if args.mutate is None:
        print(f"running {len(names)} checks")
        failed = run_checks(names)
        print(f"{len(names) - len(failed)} passed, {len(failed)} failed")
        return 1 if failed else 0

    # run each mutation in a fresh process so that patches do not add up
    if args.mutate == "all":
        import subprocess
        caught = set()
        for mutation in MUTATIONS:
            process = subprocess.run([sys.executable, __file__, "--mutate", mutation],
                                     capture_output=True, text=True)
            lines = [line for line in process.stdout.splitlines() if line.startswith("caught ")]
            if process.returncode != 0 or len(lines) != 1:
                print(f"{mutation}: no failing check\n{process.stdout}{process.stderr}")
                return 1
            found = lines[0].split()[1:]
            caught.update(found)
            print(f"{mutation:<20} caught by {' '.join(found)}")
        missed = [name for name in names if name not in caught]
        if missed:
            print(f"checks never seen to fail: {' '.join(missed)}")
            return 1
        print(f"every one of the {len(names)} checks failed under some mutation")
        return 0

    MUTATIONS[args.mutate]()
    failed = run_checks(names, quiet=True)
    if not failed:
        print(f"mutation {args.mutate} was not caught")
        return 1
    print("caught " + " ".join(failed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
