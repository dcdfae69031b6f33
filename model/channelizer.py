import math

BRANCHES = 32
TAPS = 384
DECIMATION = 16
LINE_DEPTH = 512
BRANCH_SHIFT = 10
BRANCH_BITS = 22
FFT_BITS = 28

TWIDDLE = [(math.floor(16384 * math.cos(2 * math.pi * j / 32) + 0.5),
            math.floor(16384 * math.sin(2 * math.pi * j / 32) + 0.5)) for j in range(16)]


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def bit_reverse(value, bits=5):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def channel_bin(channel):
    return (channel + 16) % BRANCHES


def fft(data):
    values = list(data)
    for stage in range(5):
        half = 16 >> stage
        for i0 in range(BRANCHES):
            if i0 & half:
                continue
            j = (i0 % half) << stage
            a_re, a_im = values[i0]
            b_re, b_im = values[i0 + half]
            w_re, w_im = TWIDDLE[j]
            d_re = a_re - b_re
            d_im = a_im - b_im
            values[i0] = (wrap(a_re + b_re, FFT_BITS), wrap(a_im + b_im, FFT_BITS))
            values[i0 + half] = (wrap((d_re * w_re - d_im * w_im) >> 14, FFT_BITS),
                                 wrap((d_re * w_im + d_im * w_re) >> 14, FFT_BITS))
    return [values[bit_reverse(b)] for b in range(BRANCHES)]


class Frame:
    def __init__(self, index, branches, bins, channels):
        self.index = index
        self.branches = branches
        self.bins = bins
        self.channels = channels


class Channelizer:
    def __init__(self, coef, bin_shift=4):
        if len(coef) != TAPS:
            raise ValueError("prototype needs %d taps, got %d" % (TAPS, len(coef)))
        self.coef = [wrap(tap, 16) for tap in coef]
        self.bin_shift = bin_shift & 0xF
        self.line = [(0, 0)] * LINE_DEPTH
        self.count = 0

    def push(self, sample):
        i, q = sample
        self.line[self.count % LINE_DEPTH] = (wrap(i, 14), wrap(q, 14))
        self.count += 1
        if self.count % DECIMATION:
            return None
        return self.frame((self.count - 1) // DECIMATION)

    def read(self, index):
        if index < 0:
            return (0, 0)
        return self.line[index % LINE_DEPTH]

    def frame(self, index):
        newest = DECIMATION * index + DECIMATION - 1

        # POLYPHASE BRANCHES
        branches = []
        for m in range(BRANCHES):
            acc_re = 0
            acc_im = 0
            for k in range(TAPS // BRANCHES):
                tap = self.coef[BRANCHES * k + m]
                x_re, x_im = self.read(newest - BRANCHES * k - m)
                acc_re += tap * x_re
                acc_im += tap * x_im
            branches.append((wrap(acc_re >> BRANCH_SHIFT, BRANCH_BITS),
                             wrap(acc_im >> BRANCH_SHIFT, BRANCH_BITS)))

        bins = fft(branches)

        # CHANNEL SAMPLES
        channels = []
        for channel in range(BRANCHES):
            b = channel_bin(channel)
            y_re, y_im = bins[b]
            if (b * index) & 1:
                y_re, y_im = -y_re, -y_im
            channels.append((saturate(y_re >> self.bin_shift, 16),
                             saturate(y_im >> self.bin_shift, 16)))

        return Frame(index, branches, bins, channels)
