#!/usr/bin/env python3
"""Unlock margin against phase steps of 10 to 12 degrees, and unlock and relock delays (review row T3).

A locked 64-QAM band takes each step at every window offset, held in
decision-directed mode, and we compare its window sums with those of the same
symbols and noise without the step. A sustained rise of the noise then shows
how long each lock rule takes to send decision-directed off and, after the
rise, on again.
"""

import argparse
import copy
import multiprocessing
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from eq_model import read_constants  # noqa: E402
from pull_in import NOISE, WINDOW, locked_unit  # noqa: E402

STEPS = (10, 11, 12)
NEVER = 1 << 40

# threshold pairs (lock, unlock): the reset values, and the pullin and t3 bench runs
THRESHOLDS = (("reset values", 0x2000, 0x4000), ("pullin and t3 runs", 0x4000, 0x8000))

# uniform noise on each rail: the bench's impaired source, and one near the sustained run's 36 dB
SOURCES = ((2, "about 32 dB"), (1, "about 36 dB"))

# the bench's t3rise run
RISE_NOISE = 8
RISE_SYMBOLS = 4 * WINDOW

# From a window's last symbol at the sample port to the command on the spine,
# band 5 being the slowest: 20 cycles to the lock unit and 2 more to the
# command, as the RTL simulation showed.
LATENCY = 22

# The lowest input rate that sends no loss message: 512 symbols, then 512 idle
# cycles, in every 1,024 cycles.
BURST = 512


def run_to(unit, count):
    """Runs the band to the given symbol count; (count, sum, locked) at each window close."""
    closes = []
    while unit.count < count:
        unit.run(min(count - unit.count, WINDOW - unit.count % WINDOW))
        if unit.count % WINDOW == 0:
            closes.append((unit.count, unit.last_sum, unit.locked))
    return closes


def step_job(job):
    """Sums of the step's window and the next, with and without the step, at every offset."""
    constants, seed, noise, spacing = job
    unit = locked_unit(constants, False, seed, noise=noise)
    unit.unlock = NEVER
    run_to(unit, unit.count + WINDOW)
    start = unit.count
    rows = []
    for degrees in STEPS:
        for sign in (1, -1):
            for offset in range(0, WINDOW, spacing):
                stepped = copy.deepcopy(unit)
                plain = copy.deepcopy(unit)
                run_to(stepped, start + offset)
                stepped.source.phase += sign * degrees / 360.0
                after = [entry[1] for entry in run_to(stepped, start + 2 * WINDOW)]
                before = [entry[1] for entry in run_to(plain, start + 2 * WINDOW)]
                rows.append((degrees, offset, after, before))
    return rows


def rise_job(job):
    """Symbols from the rise to decision-directed off, and from its end to on, at one offset."""
    constants, seed, offset, second_window = job
    unit = locked_unit(constants, False, seed, second_window=second_window)
    rise = unit.count + WINDOW + offset
    run_to(unit, rise)
    unit.source.noise = RISE_NOISE
    closes = run_to(unit, rise + RISE_SYMBOLS)
    unit.source.noise = NOISE
    closes += run_to(unit, rise + RISE_SYMBOLS + 3 * WINDOW)
    off = next((count for count, _, locked in closes if not locked), None)
    on = next((count for count, _, locked in closes if locked and count > rise + RISE_SYMBOLS), None)
    last = rise + RISE_SYMBOLS - 1
    return offset, second_window, off - 1 - rise if off else None, on - 1 - last if on else None


