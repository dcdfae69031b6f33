import argparse
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from channelizer import Channelizer
from coef import prototype

TAPS = 384
FRAMES = 40
DISCARDED = 5            # samples popped while RUN is low
REWRITE_FRAME = 12       # new taps from frame 13 on
REWRITE_TAPS = 48
RESET_FRAMES = 6         # frames checked after the core reset


def mask(value, bits):
    return value & ((1 << bits) - 1)


def make_samples(generator, count):
    samples = []
    for n in range(count):
        if n % 97 < 40:
            # full-scale noise drives the branch sums past 22 bits with the
            # random taps, so the wrap is exercised too
            i = generator.randint(-8192, 8191)
            q = generator.randint(-8192, 8191)
        else:
            phase = 2 * math.pi * (0.11 * n + 0.0007 * n * n)
            i = int(6000 * math.cos(phase)) + generator.randint(-500, 500)
            q = int(6000 * math.sin(phase)) + generator.randint(-500, 500)
        samples.append((i, q))
    return samples


def run_model(coef_sets, samples, frames):
    """coef_sets: list of (first frame, taps)."""
    channelizer = Channelizer(coef_sets[0][1])
    results = []
    for sample in samples:
        frame = channelizer.push(sample)
        if frame is None:
            continue
        results.append(frame)
        for first, taps in coef_sets:
            if first == frame.index + 1:
                channelizer.coef = list(taps)
        if len(results) == frames:
            break
    return results


def write_hex(path, values, bits):
    digits = (bits + 3) // 4
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, mask(value, bits)))


def write_frames(folder, name, frames):
    branches = []
    bins = []
    for frame in frames:
        for re, im in frame.branches:
            branches.append((mask(re, 22) << 22) | mask(im, 22))
        for re, im in frame.bins:
            bins.append((mask(re, 28) << 28) | mask(im, 28))
    write_hex(os.path.join(folder, name + "_branch.hex"), branches, 44)
    write_hex(os.path.join(folder, name + "_bin.hex"), bins, 56)


def main():
    parser = argparse.ArgumentParser(description="Write channelizer test vectors from the model.")
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected branch bit, to see the bench fail")
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)
    os.makedirs(arguments.folder, exist_ok=True)

    # TAPS
    first_taps = [generator.randint(-32768, 32767) for _ in range(TAPS)]
    reference = prototype()
    for t in range(0, TAPS, 3):
        first_taps[t] = reference[t]
    second_taps = list(first_taps)
    changed = generator.sample(range(TAPS), REWRITE_TAPS)
    for t in changed:
        second_taps[t] = generator.randint(-32768, 32767)
    write_hex(os.path.join(arguments.folder, "taps_first.hex"), first_taps, 16)
    write_hex(os.path.join(arguments.folder, "taps_second.hex"), second_taps, 16)
    write_hex(os.path.join(arguments.folder, "taps_changed.hex"), sorted(changed), 9)

    # SAMPLES
    count = 16 * (FRAMES + 4)
    samples = make_samples(generator, count)
    markers = set(generator.sample(range(count), 7))
    words = []
    for n in range(DISCARDED):
        i, q = generator.randint(-8192, 8191), generator.randint(-8192, 8191)
        words.append((mask(i, 14) << 14) | mask(q, 14))
    for n, (i, q) in enumerate(samples):
        words.append(((1 if n in markers else 0) << 28) | (mask(i, 14) << 14) | mask(q, 14))
    write_hex(os.path.join(arguments.folder, "samples.hex"), words, 29)
    write_hex(os.path.join(arguments.folder, "markers.hex"), [len(markers)], 8)

    # EXPECTED FRAMES
    frames = run_model([(0, first_taps), (REWRITE_FRAME + 1, second_taps)], samples, FRAMES)
    after_reset = run_model([(0, second_taps)], samples, RESET_FRAMES)
    if arguments.corrupt:
        frames[7].branches[5] = (frames[7].branches[5][0] ^ 1, frames[7].branches[5][1])
    write_frames(arguments.folder, "main", frames)
    write_frames(arguments.folder, "reset", after_reset)


if __name__ == "__main__":
    main()
