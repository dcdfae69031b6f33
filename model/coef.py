import math

TAPS = 384
SAMPLE_RATE = 800e3

# Cutoff sits midway between the signal edge (8.4 kHz) and the nearest
# adjacent-channel energy (16.6 kHz), and Kaiser beta 6 gives about 62 dB there.
CUTOFF = 12.5e3
BETA = 6.0

# Taps sum to 57344, so a full-scale tone reaches 0.88 of the channel sample
# range at BIN_SHIFT 4 and weak bursts keep a usable level field.
GAIN = 57344


def bessel_i0(x):
    total = 1.0
    term = 1.0
    k = 1
    while term > 1e-17 * total:
        term *= (x / (2 * k)) ** 2
        total += term
        k += 1
    return total


def prototype():
    centre = (TAPS - 1) / 2
    band = 2 * CUTOFF / SAMPLE_RATE
    ideal = []
    for t in range(TAPS):
        offset = t - centre
        argument = math.pi * band * offset
        sinc = math.sin(argument) / argument if argument else 1.0
        ratio = offset / centre
        window = bessel_i0(BETA * math.sqrt(max(0.0, 1 - ratio * ratio))) / bessel_i0(BETA)
        ideal.append(band * sinc * window)

    scale = GAIN / sum(ideal)
    return [math.floor(value * scale + 0.5) for value in ideal]


if __name__ == "__main__":
    for tap in prototype():
        print("%04x" % (tap & 0xFFFF))