def cycles(symbols, full_rate):
    """Worst cycles from one symbol's entry to the entry of the symbol that many later."""
    if full_rate:
        return symbols
    return symbols + BURST * ((BURST - 1 + symbols) // BURST)


def step_figures(constants, noise, snr, seeds, spacing, workers):
    jobs = [(constants, 400 + seed, noise, spacing) for seed in range(seeds)]
    with multiprocessing.Pool(workers) as pool:
        rows = [row for part in pool.map(step_job, jobs) for row in part]
    normal = [sum_ for _, _, _, before in rows for sum_ in before]
    typical = int(np.mean(normal))
    highest = max(normal)
    print("Steps at noise -%d to %d (%s), %d seeds, both signs, offsets every %d symbols" % (noise, noise, snr, seeds, spacing))
    print("  normal locked window sum: mean %d, highest %d" % (typical, highest))
    print("  excess over the same window without the step, highest over seeds and signs:")
    print("    offset" + "".join("  %2d deg: step window   next" % degrees for degrees in STEPS))
    worst = {}
    for offset in range(0, WINDOW, spacing):
        line = "    %6d" % offset
        for degrees in STEPS:
            chosen = [(after[0] - before[0], after[1] - before[1]) for step, at, after, before in rows if step == degrees and at == offset]
            first = max(excess[0] for excess in chosen)
            second = max(excess[1] for excess in chosen)
            line += "  %19d %6d" % (first, second)
            both = max(min(excess) for excess in chosen)
            total = max(sum(excess) for excess in chosen)
            previous = worst.get(degrees, (0, 0, 0, 0))
            worst[degrees] = (max(previous[0], first), max(previous[1], second), max(previous[2], both), max(previous[3], total))
        print(line)
    for degrees in STEPS:
        first, second, both, total = worst[degrees]
        print(
            "  %d deg worst: step window %d, next window %d, both windows at least %d, the two together %d"
            % (degrees, first, second, both, total)
        )
    largest = max(value[3] for value in worst.values())
    for name, lock, unlock in THRESHOLDS:
        margin = unlock - typical
        first_over = sum(after[0] > unlock for _, _, after, _ in rows)
        both_over = sum(after[0] > unlock and after[1] > unlock for _, _, after, _ in rows)
        note = "" if highest < lock else ", and normal windows reach the lock threshold %d, so lock is not held" % lock
        print(
            "  %s (unlock %d): margin %d; worst excess of a step, both windows together, %.2f times the margin, %s twice it; "
            "step window above in %d of %d cases (release 1.2 unlocks), both windows above in %d (release 1.3 unlocks)%s"
            % (name, unlock, margin, largest / margin, "more than" if largest > 2 * margin else "within", first_over, len(rows), both_over, note)
        )


def rise_figures(constants, seeds, spacing, workers):
    jobs = [(constants, 400 + seed, offset, second) for seed in range(seeds) for offset in range(0, WINDOW, spacing) for second in (False, True)]
    with multiprocessing.Pool(workers) as pool:
        results = pool.map(rise_job, jobs)
    print(
        "Sustained rise, noise -%d to %d for %d symbols, %d seeds, rise offsets every %d symbols, %d cycles from a window's last symbol to the command"
        % (RISE_NOISE, RISE_NOISE, RISE_SYMBOLS, seeds, spacing, LATENCY)
    )
    for second, name, windows in ((False, "release 1.2", 2), (True, "release 1.3", 3)):
        chosen = [result for result in results if result[1] == second]
        if any(result[2] is None or result[3] is None for result in chosen):
            print("  %s: a case did not unlock or did not relock" % name)
            continue
        off = max(chosen, key=lambda result: result[2])
        on = max(chosen, key=lambda result: result[3])
        for full_rate, rate in ((True, "full rate"), (False, "512 in 1,024 cycles")):
            per_window = WINDOW if full_rate else 2 * WINDOW
            print(
                "  %s, %s: decision-directed off at worst %d cycles after the rise (offset %d; bound %d), on %d cycles after its end (offset %d; bound %d)"
                % (
                    name, rate,
                    cycles(off[2], full_rate) + LATENCY, off[0], windows * per_window + LATENCY,
                    cycles(on[3], full_rate) + LATENCY, on[0], 2 * per_window + LATENCY,
                )
            )


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--spacing", type=int, default=32, help="symbols between the window offsets tried")
    parser.add_argument("--workers", type=int, default=8)
    args = parser.parse_args()
    constants = read_constants()
    for noise, snr in SOURCES:
        step_figures(constants, noise, snr, args.seeds, args.spacing, args.workers)
    rise_figures(constants, max(1, args.seeds // 2), args.spacing, args.workers)
    return 0


if __name__ == "__main__":
    sys.exit(main())
