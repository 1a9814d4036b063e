MARKER = 0xFAF320
IDLE_PATTERN = 0x352EF853
CRC_POLY = 0x00A00805
BUFFER_WORDS = 512
QUEUE_DEPTH = 8


def crc32_bits(bits, crc=0):
    for bit in bits:
        feedback = ((crc >> 31) & 1) ^ bit
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def bytes_to_bits(data):
    bits = []
    for byte in data:
        for k in range(7, -1, -1):
            bits.append((byte >> k) & 1)
    return bits


def word_to_bits(value, width):
    return [(value >> k) & 1 for k in range(width - 1, -1, -1)]


def transfer_frame(length, seed=1):
    """A transfer frame of the given length whose header carries length - 1."""
    state = (seed * 2654435761 + length) & 0xFFFFFFFF
    data = []
    for _ in range(length):
        state = (state * 1103515245 + 12345) & 0xFFFFFFFF
        data.append((state >> 16) & 0xFF)
    field = (length - 1) & 0x7FF
    # header bits 21 to 31, counted from the first bit sent, carry the length field
    header_bits = bytes_to_bits(data[0:5])
    header_bits[21:32] = word_to_bits(field, 11)
    head = []
    for k in range(5):
        value = 0
        for bit in header_bits[8 * k:8 * k + 8]:
            value = (value << 1) | bit
        head.append(value)
    data[0:5] = head
    return data


def frame_bits(data, bad_crc=False, complement=False):
    """Marker, frame and CRC bits as the lander sends them, optionally complemented."""
    bits = word_to_bits(MARKER, 24) + bytes_to_bits(data)
    crc = crc32_bits(bytes_to_bits(data))
    if bad_crc:
        crc ^= 0x00010000
    bits += word_to_bits(crc, 32)
    if complement:
        bits = [bit ^ 1 for bit in bits]
    return bits


def idle_bits(count, phase=0):
    pattern = word_to_bits(IDLE_PATTERN, 32)
    return [pattern[(phase + k) % 32] for k in range(count)]


def frame_words(data):
    padded = list(data) + [0] * (-len(data) % 4)
    return [(padded[k] << 24) | (padded[k + 1] << 16) | (padded[k + 2] << 8) | padded[k + 3]
            for k in range(0, len(padded), 4)]


class FrameUnit:
    """Takes the decoder's bits before the lane's polarity inversion and models the lane's inversion too.

    drain is 'none' (the output port never reads) or 'instant' (a frame is read as it completes).
    """

    def __init__(self, tolerance=1, session=0, drain='instant'):
        self.tolerance = tolerance
        self.session_input = session
        self.session_register = 0
        self.drain = drain
        self.invert = 0
        self.window = 0
        self.bit_index = 0
        self.length = 0
        self.used_words = 0
        self.queued = 0
        self.frames = []
        self.events = []
        self.pol_flips = []
        self.counts = {'frame_ok': 0, 'frame_bad': 0, 'drop_full': 0, 'drop_slot': 0}
        self._search()

    # STATE CHANGES
    def _search(self):
        self.state = 'search'
        self.search_count = 0

    def _free_frame(self):
        self.used_words -= self.frame_words_written
        self.frame_words_written = 0

    def _count(self, name):
        self.counts[name] += 1
        self.events.append((name, self.bit_index))

    # INPUTS
    def bit(self, raw_bit):
        value = raw_bit ^ self.invert
        self.bit_index += 1
        self.window = ((self.window << 1) | value) & 0xFFFFFFFF
        if self.state == 'search':
            self._search_bit()
        else:
            self._frame_bit(value)

    def bits(self, sequence):
        for bit in sequence:
            self.bit(bit)

    def bit_end(self):
        if self.state == 'frame' and not self.dropping:
            self._free_frame()
            self._count('drop_slot')
        self._search()
        self.session_register = self.session_input

    def load_session(self):
        """The lane flushes nothing at this swap, so the label is taken at once."""
        self.session_register = self.session_input

    def write_reset(self):
        if self.state == 'frame' and not self.dropping:
            self._free_frame()
        self._search()

    def release(self, frames):
        """The output port has read these frames whole."""
        for frame in frames:
            self.used_words -= len(frame['words'])
            self.queued -= 1

    # SEARCH
    def _search_bit(self):
        self.search_count = min(self.search_count + 1, 24)
        if self.search_count < 24:
            return
        errors = bin((self.window & 0xFFFFFF) ^ MARKER).count('1')
        if errors <= self.tolerance:
            self._start()
        elif errors >= 24 - self.tolerance:
            self.invert ^= 1
            self.pol_flips.append(self.bit_index)
            self._start()

    def _start(self):
        self.state = 'frame'
        self.phase = 'data'
        self.crc = 0
        self.byte_count = 0
        self.bit_in_byte = 0
        self.dropping = False
        self.frame_words_written = 0
        self.data = []

    # FRAME
    def _frame_bit(self, value):
        self.crc = crc32_bits([value], self.crc)
        self.bit_in_byte += 1
        if self.bit_in_byte < 8:
            return
        self.bit_in_byte = 0
        self.byte_count += 1
        if self.phase == 'data':
            self.data.append(self.window & 0xFF)
            if self.byte_count == 4:
                field = self.window & 0x7FF
                if field < 5:
                    self._free_frame()
                    self._count('frame_bad')
                    self._search()
                    return
                self.length = field + 1
            if self.byte_count % 4 == 0 or self.byte_count == self.length:
                self._write_word()
            if self.byte_count == self.length:
                self.phase = 'crc'
                self.byte_count = 0
        elif self.byte_count == 4:
            self._complete()

    def _write_word(self):
        if self.dropping:
            return
        if self.used_words >= BUFFER_WORDS:
            self._free_frame()
            self.dropping = True
            self._count('drop_full')
            return
        self.used_words += 1
        self.frame_words_written += 1

    def _complete(self):
        if self.dropping:
            self._search()
            return
        if self.queued >= QUEUE_DEPTH:
            self._free_frame()
            self._count('drop_full')
            self._search()
            return
        session = self.session_register
        frame = {'session': session, 'length': self.length, 'crc_ok': self.crc == 0,
                 'data': list(self.data), 'words': frame_words(self.data), 'bit_index': self.bit_index}
        self.frames.append(frame)
        self._count('frame_ok' if frame['crc_ok'] else 'frame_bad')
        self.queued += 1
        if self.drain == 'instant':
            self.release([frame])
        self._search()


def descriptor(lane, session, first, last, crc_ok, words, length):
    return ((lane & 3) << 30 | (session & 0x1F) << 25 | int(first) << 24 | int(last) << 23
            | int(crc_ok and last) << 22 | ((words - 1) & 0x3F) << 16 | (length & 0xFFF))


def bursts_of(lane, frame):
    """The bursts that carry one frame, in order, as lists of words with the descriptor first."""
    words = frame['words']
    result = []
    for start in range(0, len(words), 64):
        chunk = words[start:start + 64]
        last = start + 64 >= len(words)
        head = descriptor(lane, frame['session'], start == 0, last, frame['crc_ok'], len(chunk), frame['length'])
        result.append([head] + chunk)
    return result
