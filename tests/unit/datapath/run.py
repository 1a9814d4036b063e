#!/usr/bin/env python3
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import frame as model  # noqa: E402
import transmitter  # noqa: E402
from output_port import OutputPort, bursts_from_samples  # noqa: E402

BUILD = os.path.join(ROOT, 'build', 'datapath')
PDK = os.environ.get('PDK_ROOT', '/opt/pdk')
KIT_MODELS = [
    PDK + '/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v',
    PDK + '/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v',
    PDK + '/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v',
    PDK + '/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v',
]
LIBRARY = ['rtl/lib/rrx_clock_gate.v', 'rtl/lib/rrx_clock_mux.v', 'rtl/lib/rrx_sync.v', 'rtl/lib/rrx_sram_512x32.v']
FRAME_FILES = ['rtl/chip/rrx_marker_search.v', 'rtl/chip/rrx_crc32.v', 'rtl/chip/rrx_frame_queue.v',
               'rtl/chip/rrx_frame_unit.v']
PORT_FILES = FRAME_FILES + ['rtl/chip/rrx_clock_divider.v', 'rtl/chip/rrx_burst_arbiter.v', 'rtl/chip/rrx_output_port.v']
FIFO_FILES = ['rtl/chip/rrx_sample_capture.v', 'rtl/chip/rrx_sample_fifo.v']

failures = []


def build(bench, files):
    os.makedirs(BUILD, exist_ok=True)
    target = os.path.join(BUILD, bench + '.vvp')
    # DATAPATH_RTL names another folder for the rtl/chip sources, to run the benches on an altered copy
    chip = os.environ.get('DATAPATH_RTL', os.path.join(ROOT, 'rtl', 'chip'))
    sources = [os.path.join(chip, os.path.basename(name)) if name.startswith('rtl/chip/') else os.path.join(ROOT, name)
               for name in files + LIBRARY] + [os.path.join(os.path.dirname(__file__), bench + '.v')]
    # the wrappers name their cell instance "cell", a Verilog-2001 keyword, so config keywords are switched off
    command = ['iverilog', '-g2001-noconfig', '-DFUNCTIONAL', '-o', target, '-s', bench] + sources + KIT_MODELS
    subprocess.run(command, check=True, capture_output=True, text=True)
    return target


def simulate(target, plusargs):
    result = subprocess.run(['vvp', '-n', target] + plusargs, capture_output=True, text=True, timeout=600)
    return result.stdout.splitlines()


def check(name, condition, detail=''):
    if condition:
        print('  pass  %s' % name)
    else:
        print('  FAIL  %s %s' % (name, detail))
        failures.append(name)


# FRAME UNIT CASES

def gaps(rng, count):
    """Bit spacing of a decoder: mostly 4 to 9 cycles, sometimes a block of 16 bits four cycles apart."""
    result = []
    while len(result) < count:
        if rng.random() < 0.1:
            result += [rng.randint(20, 60)] + [4] * 15
        else:
            result.append(rng.randint(4, 9))
    return result[:count]


class FrameStimulus:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.commands = []
        self.events = []
        self.channel = 0   # carrier polarity: 1 sends every bit complemented

    def bits(self, sequence, first_gap=None):
        sequence = [bit ^ self.channel for bit in sequence]
        spacing = gaps(self.rng, len(sequence))
        if first_gap is not None:
            spacing[0] = first_gap
        for bit, gap in zip(sequence, spacing):
            self.commands.append((gap << 8) | bit)
        self.events.append(('bits', list(sequence)))

    def bit_end(self, session):
        self.commands.append(0x10000000 | session)
        self.events.append(('bit_end', session))

    def session(self, session):
        self.commands.append(0x20000000 | session)
        self.events.append(('session', session))

    def write_reset(self, cycles):
        self.commands.append(0x30000000 | cycles)
        self.events.append(('write_reset', cycles))

    def drain(self):
        self.commands.append(0x40000000)
        self.events.append(('drain',))

    def tolerance(self, value):
        self.commands.append(0x50000000 | value)
        self.events.append(('tolerance', value))

    def write(self, path):
        with open(path, 'w') as handle:
            for command in self.commands + [0xF0000000]:
                handle.write('%08x\n' % command)


def frame_expectation(stimulus, tolerance):
    unit = model.FrameUnit(tolerance=tolerance, drain='none')
    drained = []
    released = 0
    for event in stimulus.events + [('drain',)]:
        kind = event[0]
        if kind == 'bits':
            unit.bits(event[1])
        elif kind == 'bit_end':
            unit.session_input = event[1]
            unit.bit_end()
        elif kind == 'session':
            unit.session_input = event[1]
            unit.load_session()
        elif kind == 'write_reset':
            unit.write_reset()
        elif kind == 'tolerance':
            unit.tolerance = event[1]
        elif kind == 'drain':
            pending = unit.frames[released:]
            unit.release(pending)
            drained += pending
            released = len(unit.frames)
    return unit, drained


