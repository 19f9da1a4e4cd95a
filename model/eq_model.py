"""Cycle-exact reference model of one Tabla-EQ band and of the top's lock rule.

The band follows the number formats, loop budgets and order of updates of the
design plan. We step it one clock at a time on the equalizer input (the FIR's
delay-line input register), so a tap update lands 14 cycles after its token
and a phase update reaches the rotation coefficient 12 cycles after it.
"""

import math
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

QAM64_LEVELS = (-112, -80, -48, -16, 16, 48, 80, 112)
QAM16_LEVELS = (-96, -32, 32, 96)

# Gray bits b0 b1 b2 per rail, indexed like the levels above
QAM64_BITS = (0b111, 0b110, 0b100, 0b101, 0b001, 0b000, 0b010, 0b011)
QAM16_BITS = (0b11, 0b10, 0b00, 0b01)

TAP_LATENCY = 14
PHASE_LATENCY = 10
COEF_LEAD = 3

# MODE.short_trials, from the register map
SHORT_TRIAL_SYMBOLS = 128
SHORT_TRIAL_PAUSE = 20


def read_constants(path=ROOT / "rtl" / "eq_pkg.sv"):
    constants = {}
    pattern = re.compile(r"localparam\s+(?:int|logic\s*\[[^\]]*\])\s+(\w+)\s*=\s*([^;]+);")
    for match in pattern.finditer(Path(path).read_text()):
        text = match.group(2).strip().replace("_", "")
        sized = re.fullmatch(r"\d*'([hdb])([0-9a-fA-F]+)", text)
        if sized:
            base = {"h": 16, "d": 10, "b": 2}[sized.group(1)]
            constants[match.group(1)] = int(sized.group(2), base)
        elif re.fullmatch(r"-?\d+", text):
            constants[match.group(1)] = int(text)
    return constants


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def coefficient(phase):
    k = (phase & 0xFFFF) >> 6
    angle = 2.0 * math.pi * k / 1024.0
    return round_half_away(256.0 * math.cos(angle)), round_half_away(256.0 * math.sin(angle))


def slice_rail(z, qam16):
    if qam16:
        return max(-96, min(96, ((z >> 6) << 6) + 32))
    return max(-112, min(112, ((z >> 5) << 5) + 16))


def region_rail(z, qam16, level_mean):
    """Level of the blind error's region, against boundaries of 1/2, 1 and 3/2 of the mean rail magnitude.

    A negative rail's magnitude is its ones' complement, so that a rail on a
    boundary falls where the slicer puts it.
    """
    middle = level_mean >> 9
    low = level_mean >> 10
    magnitude = z if z >= 0 else ~z
    if qam16:
        level = 96 if magnitude >= middle else 32
    elif magnitude >= middle + low:
        level = 112
    elif magnitude >= middle:
        level = 80
    elif magnitude >= low:
        level = 48
    else:
        level = 16
    return level if z >= 0 else -level


def llr_rail(v, qam16):
    fields = [sat(v >> 3, 4), sat((64 - abs(v)) >> 3, 4)]
    if qam16:
        fields.append(0)
    else:
        fields.append(sat((32 - abs(abs(v) - 64)) >> 3, 4))
    return fields


def llr_word(z_i, z_q, qam16, quadrant):
    v_i, v_q = z_i, z_q
    for _ in range(quadrant & 3):
        v_i, v_q = -v_q, v_i
    word = 0
    for position, field in enumerate(llr_rail(v_i, qam16) + llr_rail(v_q, qam16)):
        word |= (field & 0xF) << (4 * position)
    return word


def default_start_sets(num_taps):
    centre = num_taps // 2
    sets = []
    for position in (centre, centre - 1, centre + 1):
        taps = [(0, 0)] * num_taps
        taps[position] = (4096, 0)
        sets.append(taps)
    return sets


