"""Lander transmitters and the wideband digitizer that the test vectors carry."""

import numpy as np

SAMPLE_RATE = 40.0e6
SYMBOL_RATE = 4.096e6
BIT_RATE = SYMBOL_RATE / 2
AMPLITUDE = 96.0
ES_N0_DB = 10.0
FULL_SCALE = 511

MARKER = 0xFAF320
IDLE = 0x352EF853
CRC_POLY = 0x00A00805
G1 = 0o171
G2 = 0o133
HEADER_BYTES = 5
MAX_FRAME = 2048
MIN_FRAME = 6

# Payloads are kept this many bits away from the marker and its complement at
# every offset, so that no tolerance the frame unit offers finds a false marker.
MARKER_GUARD = 3


# BIT HELPERS

def int_bits(value, width):
    return [(value >> (width - 1 - i)) & 1 for i in range(width)]


def bytes_bits(data):
    return [(byte >> (7 - i)) & 1 for byte in data for i in range(8)]


def bits_int(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    return value


# FRAMES

def crc32(data, preset=0):
    register = preset
    for byte in data:
        for i in range(8):
            feedback = ((register >> 31) & 1) ^ ((byte >> (7 - i)) & 1)
            register = (register << 1) & 0xFFFFFFFF
            if feedback:
                register ^= CRC_POLY
    return register


def header(length, spacecraft, port, sequence):
    # version 10, QoS 0, PDU 0, DFC 0, SCID, PCID 0, port, S/D 0, length - 1, sequence
    fields = [(2, 2), (1, 0), (1, 0), (2, 0), (10, spacecraft), (1, 0), (3, port),
              (1, 0), (11, length - 1), (8, sequence)]
    bits = []
    for width, value in fields:
        bits += int_bits(value, width)
    return bytes(bits_int(bits[i:i + 8]) for i in range(0, 40, 8))


def frame_length_field(data):
    bits = bytes_bits(data[:HEADER_BYTES])
    return bits_int(bits[21:32]) + 1


def near_marker_positions(bits, skip=()):
    """Offsets whose 24-bit window is within MARKER_GUARD bits of the marker or its complement."""
    array = np.asarray(bits, dtype=np.int8)
    if array.size < 24:
        return []
    windows = np.lib.stride_tricks.sliding_window_view(array, 24)
    marker = np.asarray(int_bits(MARKER, 24), dtype=np.int8)
    distance = (windows != marker).sum(axis=1)
    near = np.nonzero((distance <= MARKER_GUARD) | (distance >= 24 - MARKER_GUARD))[0]
    return [int(p) for p in near if int(p) not in skip]


class Frame:
    def __init__(self, data, good_crc=True, preset=0):
        self.data = bytes(data)
        # any other preset gives a CRC that the receiver must reject
        self.crc = crc32(self.data, preset) ^ (0 if good_crc else 0x00000001)
        self.good_crc = good_crc and preset == 0
        self.start_bit = None
        self.end_bit = None
        self.start_sample = None
        self.end_sample = None

    @property
    def length(self):
        return len(self.data)

    def air_bits(self):
        return int_bits(MARKER, 24) + bytes_bits(self.data) + int_bits(self.crc, 32)


def make_frame(rng, length, spacecraft, port, sequence, good_crc=True, preset=0):
    """A transfer frame whose marker, header, data and CRC hold no near-marker window."""
    assert MIN_FRAME <= length <= MAX_FRAME
    data = bytearray(header(length, spacecraft, port, sequence))
    data += bytes(rng.integers(0, 256, length - HEADER_BYTES, dtype=np.uint8))
    for _ in range(10000):
        frame = Frame(data, good_crc, preset)
        bad = near_marker_positions(frame.air_bits(), skip=(0,))
        if not bad:
            return frame
        # change the payload byte nearest the offending window
        position = bad[0] + 12 - 24
        index = min(max(position // 8, HEADER_BYTES), length - 1)
        data[index] = int(rng.integers(0, 256))
    raise RuntimeError("no clean payload found")


# CONVOLUTIONAL CODE

def encode(bits, state=0):
    """CCSDS rate 1/2, K = 7: 171 first, 133 inverted. Returns symbols and the final state."""
    symbols = np.empty(2 * len(bits), dtype=np.int8)
    parity = [bin(i).count("1") & 1 for i in range(128)]
    for n, bit in enumerate(bits):
        register = (bit << 6) | state
        symbols[2 * n] = parity[register & G1]
        symbols[2 * n + 1] = parity[register & G2] ^ 1
        state = register >> 1
    return symbols, state


# LANDER

class Lander:
    """One lander's bit stream, placed on its own symbol clock and carrier."""

    def __init__(self, carrier_hz, doppler_hz=0.0, phase_deg=0.0, ppm=0.0,
                 first_symbol_sample=0.0, spacecraft=1, port=0, seed=1):
        self.carrier_hz = carrier_hz
        self.doppler_hz = doppler_hz
        self.phase = np.deg2rad(phase_deg)
        self.symbol_rate = SYMBOL_RATE * (1.0 + ppm * 1e-6)
        # sample time (may be negative) at which the stream's first symbol starts
        self.first_symbol_sample = first_symbol_sample
        self.spacecraft = spacecraft
        self.port = port
        self.rng = np.random.default_rng(seed)
        self.bits = []
        self.frames = []
        self.sequence = 0
        self.idle_phase = int(self.rng.integers(0, 32))

    # timing
    def bit_start_sample(self, bit):
        return self.first_symbol_sample + 2 * bit * SAMPLE_RATE / self.symbol_rate

    def bit_at_sample(self, sample):
        return int(np.floor((sample - self.first_symbol_sample) * self.symbol_rate / SAMPLE_RATE / 2))

    def symbol_at_sample(self, sample):
        return int(np.floor((sample - self.first_symbol_sample) * self.symbol_rate / SAMPLE_RATE))

    # stream building
    def idle(self, count):
        pattern = int_bits(IDLE, 32)
        for _ in range(count):
            self.bits.append(pattern[self.idle_phase])
            self.idle_phase = (self.idle_phase + 1) % 32

    def idle_until_sample(self, sample):
        target = self.bit_at_sample(sample)
        if target > len(self.bits):
            self.idle(target - len(self.bits))

    def frame(self, length, good_crc=True, end_sample=None, preset=0):
        """Append a frame; with end_sample, idle first so that its CRC ends at that sample."""
        frame = make_frame(self.rng, length, self.spacecraft, self.port, self.sequence & 0xFF, good_crc, preset)
        self.sequence += 1
        air = frame.air_bits()
        if end_sample is not None:
            start = self.bit_at_sample(end_sample) - len(air)
            if start < len(self.bits):
                raise ValueError("frame cannot end at sample %d" % end_sample)
            self.idle(start - len(self.bits))
        # a window across the junction may come near the marker, so pad with idle until none does
        while True:
            tail = self.bits[-23:]
            junction = near_marker_positions(tail + air[:46], skip=(len(tail),))
            if not junction:
                break
            self.idle(1)
        frame.start_bit = len(self.bits)
        self.bits += air
        frame.end_bit = len(self.bits)
        frame.start_sample = self.bit_start_sample(frame.start_bit)
        frame.end_sample = self.bit_start_sample(frame.end_bit)
        self.frames.append(frame)
        return frame

    def frames_until_sample(self, sample, lengths, gap_bits=0):
        """Frames back to back (with gap_bits of idle between) until the stream reaches sample."""
        target = self.bit_at_sample(sample)
        index = 0
        while True:
            length = lengths[index % len(lengths)]
            if len(self.bits) + gap_bits + 56 + 8 * length > target:
                break
            self.idle(gap_bits)
            self.frame(length)
            index += 1
        self.idle_until_sample(sample)

    def check_stream(self):
        """Every near-marker window in the stream must be a frame's own marker."""
        starts = {frame.start_bit for frame in self.frames}
        return near_marker_positions(self.bits, skip=starts)

    # signal
    def waveform(self, samples):
        last_bit = self.bit_at_sample(samples) + 1
        if last_bit > len(self.bits):
            self.idle(last_bit - len(self.bits))
        symbols, _ = encode(self.bits)
        times = np.arange(samples, dtype=np.float64)
        index = np.floor((times - self.first_symbol_sample) * self.symbol_rate / SAMPLE_RATE).astype(np.int64)
        if index[0] < 0 or index[-1] >= len(symbols):
            raise ValueError("bit stream does not cover the samples")
        level = np.where(symbols[index] == 0, AMPLITUDE, -AMPLITUDE)
        angle = 2 * np.pi * (self.carrier_hz + self.doppler_hz) * times / SAMPLE_RATE + self.phase
        return level * np.exp(1j * angle)


# DIGITIZER

def noise_sigma():
    """Per-axis noise for Es/N0 of ES_N0_DB at the stated peak amplitude."""
    es_over_n0 = 10 ** (ES_N0_DB / 10)
    n0 = AMPLITUDE ** 2 / (SYMBOL_RATE * es_over_n0)
    return np.sqrt(n0 * SAMPLE_RATE / 2)


def digitize(landers, samples, seed):
    rng = np.random.default_rng(seed)
    total = np.zeros(samples, dtype=np.complex128)
    for lander in landers:
        total += lander.waveform(samples)
    sigma = noise_sigma()
    total += sigma * (rng.standard_normal(samples) + 1j * rng.standard_normal(samples))
    i = np.clip(np.round(total.real), -FULL_SCALE, FULL_SCALE).astype(np.int64)
    q = np.clip(np.round(total.imag), -FULL_SCALE, FULL_SCALE).astype(np.int64)
    return i, q


def sample_words(i, q):
    """20-bit words {I, Q} in two's complement, I in the upper ten bits."""
    return ((i & 0x3FF) << 10) | (q & 0x3FF)