def parse_frame_run(lines):
    frames, events, flips, done = [], [], [], False
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == 'FRAME':
            frames.append({'session': int(fields[1]), 'length': int(fields[2]), 'crc_ok': fields[3] == '1',
                           'first': int(fields[4]), 'last': int(fields[5]), 'burst_words': int(fields[6]), 'words': []})
        elif fields[0] == 'WORD':
            frames[-1]['words'].append(int(fields[1], 16))
        elif fields[0] == 'EVENT':
            events.append((fields[1], int(fields[2])))
        elif fields[0] == 'FLIP':
            flips.append(int(fields[1]))
        elif fields[0] == 'DONE':
            done = True
        elif fields[0] == 'BENCH' and fields[1] == 'FAIL':
            print('  ' + line)
    return frames, events, flips, done


def run_frame_case(name, stimulus, tolerance, target):
    path = os.path.join(BUILD, 'frame_%s.hex' % name)
    stimulus.write(path)
    unit, expected = frame_expectation(stimulus, tolerance)
    frames, events, flips, done = parse_frame_run(simulate(target, ['+stimulus=' + path]))
    print('frame unit case %s: %d frames expected, counts %s' % (name, len(expected), unit.counts))
    check('%s finished' % name, done)
    check('%s frame count' % name, len(frames) == len(expected), '%d against %d' % (len(frames), len(expected)))
    for number, (got, want) in enumerate(zip(frames, expected)):
        fields_ok = (got['session'], got['length'], got['crc_ok']) == (want['session'], want['length'], want['crc_ok'])
        burst_ok = (got['first'], got['last'], got['burst_words']) == (1, int(len(want['words']) <= 64), min(len(want['words']), 64) - 1)
        check('%s frame %d descriptor' % (name, number), fields_ok and burst_ok,
              '%s against %s' % ((got['session'], got['length'], got['crc_ok'], got['first'], got['last'], got['burst_words']),
                                 (want['session'], want['length'], want['crc_ok'])))
        check('%s frame %d words' % (name, number), got['words'] == want['words'])
    check('%s counter pulses' % name, sorted(events) == sorted(unit.events), '%s against %s' % (sorted(events), sorted(unit.events)))
    check('%s pol_flip' % name, flips == unit.pol_flips, '%s against %s' % (flips, unit.pol_flips))
    return unit, frames


def marker_with_errors(positions):
    bits = model.word_to_bits(model.MARKER, 24)
    for position in positions:
        bits[position] ^= 1
    return bits


def frame_with_marker(data, marker_bits, bad_crc=False):
    return marker_bits + model.frame_bits(data, bad_crc=bad_crc)[24:]


