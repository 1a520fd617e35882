#!/usr/bin/env python3
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import gen_cases as cases  # noqa: E402

# FOUR TAPS
cases.TAPS = 4
cases.D_REF = 2
cases.LATENCY_EXTRA = 12 + 2
CHIRPS = 10
LENGTH = 1024
# a larger mismatch than the main runs, so that the first samples start far from the match
MISMATCH = [dict(gain=1.2, phase_deg=20.0, delay=0.6), dict(gain=0.85, phase_deg=-15.0, delay=-0.5)]


def build():
    r = cases.Run("converge", 14000, seed=91)
    # MU_SHIFT 0 asks for a step of 1, which the hardware clamps to 1/2 at four taps.
    # Both channels go out on LG without a crossfade, so the equalizer output is on the pins.
    t = r.power_up([(cases.CHIRP_LEN, LENGTH), (cases.CTRL, 0x0003 | (2 << 2) | (2 << 4)),
                    (cases.MU_SHIFT, 0), (cases.XFADE, 0)])
    start = t + cases.FIRST_CHIRP_LAG
    tone = [[(1500.0, 0.043, 0.3)], [(1300.0, -0.117, 2.0)]]
    for k in range(CHIRPS):
        base = start + LENGTH * k
        r.stim.chirp_marker(base)
        for channel in range(2):
            r.stim.tones(channel, base, LENGTH, [(a, f, p + 2 * np.pi * f * LENGTH * k) for a, f, p in tone[channel]],
                         noise=1.0, **MISMATCH[channel])
    tail = cases.drained(start, LENGTH * CHIRPS, LENGTH)
    for channel in range(2):
        for slot in range(4):
            r.tap_command(tail, channel, 0, slot, cases.TAP_READ)
    return cases.finish(r), start


def convergence(r, start):
    """Error power of the equalized LG against HG, per chirp, in dB below the signal."""
    figures = []
    first_window = []
    for channel in range(2):
        pins = r.stim.pins[channel]
        rows = []
        for k in range(CHIRPS):
            first = start + LENGTH * k
            inputs = np.arange(first, first + LENGTH)
            outputs = inputs + LENGTH + cases.LATENCY_EXTRA
            out_i = r.out[channel, 0, outputs].astype(np.int64)
            out_q = r.out[channel, 1, outputs].astype(np.int64)
            out_i = np.where(out_i >= 32768, out_i - 65536, out_i)
            out_q = np.where(out_q >= 32768, out_q - 65536, out_q)
            error = (out_i - pins["hg_i"][inputs]) ** 2 + (out_q - pins["hg_q"][inputs]) ** 2
            signal = pins["hg_i"][inputs] ** 2 + pins["hg_q"][inputs] ** 2
            rows.append(10 * np.log10(error.mean() / signal.mean()))
            if k == 0:
                first_window.append(10 * np.log10(error[:16].mean() / signal[:16].mean()))
        figures.append(rows)
    return figures, first_window


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: tests/unit/gen_unit.py CASE_FOLDER")
    output = sys.argv[1]
    cases.CASES = output
    r, start = build()
    r.check_quiet()
    r.simulate(cases.load_model())
    r.write_files()
    print(r.summary())

    # the configuration sweep of the fix set, at 8 ns
    cases.set_period(8000)
    sweep = cases.FIX_RUNS["config_at_chirp_start"]()
    sweep.check_quiet()
    sweep.simulate(cases.load_model())
    sweep.write_files()
    print(sweep.summary())

    failed = False
    figures, first_window = convergence(r, start)
    for channel, rows in enumerate(figures):
        print(f"ch{channel} error, first 16 samples {first_window[channel]:.1f} dB, then per chirp (dB): "
              + " ".join(f"{value:.1f}" for value in rows))
        if not (rows[-1] < first_window[channel] - 15 and rows[-1] < -30 and max(rows[CHIRPS // 2:]) < rows[-1] + 3):
            print(f"ch{channel}: the model does not converge and stay converged")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
