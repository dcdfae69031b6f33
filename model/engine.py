from cordic import vector, rotate, wrap

CHANNELS = 32
BUFFER_DEPTH = 128
ARM_SAMPLES = 77
SYNC_SYMBOLS = 16
OFFSETS = [0, 5, 10, 14, 19, 24, 29, 33, 38, 43, 48, 52, 57, 62, 67, 71, 76]
SYNC_STEPS = [0, 3, 2, 4, 0, 1, 6, 4, 1, 7, 2, 5, 6, 5, 7, 3]
GRAY = [0b000, 0b001, 0b011, 0b010, 0b110, 0b111, 0b101, 0b100]

SYMBOL_STEP = 13763           # symbol phase per sample, 2^16 per symbol
FRAC_GAIN = 4876              # 2^26 / SYMBOL_STEP
DOPPLER_GAIN = 862            # 16/76 in units of 2^-12
ROOT_HALF = 46341             # 2^16 / sqrt(2)
METRIC_BITS = 18
COARSE_SYMBOLS = 48
COARSE_STEP = 1024
FINE_STEP = 256
CARRIER_RUN = 4

REGISTER_DEFAULTS = {
    "CHAN_EN": 0,
    "SYNC_THRESH": 0xB000,
    "RESYNC_THRESH": 0xE000,
    "CARRIER_THRESH": 16,
    "MAX_SYMBOLS": 8191,
    "BIN_SHIFT": 4,
}
REGISTER_ORDER = ["CHAN_EN", "SYNC_THRESH", "RESYNC_THRESH", "CARRIER_THRESH",
                  "MAX_SYMBOLS", "BIN_SHIFT"]
REGISTER_MASKS = {
    "CHAN_EN": 0xFFFFFFFF,
    "SYNC_THRESH": 0xFFFF,
    "RESYNC_THRESH": 0xFFFF,
    "CARRIER_THRESH": 0x3FF,
    "MAX_SYMBOLS": 0x7FFF,
    "BIN_SHIFT": 0xF,
}

FIRST = 1 << 23
LAST = 1 << 22


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def shift(value, amount):
    if amount >= 0:
        return value >> amount
    return value << -amount


def unrotate_step(value, step):
    re, im = value
    step &= 7

    # EVEN PART
    quarter = step >> 1
    for _ in range(quarter):
        re, im = im, -re

    # ODD PART
    if step & 1:
        re, im = ((re + im) * ROOT_HALF) >> 16, ((im - re) * ROOT_HALF) >> 16
    return re, im


def make_word(channel, tribit, first, last, doppler, level):
    word = (channel & 0x1F) << 27
    word |= (tribit & 7) << 24
    if first:
        word |= FIRST
    if last:
        word |= LAST
    word |= (doppler & 0xFFF) << 10
    word |= level & 0x3FF
    return word


