#!/usr/bin/env python3
"""Acquisition of the front-end model on three landers at Es/N0 10 dB: symbol errors and settling time."""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import lane_frontend as model  # noqa: E402
import transmitter as tx  # noqa: E402

SYMBOLS = 3000
SETTLED_AFTER = 2000
LIMIT = 0.05
WINDOW = 50


def trial(carrier, doppler, ppm, phase, start, seed, nominal_error):
    samples = int(SYMBOLS * tx.SAMPLE_RATE / tx.SYMBOL_RATE) + 200
    others = [c for c in (-12e6, 0.0, 12e6) if c != carrier]
    landers = [tx.Lander(carrier, doppler_hz=doppler, phase_deg=phase, ppm=ppm, first_symbol_sample=-start, seed=seed),
               tx.Lander(others[0], doppler_hz=-3000, phase_deg=40, ppm=20, first_symbol_sample=-1.7, seed=seed + 1),
               tx.Lander(others[1], doppler_hz=7000, phase_deg=200, ppm=-50, first_symbol_sample=-5.2, seed=seed + 2)]
    i, q = tx.digitize(landers, samples, seed)
    frontend = model.FrontEnd(model.setup_words(carrier + nominal_error) + [0] * 24)
    hard = (np.array(frontend.run(i, q)) >= 4).astype(int)
    sent = np.asarray(tx.encode(landers[0].bits)[0])

    # the first interpolants come from an empty line, so the alignment is searched over a few symbols
    best = None
    for lag in range(-6, 7):
        a = hard[max(0, lag):]
        b = sent[max(0, -lag):]
        length = min(len(a), len(b))
        errors = (a[:length] != b[:length]).astype(float)
        if errors[-1000:].mean() > 0.5:
            errors = 1.0 - errors
        if best is None or errors[-1000:].mean() < best.mean():
            best = errors[:length]
    late = best[SETTLED_AFTER:].mean()
    rate = np.convolve(best, np.ones(WINDOW) / WINDOW, "valid")
    high = np.nonzero(rate > LIMIT)[0]
    settled = 0 if len(high) == 0 else int(high[-1]) + WINDOW
    return late, settled, frontend.costas_integrator * tx.SAMPLE_RATE / 2 ** 32


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nominal-error", type=float, default=0.0, help="NCO nominal frequency error in Hz")
    args = parser.parse_args()
    runs = []
    for doppler in (0, 10000, -10000, 5000):
        for phase in (0, 90, 135):
            for start in (0.3, 2.4, 4.9, 7.6):
                runs.append((0.0, doppler, phase, start))
    for carrier in (12e6, -12e6):
        for doppler in (10000, -10000):
            for phase in (0, 90):
                for start in (0.3, 4.9):
                    runs.append((carrier, doppler, phase, start))
    worst_rate, worst_settled, misses = 0.0, 0, 0
    for carrier, doppler, phase, start in runs:
        ppm = 100 if doppler > 0 else -100
        seed = abs(7 + doppler // 1000 + phase) + int(start * 10) + int(abs(carrier) / 1e5)
        late, settled, integrator = trial(carrier, doppler, ppm, phase, start, seed, args.nominal_error)
        worst_rate = max(worst_rate, late)
        worst_settled = max(worst_settled, settled)
        verdict = "ok" if late < LIMIT and settled <= SETTLED_AFTER else "MISS"
        misses += verdict != "ok"
        print("carrier %+5.0f MHz, doppler %6d Hz, phase %3d, start %.1f: error rate after %d %.4f, "
              "settled at %4d, Costas integrator %7.0f Hz  %s" % (carrier / 1e6, doppler, phase, start,
                                                                SETTLED_AFTER, late, settled, integrator,
                                                                verdict))
    print("FIGURE worst_error_rate %.4f" % worst_rate)
    print("FIGURE worst_settling_symbols %d" % worst_settled)
    print("PASS" if misses == 0 else "FAIL %d runs" % misses)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
