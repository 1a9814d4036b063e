"""Bit-accurate model of the lane front end: NCO, mixer, matched filter, Gardner and Costas loops."""

import math

import numpy as np

SAMPLE_RATE = 40.0e6
SYMBOL_RATE = 4.096e6
REFERENCE_AMPLITUDE = 96.0

# interpolant interval in decimated samples, 1.16 fixed point (10 MS/s over two interpolants a symbol)
INTERVAL_NOMINAL = 80000
INTERVAL_LIMIT = 8191
INTEGRATOR_COSTAS_BITS = 24
INTEGRATOR_GARDNER_BITS = 20
GARDNER_FRACTION = 6
OFFSET_BITS = 24
INTERVAL_BITS = 14
TAPS = 12
TAP_BITS = 4
FILTER_SHIFT = 3
LINE_BITS = 8
SAMPLE_DROP = 3
MU_BITS = 5

# CONTEXT WORDS
WORD_NCO = 0
WORD_TAPS_LOW = 1
WORD_TAPS_HIGH = 2
WORD_PHASE = 8
WORD_INTEGRATORS = 9
WORD_TIMING = 10


def quarter_table():
    return [int(round(31 * math.sin((i + 0.5) * math.pi / 128))) for i in range(64)]


QUARTER = quarter_table()


def sine(phase8):
    """Signed 6-bit sine of an 8-bit phase (a cycle is 256), half-step offset."""
    quadrant = (phase8 >> 6) & 3
    index = phase8 & 63
    magnitude = QUARTER[63 - index] if quadrant & 1 else QUARTER[index]
    return -magnitude if quadrant & 2 else magnitude


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field(word, low, bits):
    return (word >> low) & ((1 << bits) - 1)


def quantize(value, shift):
    level = max(-4, min(3, value >> shift))
    return 3 - level


class Setup:
    """Session set-up decoded from words 0 to 2."""

    def __init__(self, words):
        word = words[WORD_NCO]
        self.nominal = field(word, 0, 32)
        self.costas_kp = field(word, 32, 4)
        self.costas_ki = field(word, 36, 4)
        self.gardner_kp = field(word, 40, 4)
        self.gardner_ki = field(word, 44, 4)
        self.soft_shift = field(word, 48, 4)
        self.taps = []
        for k in range(TAPS):
            source = words[WORD_TAPS_LOW] if k < 8 else words[WORD_TAPS_HIGH]
            self.taps.append(signed(field(source, 8 * (k % 8), TAP_BITS), TAP_BITS))


