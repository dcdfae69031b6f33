#!/usr/bin/env python3
# Generates every folder under tests/cases. The files there are written by this
# script and must not be edited by hand.
#
# Each case folder holds samples.hex, coef.hex, regs.hex, words.hex and meta.hex.
# meta.hex lines: [0] input samples, [1] expected words, [2] engine frames run,
# [3] number of events E, then three lines per event (engine frame N, kind, value).
# The model applies an event just before engine frame N. The testbench applies it
# right after it writes input sample 16N + 31, so it can land a few slots early or
# late, and the cases with events are checked by rules only.
#   kind 1: write CHAN_EN = value
#   kind 2: sample-side reset (smp_rst_n pulse with no sample lost), value 0
# Lines past the events are 0, and meta.hex has at least eight lines.

import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import burst
from burst import Burst, random_tribits, gaussian_symbols, noise_sigma
from coef import prototype
from engine import OFFSETS, REGISTER_DEFAULTS, REGISTER_ORDER, metric
from vdl2_model import run, EVENT_CHAN_EN, EVENT_CLEAR_ALL

SYMBOL_SAMPLES = burst.SAMPLE_RATE / burst.SYMBOL_RATE
ALL_CHANNELS = 0xFFFFFFFF


class Case:
    def __init__(self, name, frames, sigma, seed, regs=None, events=()):
        self.name = name
        self.count = 16 * frames
        self.sigma = sigma
        self.seed = seed
        self.regs = dict(REGISTER_DEFAULTS)
        self.regs.update(regs or {})
        self.events = list(events)
        self.bursts = []            # bursts that must decode
        self.others = []            # noise-like signals that must give no words
        self.quiet = []             # channels that must give no words
        self.coef = None            # prototype() unless the case sets its own taps
        self.fixed = None           # input samples given directly

    def add(self, item):
        self.bursts.append(item)
        return item

    def samples(self):
        if self.fixed is not None:
            return self.fixed
        return burst.transmit(self.bursts + self.others, self.count, self.sigma, self.seed)


def symbols_to_end(case, start, ppm=0.0):
    """Data symbols needed so that a burst outlasts the case."""
    return int((case.count - start) / SYMBOL_SAMPLES * (1 + ppm * 1e-6)) + 4


# CASES
def workload():
    generator = random.Random(101)
    amplitude = 450
    case = Case("workload", 400, noise_sigma(amplitude, 20), 102,
                regs={"CHAN_EN": ALL_CHANNELS})
    for channel in range(32):
        start = generator.uniform(300, 1500)
        ppm = generator.uniform(-50, 50)
        case.add(Burst(channel, random_tribits(symbols_to_end(case, start, ppm), generator),
                       start, amplitude, doppler=generator.uniform(-500, 500), ppm=ppm,
                       phase=generator.uniform(0, 2 * math.pi)))
    return case


def levels():
    generator = random.Random(201)
    strong = 4000
    weak = strong / 100
    # BIN_SHIFT 2 lifts the strong burst's level field past 1023, so it saturates.
    case = Case("levels", 400, noise_sigma(weak, 25), 202,
                regs={"CHAN_EN": ALL_CHANNELS, "CARRIER_THRESH": 2, "BIN_SHIFT": 2})
    noise_symbols = 110

    # Bursts at three levels. They run to the end of the case, because the tail
    # of a burst this far above the noise can fire the metric.
    for channel, amplitude, start in [(4, strong, 420.0), (20, weak, 610.0), (12, 100, 530.0)]:
        case.add(Burst(channel, random_tribits(symbols_to_end(case, start), generator), start,
                       amplitude, doppler=generator.uniform(-400, 400),
                       phase=generator.uniform(0, 2 * math.pi)))

    # Noise-only channel near the strong level, the rest at the white floor. It
    # starts after sample 0, because a strong step at the first input sample
    # fires the metric on the neighbouring channels.
    case.others.append(Burst(28, [], 100.0, 1500, ramp=0,
                             symbols=gaussian_symbols(noise_symbols, generator)))
    case.quiet = [c for c in range(32) if c not in (4, 20, 12)]
    return case


def resync():
    generator = random.Random(301)
    amplitude = 500
    case = Case("resync", 420, noise_sigma(amplitude, 22), 302,
                regs={"CHAN_EN": ALL_CHANNELS})

    # Back-to-back bursts, the second ramp starts two symbols after the first ends
    first = case.add(Burst(6, random_tribits(8, generator), 380.0, amplitude, doppler=250,
                           phase=0.4))
    start = first.end() + (2 + 3) * SYMBOL_SAMPLES
    case.add(Burst(6, random_tribits(symbols_to_end(case, start), generator), start,
                   amplitude, doppler=-350, phase=2.0))

    # Weak burst overrun by one 20 dB stronger with a different Doppler
    case.add(Burst(10, random_tribits(symbols_to_end(case, 450.0), generator), 450.0,
                   amplitude, doppler=-1000, phase=1.1))
    case.add(Burst(10, random_tribits(symbols_to_end(case, 2300.0), generator), 2300.0,
                   10 * amplitude, doppler=1200, phase=5.0))

    # Doppler at the range edges
    for channel, doppler, start in [(22, 1500.0, 520.0), (26, -1500.0, 610.0)]:
        case.add(Burst(channel, random_tribits(symbols_to_end(case, start), generator), start,
                       amplitude, doppler=doppler, phase=generator.uniform(0, 2 * math.pi)))
    return case


