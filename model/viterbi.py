import numpy as np

STATES = 64
TRACEBACK_DEPTH = 64
BLOCK_BITS = 16
METRIC_MASK = 0xFF
ROTATION_PERIOD = 5
SRAM_WORDS = 256

GENERATOR_171 = 0x4F  # taps on (u[t-6] ... u[t]) with u[t] in bit 0
GENERATOR_133 = 0x6D


def parity(value):
    return bin(value).count("1") & 1


def encoder_output(old_state, bit):
    """Channel symbols (171 first, 133 inverted second) for one transition."""
    register = (old_state << 1) | bit
    first = parity(register & GENERATOR_171)
    second = parity(register & GENERATOR_133) ^ 1
    return first, second


def encode(bits, state=0):
    symbols = []
    for bit in bits:
        first, second = encoder_output(state, int(bit))
        symbols += [first, second]
        state = ((state << 1) | int(bit)) & (STATES - 1)
    return np.array(symbols, dtype=np.int64), state


def channel(symbols, es_n0_db, rng):
    """BPSK (0 as +1, 1 as -1) in white Gaussian noise, quantized to 3 bits."""
    amplitude = 1.0 - 2.0 * symbols
    sigma = np.sqrt(1.0 / (2.0 * 10.0 ** (es_n0_db / 10.0)))
    received = amplitude + sigma * rng.standard_normal(len(symbols))
    return np.clip(np.floor(4.0 - 2.0 * received), 0, 7).astype(np.int64)


def symbol_distance(soft, expected):
    """Normalized distance of a soft symbol from an expected channel symbol."""
    if expected == 0:
        return max(0, 2 * soft - 7)
    return max(0, 7 - 2 * soft)


def less_than(a, b):
    """Modulo comparison of 8-bit metrics: a < b when (a - b) wraps negative."""
    return ((a - b) & METRIC_MASK) >= 0x80


def rotate_right5(value, amount):
    """Phase values 5 to 7 never occur in operation and map to no rotation, as in the RTL."""
    if amount > 4:
        return value
    for _ in range(amount):
        value = (value >> 1) | ((value & 1) << 4)
    return value


# transition table: for new state s, predecessors s>>1 and (s>>1)+32
PREDECESSOR = [(s >> 1, (s >> 1) + 32) for s in range(STATES)]
OUTPUT_OF = [[encoder_output(PREDECESSOR[s][d], s & 1) for d in range(2)]
             for s in range(STATES)]


