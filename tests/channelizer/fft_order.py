import argparse
import sys

BUTTERFLIES = 80


def first_index(stage, group):
    half = 16 >> stage
    return ((group >> (4 - stage)) << (5 - stage)) | (group & (half - 1))


def word(butterfly, upper):
    stage, group = butterfly >> 4, butterfly & 15
    index = first_index(stage, group)
    return index | (16 >> stage) if upper else index


def step_order(sum_lag, diff_lag):
    slots = BUTTERFLIES + max(sum_lag, diff_lag)
    for slot in range(slots):
        if slot < BUTTERFLIES:
            yield ("read", slot, False)
        if 0 <= slot - sum_lag < BUTTERFLIES:
            yield ("write", slot - sum_lag, False)
        if 0 <= slot - diff_lag < BUTTERFLIES:
            yield ("write", slot - diff_lag, True)
        if slot < BUTTERFLIES:
            yield ("read", slot, True)


def producer(butterfly, upper):
    target = word(butterfly, upper)
    for earlier in range(butterfly - 1, -1, -1):
        if target in (word(earlier, False), word(earlier, True)):
            return earlier
    return None


def main():
    parser = argparse.ArgumentParser(description="Check that the FFT step order reads "
                                     "every word after the write that the algorithm needs.")
    parser.add_argument("--sum-lag", type=int, default=2)
    parser.add_argument("--diff-lag", type=int, default=3)
    arguments = parser.parse_args()

    written = {}
    stale = 0
    for kind, butterfly, upper in step_order(arguments.sum_lag, arguments.diff_lag):
        target = word(butterfly, upper)
        if kind == "write":
            written[target] = butterfly
        elif written.get(target) != producer(butterfly, upper):
            stale += 1
            print("butterfly %d reads word %d before butterfly %d wrote it"
                  % (butterfly, target, producer(butterfly, upper)))
    print("%d stale reads" % stale)
    sys.exit(1 if stale else 0)


if __name__ == "__main__":
    main()