class Band:
    """One band's equalizer, error unit, tap update, carrier loop and demapper."""

    def __init__(self, constants, num_taps=None, qam16=False, quadrant=0, step_hold=False):
        self.k = constants
        self.num_taps = num_taps or constants["NUM_TAPS_DEFAULT"]
        self.qam16 = qam16
        self.quadrant = quadrant
        self.step_hold = step_hold
        self.dd_mode = False
        self.filter_uses_new_integrator = True
        self.cycle = 0
        self.table_indices = set()
        self.peak_z = 0
        self.peak_magnitude = 0
        self.restart([(0, 0)] * self.num_taps)

    def restart(self, taps):
        self.taps = [tuple(tap) for tap in taps]
        self.line = [(0, 0)] * self.num_taps
        self.phase = 0
        self.integrator = 0
        self.radius_mean = self.k["RADIUS_QAM16"] if self.qam16 else self.k["RADIUS_QAM64"]
        self.smoother = self.k["SMOOTH_RESTART"]
        self.level_mean = self.k["LEVEL_MEAN_RESTART"]
        self.tap_pending = {}
        self.phase_pending = {}

    def step_index(self):
        if self.step_hold:
            return 0
        h = self.smoother
        if h >= self.k["STEP_T0"]:
            return 0
        if h >= self.k["STEP_T1"]:
            return 1
        if h >= self.k["STEP_T2"]:
            return 2
        return 3

    def clock(self, sample=None, adapt=True, cost=False):
        """Advance one cycle; sample is None or ((s0_i, s0_q), (s1_i, s1_q))."""
        t = self.cycle
        self.cycle += 1

        # tap updates of tokens from cycle t - 14
        for delta in self.tap_pending.pop(t, ()):
            self.taps = [
                (sat(w_i - d_i, 16), sat(w_q - d_q, 16))
                for (w_i, w_q), (d_i, d_q) in zip(self.taps, delta)
            ]

        # phase of tokens up to cycle t - 9 reaches the coefficient of t + 3
        for f in self.phase_pending.pop(t + COEF_LEAD - 2, ()):
            self.phase = (self.phase + f) & 0xFFFF

        if sample is None:
            return None

        s0, s1 = sample
        line = [s1, s0] + self.line[:-2]
        self.line = line[: self.num_taps]
        return self.token(t, adapt, cost)

    def token(self, t, adapt, cost):
        k = self.k
        qam16 = self.qam16

        # FIR
        acc_i = 0
        acc_q = 0
        for (w_i, w_q), (x_i, x_q) in zip(self.taps, self.line):
            acc_i += w_i * x_i - w_q * x_q
            acc_q += w_i * x_q + w_q * x_i
        y_i = sat((acc_i + 2048) >> 12, 10)
        y_q = sat((acc_q + 2048) >> 12, 10)

        # rotation and slicing
        c, s = coefficient(self.phase)
        self.table_indices.add((self.phase >> 6) & 0xFF)
        z_i = sat((y_i * c + y_q * s + 128) >> 8, 10)
        z_q = sat((y_q * c - y_i * s + 128) >> 8, 10)
        d_i = slice_rail(z_i, qam16)
        d_q = slice_rail(z_q, qam16)

        # error
        m = self.step_index()
        pull_in = self.smoother >= (k["PULL_IN_T_QAM16"] if qam16 else k["PULL_IN_T_QAM64"])
        shift = k["SHIFT_BLIND"] + m
        error = []
        for z, d in ((z_i, d_i), (z_q, d_q)):
            if self.dd_mode:
                e = sat(((z - d) << k["DD_GAIN"]) >> shift, 12)
            else:
                q = z >> 2
                r = region_rail(z, qam16, self.level_mean) >> 2
                g = sat(q * q - r * r, 12)
                e = sat((z * g) >> shift, 12)
            error.append(e)
        e_i, e_q = error
        self.level_mean += abs(z_i) + abs(z_q) - (self.level_mean >> k["LEVEL_MEAN_SHIFT"])
        u_i = sat((e_i * c - e_q * s + 128) >> 8, 12)
        u_q = sat((e_q * c + e_i * s + 128) >> 8, 12)

        # smoother, after this token's step index is taken
        self.peak_z = max(self.peak_z, abs(z_i), abs(z_q))
        self.peak_magnitude = max(self.peak_magnitude, abs(z_i - d_i) + abs(z_q - d_q))
        a = min(abs(z_i - d_i) + abs(z_q - d_q), 255)
        self.smoother = self.smoother + (((a << 4) - self.smoother) >> 5)

        # tap update lands 14 cycles on
        if adapt:
            half = 1 << (k["SHIFT_UPDATE"] - 1)
            delta = []
            for x_i, x_q in self.line:
                p_i = u_i * x_i + u_q * x_q
                p_q = u_q * x_i - u_i * x_q
                delta.append(((p_i + half) >> k["SHIFT_UPDATE"], (p_q + half) >> k["SHIFT_UPDATE"]))
            self.tap_pending.setdefault(t + TAP_LATENCY, []).append(delta)

        # carrier loop
        radius_square = z_i * z_i + z_q * z_q
        mean = self.radius_mean
        if qam16:
            outer = radius_square >= mean + (mean >> 2) + (mean >> 3)
        else:
            outer = radius_square >= (mean << 1) + (mean >> 5)
        self.radius_mean = mean + ((radius_square - mean) >> k["RADIUS_SHIFT"])
        if not pull_in:
            pd = z_q * d_i - z_i * d_q
        elif outer:
            corner = 96 if qam16 else 112
            pd = z_q * (corner if z_i >= 0 else -corner) - z_i * (corner if z_q >= 0 else -corner)
        else:
            pd = 0
        old_integrator = self.integrator
        self.integrator = sat(self.integrator + ((pd + (1 << (k["LOOP_KI"] - 1))) >> k["LOOP_KI"]), k["INTEG_W"])
        integrator = self.integrator if self.filter_uses_new_integrator else old_integrator
        f = (pd >> k["LOOP_KP"]) + integrator
        self.phase_pending.setdefault(t + PHASE_LATENCY, []).append(f)

        # cost and error power
        modulus = k["COST_RF_QAM16"] if qam16 else k["COST_RF_QAM64"]
        cost_term = 0
        if cost:
            for z in (z_i, z_q):
                q = z >> 2
                cost_term += ((q * q - modulus) >> 6) ** 2
        power = (z_i - d_i) ** 2 + (z_q - d_q) ** 2

        return {
            "z": (z_i, z_q),
            "d": (d_i, d_q),
            "llr": llr_word(z_i, z_q, qam16, self.quadrant),
            "power": power,
            "cost": cost_term,
            "step": m,
        }

    def drain(self, cycles):
        for _ in range(cycles):
            self.clock(None)


