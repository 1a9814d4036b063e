#!/usr/bin/env python3
"""Runs the rrx_lane front-end bench in Icarus and compares every soft symbol and saved word with the model."""

import os
import re
import subprocess
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import lane_frontend as model  # noqa: E402
import transmitter as tx  # noqa: E402

BUILD = os.path.join(ROOT, "build", "lane_frontend")
CELLS = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
SOURCES = ["rtl/lane/rrx_lane.v", "rtl/lane/rrx_lane_context.v", "rtl/lane/rrx_nco.v", "rtl/lane/rrx_sine_table.v",
           "rtl/lane/rrx_mixer.v", "rtl/lane/rrx_matched_filter.v", "rtl/lane/rrx_gardner.v", "rtl/lane/rrx_costas.v",
           "rtl/lib/rrx_clock_gate.v"]


def signal(samples, seed):
    landers = [tx.Lander(-12e6, doppler_hz=-4000, phase_deg=40, ppm=30, first_symbol_sample=-1.7, seed=seed + 1),
               tx.Lander(0.0, doppler_hz=9000, phase_deg=110, ppm=-80, first_symbol_sample=-4.4, seed=seed),
               tx.Lander(12e6, doppler_hz=6000, phase_deg=200, ppm=-50, first_symbol_sample=-5.2, seed=seed + 2)]
    return tx.digitize(landers, samples, seed)


def gaps(count, rng, style):
    if style == "fastest":
        return [2] * count
    if style == "fifo":
        # 40 MS/s into 117.5 MHz: two or three cycles, 2.9375 on average
        out, phase = [], 0.0
        for _ in range(count):
            phase += 117.5 / 40.0
            step = int(phase)
            phase -= step
            out.append(max(2, step))
        return out
    if style == "bursty":
        # mostly back to back, with stalls long enough for two frequency updates to wait at once
        return [int(g) if rng.random() > 0.05 else int(rng.integers(20, 70)) for g in rng.integers(2, 4, count)]
    return [int(g) for g in rng.integers(2, 6, count)]


