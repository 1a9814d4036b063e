#!/usr/bin/env python3
"""Cycle model of the swap sequencer and the context store.

Every register of rrx_swap_sequencer and of the store pipeline is a field
here, and step() computes one clock edge from the values before it. The lanes
are the stand-ins of the unit testbench: a lane freezes a given number of
cycles after it sees freeze_req, a save sends words 8 to 31 and a restore
requests words 0 to 31, each in the first free cycle that ctx_slot allows,
and ctx_done comes with the last save request or the last restore load.
"""

import argparse
import sys

IDLE, SAVE, RESTORE, RELEASE = range(4)
RUN, FROZEN, SAVING, RESTORING = range(4)
WORDS = 32
LOOP_FIRST = 8


class Lane:
    def __init__(self, index, freeze_delay=0):
        self.index = index
        self.freeze_delay = freeze_delay
        self.freeze_seen = True
        self.frozen = True
        self.mode = FROZEN
        self.wait = 0
        self.sent = set()
        self.loaded = 0
        self.start = False
        self.done = False
        self.request = None          # (write, word, data) registered at edge 0
        self.words = [0] * WORDS
        self.in_reset = False

    def step(self, seq, slot, read):
        """One edge. read is (word, data) on ctx_rvalid, or None."""
        done = False
        request = None
        if self.mode == RUN:
            if self.freeze_seen:
                if self.wait >= self.freeze_delay:
                    self.mode = FROZEN
                    self.frozen = True
                    self.wait = 0
                else:
                    self.wait += 1
        elif self.mode == FROZEN:
            if seq.ctx_save[self.index]:
                self.mode = SAVING
                self.sent = set()
            elif seq.ctx_restore[self.index]:
                self.mode = RESTORING
                self.sent = set()
                self.loaded = 0
                self.start = seq.ctx_new[self.index]
            elif not self.freeze_seen:
                self.mode = RUN
                self.frozen = False
        elif self.mode == SAVING:
            free = [w for w in range(LOOP_FIRST, WORDS) if w % 4 == slot and w not in self.sent]
            if free:
                word = free[0]
                self.sent.add(word)
                request = (True, word, self.words[word])
                if len(self.sent) == WORDS - LOOP_FIRST:
                    done = True
                    self.mode = FROZEN
        elif self.mode == RESTORING:
            free = [w for w in range(WORDS) if w % 4 == slot and w not in self.sent]
            if free:
                word = free[0]
                self.sent.add(word)
                request = (False, word, 0)
            if read is not None:
                word, data = read
                self.words[word] = 0 if (self.start and word >= LOOP_FIRST) else data
                self.loaded += 1
                if self.loaded == WORDS:
                    done = True
                    self.mode = FROZEN
        self.freeze_seen = seq.freeze_req[self.index]
        self.done = done
        self.request = request


