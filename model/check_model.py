#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import burst
import gen_cases
from burst import Burst, random_tribits, noise_sigma
from coef import GAIN, prototype
from engine import Engine, ARM_SAMPLES, FIRST, LAST
from vdl2_model import run, EVENT_CHAN_EN, EVENT_CLEAR_ALL

HZ_PER_LSB = 4 * burst.CHANNEL_RATE / 65536
DOPPLER_LIMIT = 30.0
READ_LAG = ARM_SAMPLES
failures = []


def report(name, good, detail):
    print("%s %-28s %s" % ("PASS" if good else "FAIL", name, detail))
    if not good:
        failures.append(name)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def segments(words, trace, channel):
    """Decoded bursts of one channel as (start sample, words)."""
    starts = [entry["start"] for entry in trace
              if entry["kind"] == "data" and entry["count"] == 1]
    groups = []
    for word in words:
        if word >> 27 != channel:
            continue
        if word & FIRST:
            groups.append([])
        if groups:
            groups[-1].append(word)
    return list(zip(starts, groups))


def symbol_sample(item, index):
    period = item.symbol_period(burst.CHANNEL_RATE)
    return item.reference_frame() + (index + len(burst.SYNC_PHASES) + 1) * period


def end_frame(case, item, frames):
    """Last engine frame in which the burst's words can still be judged."""
    end = frames - 1
    for frame, kind, value in case.events:
        if kind == EVENT_CLEAR_ALL or (kind == EVENT_CHAN_EN and not (value >> item.channel) & 1):
            if frame > item.reference_frame():
                end = min(end, frame)
    return end


def clean_symbols(case, item):
    """Data symbols sent before a later burst on the same channel starts."""
    limit = len(item.tribits)
    for other in case.bursts:
        if other.channel == item.channel and other.start > item.start:
            ramp_start = other.reference_frame() - (other.ramp + 1) * other.symbol_period(
                burst.CHANNEL_RATE)
            while limit and symbol_sample(item, limit - 1) > ramp_start:
                limit -= 1
    return limit


def follows_closely(case, item):
    for other in case.bursts:
        if other.channel == item.channel and other.start > item.start:
            if other.start - item.end() < 20 * other.symbol_period(burst.SAMPLE_RATE):
                return True
    return False


# BURST DECODING
def check_case(case):
    samples = case.samples()
    words, frames, engine = run(samples, prototype(), case.regs, case.events, debug=True)
    problems = []
    doppler_errors = []
    decoded = 0

    for item in case.bursts:
        found = [group for start, group in segments(words, engine.trace[item.channel], item.channel)
                 if abs(start - item.reference_frame()) <= 3]
        label = "ch %d ref %.0f" % (item.channel, item.reference_frame())
        if len(found) != 1:
            problems.append("%s: %d decoded bursts" % (label, len(found)))
            continue
        group = found[0]
        tribits = [(word >> 24) & 7 for word in group]

        # Words expected by the end of the case or the event that cut the burst
        end = end_frame(case, item, frames)
        expected = 0
        while (expected < len(item.tribits)
               and symbol_sample(item, expected + 1) + READ_LAG <= end):
            expected += 1
        maximum = case.regs["MAX_SYMBOLS"]
        if maximum:
            expected = min(expected, maximum)
        limit = min(clean_symbols(case, item), len(tribits))
        errors = sum(1 for index in range(limit) if tribits[index] != item.tribits[index])
        decoded += limit
        if errors:
            problems.append("%s: %d of %d tribits wrong" % (label, errors, limit))
        if len(group) < min(expected, clean_symbols(case, item)) - 2:
            problems.append("%s: %d words, %d expected" % (label, len(group), expected))

        # Burst end inside the case
        tail = symbol_sample(item, len(item.tribits) + 5) + READ_LAG
        if tail < end and not follows_closely(case, item):
            if not group[-1] & LAST:
                problems.append("%s: no last flag" % label)
            if maximum and maximum < len(item.tribits):
                if len(group) != maximum:
                    problems.append("%s: %d words, MAX_SYMBOLS %d" % (label, len(group), maximum))
            elif not len(item.tribits) < len(group) <= len(item.tribits) + 4:
                problems.append("%s: last flag %d symbols after the burst"
                                % (label, len(group) - len(item.tribits)))

        error = signed(group[0] >> 10, 12) * HZ_PER_LSB - item.doppler
        doppler_errors.append((abs(error), label))

    # Decoded bursts that no transmitted burst explains
    for channel in sorted({item.channel for item in case.bursts}):
        references = [item.reference_frame() for item in case.bursts if item.channel == channel]
        for start, group in segments(words, engine.trace[channel], channel):
            if all(abs(start - reference) > 3 for reference in references):
                problems.append("ch %d: %d extra words from sample %d" % (channel, len(group), start))

    # Channels that must stay silent
    loud = sorted({word >> 27 for word in words} & set(case.quiet))
    if loud:
        problems.append("words on noise-only channels %s" % loud)

    return problems, doppler_errors, decoded, len(words)


