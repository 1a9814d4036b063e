from frame import descriptor

IDLE, DESCRIPTOR, DATA = 0, 1, 2


class ReadSide:
    def __init__(self):
        self.queue = []
        self.head_loaded = False
        self.words_left = 0
        self.in_flight = False
        self.offset = 0
        self.macro_out = None
        self.read_data = 0
        self.fetch = 0
        self.fetch_wait = 0

    def head_fields(self):
        frame = self.queue[0]
        last = self.words_left <= 64
        words = self.words_left if last else 64
        return frame, (not self.in_flight), last, words


class OutputPort:
    """pushes: {cycle: [(lane, frame), ...]}, the cycle at whose end each frame enters its queue
    (one cycle after its last CRC bit). soft_reset: set of cycles with the output-port soft reset high.
    Cycle 0 is the first cycle after the core reset, with clk_half low."""

    def __init__(self, lanes=3):
        self.lanes = lanes
        self.side = [ReadSide() for _ in range(lanes)]
        self.state = IDLE
        self.lane = 0
        self.last_grant = lanes - 1
        self.nibble = 0
        self.word_count = 0
        self.stage_valid = 0
        self.stage_data = 0
        self.read_request = None
        self.half_phase = 0
        self.out_valid = 0
        self.out_data = 0
        self.samples = []

    def _grant(self):
        ready = [side.head_loaded for side in self.side]
        for step in range(1, self.lanes + 1):
            lane = (self.last_grant + step) % self.lanes
            if ready[lane]:
                return lane
        return None

    def _descriptor(self):
        frame, first, last, words = self.side[self.lane].head_fields()
        return descriptor(self.lane, frame['session'], first, last, frame['crc_ok'], words, frame['length'])

    def step(self, cycle, pushes, soft_reset):
        advance = self.half_phase == 0

        # PORT
        state, lane, last_grant = self.state, self.lane, self.last_grant
        nibble, word_count = self.nibble, self.word_count
        stage_valid, stage_data, read_request = self.stage_valid, self.stage_data, None
        if soft_reset:
            state, last_grant = IDLE, self.lanes - 1
            if advance:
                stage_valid = 0
        else:
            if self.half_phase == 1 and self.nibble == 7:
                if self.state == DESCRIPTOR or (self.state == DATA and self.word_count != 0):
                    read_request = self.lane
            if advance:
                if self.state == IDLE:
                    stage_valid = 0
                    grant = self._grant()
                    if grant is not None:
                        lane, last_grant, state, nibble = grant, grant, DESCRIPTOR, 0
                elif self.state == DESCRIPTOR:
                    if self.nibble == 0:
                        word_count = self.side[self.lane].head_fields()[3] - 1
                    stage_valid = 1
                    stage_data = (self._descriptor() >> (28 - 4 * self.nibble)) & 0xF
                    nibble = (self.nibble + 1) % 8
                    if self.nibble == 7:
                        state = DATA
                else:
                    stage_valid = 1
                    stage_data = (self.side[self.lane].read_data >> (28 - 4 * self.nibble)) & 0xF
                    nibble = (self.nibble + 1) % 8
                    if self.nibble == 7:
                        if self.word_count == 0:
                            state = IDLE
                        else:
                            word_count = self.word_count - 1

        # READ SIDES
        for index, side in enumerate(self.side):
            pending = side.macro_out
            side.macro_out = None
            if pending is not None:
                side.read_data = pending
            popped_by_read = False
            fetch_blocked = side.fetch != 0 or side.head_loaded
            if soft_reset and side.in_flight:
                side.queue.pop(0)
                side.head_loaded = False
                side.in_flight = False
                side.offset = 0
            elif self.read_request == index and not soft_reset:
                side.macro_out = side.queue[0]['words'][side.offset]
                side.offset += 1
                side.in_flight = True
                side.words_left -= 1
                if side.words_left == 0:
                    side.queue.pop(0)
                    side.head_loaded = False
                    side.in_flight = False
                    side.offset = 0
                    popped_by_read = True
            elif side.fetch == 2:
                side.fetch = 0
                side.head_loaded = True
                side.words_left = len(side.queue[0]['words'])
            # head fetch: the first word is read to learn the length
            if side.fetch == 1:
                side.fetch = 2
            elif side.fetch == 0 and not side.head_loaded and side.queue and side.fetch_wait == 0 and not fetch_blocked:
                side.fetch = 1
                side.macro_out = side.queue[0]['words'][0]
            if popped_by_read:
                side.fetch_wait = 14
            elif side.fetch_wait:
                side.fetch_wait -= 1
        for lane_index, frame in pushes.get(cycle, []):
            self.side[lane_index].queue.append(frame)

        # BOUNDARY AND HOST
        if self.half_phase == 1:
            self.out_valid, self.out_data = self.stage_valid, self.stage_data
        else:
            self.samples.append((cycle + 1, self.out_valid, self.out_data))

        self.state, self.lane, self.last_grant = state, lane, last_grant
        self.nibble, self.word_count = nibble, word_count
        self.stage_valid, self.stage_data, self.read_request = stage_valid, stage_data, read_request
        self.half_phase ^= 1

    def run(self, pushes, cycles, soft_reset=()):
        for cycle in range(cycles):
            self.step(cycle, pushes, cycle in soft_reset)
        return bursts_from_samples(self.samples)


def bursts_from_samples(samples):
    """Groups host samples (cycle, valid, nibble) into bursts of 32-bit words, with each burst's start cycle."""
    bursts = []
    current = None
    for cycle, valid, nibble in samples:
        if valid:
            if current is None:
                current = {'start': cycle, 'nibbles': []}
            current['nibbles'].append(nibble)
        elif current is not None:
            bursts.append(current)
            current = None
    if current is not None:
        bursts.append(current)
    for burst in bursts:
        nibbles = burst['nibbles']
        burst['words'] = [int(''.join('%x' % n for n in nibbles[k:k + 8]), 16)
                          for k in range(0, len(nibbles) - len(nibbles) % 8, 8)]
        burst['partial'] = len(nibbles) % 8
    return bursts