class Sequencer:
    def __init__(self, lanes):
        n = lanes
        self.lanes = n
        self.state = IDLE
        self.swap_busy = False
        self.part = [False] * n
        self.save_sent = [False] * n
        self.saved = [False] * n
        self.torn = [False] * n
        self.restore_wanted = [False] * n
        self.restore_sent = [False] * n
        self.restored = [False] * n
        self.old_valid = [False] * n
        self.old_session = [0] * n
        self.new_enable = [False] * n
        self.new_session = [0] * n
        self.lane_valid = [False] * n
        self.lane_session = [0] * n
        self.freeze_req = [True] * n
        self.ctx_save = [False] * n
        self.ctx_restore = [False] * n
        self.ctx_new = [False] * n
        self.phase = 0
        self.frozen_flags = [False] * n
        self.clear = set()
        self.set = set()
        self.swap_done = False
        self.duplicate = False
        self.strobe_ignored = False

    def lock_hit(self, session):
        for i in range(self.lanes):
            if self.lane_valid[i] and self.lane_session[i] == session:
                return True
            if self.swap_busy and self.old_valid[i] and self.old_session[i] == session:
                return True
            if self.swap_busy and self.new_enable[i] and self.new_session[i] == session:
                return True
        return False

    def step(self, strobe_rise, schedule, new_flags, frozen, done, reset):
        n = self.lanes
        enabled = [e for e, _ in schedule]
        duplicate = any(enabled[i] and enabled[j] and schedule[i][1] == schedule[j][1]
                        for i in range(n) for j in range(i + 1, n))
        start = self.state == IDLE and strobe_rise and not duplicate
        barrier = self.state == SAVE and all(not p or s for p, s in zip(self.part, self.saved))
        release = self.state == RESTORE and all(not w or r for w, r in zip(self.restore_wanted, self.restored))
        finish = self.state == RELEASE and not any(v and f and not r for v, f, r in zip(self.lane_valid, frozen, reset))
        st = self.state
        save_go = [st == SAVE and self.part[i] and not self.save_sent[i] and frozen[i] and not reset[i] for i in range(n)]
        save_end = [st == SAVE and self.part[i] and self.save_sent[i] and not self.saved[i] and done[i] and not reset[i] for i in range(n)]
        save_cut = [st == SAVE and self.part[i] and not self.saved[i] and reset[i] for i in range(n)]
        restore_go = [st == RESTORE and self.restore_wanted[i] and not self.restore_sent[i] and frozen[i] and not reset[i] for i in range(n)]
        restore_end = [st == RESTORE and self.restore_wanted[i] and self.restore_sent[i] and done[i] and not reset[i] for i in range(n)]
        flags = []
        for i in range(n):
            s = self.lane_session[i]
            saved_here = any(self.saved[k] and self.old_session[k] == s for k in range(n))
            torn_here = any(self.torn[k] and self.old_session[k] == s for k in range(n))
            flags.append((new_flags[s] or torn_here) and not saved_here)

        self.clear = {self.old_session[i] for i in range(n) if save_end[i]}
        self.set = {self.old_session[i] for i in range(n) if save_cut[i] and self.save_sent[i]}
        self.ctx_save = save_go
        self.ctx_restore = restore_go
        self.ctx_new = [restore_go[i] and flags[i] for i in range(n)]
        self.frozen_flags = frozen
        self.duplicate = st == IDLE and strobe_rise and duplicate
        self.strobe_ignored = st != IDLE and strobe_rise
        self.swap_done = finish

        if start:
            self.freeze_req = [True] * n
        elif release:
            self.freeze_req = [not v or r for v, r in zip(self.lane_valid, reset)]
        else:
            self.freeze_req = [f or r for f, r in zip(self.freeze_req, reset)]

        lane_valid = [v and not r for v, r in zip(self.lane_valid, reset)]
        if barrier:
            lane_valid = [e and not r for e, r in zip(self.new_enable, reset)]
            self.lane_session = list(self.new_session)

        if start:
            self.part = [v and not r for v, r in zip(self.lane_valid, reset)]
            self.save_sent = [False] * n
            self.saved = [False] * n
            self.torn = [False] * n
            self.restore_wanted = [False] * n
            self.restore_sent = [False] * n
            self.restored = [False] * n
            self.old_valid = [v and not r for v, r in zip(self.lane_valid, reset)]
            self.old_session = list(self.lane_session)
            self.new_enable = list(enabled)
            self.new_session = [s for _, s in schedule]
        elif barrier:
            self.restore_wanted = [e and not r for e, r in zip(self.new_enable, reset)]
        else:
            self.torn = [t or (c and s) for t, c, s in zip(self.torn, save_cut, self.save_sent)]
            self.part = [p and not c for p, c in zip(self.part, save_cut)]
            self.save_sent = [a or b for a, b in zip(self.save_sent, save_go)]
            self.saved = [a or b for a, b in zip(self.saved, save_end)]
            self.restore_wanted = [w and not r for w, r in zip(self.restore_wanted, reset)]
            self.restore_sent = [a or b for a, b in zip(self.restore_sent, restore_go)]
            self.restored = [a or b for a, b in zip(self.restored, restore_end)]
        self.lane_valid = lane_valid

        if st == IDLE and start:
            self.state = SAVE
            self.swap_busy = True
        elif st == SAVE and barrier:
            self.state = RESTORE
        elif st == RESTORE and release:
            self.state = RELEASE
        elif st == RELEASE and finish:
            self.state = IDLE
            self.swap_busy = False
        self.phase = (self.phase + 1) % 4


