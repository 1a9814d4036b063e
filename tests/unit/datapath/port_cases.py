import os

import frame as model
from output_port import OutputPort

LANES = 3
CYCLE_NS = 8.51


class PortStimulus:
    def __init__(self):
        self.commands = []
        self.streams = [[] for _ in range(LANES)]

    def lockstep(self, streams, gap=4):
        """Drives the lanes' streams one bit each per step, gap cycles apart."""
        steps = max(len(stream) for stream in streams)
        for step in range(steps):
            valid = 0
            data = 0
            for lane, stream in enumerate(streams):
                if step < len(stream):
                    valid |= 1 << lane
                    data |= stream[step] << lane
                    self.streams[lane].append(stream[step])
            gap_here = gap(step) if callable(gap) else gap
            if gap_here > 255:
                self.idle(gap_here - 1)
                gap_here = 1
            self.commands.append((gap_here << 8) | (valid << 4) | data)

    def idle(self, cycles):
        self.commands.append(0x60000000 | cycles)

    def soft_reset(self, cycles):
        self.commands.append(0x10000000 | cycles)

    def write(self, path):
        with open(path, 'w') as handle:
            for command in self.commands + [0xF0000000]:
                handle.write('%08x\n' % command)


def parse(lines):
    pushes, samples, resets, drops, margins, end = [], [], [], [], {}, None
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == 'PUSH':
            pushes.append((int(fields[1]), int(fields[2])))
        elif fields[0] == 'NIB':
            samples.append((int(fields[1]), int(fields[2]), int(fields[3])))
        elif fields[0] == 'SOFTRESET':
            resets.append((int(fields[1]), int(fields[2])))
        elif fields[0] == 'DROPFULL':
            drops.append((int(fields[1]), int(fields[2])))
        elif fields[0] == 'MARGIN':
            margins[int(fields[1])] = (int(fields[2]), int(fields[3]))
        elif fields[0] == 'END':
            end = int(fields[1])
    return pushes, samples, resets, drops, margins, end


def expected_bursts(stimulus, pushes, resets, end, bursts_from_samples):
    frames = []
    for lane in range(LANES):
        unit = model.FrameUnit(tolerance=1, session=10 + lane, drain='instant')
        unit.bits(stimulus.streams[lane])
        frames.append(list(unit.frames))
    schedule = {}
    taken = [0] * LANES
    for lane, cycle in pushes:
        schedule.setdefault(cycle, []).append((lane, frames[lane][taken[lane]]))
        taken[lane] += 1
    reset_cycles = set()
    for start, length in resets:
        reset_cycles.update(range(start, start + length))
    port = OutputPort(LANES)
    port.run(schedule, end + 1, reset_cycles)
    return bursts_from_samples(port.samples), frames, taken


def lanes_of(bursts):
    return [burst['words'][0] >> 30 for burst in bursts if burst['words']]


def run_case(runner, target, name, stimulus, order_checks=(), expect_drops=0):
    path = os.path.join(runner.BUILD, 'port_%s.hex' % name)
    stimulus.write(path)
    lines = runner.simulate(target, ['+stimulus=' + path])
    pushes, samples, resets, drops, margins, end = parse(lines)
    got = runner.bursts_from_samples(samples)
    want, frames, taken = expected_bursts(stimulus, pushes, resets, end, runner.bursts_from_samples)
    print('output port case %s: %d pushes, %d bursts from the bench, %d from the model, lanes %s against %s'
          % (name, len(pushes), len(got), len(want), lanes_of(got), lanes_of(want)))
    print('  starts %s' % [(burst['start'], len(burst['words']), burst['partial']) for burst in got])
    print('  model  %s' % [(burst['start'], len(burst['words']), burst['partial']) for burst in want])
    print('  resets %s pushes %s' % (resets, pushes))
    runner.check('%s finished' % name, end is not None)
    runner.check('%s every frame pushed' % name, taken == [len(lane) for lane in frames], '%s against %s' % (taken, [len(lane) for lane in frames]))
    runner.check('%s drops' % name, len(drops) == expect_drops, str(drops))
    runner.check('%s no frame-buffer reads in successive cycles' % name, not any('BACKTOBACK' in line for line in lines))
    runner.check('%s burst count' % name, len(got) == len(want), '%d against %d' % (len(got), len(want)))
    mismatches = [k for k, (a, b) in enumerate(zip(got, want))
                  if (a['start'], a['words'], a['partial']) != (b['start'], b['words'], b['partial'])]
    runner.check('%s bursts equal the model in order, content and start' % name, not mismatches,
                 'first at %r' % ((mismatches[:1] and (got[mismatches[0]]['start'], want[mismatches[0]]['start'],
                                                       got[mismatches[0]]['words'][:2], want[mismatches[0]]['words'][:2])),))
    starts = [burst['start'] for burst in got]
    ends = [burst['start'] + len(burst['nibbles']) * 2 for burst in got]
    runner.check('%s inter-burst gap' % name, all(s >= e + 2 for s, e in zip(starts[1:], ends[:-1])))
    for label, first, expected in order_checks:
        window = lanes_of(got)[first:first + len(expected)]
        runner.check('%s %s' % (name, label), window == expected, '%s against %s' % (window, expected))
    return got, margins