def check_cases():
    worst = (0.0, "")
    doppler_bad = []
    for maker in gen_cases.CASES:
        case = maker()
        problems, doppler_errors, decoded, count = check_case(case)
        report("decode " + case.name, not problems,
               "; ".join(problems[:4]) if problems else
               "%d bursts, %d tribits compared, %d words" % (len(case.bursts), decoded, count))
        for error in doppler_errors:
            worst = max(worst, error)
            if error[0] > DOPPLER_LIMIT:
                doppler_bad.append("%s %s %.0f Hz" % (case.name, error[1], error[0]))
    report("doppler within %.0f Hz" % DOPPLER_LIMIT, not doppler_bad,
           "; ".join(doppler_bad[:4]) if doppler_bad else
           "largest error %.1f Hz (%s)" % worst)


# LONG BURST, ONE CHANNEL
def check_long(ppm, symbols=6000, snr=20.0):
    generator = random.Random(900 + int(ppm))
    amplitude = 500
    gain = GAIN / 16384
    item = Burst(0, random_tribits(symbols, generator), 16 * 30.3, amplitude,
                 doppler=generator.uniform(-500, 500), ppm=ppm, phase=generator.uniform(0, 6))
    count = int(item.end() / 16) + READ_LAG + 40
    sigma = gain * amplitude * 10 ** (-snr / 20) / 2 ** 0.5
    channel = burst.channel_samples([item], count, gain, sigma=sigma, seed=901)

    engine = Engine({"CHAN_EN": 1})
    idle = [(0, 0)] * 31
    words = []
    for value in channel:
        words.extend(engine.frame([value] + idle))
    tribits = [(word >> 24) & 7 for word in words]
    errors = sum(1 for sent, got in zip(item.tribits, tribits) if sent != got)
    good = errors == 0 and len(tribits) >= symbols and words[0] & FIRST
    report("long burst %+d ppm" % ppm, good,
           "%d symbols sent, %d words, %d tribits wrong" % (symbols, len(words), errors))


# NOISE ONLY
def check_noise():
    generator = random.Random(950)
    level = noise_sigma(500, 20)
    signal = [0j] * (16 * 400)
    burst.add_noise(signal, level, generator)
    samples = burst.quantize(signal)
    words, frames, _ = run(samples, prototype(), {"CHAN_EN": 0xFFFFFFFF})
    report("noise only", not words, "%d frames of white noise, %d words" % (frames, len(words)))


# WEAK BURST
def check_weak():
    generator = random.Random(960)
    item = Burst(17, random_tribits(40, generator), 500.0, 100, doppler=-420, phase=2.5)
    case = gen_cases.Case("weak", 400, noise_sigma(100, 20), 961,
                          regs={"CHAN_EN": 0xFFFFFFFF, "CARRIER_THRESH": 2})
    case.add(item)
    case.quiet = [c for c in range(32) if c != 17]
    problems, doppler_errors, decoded, count = check_case(case)
    report("weak burst amplitude 100", not problems,
           "; ".join(problems) if problems else
           "%d tribits, Doppler error %.1f Hz" % (decoded, doppler_errors[0][0]))


# STRONG BURST
def check_strong(snr):
    generator = random.Random(970)
    amplitude = 2000
    case = gen_cases.Case("strong", 420, noise_sigma(amplitude, snr), 971,
                          regs={"CHAN_EN": 0xFFFFFFFF})
    case.add(Burst(5, random_tribits(25, generator), 430.0, amplitude, doppler=180, phase=0.7))
    case.quiet = [c for c in range(32) if c != 5]
    problems, _, decoded, _ = check_case(case)
    report("strong burst at %.0f dB" % snr, not problems,
           "; ".join(problems) if problems else "%d tribits, clean end" % decoded)


def main():
    parser = argparse.ArgumentParser(description="Self-checks of the vdl2_demod model.")
    parser.add_argument("--bad-gray", action="store_true",
                        help="transmit with a wrong Gray table; the decode checks must fail")
    parser.add_argument("--skip-long", action="store_true",
                        help="leave out the two 6,000-symbol runs (reported as FAIL)")
    parser.add_argument("--high-snr", action="store_true",
                        help="add a single burst at 30 and 40 dB, whose tail can fire the metric")
    arguments = parser.parse_args()

    if arguments.bad_gray:
        burst.STEP_OF_TRIBIT[2], burst.STEP_OF_TRIBIT[3] = burst.STEP_OF_TRIBIT[3], burst.STEP_OF_TRIBIT[2]

    check_cases()
    check_noise()
    check_weak()
    if arguments.high_snr:
        check_strong(30)
        check_strong(40)
    if arguments.skip_long:
        report("long burst", False, "not run")
    else:
        check_long(50)
        check_long(-50)

    print("%d checks failed" % len(failures) if failures else "all checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