def frame_cases(target):
    rng = random.Random(7)

    # markers, tolerance, polarity, CRC, short header, slot boundary, lane soft reset
    stimulus = FrameStimulus(11)
    stimulus.tolerance(2)
    stimulus.session(3)
    stimulus.bits(model.idle_bits(100, 5))
    stimulus.bits(model.frame_bits(model.transfer_frame(37, 1)))
    stimulus.bits(model.idle_bits(40, 9))
    stimulus.bits(frame_with_marker(model.transfer_frame(6, 2), marker_with_errors([0, 17])))
    stimulus.bits(model.idle_bits(33, 2))
    stimulus.bits(frame_with_marker(model.transfer_frame(64, 3), marker_with_errors([1, 8, 23])))
    stimulus.bits(model.idle_bits(50, 0))
    stimulus.bits(model.frame_bits(model.transfer_frame(100, 4), bad_crc=True))
    stimulus.drain()
    stimulus.channel = 1
    stimulus.bits(model.idle_bits(37, 3))
    stimulus.bits(frame_with_marker(model.transfer_frame(21, 5), marker_with_errors([4, 12])))
    stimulus.bits(model.idle_bits(29, 11) + model.frame_bits(model.transfer_frame(9, 6)) + model.idle_bits(20, 1))
    short = model.transfer_frame(40, 7)
    short_bits = model.frame_bits(short)
    short_bits[24 + 21:24 + 32] = model.word_to_bits(3, 11)
    stimulus.bits(short_bits[:24 + 80])
    stimulus.bits(model.idle_bits(40, 6))
    stimulus.bits(model.frame_bits(model.transfer_frame(200, 8))[:500])
    stimulus.bit_end(7)
    stimulus.bits(model.idle_bits(45, 4))
    stimulus.bits(model.frame_bits(model.transfer_frame(50, 9)))
    stimulus.bits(model.idle_bits(30, 4))
    stimulus.bits(model.frame_bits(model.transfer_frame(80, 10))[:300])
    stimulus.write_reset(5)
    stimulus.session(12)
    stimulus.bits(model.frame_bits(model.transfer_frame(30, 11)), first_gap=1)
    stimulus.bits(model.idle_bits(30, 8))
    stimulus.tolerance(0)
    stimulus.bits(frame_with_marker(model.transfer_frame(12, 12), marker_with_errors([5])))
    stimulus.bits(model.idle_bits(30, 8))
    stimulus.bits(model.frame_bits(model.transfer_frame(13, 13)))
    stimulus.tolerance(3)
    stimulus.bits(model.idle_bits(31, 8))
    stimulus.channel = 0
    stimulus.bits(frame_with_marker(model.transfer_frame(15, 14), marker_with_errors([2, 9, 20])))
    stimulus.bits(model.idle_bits(31, 8))
    stimulus.bit_end(21)
    stimulus.bits(model.idle_bits(31, 8) + model.word_to_bits(model.MARKER, 24))
    stimulus.bit_end(22)
    stimulus.bits(model.idle_bits(31, 8))
    stimulus.bits(model.frame_bits(model.transfer_frame(17, 15)))
    stimulus.bits(model.idle_bits(20, 8))
    unit, _ = run_frame_case('markers', stimulus, 1, target)
    check('markers case reaches every rule', unit.counts['drop_slot'] == 2 and unit.counts['frame_bad'] == 2
          and len(unit.pol_flips) == 2, str(unit.counts))

    # buffer full, queue full, a slot boundary while skipping
    stimulus = FrameStimulus(12)
    stimulus.session(4)
    stimulus.bits(model.idle_bits(40, 0))
    stimulus.bits(model.frame_bits(model.transfer_frame(2048, 20)))
    stimulus.bits(model.idle_bits(10, 0))
    stimulus.bits(model.frame_bits(model.transfer_frame(100, 21)))
    stimulus.bits(model.frame_bits(model.transfer_frame(8, 22)))
    stimulus.bits(model.frame_bits(model.transfer_frame(300, 23))[:200])
    stimulus.bit_end(5)
    stimulus.drain()
    for k in range(9):
        stimulus.bits(model.idle_bits(rng.randint(0, 40), k))
        stimulus.bits(model.frame_bits(model.transfer_frame(6 + k, 30 + k), bad_crc=(k == 4)))
    stimulus.bits(model.idle_bits(20, 0))
    stimulus.drain()
    stimulus.bits(model.frame_bits(model.transfer_frame(1000, 40)))
    stimulus.bits(model.frame_bits(model.transfer_frame(1100, 41)))
    stimulus.bits(model.idle_bits(20, 0))
    unit, _ = run_frame_case('full', stimulus, 1, target)
    check('full case reaches every rule', unit.counts['drop_full'] == 5 and unit.counts['drop_slot'] == 0, str(unit.counts))

    # Proximity-1 CRC-32: preset zero, no final inversion, check value of "123456789" from the standard
    check_bits = model.bytes_to_bits(b'123456789')
    check('frame model CRC-32 check value', model.crc32_bits(check_bits) == 0x51693C0C, hex(model.crc32_bits(check_bits)))
    check('frame model CRC-32 with an all-ones preset', model.crc32_bits(check_bits, 0xFFFFFFFF) == 0x92393BE9)
    check('lander model CRC-32 check value', transmitter.crc32(b'123456789') == 0x51693C0C, hex(transmitter.crc32(b'123456789')))

    # a 15-byte frame with the standard CRC is good, and one whose CRC starts from all ones is bad
    stimulus = FrameStimulus(13)
    stimulus.session(1)
    stimulus.bits(model.idle_bits(60, 3))
    stimulus.bits(model.frame_bits(model.transfer_frame(15, 50)))
    stimulus.bits(model.idle_bits(40, 7))
    ones = model.transfer_frame(15, 51)
    ones_crc = model.crc32_bits(model.bytes_to_bits(ones), 0xFFFFFFFF)
    stimulus.bits(model.word_to_bits(model.MARKER, 24) + model.bytes_to_bits(ones) + model.word_to_bits(ones_crc, 32))
    stimulus.bits(model.idle_bits(40, 2))
    unit, frames = run_frame_case('standard_crc', stimulus, 0, target)
    check('standard_crc crc_ok of the standard and the all-ones frame', [frame['crc_ok'] for frame in frames] == [True, False],
          str([frame['crc_ok'] for frame in frames]))
    check('standard_crc counts', unit.counts['frame_ok'] == 1 and unit.counts['frame_bad'] == 1, str(unit.counts))


def main():
    selected = sys.argv[1:] or ['frame', 'port', 'fifo']
    if 'frame' in selected:
        frame_cases(build('frame_unit_tb', FRAME_FILES))
    if 'port' in selected and os.path.exists(os.path.join(os.path.dirname(__file__), 'output_port_tb.v')):
        import port_cases
        port_cases.run(sys.modules[__name__], build('output_port_tb', PORT_FILES))
    if 'fifo' in selected and os.path.exists(os.path.join(os.path.dirname(__file__), 'sample_fifo_tb.v')):
        target = build('sample_fifo_tb', FIFO_FILES)
        lines = simulate(target, [])
        for line in lines:
            print('  ' + line)
        check('sample FIFO bench', 'BENCH PASS' in lines and not any('BENCH FAIL' in line for line in lines))
    print('UNIT %s (%d failed)' % ('FAIL' if failures else 'PASS', len(failures)))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