def timing():
    generator = random.Random(401)
    amplitude = 500
    case = Case("timing", 800, noise_sigma(amplitude, 20), 402,
                regs={"CHAN_EN": ALL_CHANNELS})
    for channel, ppm, start in [(9, 3000.0, 90.0), (23, -3000.0, 110.0)]:
        case.add(Burst(channel, random_tribits(100, generator), start, amplitude,
                       doppler=generator.uniform(-300, 300), ppm=ppm,
                       phase=generator.uniform(0, 2 * math.pi)))
    return case


def trailing():
    generator = random.Random(501)
    amplitude = 500
    case = Case("trailing", 420, noise_sigma(amplitude, 20), 502,
                regs={"CHAN_EN": ALL_CHANNELS, "MAX_SYMBOLS": 12})
    case.add(Burst(3, random_tribits(8, generator), 400.0, amplitude, doppler=120, phase=0.2))
    case.add(Burst(14, random_tribits(5, generator), 520.0, amplitude, doppler=-640, phase=3.3))
    case.add(Burst(25, random_tribits(40, generator), 450.0, amplitude, doppler=330, phase=1.7))
    case.add(Burst(3, random_tribits(6, generator), 3100.0, amplitude, doppler=-80, phase=4.4))
    return case


def traffic(name, frames, channels, seed, regs=None, events=()):
    generator = random.Random(seed)
    amplitude = 500
    settings = {"CHAN_EN": ALL_CHANNELS}
    settings.update(regs or {})
    case = Case(name, frames, noise_sigma(amplitude, 20), seed + 1, regs=settings,
                events=events)
    for channel in channels:
        start = generator.uniform(300, 900)
        case.add(Burst(channel, random_tribits(symbols_to_end(case, start), generator), start,
                       amplitude, doppler=generator.uniform(-400, 400),
                       phase=generator.uniform(0, 2 * math.pi)))
    return case


def backpressure():
    return traffic("backpressure", 300, range(0, 32, 4), 601)


def enable():
    channels = [8, 10, 12, 14, 16]
    base = sum(1 << c for c in channels if c != 16)
    events = [
        (40, EVENT_CHAN_EN, base | 1 << 16),                  # late enable of 16
        (230, EVENT_CHAN_EN, (base | 1 << 16) & ~(1 << 10)),  # disable 10 in its data
        (250, EVENT_CHAN_EN, (base | 1 << 16) & ~(1 << 10 | 1 << 12)),
        (250, EVENT_CHAN_EN, (base | 1 << 16) & ~(1 << 10)),  # 12 off and on at once
    ]
    case = traffic("enable", 320, channels, 701, regs={"CHAN_EN": base}, events=events)
    for item in case.bursts:
        if item.channel == 16:
            item.start = max(item.start, 16 * 60.0)
    return case


def resets():
    case = traffic("resets", 440, [2, 7, 13, 19, 31], 801, events=[(240, EVENT_CLEAR_ALL, 0)])
    generator = random.Random(802)
    start = 16 * 242.0
    case.add(Burst(24, random_tribits(symbols_to_end(case, start), generator), start, 500,
                   doppler=210, phase=0.9))
    return case


def carrier(channel, start, values, amplitude, offset, phase):
    turn = cmath.exp(1j * phase)
    return Burst(channel, [], start, amplitude, doppler=offset, ramp=0,
                 symbols=[turn * value for value in values])


def peaks():
    generator = random.Random(1)
    frames = 300
    case = Case("peaks", frames, 0.0, 2,
                regs={"CHAN_EN": ALL_CHANNELS, "SYNC_THRESH": 0x1000, "RESYNC_THRESH": 0xFFFF,
                      "MAX_SYMBOLS": 4, "BIN_SHIFT": 2})
    swells = (0, 2, 4, 6, 25, 27, 29, 31)
    for channel in range(32):
        if 15 <= channel <= 17:
            continue

        # Slow swells put broad maxima into the metric, whose first step down after
        # the candidate is often only a few counts.
        if channel in swells:
            start = generator.uniform(16 * 60, 16 * 100)
            while start < 16 * (frames - 50):
                rise = generator.randrange(10, 25)
                shape = [n / rise for n in range(rise)] + [1 - n / rise for n in range(rise)]
                case.others.append(carrier(channel, start, shape, generator.uniform(100, 1000),
                                           generator.uniform(-3000, 3000),
                                           generator.uniform(0, 6.3)))
                start += 2 * rise * SYMBOL_SAMPLES + 16 * 20
            continue

        # Short carriers a few LSB high switch on and off abruptly. The window
        # energies are then small integers, and the balance test meets its exact
        # 2 to 1 boundary.
        start = generator.uniform(16 * 60, 16 * 110)
        while start < 16 * (frames - 20):
            length = generator.uniform(16 * 20, 16 * 60)
            shape = [1.0] * int(length / SYMBOL_SAMPLES)
            case.others.append(carrier(channel, start, shape, generator.uniform(1, 4),
                                       generator.uniform(-3000, 3000), generator.uniform(0, 6.3)))
            start += length + generator.uniform(16 * 10, 16 * 40)
    return case