class FrontEnd:
    """Front end of one lane, processing one accepted sample at a time."""

    def __init__(self, words=None):
        self.symbols = []
        self.load([0] * 32 if words is None else words)

    # CONTEXT
    def load(self, words):
        self.setup = Setup(words)
        phase_word = words[WORD_PHASE]
        self.phase = field(phase_word, 0, 32)
        self.offset = signed(field(phase_word, 32, OFFSET_BITS), OFFSET_BITS)
        integrators = words[WORD_INTEGRATORS]
        self.costas_integrator = signed(field(integrators, 0, INTEGRATOR_COSTAS_BITS), INTEGRATOR_COSTAS_BITS)
        self.gardner_integrator = signed(field(integrators, 32, INTEGRATOR_GARDNER_BITS), INTEGRATOR_GARDNER_BITS)
        timing = words[WORD_TIMING]
        self.interval = signed(field(timing, 0, INTERVAL_BITS), INTERVAL_BITS)
        self.interval_next = signed(field(timing, 16, INTERVAL_BITS), INTERVAL_BITS)
        self.mu = field(timing, 32, 16)
        self.skip = field(timing, 48, 1)
        self.on_time = field(timing, 49, 1)
        self.clear_pipeline()

    def save(self):
        """Words 8 to 31 as the lane sends them, with the decoder's words 23 to 31 left at zero."""
        words = [0] * 32
        mask = (1 << 64) - 1
        words[WORD_PHASE] = (self.phase | ((self.offset & ((1 << OFFSET_BITS) - 1)) << 32)) & mask
        words[WORD_INTEGRATORS] = ((self.costas_integrator & ((1 << INTEGRATOR_COSTAS_BITS) - 1))
                                   | ((self.gardner_integrator & ((1 << INTEGRATOR_GARDNER_BITS) - 1)) << 32))
        words[WORD_TIMING] = ((self.interval & ((1 << INTERVAL_BITS) - 1))
                              | ((self.interval_next & ((1 << INTERVAL_BITS) - 1)) << 16)
                              | (self.mu << 32) | (self.skip << 48) | (self.on_time << 49))
        return words[8:]

    def clear_pipeline(self):
        """Start of a run after release: the sample pipeline is empty."""
        self.sample_phase = 0
        self.group = 0
        self.output_index = 0
        self.accumulator = [[0, 0, 0], [0, 0, 0]]
        self.line = [[0, 0, 0, 0], [0, 0, 0, 0]]
        self.middle = [0, 0]
        self.sign_previous = [0, 0]
        self.waiting = []
        self.stop_output = None

    def freeze(self):
        """Drain before the lane reports frozen: a waiting frequency update is applied."""
        if self.waiting:
            self.offset = self.waiting[-1][0]
            self.waiting = []

    # SAMPLE RATE
    def sample(self, i, q):
        setup = self.setup
        if self.sample_phase == 0 and self.waiting and self.waiting[0][1] == self.group:
            self.offset = self.waiting.pop(0)[0]
        phase8 = self.phase >> 24
        cosine = sine((phase8 + 64) & 255)
        sin = sine(phase8)
        self.phase = (self.phase + setup.nominal + self.offset) & 0xFFFFFFFF
        i >>= SAMPLE_DROP
        q >>= SAMPLE_DROP
        z = [(i * cosine + q * sin + 32) >> 6, (q * cosine - i * sin + 32) >> 6]

        r = self.sample_phase
        taps = setup.taps
        outputs = []
        for rail in range(2):
            acc = self.accumulator[rail]
            p0 = taps[3 - r] * z[rail]
            p1 = taps[7 - r] * z[rail]
            p2 = taps[11 - r] * z[rail]
            if r == 3:
                out = acc[0] + p0
                acc[0] = acc[1] + p1
                acc[1] = acc[2] + p2
                acc[2] = 0
                outputs.append(saturate(out >> FILTER_SHIFT, LINE_BITS))
            else:
                acc[0] += p0
                acc[1] += p1
                acc[2] += p2
        if r == 3:
            self.group = (self.group + 1) & 3
            self.decimated(outputs)
        self.sample_phase = (r + 1) & 3

    # DECIMATED RATE
    def decimated(self, outputs):
        if self.stop_output is not None:
            if self.stop_output <= 0:
                # the lane stopped at this output, so neither it nor a later one is used
                return
            self.stop_output -= 1
        index = self.output_index
        self.output_index = (index + 1) & 3
        for rail in range(2):
            self.line[rail] = self.line[rail][1:] + [outputs[rail]]
        if self.skip:
            self.skip = 0
            return
        self.interpolant(index)

    def coefficients(self, p):
        d0 = p[1] - p[0]
        d1 = p[2] - p[1]
        d2 = p[3] - p[2]
        return [d2 - 2 * d1 + d0, 3 * d1 - 2 * d0 - d2, d0 + d1, 2 * p[1]]

    def interpolant(self, index):
        setup = self.setup
        on_time = self.on_time
        if on_time:
            self.interval = self.interval_next
        mu = self.mu >> (16 - MU_BITS)
        total = self.mu + INTERVAL_NOMINAL + self.interval
        self.skip = (total >> 16) - 1
        self.mu = total & 0xFFFF
        self.on_time ^= 1

        value = []
        for rail in range(2):
            c = self.coefficients(self.line[rail])
            a = c[0]
            for k in range(1, 4):
                a = ((a * mu) >> MU_BITS) + c[k]
            value.append(a)
        in_phase, quadrature = value

        if not on_time:
            self.middle = value
            return

        self.symbols.append(quantize(in_phase, setup.soft_shift))
        sign = [1 if in_phase < 0 else 0, 1 if quadrature < 0 else 0]
        costas_error = -quadrature if sign[0] else quadrature
        gardner_error = 0
        for rail in range(2):
            # a fixed gain of 8 on top of the sign difference of -2, 0 or 2
            difference = (1 - 2 * self.sign_previous[rail]) - (1 - 2 * sign[rail])
            gardner_error += 8 * self.middle[rail] * difference
        self.sign_previous = sign

        self.costas_integrator = saturate(self.costas_integrator + (costas_error << setup.costas_ki),
                                          INTEGRATOR_COSTAS_BITS)
        offset = saturate(self.costas_integrator + (costas_error << setup.costas_kp), OFFSET_BITS)
        # the update takes effect at the first sample of group index + 4
        self.waiting.append((offset, index & 3))

        self.gardner_integrator = saturate(self.gardner_integrator + (gardner_error >> setup.gardner_ki),
                                           INTEGRATOR_GARDNER_BITS)
        interval = (self.gardner_integrator >> GARDNER_FRACTION) + (gardner_error >> setup.gardner_kp)
        self.interval_next = max(-INTERVAL_LIMIT, min(INTERVAL_LIMIT, interval))

    # DRIVERS
    def run(self, i, q):
        for a, b in zip(i, q):
            self.sample(int(a), int(b))
        symbols = self.symbols
        self.symbols = []
        return symbols