def metric(samples):
    # DIFFERENTIAL PRODUCTS
    c_re = 0
    c_im = 0
    for k in range(SYNC_SYMBOLS):
        a_re, a_im = samples[k]
        b_re, b_im = samples[k + 1]
        d = (a_re * b_re + a_im * b_im, a_im * b_re - a_re * b_im)
        e_re, e_im = unrotate_step(d, SYNC_STEPS[15 - k])
        c_re += e_re
        c_im += e_im

    # ENERGIES
    powers = [re * re + im * im for re, im in samples]
    energy_a = sum(powers[0:16])
    energy_b = sum(powers[1:17])

    # NORMALIZATION
    energy = max(energy_a, energy_b)
    if energy == 0:
        return 0, None
    amount = energy.bit_length() - METRIC_BITS
    energy_a = shift(energy_a, amount)
    energy_b = shift(energy_b, amount)
    c_re = saturate(shift(c_re, amount), 19)
    c_im = saturate(shift(c_im, amount), 19)

    # BALANCE
    # A window whose energy sits in the oldest or newest samples alone (the
    # tail of a strong burst) reads as a near-perfect match, so it scores 0.
    if 2 * min(energy_a, energy_b) < max(energy_a, energy_b):
        return 0, (c_re, c_im)

    numerator = c_re * c_re + c_im * c_im
    denominator = energy_a * energy_b
    if denominator == 0:
        return 0, (c_re, c_im)
    return min(65535, (65536 * numerator) // denominator), (c_re, c_im)


def doppler_word(correlation):
    theta, _ = vector(correlation[0] >> 1, correlation[1] >> 1)
    return (wrap(theta, 16) * DOPPLER_GAIN) >> 12


class Candidate:
    def __init__(self, frame, metric, doppler):
        self.frame = frame
        self.metric = metric
        self.doppler = doppler


class ChannelState:
    def __init__(self, number):
        self.number = number
        self.buffer = [(0, 0)] * BUFFER_DEPTH
        self.pending_clear = False
        self.clear()

    def clear(self):
        self.fresh = 0
        self.candidate = None
        self.active = False
        self.held = None
        self.metric = 0

    def rewind(self, candidate):
        self.active = True
        self.start = candidate.frame - (ARM_SAMPLES - 1)
        self.read = self.start
        self.nco = 0
        self.dwh = candidate.doppler
        self.fi = 0
        self.tau = 65536 - SYMBOL_STEP
        self.tstep = 0
        self.k = 0
        self.zprev = (0, 0)
        self.smid = (0, 0)
        self.sprev = (0, 0)
        self.decision = 0
        self.low_count = 0
        self.held = None


class Engine:
    def __init__(self, regs=None, debug=False):
        self.regs = dict(REGISTER_DEFAULTS)
        if regs:
            self.regs.update(regs)
        self.channels = [ChannelState(c) for c in range(CHANNELS)]
        self.frame_index = 0
        self.debug = debug
        self.trace = [[] for _ in range(CHANNELS)]

    # REGISTER EVENTS
    def write_chan_en(self, value):
        old = self.regs["CHAN_EN"]
        for c in range(CHANNELS):
            if (old >> c) & 1 and not (value >> c) & 1:
                self.channels[c].pending_clear = True
        self.regs["CHAN_EN"] = value & 0xFFFFFFFF

    def clear_all(self):
        for state in self.channels:
            state.pending_clear = True

    def log(self, state, kind, **fields):
        if self.debug:
            fields["frame"] = self.frame_index
            fields["kind"] = kind
            self.trace[state.number].append(fields)

    def frame(self, samples):
        words = []
        for c in range(CHANNELS):
            self.slot(self.channels[c], samples[c], words)
        self.frame_index += 1
        return words

    def end_burst(self, state, words, cause):
        if state.active:
            if state.held is not None:
                words.append(state.held | LAST)
            self.log(state, "end", cause=cause)
        state.active = False
        state.held = None

    def slot(self, state, sample, words):
        frame = self.frame_index
        enabled = (self.regs["CHAN_EN"] >> state.number) & 1

        # PENDING CLEAR
        if state.pending_clear:
            self.end_burst(state, words, "clear")
            state.clear()
            state.pending_clear = False

        # BUFFER WRITE
        state.buffer[frame % BUFFER_DEPTH] = sample
        if not enabled:
            state.clear()
            return
        state.fresh = min(ARM_SAMPLES, state.fresh + 1)
        armed = state.fresh >= ARM_SAMPLES

        # CORRELATOR
        if armed:
            window = [self.sample(state, frame - p) for p in OFFSETS]
            q, correlation = metric(window)
            state.metric = q
            if self.debug:
                self.log(state, "metric", q=q)
        else:
            q = 0
            correlation = None
            state.metric = 0

        # PEAK TEST
        threshold = self.regs["RESYNC_THRESH"] if state.active else self.regs["SYNC_THRESH"]
        is_candidate = armed and correlation is not None and q >= threshold
        confirmed = None
        if state.candidate is not None and q < state.candidate.metric:
            confirmed = state.candidate
            state.candidate = None
        elif is_candidate:
            state.candidate = Candidate(frame, q, doppler_word(correlation))
            self.log(state, "candidate", q=q, doppler=state.candidate.doppler)
        else:
            state.candidate = None

        if confirmed is not None:
            self.end_burst(state, words, "resync")
            state.rewind(confirmed)
            self.log(state, "peak", peak=confirmed.frame, q=confirmed.metric,
                     doppler=confirmed.doppler, start=state.start)

        # DEMODULATION
        if state.active:
            value = state.buffer[state.read % BUFFER_DEPTH]
            state.read += 1
            self.demodulate(state, value, words)

    def sample(self, state, index):
        if index < 0:
            return (0, 0)
        return state.buffer[index % BUFFER_DEPTH]

    def demodulate(self, state, value, words):
        z = rotate(value[0], value[1], state.nco)
        z = (wrap(z[0], 18), wrap(z[1], 18))

        # STROBES
        t0 = state.tau
        t1 = state.tau + SYMBOL_STEP + state.tstep
        state.tstep = 0
        strobe = None
        if t1 >= 65536:
            strobe = "symbol"
            t = t1 - 65536
        elif t0 < 32768 <= t1:
            strobe = "mid"
            t = t1 - 32768

        if strobe is not None:
            frac = min(65535, (t * FRAC_GAIN) >> 10)
            s = (z[0] - (((z[0] - state.zprev[0]) * frac) >> 16),
                 z[1] - (((z[1] - state.zprev[1]) * frac) >> 16))
            if strobe == "mid":
                state.smid = s
            else:
                if self.debug:
                    self.log(state, "strobe", position=state.read - 1 - frac / 65536)
                self.symbol(state, s, words)

        state.tau = t1 % 65536
        state.nco = (state.nco + state.dwh + (state.fi >> 4)) & 0xFFFF
        state.zprev = z

    def symbol(self, state, s, words):
        k = state.k
        theta, magnitude = vector(s[0], s[1])

        # DECISION
        if k == 0 or k > SYNC_SYMBOLS:
            decision = ((theta + 4096) & 0xFFFF) >> 13
        else:
            decision = (state.decision + SYNC_STEPS[k - 1]) % 8

        # PHASE LOOP
        error = wrap(theta - decision * 8192, 16)
        state.nco = (state.nco + (error >> 2)) & 0xFFFF
        state.fi = saturate(state.fi + (error >> 6), 16)

        # TIMING LOOP
        g = 0
        if k >= 1:
            g = ((s[0] - state.sprev[0]) * state.smid[0]
                 + (s[1] - state.sprev[1]) * state.smid[1])
            step = COARSE_STEP if k < COARSE_SYMBOLS else FINE_STEP
            if g > 0:
                state.tstep = step
            elif g < 0:
                state.tstep = -step
            else:
                state.tstep = 0

        level = min(1023, magnitude >> 6)
        tribit = None
        if k > SYNC_SYMBOLS:
            tribit = GRAY[(decision - state.decision) % 8]
        if self.debug:
            self.log(state, "symbol", k=k, sample=state.read - 1, theta=theta,
                     decision=decision, level=level, tribit=tribit, error=error,
                     timing=g)

        if tribit is not None:
            self.data_symbol(state, k - SYNC_SYMBOLS, tribit, level, words)

        state.sprev = s
        state.decision = decision
        state.k = (k + 1) & 0xFFFF

    def data_symbol(self, state, count, tribit, level, words):
        if level < self.regs["CARRIER_THRESH"]:
            state.low_count += 1
        else:
            state.low_count = 0

        word = make_word(state.number, tribit, count == 1, False, state.dwh >> 2, level)
        self.log(state, "data", start=state.start, count=count, tribit=tribit)
        if state.held is not None:
            words.append(state.held)
            state.held = None

        if state.low_count >= CARRIER_RUN:
            cause = "carrier"
        elif count == self.regs["MAX_SYMBOLS"]:
            cause = "max"
        else:
            state.held = word
            return

        words.append(word | LAST)
        state.active = False
        self.log(state, "end", cause=cause)
