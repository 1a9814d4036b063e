import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import viterbi  # noqa: E402

SYMBOL = 0x01
WAIT_IDLE = 0x02
READ = 0x03
FLUSH = 0x04
LOAD = 0x05
RESUME = 0x06
POL_FLIP = 0x07
WAIT = 0x08
WAIT_EVENTS = 0x09
PAIR_BOUNDARY = 0x0A
DONE = 0xFF

SETUP = 64 | (256 << 16)


class Scenario:
    def __init__(self, seed):
        self.rng = np.random.default_rng(seed)
        self.model = viterbi.Viterbi()
        self.commands = []

    def command(self, op, arg=0, data=0):
        self.commands.append((op << 72) | (arg << 64) | data)

    def symbols(self, soft):
        for value in soft:
            self.model.symbol(value)
            self.command(SYMBOL, int(self.rng.integers(16, 25)), int(value))

    def symbols_until_block(self, soft):
        """Feeds symbols until a block is triggered and returns how many were used."""
        start = self.events()
        used = 0
        while self.events() == start:
            self.symbols(soft[used:used + 1])
            used += 1
        return used

    def stream(self, pairs, es_n0_db=10.0, offset=0):
        bits = self.rng.integers(0, 2, pairs)
        symbols, _ = viterbi.encode(bits)
        soft = viterbi.channel(symbols, es_n0_db, self.rng)
        if offset:
            soft = np.concatenate([self.rng.integers(0, 8, offset), soft])
        return soft

    def save(self):
        self.command(WAIT_IDLE)
        saved = {}
        for word in [7] + list(range(23, 32)):
            saved[word] = self.model.read_word(word)
            self.command(READ, word, saved[word])
        return saved

    def load(self, words):
        for word, data in words.items():
            self.model.load_word(word, data)
            self.command(LOAD, word, data)

    def events(self):
        return len(self.model.output)

    def pol_flip(self, after):
        assert after < self.events()
        self.model.pol_flip(after)
        self.command(POL_FLIP, 0, after)


def build(seed):
    s = Scenario(seed)
    s.load({7: SETUP})

    # session A starts one symbol off, so node synchronization must slip
    stream_a = s.stream(2200, offset=1)
    s.symbols(stream_a[:1201])
    used = s.symbols_until_block(stream_a[1201:])
    s.pol_flip(s.events() - 11)
    s.symbols(stream_a[1201 + used:2001])
    slips_a = s.model.slips
    s.command(PAIR_BOUNDARY, 0, 1)

    # freeze A, save, flush with the restore of a new session B and an early resume
    saved_a = s.save()
    before_flush = s.events()
    s.model.flush()
    s.command(FLUSH)
    flush_bits = s.events() - before_flush - 1
    s.command(WAIT, 0, 12)
    s.load({7: SETUP})
    s.command(WAIT_EVENTS, 0, before_flush + 1)
    s.pol_flip(before_flush + 3)
    s.load({word: 0 for word in range(23, 32)})
    s.command(READ, 23, 0)
    s.command(RESUME)
    s.model.resume()
    stream_b = s.stream(700)
    s.symbols(stream_b[:40])
    s.command(WAIT_EVENTS, 0, s.events())
    s.symbols(stream_b[40:])

    # freeze B, then restore A and carry on with its stream
    s.save()
    s.model.flush()
    s.command(FLUSH)
    s.load(saved_a)
    s.command(WAIT_EVENTS, 0, s.events())
    s.command(RESUME)
    s.model.resume()
    s.symbols(stream_a[2001:2400])

    # freeze between the two symbols of a pair, then a flush with nothing pending
    s.command(PAIR_BOUNDARY, 0, 0)
    s.save()
    s.model.flush()
    s.command(FLUSH)
    s.command(WAIT_EVENTS, 0, s.events())
    s.model.flush()
    s.command(FLUSH)
    s.command(WAIT_EVENTS, 0, s.events())
    s.command(DONE)

    expected = [2 if entry[0] == "end" else entry[0] for entry in s.model.output]
    return s.commands, expected, slips_a, flush_bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/viterbi")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--corrupt", action="store_true", help="invert one expected bit")
    arguments = parser.parse_args()
    commands, expected, slips, flush_bits = build(arguments.seed)
    if arguments.corrupt:
        index = len(expected) // 2
        expected[index] ^= 1 if expected[index] < 2 else 0
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "commands.hex"), "w") as handle:
        handle.writelines(f"{value:020x}\n" for value in commands)
    with open(os.path.join(arguments.out, "expected.hex"), "w") as handle:
        handle.writelines(f"{value:x}\n" for value in expected)
    print(f"{len(commands)} commands, {len(expected)} output events, "
          f"{slips} slip(s) in session A, {flush_bits} bits in the first flush")


if __name__ == "__main__":
    main()