class Chip:
    """Sequencer, store and lane stand-ins, stepped one clock edge at a time."""

    def __init__(self, lanes=3, freeze_delays=None):
        self.n = lanes
        delays = freeze_delays or [0] * lanes
        self.seq = Sequencer(lanes)
        self.lanes = [Lane(i, delays[i]) for i in range(lanes)]
        self.store = {}                          # (session, word) -> value
        self.new_flags = [True] * 32
        self.schedule = [(False, 0)] * lanes
        self.strobe_sync = [False, False, False]  # two synchronizer stages and the edge register
        self.strobe_pin = False
        self.stage1 = [None] * lanes             # lane request stage: (write, session, word, data)
        self.bank_stage = [None] * 4             # (requester, write, session, word, data)
        self.macro = [None] * 4                  # read in the macro: (requester, word, data)
        self.bank_read = [None] * 4
        self.return_tags = [[None] * 3 for _ in range(lanes)]
        self.read_stage = [None] * lanes         # ctx_rvalid, ctx_rword, ctx_rdata
        self.host = None                         # dict of the pending access
        self.host_stage = None
        self.host_tags = [None] * 3
        self.host_result = None
        self.cycle = 0
        self.log = []

    # REGISTER-FILE SIDE
    def host_access(self, write, session, word, data=0):
        assert self.host is None
        self.host = {"write": write, "session": session, "word": word, "data": data, "issued": False}
        self.host_result = None

    def step(self):
        seq = self.seq
        n = self.n
        host_slot = n % 4

        # lane read stage, select by the word's bank
        read_stage = []
        for lane in range(n):
            tag = self.return_tags[lane][2]
            if tag is None:
                read_stage.append(None)
            else:
                read_stage.append((tag, self.bank_read[tag % 4]))
        host_result = None
        if self.host_tags[2] is not None:
            write, word = self.host_tags[2]
            host_result = ("done", None if write else self.bank_read[word % 4])

        # bank read register and SRAM
        bank_read = list(self.bank_read)
        for b in range(4):
            if self.macro[b] is not None:
                bank_read[b] = self.macro[b]
        macro = [None] * 4
        for b in range(4):
            request = self.bank_stage[b]
            if request is None:
                continue
            requester, write, session, word, data = request
            if write:
                self.store[(session, word)] = data
            else:
                macro[b] = self.store.get((session, word), 0)

        # bank request stage, select by phase
        bank_stage = [None] * 4
        for b in range(4):
            r = (b - seq.phase + 2) % 4
            if r < n and self.stage1[r] is not None:
                write, session, word, data = self.stage1[r]
                assert word % 4 == b, "request in the wrong bank phase"
                bank_stage[b] = (r, write, session, word, data)
            elif r == host_slot and self.host_stage is not None:
                write, session, word, data = self.host_stage
                assert word % 4 == b, "host request in the wrong bank phase"
                bank_stage[b] = ("host", write, session, word, data)

        # return tags
        tags = []
        for lane in range(n):
            s1 = self.stage1[lane]
            first = s1[2] if (s1 is not None and not s1[0]) else None
            tags.append([first] + self.return_tags[lane][:2])
        host_tags = [None if self.host_stage is None else (self.host_stage[0], self.host_stage[2])] + self.host_tags[:2]

        # lane request stage
        stage1 = []
        for lane in range(n):
            request = self.lanes[lane].request
            if request is None:
                stage1.append(None)
            else:
                write, word, data = request
                stage1.append((write, seq.lane_session[lane], word, data))

        # host port
        host_stage = None
        refused = False
        if self.host is not None and not self.host["issued"]:
            if (seq.phase + host_slot - 1) % 4 == self.host["word"] % 4:
                if self.host["write"] and seq.lock_hit(self.host["session"]):
                    refused = True
                    self.host["issued"] = True
                else:
                    host_stage = (self.host["write"], self.host["session"], self.host["word"], self.host["data"])
                    self.host["issued"] = True

        # lanes, with their outputs as they stand before the edge
        frozen = [lane.frozen for lane in self.lanes]
        done = [lane.done for lane in self.lanes]
        reset = [lane.in_reset for lane in self.lanes]
        slots = [(seq.phase + lane) % 4 for lane in range(n)]
        reads = [None if rs is None else rs for rs in self.read_stage]
        for lane in range(n):
            self.lanes[lane].step(seq, slots[lane], reads[lane])

        # sequencer and its register-file side
        # the register file takes the flag pulses registered at the edge before
        rise = self.strobe_sync[1] and not self.strobe_sync[2]
        clear, set_ = seq.clear, seq.set
        seq.step(rise, self.schedule, list(self.new_flags), frozen, done, reset)
        for s in clear:
            self.new_flags[s] = False
        for s in set_:
            self.new_flags[s] = True
        self.strobe_sync = [self.strobe_pin, self.strobe_sync[0], self.strobe_sync[1]]

        self.read_stage = read_stage
        self.bank_read = bank_read
        self.macro = macro
        self.bank_stage = bank_stage
        self.return_tags = tags
        self.host_tags = host_tags
        self.stage1 = stage1
        self.host_stage = host_stage
        self.host_result = None
        if refused:
            self.host_result = ("refused", None)
            self.host = None
        elif host_result is not None:
            self.host_result = host_result
            self.host = None
        self.cycle += 1

    # SCENARIOS
    def swap(self, schedule, limit=400):
        """Raise the strobe, run until the swap ends, and return its length in cycles.

        The length runs from the last rising edge of frozen_flags among the lanes
        that ran at the strobe to the falling edge of swap_busy.
        """
        self.schedule = schedule
        running = [lane.mode == RUN for lane in self.lanes]
        self.strobe_pin = True
        last_freeze = None
        busy_seen = False
        previous_flags = list(self.seq.frozen_flags)
        start = self.cycle
        while self.cycle - start < limit:
            self.step()
            flags = self.seq.frozen_flags
            for i in range(self.n):
                if running[i] and flags[i] and not previous_flags[i]:
                    last_freeze = self.cycle
            previous_flags = list(flags)
            if self.seq.swap_busy:
                busy_seen = True
            elif busy_seen:
                self.strobe_pin = False
                return None if last_freeze is None else self.cycle - last_freeze
            if self.seq.duplicate:
                self.strobe_pin = False
                return "duplicate"
        raise RuntimeError("swap did not end")

    def idle(self, cycles):
        for _ in range(cycles):
            self.step()
        self.strobe_pin = False


def lengths(delay_sets):
    rows = []
    for delays in delay_sets:
        chip = Chip(3, list(delays))
        chip.swap([(True, 0), (True, 1), (True, 2)])
        chip.idle(10)
        for lane, value in enumerate(chip.lanes):
            value.words = [(lane << 8) | w for w in range(WORDS)]
        length = chip.swap([(True, 3), (True, 4), (True, 5)])
        rows.append((delays, length))
    return rows


DELAY_SETS = [(0, 0, 0), (0, 5, 10), (10, 5, 0), (3, 3, 3), (0, 0, 20), (7, 1, 4)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--hex", help="write the expected swap lengths, one a line, for the testbench")
    args = parser.parse_args()
    rows = lengths(DELAY_SETS)
    for delays, length in rows:
        print(f"freeze delays {delays}: swap {length} cycles, {length * 8.51:.1f} ns")
    if args.hex:
        with open(args.hex, "w") as out:
            for _, length in rows:
                out.write(f"{length:02x}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