class Viterbi:
    def __init__(self):
        # set-up word 7
        self.threshold = 0
        self.window = 0
        # loop word 23
        self.half = 0
        self.held = 0
        self.slip_pending = 0
        self.polarity = 0
        self.phase = 0
        self.previous_min = 0
        self.accumulator = 0
        self.window_count = 0
        # words 24 to 31: 32 location words of two 8-bit metrics
        self.location = [0] * 32
        # lane-internal state, never saved
        self.sram = [0] * SRAM_WORDS
        self.write_pointer = 0
        self.undelivered = 0
        self.best_state = 0
        self.passes = 0
        self.slips = 0
        self.max_spread = 0
        # delivered stream: entries are [bit, segment] or ("end", segment)
        self.output = []
        self.segment = 0
        self.block_pass = []  # pass count at which each delivered bit's block was started

    # METRIC STORAGE
    def metrics(self):
        values = np.zeros(STATES, dtype=np.int64)
        for word in range(32):
            data = self.location[rotate_right5(word, self.phase)]
            values[2 * word] = data & 0xFF
            values[2 * word + 1] = data >> 8
        return values

    def store_metrics(self, values):
        for word in range(32):
            data = int(values[2 * word]) | (int(values[2 * word + 1]) << 8)
            self.location[rotate_right5(word, self.phase)] = data

    # PAIR ASSEMBLY
    def symbol(self, soft):
        soft = int(soft)
        if not self.half:
            self.held = soft
            self.half = 1
            return
        if self.slip_pending:
            self.held = soft
            self.slip_pending = 0
            self.slips += 1
            return
        first = self.held
        self.held = soft
        self.half = 0
        self.add_compare_select(first, soft)

    def pair_boundary(self):
        return not self.half

    # ADD-COMPARE-SELECT PASS
    def add_compare_select(self, first, second):
        branch = [[symbol_distance(first, a) + symbol_distance(second, b)
                   for b in range(2)] for a in range(2)]
        old = self.metrics()
        new = np.zeros(STATES, dtype=np.int64)
        decisions = 0
        for state in range(STATES):
            candidate = []
            for choice in range(2):
                a, b = OUTPUT_OF[state][choice]
                candidate.append((old[PREDECESSOR[state][choice]] + branch[a][b]) & METRIC_MASK)
            take_upper = less_than(candidate[1], candidate[0])
            new[state] = candidate[1] if take_upper else candidate[0]
            decisions |= int(take_upper) << state
        self.phase = 0 if self.phase == ROTATION_PERIOD - 1 else (self.phase + 1) & 7
        self.store_metrics(new)

        self.sram[self.write_pointer] = decisions
        self.write_pointer = (self.write_pointer + 1) % SRAM_WORDS
        self.passes += 1

        # best state, lowest index among equal metrics
        best = 0
        for state in range(1, STATES):
            if less_than(new[state], new[best]):
                best = state
        self.best_state = best
        spread = max(((int(v) - int(new[best])) & METRIC_MASK) for v in new)
        self.max_spread = max(self.max_spread, spread)

        # node synchronization
        growth = (int(new[best]) - self.previous_min) & METRIC_MASK
        self.previous_min = int(new[best])
        if self.window:
            self.accumulator = min(self.accumulator + growth, 0xFFFF)
            self.window_count += 1
            if self.window_count >= self.window:
                if self.accumulator > self.threshold:
                    self.slip_pending = 1
                self.accumulator = 0
                self.window_count = 0

        # normal traceback block
        self.undelivered += 1
        if self.undelivered == TRACEBACK_DEPTH + BLOCK_BITS:
            self.undelivered -= BLOCK_BITS
            self.traceback(self.best_state, (self.write_pointer - 1) % SRAM_WORDS,
                           TRACEBACK_DEPTH, BLOCK_BITS)

    # TRACEBACK
    def traceback(self, state, address, skip, count):
        bits = []
        for index in range(skip + count):
            if index >= skip:
                bits.append(state & 1)
            if index < skip + count - 1:
                decision = (self.sram[address] >> state) & 1
                state = (state >> 1) | (decision << 5)
                address = (address - 1) % SRAM_WORDS
        for bit in reversed(bits):
            self.output.append([bit ^ self.polarity, self.segment])
            self.block_pass.append(self.passes)

    # FLUSH AND RESUME
    def flush(self):
        remaining = self.undelivered
        self.undelivered = 0
        address = (self.write_pointer - 1) % SRAM_WORDS
        while remaining:
            count = min(BLOCK_BITS, remaining)
            self.traceback(self.best_state, address, remaining - count, count)
            remaining -= count
        self.output.append(("end", self.segment))
        self.segment += 1

    def resume(self):
        self.undelivered = 0

    def pol_flip(self, after_bit):
        """pol_flip seen while bit after_bit is the last one delivered."""
        for index in range(after_bit + 1, len(self.output)):
            entry = self.output[index]
            if entry[0] == "end":
                break
            entry[0] ^= 1
        else:
            self.polarity ^= 1

    # CONTEXT WORDS
    def read_word(self, word):
        if word == 7:
            return self.threshold | (self.window << 16)
        if word == 23:
            return (self.half | (self.held << 1) | (self.slip_pending << 4)
                    | (self.polarity << 5) | (self.phase << 8)
                    | (self.previous_min << 16) | (self.accumulator << 24)
                    | (self.window_count << 40))
        if 24 <= word <= 31:
            row = word - 24
            value = 0
            for column in range(4):
                value |= self.location[4 * row + column] << (16 * column)
            return value
        raise ValueError(word)

    def load_word(self, word, data):
        if word == 7:
            self.threshold = data & 0xFFFF
            self.window = (data >> 16) & 0xFFF
        elif word == 23:
            self.half = data & 1
            self.held = (data >> 1) & 7
            self.slip_pending = (data >> 4) & 1
            self.polarity = (data >> 5) & 1
            self.phase = (data >> 8) & 7
            self.previous_min = (data >> 16) & 0xFF
            self.accumulator = (data >> 24) & 0xFFFF
            self.window_count = (data >> 40) & 0xFFF
        elif 24 <= word <= 31:
            row = word - 24
            for column in range(4):
                self.location[4 * row + column] = (data >> (16 * column)) & 0xFFFF
        else:
            raise ValueError(word)

    def delivered_bits(self):
        return [entry[0] for entry in self.output if entry[0] != "end"]