def run(runner, target):
    # three frames completing together after reset, then after a grant to lane 1, then a soft reset mid-burst
    stimulus = PortStimulus()
    idle = model.idle_bits
    stimulus.lockstep([idle(50, lane) + model.frame_bits(model.transfer_frame(300, 100 + lane)) + idle(40, 0)
                       for lane in range(LANES)])
    stimulus.idle(8000)
    stimulus.lockstep([idle(30, 0), model.frame_bits(model.transfer_frame(20, 110), bad_crc=True), idle(30, 0)])
    stimulus.idle(600)
    stimulus.lockstep([idle(20, lane) + model.frame_bits(model.transfer_frame(150, 120 + lane)) + idle(20, 0)
                       for lane in range(LANES)])
    stimulus.idle(5000)
    # lane 0 gets two frames queued while the port serves lanes 1 and 2, so its next head is fetched right after a pop
    busy = [model.frame_bits(model.transfer_frame(300, 150 + lane)) for lane in range(1, LANES)]
    stimulus.lockstep([idle(len(busy[0]) + 2, 0) + model.frame_bits(model.transfer_frame(6, 160))
                       + model.frame_bits(model.transfer_frame(7, 161)) + idle(10, 0)] + busy)
    stimulus.idle(6000)
    stimulus.lockstep([idle(20, lane) + model.frame_bits(model.transfer_frame(600, 130 + lane)) + idle(2, 0)
                       for lane in range(LANES)])
    stimulus.idle(1500)
    stimulus.soft_reset(10)
    stimulus.lockstep([idle(10, 0), idle(10, 0), idle(10, 0) + model.frame_bits(model.transfer_frame(7, 140))])
    bursts, _ = run_case(runner, target, 'rounds', stimulus, order_checks=[
        ('three together after reset go 0, 1, 2', 0, [0, 1, 2, 0, 1, 2]),
        ('three together after a grant to lane 1 go 2, 0, 1', 7, [2, 0, 1]),
    ])
    first_after = [burst for burst in bursts if burst['start'] > 0]
    bad = [burst['words'][0] for burst in bursts if burst['words'] and burst['words'][0] & 0xFFF == 20]
    runner.check('rounds a bad CRC reaches the descriptor', len(bad) == 1 and bad[0] >> 30 == 1
                 and (bad[0] >> 23) & 1 == 1 and (bad[0] >> 22) & 1 == 0, str([hex(word) for word in bad]))
    runner.check('rounds soft reset cuts a burst', any(burst['partial'] or len(burst['words']) < 65 and burst['words'] and
                                                         ((burst['words'][0] >> 16) & 0x3F) + 2 != len(burst['words'])
                                                         for burst in first_after))

    # full load: 2,048-byte frames end together, the next frame follows in 16-bit blocks at 2,048 kb/s
    stimulus = PortStimulus()
    head = [idle(8, lane) + model.frame_bits(model.transfer_frame(2048, 200 + lane)) for lane in range(LANES)]
    stimulus.lockstep([bits[:-1] for bits in head])
    tail = [[bits[-1]] + model.frame_bits(model.transfer_frame(60, 210 + lane)) + idle(16, 0)
            for lane, bits in enumerate(head)]
    block_period = round(16 * 1e3 / 2.048 / CYCLE_NS)
    stimulus.lockstep(tail, gap=lambda step: block_period - 15 * 4 if step % 16 == 0 and step else 4)
    _, margins = run_case(runner, target, 'full_load', stimulus)
    read, write = margins.get(2, (-1, -1))
    slack = (write - read) * CYCLE_NS / 1000.0
    print('  lane 2 first word freed at cycle %d, next frame first word written at cycle %d: %.2f us margin'
          % (read, write, slack))
    runner.check('full_load margin of lane 2 is positive', read >= 0 and write > read)