# Correlation windows, newest sample first, whose correlation part lands past
# the 19-bit range after the normalization shift. The first has 2^29 - 52 of
# energy and a real part of 2^29 + 53, because the factor 46341 rounds up. The
# second has an energy of 31 and a real part of -33 from the floor of negative
# values.
SATURATE_HIGH = [(-5775, -436), (3773, 4394), (-434, 5773), (-3770, -4393), (4396, -3767),
                 (-438, 5777), (5775, 435), (3773, 4396), (5776, 440), (-5781, -439),
                 (443, -5782), (-3772, -4396), (-3776, -4394), (3772, 4395), (4394, -3775),
                 (-5777, -435), (-5775, -436)]
SATURATE_LOW = [(1, 0), (1, 1), (0, -1), (-1, -1), (-1, 1), (1, 2), (-2, 0), (1, 1), (-1, 0),
                (-1, 0), (0, 1), (-1, -1), (1, 1), (1, 1), (-1, 1), (-1, 0), (1, 0)]


def saturation():
    generator = random.Random(901)
    frames = 176
    case = Case("saturation", frames, 0.0, 902,
                regs={"CHAN_EN": ALL_CHANNELS, "SYNC_THRESH": 0xFFFF, "RESYNC_THRESH": 0xFFFF,
                      "MAX_SYMBOLS": 2, "BIN_SHIFT": 0})

    # A single tap of 1024 makes every bin equal to the newest input sample, so
    # sample 16f + 15 is channel sample f of the even channels, and the odd
    # channels see it negated in odd frames. The high window is placed for the
    # even channels and the low one, three frames later, for the odd channels.
    # No two frames of the windows meet, and the other inputs are never read.
    case.coef = [1024] + [0] * 383
    channel = [(0, 0)] * frames
    for newest, window, odd in [(78, SATURATE_HIGH, False), (81, SATURATE_LOW, True)]:
        for offset, (re, im) in zip(OFFSETS, window):
            sign = -1 if odd and (newest - offset) % 2 else 1
            channel[newest - offset] = (sign * re, sign * im)
    case.fixed = []
    for f in range(frames):
        case.fixed += [(generator.randrange(-8192, 8192), generator.randrange(-8192, 8192))
                       for _ in range(15)]
        case.fixed.append(channel[f])

    for window in (SATURATE_HIGH, SATURATE_LOW):
        _, correlation = metric(window)
        assert correlation[0] in (262143, -262144)
    return case


CASES = [workload, levels, resync, timing, trailing, backpressure, enable, resets, peaks,
         saturation]


# WRITERS
def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value & ((1 << (4 * digits)) - 1)))


def write_case(case, folder):
    os.makedirs(folder, exist_ok=True)
    samples = case.samples()
    coef = case.coef or prototype()
    words, frames, _ = run(samples, coef, case.regs, case.events)

    write_lines(os.path.join(folder, "samples.hex"),
                [((i & 0x3FFF) << 14) | (q & 0x3FFF) for i, q in samples], 7)
    write_lines(os.path.join(folder, "coef.hex"), coef, 4)
    write_lines(os.path.join(folder, "regs.hex"), [case.regs[name] for name in REGISTER_ORDER], 8)
    write_lines(os.path.join(folder, "words.hex"), words, 8)

    meta = [len(samples), len(words), frames, len(case.events)]
    for frame, kind, value in case.events:
        meta += [frame, kind, value]
    meta += [0] * max(0, 8 - len(meta))
    write_lines(os.path.join(folder, "meta.hex"), meta, 8)

    peak = max(max(abs(i), abs(q)) for i, q in samples)
    print("%-13s %6d samples %5d frames %5d words, peak input %d" %
          (case.name, len(samples), frames, len(words), peak))


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    names = [maker.__name__ for maker in CASES]
    parser = argparse.ArgumentParser(
        description="Regenerate the vdl2_demod test cases. Run from anywhere as "
                    "'python3 model/gen_cases.py' to rewrite every folder under tests/cases, "
                    "or name the cases to rewrite.")
    parser.add_argument("names", nargs="*", metavar="NAME",
                        help="cases to write (default all): " + ", ".join(names))
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"),
                        help="folder that receives one subfolder per case")
    arguments = parser.parse_args()
    for name in arguments.names:
        if name not in names:
            parser.error("unknown case %s" % name)

    for maker in CASES:
        if arguments.names and maker.__name__ not in arguments.names:
            continue
        case = maker()
        write_case(case, os.path.join(arguments.out, case.name))


if __name__ == "__main__":
    main()