# FIGURES
def run_stream(decoder, bits, es_n0_db, rng, offset=0):
    symbols, _ = encode(bits)
    soft = channel(symbols, es_n0_db, rng)
    if offset:
        soft = np.concatenate([rng.integers(0, 8, offset), soft])
    for value in soft:
        decoder.symbol(value)
    return soft


def error_free_figure(count=20480, es_n0_db=10.0, seed=1):
    rng = np.random.default_rng(seed)
    bits = rng.integers(0, 2, count)
    decoder = Viterbi()
    run_stream(decoder, bits, es_n0_db, rng)
    decoded = np.array(decoder.delivered_bits())
    errors = int(np.sum(decoded != bits[:len(decoded)]))
    return len(decoded), errors, decoder.max_spread


def pair_phase_figure(count=20480, es_n0_db=10.0, seed=2, threshold=64, window=256):
    rng = np.random.default_rng(seed)
    bits = rng.integers(0, 2, count)
    decoder = Viterbi()
    decoder.load_word(7, threshold | (window << 16))
    run_stream(decoder, bits, es_n0_db, rng, offset=1)
    decoded = np.array(decoder.delivered_bits())
    # after the slip the decoder is one pair phase on; find the alignment of the tail
    tail = decoded[-4096:]
    best = None
    for shift in range(-8, 9):
        start = len(decoded) - 4096 + shift
        reference = bits[start:start + 4096]
        if len(reference) == 4096:
            errors = int(np.sum(reference != tail))
            if best is None or errors < best[1]:
                best = (shift, errors)
    return decoder.slips, best


def growth_figure(count=4096, es_n0_db=10.0, seed=3, window=256):
    """Largest and smallest best-metric growth over a window, in phase and one symbol off."""
    rng = np.random.default_rng(seed)
    result = []
    for offset in (0, 1):
        bits = rng.integers(0, 2, count)
        decoder = Viterbi()
        growth = []
        symbols, _ = encode(bits)
        soft = channel(symbols, es_n0_db, rng)
        if offset:
            soft = np.concatenate([[3], soft])
        for value in soft:
            previous, passes = decoder.previous_min, decoder.passes
            decoder.symbol(value)
            if decoder.passes != passes:
                growth.append((decoder.previous_min - previous) & METRIC_MASK)
        sums = np.convolve(np.array(growth[window:]), np.ones(window, dtype=np.int64), "valid")
        result.append((int(sums.min()), int(sums.max())))
    return result


def latency_figure():
    decoder = Viterbi()
    bits = np.random.default_rng(4).integers(0, 2, 400)
    symbols, _ = encode(bits)
    soft = np.where(symbols == 0, 1, 6)
    first = {}
    for pair in range(len(bits)):
        decoder.symbol(soft[2 * pair])
        decoder.symbol(soft[2 * pair + 1])
        for index in range(len(decoder.block_pass)):
            first.setdefault(index, pair)
    latency = [first[index] - index for index in range(len(first))]
    return min(latency), max(latency)


if __name__ == "__main__":
    decoded, errors, spread = error_free_figure()
    print(f"error-free: {decoded} bits decoded at 10 dB, {errors} errors, largest metric spread {spread}")
    in_sync, out_of_sync = growth_figure()
    print(f"growth over 256 pairs at 10 dB: {in_sync[0]} to {in_sync[1]} in phase, "
          f"{out_of_sync[0]} to {out_of_sync[1]} one symbol off")
    slips, alignment = pair_phase_figure()
    print(f"pair phase: {slips} slip(s) from a one-symbol offset, tail alignment {alignment}")
    low, high = latency_figure()
    print(f"latency: a pair's bit leaves with the block started {low} to {high} pairs later")
