import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from burst import Burst, channel_samples, random_tribits
from engine import Engine, CHANNELS

BIN_BITS = 28
FRAMES = 700

REGS = {
    "SYNC_THRESH": 0xB000,
    "RESYNC_THRESH": 0xE000,
    "CARRIER_THRESH": 16,
    "MAX_SYMBOLS": 40,
    "BIN_SHIFT": 3,
}

# SCENARIOS
# channel: list of (reference frame, data symbols, amplitude, doppler Hz)
BURSTS = {
    0: [(100, 60, 6000, 300.0)],
    1: [(150, 30, 2500, -500.0)],
    2: [(80, 20, 5000, 0.0), (260, 30, 7000, 150.0)],
    3: [(120, 60, 4000, 80.0)],
    4: [(90, 70, 3000, -200.0)],
    5: [(140, 30, 9000, 0.0)],
    7: [(100, 30, 5000, 0.0)],
    8: [(200, 25, 1500, 700.0)],
    9: [(380, 60, 5000, -100.0)],
    10: [(400, 60, 5000, 50.0)],
    11: [(300, 35, 800, 0.0)],
    12: [(520, 20, 6000, -650.0)],
    13: [(610, 8, 6000, 0.0)],
    17: [(130, 36, 5000, 400.0), (420, 30, 5000, -400.0)],
    23: [(250, 30, 12000, 0.0)],
    31: [(160, 30, 5000, -300.0)],
}
NOISE = {1: 300.0, 6: 3000.0, 8: 150.0, 11: 60.0, 20: 20.0}
SATURATE = {5: 16}               # channel: extra gain past the 16-bit range
DISABLED = {7}

FULL = (1 << CHANNELS) - 1
START_ENABLE = FULL & ~(1 << 7)

# frame: (first CHAN_EN write, second CHAN_EN write or None, clear all)
EVENTS = {
    0: (START_ENABLE, None, False),
    300: (START_ENABLE & ~(1 << 3), None, False),
    302: (START_ENABLE, None, False),
    580: (START_ENABLE, None, True),
    640: (START_ENABLE & ~(1 << 10), START_ENABLE, False),
}


def bin_of(channel):
    return (channel + 16) % CHANNELS


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def convert(value, negate, shift):
    if negate:
        value = -value
    return saturate(value >> shift, 16)


def build(frames, seed):
    generator = random.Random(seed)
    shift = REGS["BIN_SHIFT"]

    # CHANNEL SIGNALS
    signals = []
    for channel in range(CHANNELS):
        bursts = []
        for frame, symbols, amplitude, doppler in BURSTS.get(channel, []):
            bursts.append(Burst(channel, random_tribits(symbols, generator), 16 * frame,
                                amplitude, doppler=doppler,
                                phase=generator.uniform(0, 6.28)))
        signals.append(channel_samples(bursts, frames, 1.0, NOISE.get(channel, 0.0),
                                       seed + channel))

    # BINS AND CHANNEL SAMPLES
    top = (1 << (BIN_BITS - 1)) - 1
    bins = []
    samples = []
    for frame in range(frames):
        row = [None] * CHANNELS
        values = [None] * CHANNELS
        for channel in range(CHANNELS):
            b = bin_of(channel)
            gain = SATURATE.get(channel, 1) << shift
            parts = []
            for part in signals[channel][frame]:
                value = part * gain + generator.randrange(1 << shift)
                parts.append(max(-top, min(top, value)))
            negate = (b * frame) & 1
            stored = [-part if negate else part for part in parts]
            row[b] = stored
            values[channel] = tuple(convert(part, negate, shift) for part in stored)
        bins.append(row)
        samples.append(values)
    return bins, samples


def run_model(samples):
    engine = Engine(dict(REGS, CHAN_EN=0))
    words = []
    for frame, values in enumerate(samples):
        if frame in EVENTS:
            first, second, clear_all = EVENTS[frame]
            engine.write_chan_en(first)
            if second is not None:
                engine.write_chan_en(second)
            if clear_all:
                engine.clear_all()
        words.extend(engine.frame(values))
    return words


def write(folder, bins, words):
    os.makedirs(folder, exist_ok=True)
    mask = (1 << BIN_BITS) - 1
    with open(os.path.join(folder, "bins.hex"), "w") as handle:
        for row in bins:
            for re, im in row:
                handle.write("%014x\n" % (((re & mask) << BIN_BITS) | (im & mask)))

    # One line a frame: first write, second write, clear flag.
    enable = 0
    with open(os.path.join(folder, "events.hex"), "w") as handle:
        for frame in range(len(bins)):
            first, second, clear_all = EVENTS.get(frame, (enable, None, False))
            second = first if second is None else second
            enable = second
            handle.write("%08x %08x %x\n" % (first, second, int(clear_all)))

    with open(os.path.join(folder, "regs.hex"), "w") as handle:
        for name in ("SYNC_THRESH", "RESYNC_THRESH", "CARRIER_THRESH", "MAX_SYMBOLS", "BIN_SHIFT"):
            handle.write("%x\n" % REGS[name])

    with open(os.path.join(folder, "expected.hex"), "w") as handle:
        for word in words:
            handle.write("%08x\n" % word)


def main():
    parser = argparse.ArgumentParser(description="Write bins, events and model words for the engine bench.")
    parser.add_argument("folder")
    parser.add_argument("--frames", type=int, default=FRAMES)
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()

    bins, samples = build(arguments.frames, arguments.seed)
    words = run_model(samples)
    write(arguments.folder, bins, words)

    channels = sorted({word >> 27 for word in words})
    firsts = sum(1 for word in words if (word >> 23) & 1)
    lasts = sum(1 for word in words if (word >> 22) & 1)
    print("%d frames, %d words, %d bursts opened, %d closed, channels %s"
          % (arguments.frames, len(words), firsts, lasts, channels))


if __name__ == "__main__":
    main()
