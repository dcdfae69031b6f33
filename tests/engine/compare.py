import argparse
import sys


def read_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def describe(word):
    return ("ch %2d tribit %d first %d last %d doppler %4d level %4d"
            % (word >> 27, (word >> 24) & 7, (word >> 23) & 1, (word >> 22) & 1,
               ((word >> 10) & 0xFFF) - (((word >> 21) & 1) << 12), word & 0x3FF))


def main():
    parser = argparse.ArgumentParser(description="Compare engine words with the model.")
    parser.add_argument("expected")
    parser.add_argument("actual")
    parser.add_argument("log", help="bench log, must end with BENCH DONE")
    arguments = parser.parse_args()

    with open(arguments.log) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if "BENCH DONE" not in lines or "BENCH FAIL" in lines:
        print("FAIL: bench did not finish cleanly")
        return 1

    expected = read_words(arguments.expected)
    actual = read_words(arguments.actual)
    for index, (want, got) in enumerate(zip(expected, actual)):
        if want != got:
            print("FAIL: word %d differs" % index)
            print("  model %08x  %s" % (want, describe(want)))
            print("  rtl   %08x  %s" % (got, describe(got)))
            return 1
    if len(expected) != len(actual):
        print("FAIL: model has %d words, rtl %d" % (len(expected), len(actual)))
        return 1
    if not expected:
        print("FAIL: the case has no words")
        return 1
    print("PASS: %d words match" % len(expected))
    return 0


if __name__ == "__main__":
    sys.exit(main())
