import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from channelizer import Channelizer
from engine import Engine, REGISTER_ORDER, REGISTER_MASKS

EVENT_CHAN_EN = 1
EVENT_CLEAR_ALL = 2


def run(samples, coef, regs, events=(), debug=False):
    """Runs engine frames 0 to F - 2 of F input frames; returns words, frame count and engine."""
    channelizer = Channelizer(coef, regs.get("BIN_SHIFT", 4))
    engine = Engine(regs, debug=debug)
    frames = len(samples) // 16 - 1
    pending = sorted(events)
    words = []

    for sample in samples:
        frame = channelizer.push(sample)
        if frame is None:
            continue
        if frame.index >= frames:
            break

        # EVENTS
        while pending and pending[0][0] <= frame.index:
            _, kind, value = pending.pop(0)
            if kind == EVENT_CHAN_EN:
                engine.write_chan_en(value)
            elif kind == EVENT_CLEAR_ALL:
                engine.clear_all()
            else:
                raise ValueError("unknown event kind %d" % kind)

        words.extend(engine.frame(frame.channels))

    return words, max(0, frames), engine


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def load_case(folder):
    samples = [(signed(word >> 14, 14), signed(word, 14))
               for word in read_hex(os.path.join(folder, "samples.hex"))]
    coef = [signed(word, 16) for word in read_hex(os.path.join(folder, "coef.hex"))]
    values = read_hex(os.path.join(folder, "regs.hex"))
    regs = {name: values[index] & REGISTER_MASKS[name]
            for index, name in enumerate(REGISTER_ORDER)}
    meta = read_hex(os.path.join(folder, "meta.hex"))
    events = []
    if len(meta) > 3:
        for index in range(meta[3]):
            frame, kind, value = meta[4 + 3 * index:7 + 3 * index]
            events.append((frame, kind, value))
    words = read_hex(os.path.join(folder, "words.hex"))
    return samples, coef, regs, events, words, meta


def main():
    parser = argparse.ArgumentParser(description="Run the vdl2_demod model on a case folder "
                                     "and compare its words with words.hex.")
    parser.add_argument("case", help="case folder, for example tests/cases/workload")
    parser.add_argument("--dump", action="store_true", help="print the words")
    arguments = parser.parse_args()

    samples, coef, regs, events, expected, meta = load_case(arguments.case)
    words, frames, _ = run(samples, coef, regs, events)
    if arguments.dump:
        for word in words:
            print("%08x" % word)

    good = words == expected and frames == meta[2] and len(words) == meta[1]
    print("%s: %d frames, %d words, %s" % (arguments.case, frames, len(words),
                                           "match" if good else "MISMATCH"))
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