# SET-UP

def design_taps():
    """Twelve taps: a boxcar over the symbol with tapered ends, scaled to the filter's level."""
    shape = np.array([0.0, 0.5, 1, 1, 1, 1, 1, 1, 1, 1, 0.5, 0.0])
    taps = np.floor(shape * 7 + 0.5).astype(int)
    return [int(t) for t in taps]


def setup_words(offset_hz, amplitude=REFERENCE_AMPLITUDE, costas=None, gardner=None, soft_shift=None):
    """Set-up words 0 to 7 for a lander at a nominal carrier offset (word 7, the decoder's, stays 0).

    The gains are those of the loop design at the reference amplitude, moved by the ratio of the
    on-time levels for another amplitude, since both detectors scale with it.
    """
    nominal = int(round(offset_hz / SAMPLE_RATE * 2 ** 32)) & 0xFFFFFFFF
    taps = design_taps()
    ratio = int(round(math.log2(symbol_level(REFERENCE_AMPLITUDE, taps) / symbol_level(amplitude, taps))))
    if costas is None:
        costas = (min(15, max(0, 15 + ratio)), min(15, max(0, 8 + ratio)))
    if gardner is None:
        gardner = (min(15, max(0, 0 - ratio)), min(15, max(0, 2 - ratio)))
    if soft_shift is None:
        soft_shift = soft_shift_for(amplitude, taps)
    words = [0] * 8
    words[WORD_NCO] = (nominal | (costas[0] << 32) | (costas[1] << 36) | (gardner[0] << 40)
                       | (gardner[1] << 44) | (soft_shift << 48))
    for k, tap in enumerate(taps):
        index = WORD_TAPS_LOW if k < 8 else WORD_TAPS_HIGH
        words[index] |= (tap & ((1 << TAP_BITS) - 1)) << (8 * (k % 8))
    return words


def symbol_level(amplitude, taps):
    """Expected on-time in-phase value of a symbol between equal neighbours (twice the line)."""
    mixer = amplitude / 2 ** SAMPLE_DROP * 31 / 64
    return 2 * mixer * sum(taps) / 2 ** FILTER_SHIFT


def soft_shift_for(amplitude, taps):
    level = symbol_level(amplitude, taps)
    return max(0, int(round(math.log2(level / 4))))
