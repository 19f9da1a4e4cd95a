#!/usr/bin/env python3
"""Carrier pull-in of one band: phase steps and carrier offsets after lock.

Each case acquires on random symbols at three quarters of the nominal levels
with uniform noise of -2 to 2 on each rail, as the bench's pullin run sends
them, from the default sets scaled to match, resumes in blind mode and follows
the top's lock rule on windows of 1,024 symbols, under which a locked band
unlocks on the second window in a row above the unlock threshold. The source
then turns by each step in turn, out and back, and finally runs at a carrier offset of
+0.001 turn per symbol, none, and -0.001 turn per symbol. A change passes when the band is locked with its last window below the lock
threshold 4,096 symbols after it, and then stays locked with at most one
wrong decision in 1,000 over the next 2,048 symbols.
"""

import argparse
import collections
import multiprocessing
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from eq_model import QAM16_LEVELS, QAM64_LEVELS, Band, acquire, default_start_sets, read_constants  # noqa: E402

GAIN = 0.75
NOISE = 2
LOCK = 0x4000
UNLOCK = 0x8000
WINDOW = 1024
SETTLE = 4096
FIRST_LOCK = 16384
TRACK_WARMUP = 2000
TRACK_SYMBOLS = 20000
HOLD = 2048
STEPS = (10, 20, 30)
OFFSET_TURNS = 0.001

# the top switches decision-directed mode about this many symbols after a window closes
SWITCH_DELAY = 30

# capture draws: symbols at 0.78 of the levels, so that no turned corner clips,
# and the live stream back about 4,500 symbols after the first captured one
DRAW_GAIN = 0.78
DRAW_SEED = 2800
DRAW_RESUME = 4500
CAPTURE_LIMIT = 16384