def build_case(seed, style, segments):
    rng = np.random.default_rng(seed)
    total = sum(segments)
    i, q = signal(total + 10, seed)
    setup = model.setup_words(0.0)
    lines = []
    words = list(setup) + [int(w) for w in rng.integers(0, 2 ** 63, 24)]
    words[7] = 0x0000_0040_0100_0000
    for index, word in enumerate(words):
        lines.append("word %d %016x" % (index, word))
    if style == "bursty":
        # this case also takes the context port through pseudo-random bank slots
        lines.append("slots 1")
    lines.append("restore 1")
    start = 0
    plan = []
    for number, length in enumerate(segments):
        lines.append("release")
        spacing = gaps(length, rng, style)
        last = number == len(segments) - 1
        for k in range(length):
            if not last and k == length - 300:
                # freeze request while samples still come, so the lane stops at a pair boundary
                lines.append("request")
            lines.append("s %d %d %d" % (spacing[k], i[start + k], q[start + k]))
        if last:
            lines.append("idle 40")
        lines.append("freeze")
        lines.append("save")
        replaced = {}
        if style == "random":
            # the next restore loads other loop state than the lane saved, as a restore of another session does
            replaced = {word: int(rng.integers(0, 2 ** 63)) for word in (8, 9, 10)}
            for word, value in replaced.items():
                lines.append("word %d %016x" % (word, value))
        lines.append("restore 0")
        plan.append((start, length, replaced))
        start += length
    with open(os.path.join(BUILD, "stimulus.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return words, i, q, plan


def decoder_sources(stub):
    if stub:
        return [stub]
    sram = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    files = sorted(os.path.join("rtl/lane", name) for name in os.listdir(os.path.join(ROOT, "rtl/lane"))
                   if name.startswith(("rrx_viterbi", "rrx_acs", "rrx_traceback", "rrx_node_sync")))
    return files + ["rtl/lib/rrx_sram_256x64.v", os.path.join(sram, "RM_IHPSG13_1P_256x64_c2_bm_bist.v"),
                    os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]


def simulate(stub):
    binary = os.path.join(BUILD, "frontend_tb.vvp")
    command = ["iverilog", "-g2005", "-g2001-noconfig", "-DFUNCTIONAL", "-o", binary, "-s", "rrx_lane_frontend_tb",
               "tests/unit/lane_frontend/rrx_lane_frontend_tb.v"] + decoder_sources(stub)
    command += SOURCES + [os.path.join(CELLS, "sg13g2_stdcell.v"), os.path.join(CELLS, "sg13g2_udp.v")]
    built = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if built.returncode:
        print(built.stdout + built.stderr)
        return "FAIL build"
    result = subprocess.run(["vvp", "-n", binary], cwd=ROOT, capture_output=True, text=True)
    return result.stdout


def compare(words, i, q, plan, output, style):
    failures = 0
    segments = re.split(r"^FROZEN ", output, flags=re.M)
    frozen = re.findall(r"^FROZEN taken (\d+) outputs (\d+) cycles \d+ boundary (\d)", output, flags=re.M)
    if len(frozen) != len(plan) or "BENCH DONE" not in output:
        print(output[-2000:])
        return 1
    start_words = list(words[:8]) + [0] * 24
    frontend = model.FrontEnd(start_words)
    store = list(words)
    for number, (start, length, replaced) in enumerate(plan):
        taken, outputs = int(frozen[number][0]), int(frozen[number][1])
        stops = re.findall(r"^STOP (\w+)", segments[number], flags=re.M)
        at_pair = stops[-1:] == ["pair"]
        if number < len(plan) - 1 and style != "bursty" and not at_pair:
            print("segment %d: the lane did not stop at a pair boundary" % number)
            failures += 1
        if at_pair and frozen[number][2] != "1":
            print("segment %d: stopped after %d of %d samples, pair boundary %s" % (number, taken, length, frozen[number][2]))
            failures += 1
        rtl_symbols = [int(v) for v in re.findall(r"^SYM (\d+)", segments[number], flags=re.M)]
        frontend.stop_output = outputs
        expected = frontend.run(i[start:start + taken], q[start:start + taken])
        frontend.freeze()
        mismatch = next((k for k, (a, b) in enumerate(zip(expected, rtl_symbols)) if a != b), None)
        if len(expected) != len(rtl_symbols) or mismatch is not None:
            print("segment %d: %d symbols expected, %d seen, first difference at %s"
                  % (number, len(expected), len(rtl_symbols), mismatch))
            failures += 1
        saved = {int(w): int(d, 16) for w, d in re.findall(r"^SAVE (\d+) ([0-9a-f]+)", segments[number + 1], flags=re.M)}
        expected_words = frontend.save()
        for word in range(8, 23):
            if saved.get(word) != expected_words[word - 8]:
                print("segment %d: word %d saved %s, model %016x" % (number, word, "%016x" % saved[word] if word in saved else "nothing", expected_words[word - 8]))
                failures += 1
        for word in range(8, 32):
            store[word] = replaced.get(word, saved.get(word, 0))
        frontend.load(list(words[:8]) + store[8:])
        print("segment %d: %d samples, %d outputs, %d symbols compared" % (number, taken, outputs, len(rtl_symbols)))
    return failures


def main():
    # --stub FILE puts a stand-in decoder in place of the decoder's RTL
    stub = sys.argv[sys.argv.index("--stub") + 1] if "--stub" in sys.argv[1:] else None
    os.makedirs(BUILD, exist_ok=True)
    failures = 0
    cases = [(3, "fifo", [24000, 9000]), (5, "fastest", [12000, 5000]), (8, "random", [8000, 6000]),
             (11, "bursty", [6000, 3000])]
    for seed, style, segments in cases:
        words, i, q, plan = build_case(seed, style, segments)
        output = simulate(stub)
        bench_failures = len(re.findall(r"^FAIL", output, flags=re.M))
        for line in re.findall(r"^(?:FAIL|TRANSFER|FROZEN|QUEUE).*", output, flags=re.M):
            print("  " + line)
        result = compare(words, i, q, plan, output, style) + bench_failures
        queue = re.search(r"^QUEUE (\d+)", output, flags=re.M)
        if style == "bursty" and (queue is None or int(queue.group(1)) == 0):
            print("the bursty case never had two frequency updates waiting")
            result += 1
        print("case %s seed %d: %s" % (style, seed, "pass" if result == 0 else "FAIL"))
        failures += result
    print("PASS" if failures == 0 else "FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
