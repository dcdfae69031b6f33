import math
import random

SAMPLE_RATE = 800e3
CHANNEL_RATE = 50e3
SYMBOL_RATE = 10500.0
CHANNEL_SPACING = 25e3
ROLLOFF = 0.6
PULSE_SPAN = 8                  # symbols each side of the pulse centre
SYNC_PHASES = [0, 3, 5, 1, 1, 2, 0, 4, 5, 4, 6, 3, 1, 6, 5, 0]
GRAY = [0b000, 0b001, 0b011, 0b010, 0b110, 0b111, 0b101, 0b100]
STEP_OF_TRIBIT = [GRAY.index(tribit) for tribit in range(8)]
FILTER_DELAY = 191.5            # prototype group delay in input samples
SAMPLE_LIMIT = 8191


def raised_cosine(t):
    if abs(t) < 1e-12:
        return 1.0
    edge = 2 * ROLLOFF * t
    if abs(abs(edge) - 1) < 1e-9:
        return math.pi / 4 * math.sin(math.pi / (2 * ROLLOFF)) / (math.pi / (2 * ROLLOFF))
    return math.sin(math.pi * t) / (math.pi * t) * math.cos(math.pi * ROLLOFF * t) / (1 - edge * edge)


def channel_offset(channel):
    return (channel - 16) * CHANNEL_SPACING


def channel_frame(time):
    """Channel sample index at which an input-sample time appears."""
    return (time + FILTER_DELAY - 15) / 16


class Burst:
    def __init__(self, channel, tribits, start, amplitude, doppler=0.0, ppm=0.0,
                 phase=0.0, ramp=3, symbols=None):
        self.channel = channel
        self.tribits = list(tribits)
        self.start = start          # reference symbol time in input samples
        self.amplitude = amplitude
        self.doppler = doppler
        self.ppm = ppm
        self.phase = phase
        self.ramp = ramp
        self.symbols = symbols      # complex symbols instead of a burst, for noise-like signals

    def symbol_values(self):
        if self.symbols is not None:
            return [self.amplitude * value for value in self.symbols]

        # PHASES
        phases = [0] * self.ramp + [0] + SYNC_PHASES
        for tribit in self.tribits:
            phases.append((phases[-1] + STEP_OF_TRIBIT[tribit]) % 8)

        values = []
        for index, phase in enumerate(phases):
            gain = 1.0
            if index < self.ramp:
                gain = math.sin(math.pi * (index + 1) / (2 * (self.ramp + 1))) ** 2
            values.append(self.amplitude * gain * complex(math.cos(math.pi * phase / 4),
                                                           math.sin(math.pi * phase / 4)))
        return values

    def symbol_period(self, rate):
        return rate / (SYMBOL_RATE * (1 + self.ppm * 1e-6))

    def reference_frame(self):
        return channel_frame(self.start)

    def end(self):
        period = self.symbol_period(SAMPLE_RATE)
        return self.start + (len(self.symbol_values()) - self.ramp) * period

    def add_to(self, signal, rate=SAMPLE_RATE, offset=None):
        """Adds the burst to a complex signal sampled at rate, starting at sample 0."""
        if offset is None:
            offset = channel_offset(self.channel)
        period = self.symbol_period(rate)
        start = self.start * rate / SAMPLE_RATE - self.ramp * period
        values = self.symbol_values()

        # PULSES
        baseband = {}
        for index, value in enumerate(values):
            centre = start + index * period
            first = max(0, math.ceil(centre - PULSE_SPAN * period))
            last = min(len(signal) - 1, math.floor(centre + PULSE_SPAN * period))
            for n in range(first, last + 1):
                pulse = raised_cosine((n - centre) / period)
                baseband[n] = baseband.get(n, 0j) + value * pulse

        # CARRIER
        frequency = 2 * math.pi * (offset + self.doppler) / rate
        for n, value in baseband.items():
            angle = frequency * n + self.phase
            signal[n] += value * complex(math.cos(angle), math.sin(angle))


def random_tribits(count, generator):
    return [generator.randrange(8) for _ in range(count)]


def gaussian_symbols(count, generator):
    scale = math.sqrt(0.5)
    return [complex(generator.gauss(0, scale), generator.gauss(0, scale)) for _ in range(count)]


def add_noise(signal, sigma, generator):
    for n in range(len(signal)):
        signal[n] += complex(generator.gauss(0, sigma), generator.gauss(0, sigma))


def noise_sigma(amplitude, snr_db, band_share=CHANNEL_SPACING / SAMPLE_RATE):
    """Per-part noise sigma for a given SNR in the channel bandwidth."""
    channel_power = amplitude * amplitude * 10 ** (-snr_db / 10)
    return math.sqrt(channel_power / band_share / 2)


def quantize(signal, limit=SAMPLE_LIMIT):
    samples = []
    for value in signal:
        i = max(-limit - 1, min(limit, math.floor(value.real + 0.5)))
        q = max(-limit - 1, min(limit, math.floor(value.imag + 0.5)))
        samples.append((i, q))
    return samples


def transmit(bursts, count, sigma=0.0, seed=1):
    generator = random.Random(seed)
    signal = [0j] * count
    for burst in bursts:
        burst.add_to(signal)
    if sigma:
        add_noise(signal, sigma, generator)
    return quantize(signal)


def lowpass_noise(count, sigma, generator, cutoff=0.25, taps=31):
    """Gaussian noise at the channel rate, band-limited to the channel filter's band."""
    centre = (taps - 1) / 2
    kernel = []
    for t in range(taps):
        offset = t - centre
        argument = 2 * math.pi * cutoff * offset
        sinc = math.sin(argument) / argument if argument else 1.0
        window = 0.54 + 0.46 * math.cos(math.pi * offset / centre)
        kernel.append(sinc * window)
    norm = math.sqrt(sum(value * value for value in kernel))
    kernel = [value / norm for value in kernel]

    white = [complex(generator.gauss(0, sigma), generator.gauss(0, sigma))
             for _ in range(count + taps)]
    return [sum(kernel[t] * white[n + t] for t in range(taps)) for n in range(count)]


def channel_samples(bursts, count, gain, sigma=0.0, seed=1):
    """One channel at 50 kS/s as the channelizer would give it, 16-bit parts."""
    generator = random.Random(seed)
    signal = [0j] * count
    for item in bursts:
        item.add_to(signal, rate=CHANNEL_RATE, offset=0.0)
    signal = [gain * value for value in signal]
    if sigma:
        noise = lowpass_noise(count, sigma, generator)
        signal = [value + extra for value, extra in zip(signal, noise)]
    return quantize(signal, limit=32767)