def run_trial(band, block, start_taps, passes, short_trials=False, powers=None):
    """One replay trial: restart, passes over the block, cost over the last pass.

    With short trials the replay pauses after every 128 symbols and restarts
    from the starting set. The error power of every token goes into powers
    when a list is given.
    """
    band.restart(start_taps)
    band.drain(1)
    total = 0
    count = passes * len(block)
    for n in range(count):
        if short_trials and n > 0 and n % SHORT_TRIAL_SYMBOLS == 0:
            band.drain(SHORT_TRIAL_PAUSE)
            band.restart(start_taps)
            band.drain(1)
        last = n >= count - len(block)
        out = band.clock(block[n % len(block)], adapt=True, cost=last)
        total = min(total + out["cost"], (1 << 32) - 1)
        if powers is not None:
            powers.append(out["power"])
    band.drain(band.k["DRAIN_CYCLES"])
    return total, list(band.taps)


def acquire(band, block, start_sets, passes):
    """Three trials and the load of the best, as the band control runs them."""
    costs = []
    snapshots = []
    best = 0
    for number, taps in enumerate(start_sets):
        cost, final = run_trial(band, block, taps, passes)
        costs.append(cost)
        snapshots.append(final)
        if number == 0 or cost < costs[best]:
            best = number
    band.restart(snapshots[best])
    band.drain(1)
    return costs, best, snapshots


def run_live(band, stream):
    """Live stream after RESUME: one entry per cycle, None for no symbol."""
    outputs = []
    for sample in stream:
        out = band.clock(sample, adapt=True, cost=False)
        if out is not None:
            outputs.append(out)
    return outputs


def aligned_sums(powers, length=1024):
    """Sums of consecutive windows from the first token on, as the band sends them."""
    return [sum(powers[start : start + length]) for start in range(0, len(powers) - length + 1, length)]


def window_sums(powers, length=1024):
    sums = []
    total = sum(powers[:length])
    sums.append(total)
    for start in range(1, len(powers) - length + 1):
        total += powers[start + length - 1] - powers[start - 1]
        sums.append(total)
    return sums