class Source:
    def __init__(self, seed, qam16, num_taps):
        self.rng = np.random.default_rng(seed)
        self.levels = np.array(QAM16_LEVELS if qam16 else QAM64_LEVELS)
        self.phase = 0.0
        self.turns_per_symbol = 0.0
        self.noise = NOISE
        self.centre_late = (num_taps // 2) % 2 == 0
        self.sent = []

    def next(self):
        index = self.rng.integers(0, len(self.levels), 2)
        self.sent.append((int(self.levels[index[0]]), int(self.levels[index[1]])))
        value = GAIN * complex(self.levels[index[0]], self.levels[index[1]]) * np.exp(2j * np.pi * self.phase)
        self.phase += self.turns_per_symbol
        noise = self.rng.integers(-self.noise, self.noise + 1, 2)
        rail_i = int(np.clip(np.round(value.real) + noise[0], -128, 127))
        rail_q = int(np.clip(np.round(value.imag) + noise[1], -128, 127))
        if self.centre_late:
            return (0, 0), (rail_i, rail_q)
        return (rail_i, rail_q), (0, 0)


class LockedBand:
    """A band in the live stream under the top's lock rule.

    With second_window off the band unlocks on the first window above the
    threshold, as before release 1.3.
    """

    def __init__(self, constants, qam16, seed, lock=LOCK, unlock=UNLOCK, second_window=True, noise=NOISE):
        self.band = Band(constants, qam16=qam16)
        self.source = Source(seed, qam16, self.band.num_taps)
        self.source.noise = noise
        self.lag = (self.band.num_taps // 2) // 2
        self.lock = lock
        self.unlock = unlock
        self.second_window = second_window
        self.locked = False
        self.over = False
        self.window = 0
        self.count = 0
        self.last_sum = None
        self.switch_at = None
        self.decisions = []
        self.quadrant = 0

    def acquire(self):
        block = [self.source.next() for _ in range(WINDOW)]
        self.source.sent.clear()
        sets = [[(round(tap_i / GAIN), tap_q) for tap_i, tap_q in taps] for taps in default_start_sets(self.band.num_taps)]
        acquire(self.band, block, sets, 1)

    def run(self, symbols):
        for _ in range(symbols):
            if self.switch_at is not None and self.count >= self.switch_at:
                self.band.dd_mode = self.locked
                self.switch_at = None
            out = self.band.clock(self.source.next())
            self.decisions.append(out["d"])
            self.window += out["power"]
            self.count += 1
            if self.count % WINDOW == 0:
                self.last_sum = self.window
                self.window = 0
                self.close_window()
                self.switch_at = self.count + SWITCH_DELAY

    def close_window(self):
        above = self.locked and self.last_sum > self.unlock
        if not self.locked and self.last_sum < self.lock:
            self.locked = True
        elif above and (self.over or not self.second_window):
            self.locked = False
        self.over = above

    def wrong_since(self, start, quadrant=None):
        quadrant = self.quadrant if quadrant is None else quadrant
        wrong = 0
        for n in range(max(start, self.lag), self.count):
            d_i, d_q = self.decisions[n]
            for _ in range(quadrant):
                d_i, d_q = -d_q, d_i
            wrong += (d_i, d_q) != self.source.sent[n - self.lag]
        return wrong

    def settle_quadrant(self):
        """The quarter turn that the band settled on at first lock, as the FEC decoder finds it."""
        start = self.count - WINDOW
        self.quadrant = min(range(4), key=lambda quadrant: self.wrong_since(start, quadrant))


def trial(constants, qam16, seed, steps):
    """Results of one band through the whole schedule, one row per change."""
    unit = locked_unit(constants, qam16, seed)
    rows = [("lock", unit.locked and unit.band.dd_mode, unit.last_sum, unit.wrong_since(unit.count - WINDOW))]
    changes = []
    for step in steps:
        changes += [("%+d deg" % step, step, 0.0), ("%+d deg" % -step, -step, 0.0)]
    changes += [("%+g turn" % turns, 0, turns) for turns in (OFFSET_TURNS, 0.0, -OFFSET_TURNS)]
    for name, degrees, turns in changes:
        unit.source.phase += degrees / 360.0
        unit.source.turns_per_symbol = turns
        unit.run(SETTLE)
        locked = unit.locked and unit.band.dd_mode and unit.last_sum < LOCK
        start = unit.count
        held = True
        for _ in range(HOLD // WINDOW):
            unit.run(WINDOW)
            held = held and unit.locked
        wrong = unit.wrong_since(start)
        rows.append((name, locked and held, unit.last_sum, wrong))
    return rows


def locked_unit(constants, qam16, seed, capture_degrees=0.0, **settings):
    unit = LockedBand(constants, qam16, seed, **settings)
    unit.source.phase = capture_degrees / 360.0
    unit.acquire()
    for _ in range(FIRST_LOCK // WINDOW):
        unit.run(WINDOW)
        if unit.locked and unit.band.dd_mode:
            break
    unit.run(WINDOW)
    unit.settle_quadrant()
    return unit


def step_passes(job):
    """One phase step from a locked band: back in lock with no slip."""
    constants, qam16, seed, degrees = job
    unit = locked_unit(constants, qam16, seed)
    unit.source.phase += degrees / 360.0
    unit.run(SETTLE)
    locked = unit.locked and unit.band.dd_mode and unit.last_sum < LOCK
    start = unit.count
    unit.run(HOLD)
    return locked and unit.locked and unit.wrong_since(start) <= HOLD // 1000


def capture_locks(job):
    """Acquisition on a block turned by the given phase: locked with no wrong decision."""
    constants, qam16, seed, degrees = job
    unit = locked_unit(constants, qam16, seed, degrees)
    locked = unit.locked and unit.band.dd_mode and unit.last_sum < LOCK
    return locked and unit.wrong_since(unit.count - WINDOW) <= WINDOW // 1000


def capture_sweep(constants, seeds, workers):
    """Acquisition from a carrier phase of 0 to 85 degrees in steps of 5."""
    jobs = [(constants, qam16, 400 + seed, degrees) for qam16 in (False, True) for seed in range(seeds) for degrees in range(0, 90, 5)]
    with multiprocessing.Pool(workers) as pool:
        results = pool.map(capture_locks, jobs)
    failing = collections.defaultdict(list)
    for (_, qam16, seed, degrees), good in zip(jobs, results):
        if not good:
            failing[qam16].append((seed, degrees))
    for qam16 in (False, True):
        print(
            "%s: acquisition from 0 to 85 degrees, %d seeds; no lock at (seed, degrees) %s"
            % ("16-QAM" if qam16 else "64-QAM", seeds, failing[qam16] or "none")
        )
    return sum(len(value) for value in failing.values())


def gaussian_stream(rng, count, degrees, snr_db, gain):
    """Symbols at the given gain and carrier phase, each as itself then the mean of it and the next, with noise."""
    levels = np.array(QAM64_LEVELS)
    symbols = levels[rng.integers(0, 8, count + 1)] + 1j * levels[rng.integers(0, 8, count + 1)]
    symbols = gain * symbols * np.exp(1j * np.deg2rad(degrees))
    sigma = np.sqrt(np.mean(np.abs(symbols) ** 2) / 10.0 ** (snr_db / 10.0) / 2.0)
    noise = sigma * (rng.standard_normal((count, 2)) + 1j * rng.standard_normal((count, 2)))
    pairs = np.stack([symbols[:-1], (symbols[:-1] + symbols[1:]) / 2.0], axis=1) + noise
    rails = np.clip(np.round(np.stack([pairs.real, pairs.imag], axis=-1)), -128, 127).astype(int)
    return [((int(p[0][0]), int(p[0][1])), (int(p[1][0]), int(p[1][1]))) for p in rails]


def draw_locks(job):
    """One 64-QAM band from the first captured symbol: locked within CAPTURE_LIMIT symbols."""
    constants, seed, degrees, snr_db = job
    rng = np.random.default_rng(seed)
    band = Band(constants)
    stream = gaussian_stream(rng, CAPTURE_LIMIT, degrees, snr_db, DRAW_GAIN)
    sets = [[(round(tap_i / DRAW_GAIN), tap_q) for tap_i, tap_q in taps] for taps in default_start_sets(band.num_taps)]
    acquire(band, stream[:WINDOW], sets, 1)
    locked = False
    window = 0
    switch_at = None
    sums = []
    for count, sample in enumerate(stream[DRAW_RESUME:], start=1):
        if switch_at is not None and count >= switch_at:
            band.dd_mode = locked
            switch_at = None
        window += band.clock(sample)["power"]
        if count % WINDOW == 0:
            sums.append(window)
            locked = locked or window < LOCK
            window = 0
            switch_at = count + SWITCH_DELAY
    return locked and band.dd_mode, sums[-1]


def capture_draws(constants, draws, workers):
    """Random 64-QAM captures from 20 to 30 degrees of either sign at 32 to 36 dB, six bands a draw."""
    rng = np.random.default_rng(DRAW_SEED)
    jobs = []
    for number in range(6 * draws):
        degrees = int(rng.integers(20, 31)) * (1 if rng.integers(0, 2) else -1)
        jobs.append((constants, DRAW_SEED + 1 + number, degrees, float(rng.uniform(32.0, 36.0))))
    with multiprocessing.Pool(workers) as pool:
        results = pool.map(draw_locks, jobs)
    failing = [(job[2], last) for job, (good, last) in zip(jobs, results) if not good]
    print(
        "64-QAM captures at 20 to 30 degrees, %d bands: %d never lock within %d symbols%s"
        % (len(jobs), len(failing), CAPTURE_LIMIT, "; (degrees, last window) %s" % failing if failing else "")
    )
    return len(failing)


def sweep(constants, seeds, workers):
    """Largest step, in whole degrees, up to which every step of either sign passes."""
    jobs = [
        (constants, qam16, 400 + seed, sign * degrees)
        for qam16 in (False, True)
        for seed in range(seeds)
        for degrees in range(1, 46)
        for sign in (1, -1)
    ]
    with multiprocessing.Pool(workers) as pool:
        results = pool.map(step_passes, jobs)
    failing = collections.defaultdict(list)
    for (_, qam16, seed, degrees), good in zip(jobs, results):
        if not good:
            failing[qam16].append(degrees)
    for qam16 in (False, True):
        first = min((abs(degrees) for degrees in failing[qam16]), default=46)
        print(
            "%s: every step of 1 to %d degrees passes in %d seeds; failing steps %s"
            % ("16-QAM" if qam16 else "64-QAM", first - 1, seeds, sorted(failing[qam16], key=abs) or "none")
        )


def tracking(job):
    """Mean error power and symbol error rate in decision-directed tracking at one SNR."""
    constants, qam16, seed, snr_db = job
    rng = np.random.default_rng(seed)
    levels = np.array(QAM16_LEVELS if qam16 else QAM64_LEVELS)
    sigma = np.sqrt(2.0 * np.mean(levels.astype(float) ** 2) / 10.0 ** (snr_db / 10.0) / 2.0)
    band = Band(constants, qam16=qam16)
    taps = [(0, 0)] * band.num_taps
    taps[band.num_taps // 2] = (4096, 0)
    band.restart(taps)
    band.dd_mode = True
    lag = (band.num_taps // 2) // 2
    late = (band.num_taps // 2) % 2 == 0
    sent = []
    power = 0
    wrong = 0
    counted = 0
    for n in range(TRACK_WARMUP + TRACK_SYMBOLS):
        index = rng.integers(0, len(levels), 2)
        sent.append((int(levels[index[0]]), int(levels[index[1]])))
        noise = sigma * rng.standard_normal(2)
        rail_i = int(np.clip(np.round(sent[-1][0] + noise[0]), -128, 127))
        rail_q = int(np.clip(np.round(sent[-1][1] + noise[1]), -128, 127))
        sample = ((0, 0), (rail_i, rail_q)) if late else ((rail_i, rail_q), (0, 0))
        out = band.clock(sample)
        if n >= TRACK_WARMUP:
            power += out["power"]
            wrong += out["d"] != sent[n - lag]
            counted += 1
    return power / counted, wrong / counted


def tracking_table(constants, seeds, workers):
    """Tracking of this design beside release 1.0's detector, on the same symbols and noise."""
    before = dict(constants)
    before["PULL_IN_T_QAM64"] = before["PULL_IN_T_QAM16"] = 8192
    points = [(False, snr) for snr in (20, 22, 24, 30)] + [(True, snr) for snr in (14, 16, 18, 24)]
    jobs = [(design, qam16, 500 + seed, snr) for qam16, snr in points for design in (constants, before) for seed in range(seeds)]
    with multiprocessing.Pool(workers) as pool:
        results = pool.map(tracking, jobs)
    print("order   SNR dB   MSE now   MSE 1.0   SER now    SER 1.0")
    for number, (qam16, snr) in enumerate(points):
        chunk = results[2 * seeds * number : 2 * seeds * (number + 1)]
        now = np.mean(chunk[:seeds], axis=0)
        then = np.mean(chunk[seeds:], axis=0)
        print(
            "%-7s %6d %9.1f %9.1f %9.5f %9.5f"
            % ("16-QAM" if qam16 else "64-QAM", snr, now[0], then[0], now[1], then[1])
        )


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--steps", default=",".join(str(step) for step in STEPS))
    parser.add_argument("--pull-in-threshold", type=int, help="PULL_IN_T at both orders; 8192 never pulls in")
    parser.add_argument("--sweep", action="store_true", help="single steps of 1 to 45 degrees of either sign")
    parser.add_argument("--capture-sweep", action="store_true", help="acquisition from carrier phases of 0 to 85 degrees")
    parser.add_argument("--tracking", action="store_true", help="tracking at low SNR beside release 1.0's detector")
    parser.add_argument("--capture-draws", type=int, help="this many draws of six random 64-QAM captures at 20 to 30 degrees")
    parser.add_argument("--workers", type=int, default=4)
    args = parser.parse_args()
    constants = read_constants()
    if args.pull_in_threshold is not None:
        constants["PULL_IN_T_QAM64"] = args.pull_in_threshold
        constants["PULL_IN_T_QAM16"] = args.pull_in_threshold
    if args.sweep:
        sweep(constants, args.seeds, args.workers)
        return 0
    if args.tracking:
        tracking_table(constants, args.seeds, args.workers)
        return 0
    if args.capture_draws:
        return 1 if capture_draws(constants, args.capture_draws, args.workers) else 0
    if args.capture_sweep:
        return 1 if capture_sweep(constants, args.seeds, args.workers) else 0
    steps = [int(step) for step in args.steps.split(",")]

    failed = 0
    for qam16 in (False, True):
        for seed in range(args.seeds):
            rows = trial(constants, qam16, 400 + seed, steps)
            text = []
            for name, good, last, wrong in rows:
                good = good and wrong <= HOLD // 1000
                failed += not good
                text.append("%s %s (%s, %d wrong)" % (name, "ok" if good else "FAIL", last, wrong))
            print("%s seed %d: %s" % ("16-QAM" if qam16 else "64-QAM", seed, "; ".join(text)))
    print("PULL-IN %s" % ("PASS" if failed == 0 else "FAIL (%d)" % failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
