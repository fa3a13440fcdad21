#!/usr/bin/env python3
# Detector reference model

import math

import numpy as np

TAPS = 12
RECEIVERS = 4
BINS = 512
FILL = 3
MIN_SPACING = BINS + FILL
READ_OFFSET = 256
WARMUP_SAMPLES = 512
WL_MIN = 32
WL_MAX = 224
REPS_MAX = 16384
LOG_WORDS = 256
MBIST_LATENCY = 8
MBIST_IDLE = 8
ID_VALUE = 0x50524403

# Fixed latencies of the repetition schedule in clk cycles, named as in the
# specification. S = T + WS is the window's first sample and L its last.
TRIG_TO_SCH_PROF = 4
ESTIMATE_LATENCY = 14
EST_TO_DLY = 3
DELAY_CAPTURE_LATENCY = 1
DELAY_LOOP_BOUND = 24
PROFILE_FIRST_READ = 253
PROFILE_LAST_READ = 767
BIN_UPDATE_LATENCY = 264
REPETITION_DONE = 772
TRIG_TO_FIRST_BEAT = 783
PROFILE_FIXED_LATENCY = TRIG_TO_FIRST_BEAT - BINS

# Upper bound of a capture's busy time after its trigger, beyond CAP_OFF
CAPTURE_LATENCY = 2 * TAPS + 24

# Cycles between an event at the pins and its effect on a sticky flag, at most
FLAG_SETTLE = 40

# A rise of mbist_en at the pin in cycle c stops what is still running in cycle c + 2
MBIST_ACT = 2

IDLE = 0
CAPTURE = 1
ARMED = 2
READOUT = 3
STATE_NAMES = ("IDLE", "CAPTURE", "ARMED", "READOUT")

REG_ID = 0x00
REG_CTRL = 0x01
REG_STATUS = 0x02
REG_REPS = 0x03
REG_WIN_START = 0x04
REG_WIN_LEN = 0x05
REG_THRESH = 0x06
REG_CAP_OFF = 0x07
REG_REP_COUNT = 0x08
REG_TRIG_IGN = 0x09
REG_TMPL_WR = 0x0A
REG_LOG_PTR = 0x0B
REG_LOG_ADDR = 0x0C
REG_LOG_LO = 0x0D
REG_LOG_HI = 0x0E
REG_RO_MASK = 0x40
REG_TRIG_POL = 0x41
REG_EST = 0x10
REG_DLY = 0x14
REG_TMPL_RD = 0x20

CTRL_ARM = 1
CTRL_CAPTURE = 2

ALL_RECEIVERS = (1 << RECEIVERS) - 1

FIELD_MASKS = {
    REG_REPS: 0x3FFF,
    REG_WIN_START: 0xFF,
    REG_WIN_LEN: 0xFF,
    REG_THRESH: 0xFFFFFFFF,
    REG_CAP_OFF: 0xFF,
    REG_LOG_ADDR: 0xFF,
}

RESET_VALUES = {
    REG_REPS: 0,
    REG_WIN_START: 0,
    REG_WIN_LEN: 224,
    REG_THRESH: 0,
    REG_CAP_OFF: 0,
    REG_LOG_ADDR: 0,
}


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def envelope(i, q):
    a = abs(int(i))
    b = abs(int(q))
    return max(a, b) + (min(a, b) >> 1)


def tap_coefficient(code):
    sign = (code >> 3) & 3
    exponent = code & 7
    if sign == 1:
        return 1 << exponent
    if sign == 3:
        return -(1 << exponent)
    return 0


def quantize_template(samples):
    taps = len(samples)
    total = sum(samples)
    centred = [taps * s - total for s in samples]
    largest = max(abs(d) for d in centred)
    if largest == 0:
        return [0] * taps
    top = largest.bit_length() - 1
    codes = []
    for d in centred:
        if d == 0:
            codes.append(0)
            continue
        exponent = (abs(d).bit_length() - 1) - (top - 7)
        if exponent < 0:
            codes.append(0)
            continue
        sign = 0b01 if d > 0 else 0b11
        codes.append((sign << 3) | exponent)
    return codes


def correlate(env, codes):
    # Return y aligned with env: y[n] uses env[n - TAPS + 1 .. n], oldest first.
    coefficients = [tap_coefficient(c) for c in codes]
    taps = len(coefficients)
    env = np.asarray(env, dtype=np.int64)
    y = np.zeros(len(env), dtype=np.int64)
    for k, c in enumerate(coefficients):
        if c:
            shift = taps - 1 - k
            y[shift:] += c * env[:len(env) - shift]
    return y


def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return -quotient if (numerator < 0) != (denominator < 0) else quotient


def peak_estimate(y, start, length, threshold):
    # Find the first strict maximum of y[start .. start+length-1].
    best = 0
    for p in range(1, length):
        if y[start + p] > y[start + best]:
            best = p
    peak = int(y[start + best])
    if best == 0 or best == length - 1 or peak < threshold:
        return 256 * best, 1, best, 0
    a = peak - int(y[start + best - 1])
    b = peak - int(y[start + best + 1])
    fraction = divide_toward_zero(256 * (a - b), 2 * (a + b))
    return 256 * best + fraction, 0, best, fraction


def parabola_offset(before, peak, after):
    return (before - after) / (2.0 * (before - 2.0 * peak + after))


def corrected_delay(estimate, reference):
    return to_signed(estimate - reference, 17)


def split_delay(delay):
    return delay >> 8, delay & 255


def farrow(xm1, x0, xp1, xp2, mu):
    c3 = -xm1 + 3 * x0 - 3 * xp1 + xp2
    c2 = 3 * xm1 - 6 * x0 + 3 * xp1
    c1 = -2 * xm1 - 3 * x0 + 6 * xp1 - xp2
    c0 = 6 * x0
    v2 = c2 + ((c3 * mu) >> 8)
    v1 = c1 + ((v2 * mu) >> 8)
    v0 = c0 + ((v1 * mu) >> 8)
    return (v0 * 43691 + (1 << 17)) >> 18


def farrow_array(xm1, x0, xp1, xp2, mu):
    xm1 = np.asarray(xm1, dtype=np.int64)
    x0 = np.asarray(x0, dtype=np.int64)
    xp1 = np.asarray(xp1, dtype=np.int64)
    xp2 = np.asarray(xp2, dtype=np.int64)
    c3 = -xm1 + 3 * x0 - 3 * xp1 + xp2
    c2 = 3 * xm1 - 6 * x0 + 3 * xp1
    c1 = -2 * xm1 - 3 * x0 + 6 * xp1 - xp2
    c0 = 6 * x0
    v2 = c2 + ((c3 * mu) >> 8)
    v1 = c1 + ((v2 * mu) >> 8)
    v0 = c0 + ((v1 * mu) >> 8)
    return (v0 * 43691 + (1 << 17)) >> 18


def lagrange_float(xm1, x0, xp1, xp2, t):
    return (xm1 * (-t * (t - 1) * (t - 2) / 6.0)
            + x0 * ((t + 1) * (t - 1) * (t - 2) / 2.0)
            + xp1 * (-(t + 1) * t * (t - 2) / 2.0)
            + xp2 * ((t + 1) * t * (t - 1) / 6.0))


class Stream:
    """Samples at the top's pins, repeating with the period of its arrays."""

    def __init__(self, i, q, valid):
        self.i = np.asarray(i, dtype=np.int64)
        self.q = np.asarray(q, dtype=np.int64)
        self.valid = np.asarray(valid, dtype=np.int64)
        self.period = self.i.shape[1]

    def window(self, receiver, first, count):
        index = np.arange(first, first + count) % self.period
        valid = self.valid[receiver, index]
        return self.i[receiver, index] * valid, self.q[receiver, index] * valid, valid

    def envelope(self, receiver, first, count):
        i, q, _ = self.window(receiver, first, count)
        a = np.abs(i)
        b = np.abs(q)
        return np.maximum(a, b) + (np.minimum(a, b) >> 1)


class Repetition:
    def __init__(self, trigger, estimates, flags, delays, profiles):
        self.trigger = trigger
        self.estimates = estimates
        self.flags = flags
        self.delays = delays
        self.profiles = profiles


def process_repetition(stream, trigger, start, length, threshold, codes):
    window_first = trigger + start
    margin = len(codes) + 1
    estimates = []
    flags = []
    peaks = []
    for n in range(RECEIVERS):
        env = stream.envelope(n, window_first - margin, length + margin + 1)
        y = correlate(env, codes)
        estimate, flag, peak, fraction = peak_estimate(y, margin, length, threshold)
        estimates.append(estimate)
        flags.append(flag)
        peaks.append((peak, fraction))
    delays = [corrected_delay(e, estimates[0]) for e in estimates]
    delays[0] = 0
    profiles = []
    for n in range(RECEIVERS):
        whole, mu = split_delay(delays[n])
        assert -WL_MAX <= whole <= WL_MAX
        first = window_first + whole - 1
        i, q, _ = stream.window(n, first, BINS + FILL)
        result = []
        for component in (i, q):
            r = farrow_array(component[0:BINS], component[1:BINS + 1],
                             component[2:BINS + 2], component[3:BINS + 3], mu)
            result.append(r)
        profiles.append(result)
    return Repetition(trigger, estimates, flags, delays, profiles)


class Detector:
    """Register-level behaviour of prd_top against the clk cycle count."""

    def __init__(self, stream, taps=TAPS):
        self.stream = stream
        self.taps = taps
        self.codes = [0] * taps
        self.log = [None] * LOG_WORDS
        self.clk_reset(0, 0)

    # Reset of the clk domain
    def clk_reset(self, cycle, release):
        self.regs = dict(RESET_VALUES)
        self.codes = [0] * self.taps
        self.state = IDLE
        self.release = release
        self.samples_from = release
        self.mbist = False
        self.mbist_fall = None
        self.arm_cycle = None
        self.last_accepted = None
        self.trig_ignored = 0
        self.rep_count = 0
        self.rep_done = []
        self.accepted = 0
        self.ro_abort = 0
        self.capture_gap = 0
        self.est_flags = [0] * RECEIVERS
        self.est = [0] * RECEIVERS
        self.est_valid = [0] * RECEIVERS
        self.est_flag = [0] * RECEIVERS
        self.dly = [0] * RECEIVERS
        self.log_ptr = 0
        self.log_wrapped = 0
        self.log_capture = 0
        self.accumulators = None
        self.repetitions = []
        self.run_end = None
        self.readout_first = None
        self.working = None
        self.arm_window = (cycle, release)
        self.capture_end = None
        self.ro_mask = ALL_RECEIVERS
        self.run_mask = ALL_RECEIVERS
        self.trig_pol = 0
        self.alternatives = [None] * self.taps

    # Register writes
    def write(self, address, data, cycle, earliest=None):
        self.advance(cycle)
        if address in FIELD_MASKS:
            self.regs[address] = data & FIELD_MASKS[address]
        elif address == REG_RO_MASK:
            self.ro_mask = data & ALL_RECEIVERS
        elif address == REG_TRIG_POL:
            self.trig_pol = data & 1
        elif address == REG_CTRL:
            # Ignore a command with mbist_en high in its own cycle or the cycle before
            if self.state != IDLE or self.mbist or self.mbist_fall == cycle:
                return
            if data & CTRL_ARM:
                self.arm(cycle, earliest)
            elif data & CTRL_CAPTURE:
                self.state = CAPTURE
                self.capture_gap = 0
        elif address == REG_TMPL_WR:
            index = (data >> 8) & 31
            if self.state == IDLE and index < self.taps:
                self.codes[index] = data & 31
                self.alternatives[index] = None

    def arm(self, cycle, earliest=None):
        length = min(max(self.regs[REG_WIN_LEN], WL_MIN), WL_MAX)
        self.working = (self.regs[REG_WIN_START], length,
                        to_signed(self.regs[REG_THRESH], 32),
                        self.regs[REG_REPS] + 1, list(self.codes))
        self.run_mask = self.ro_mask
        self.state = ARMED
        self.arm_cycle = cycle
        self.arm_window = (cycle if earliest is None else earliest, cycle)
        self.trig_ignored = 0
        self.ro_abort = 0
        self.rep_count = 0
        self.rep_done = []
        self.accepted = 0
        self.est_valid = [0] * RECEIVERS
        self.log_ptr = 0
        self.log_wrapped = 0
        self.accumulators = None
        self.repetitions = []
        self.run_end = None
        self.readout_first = None

    # Register reads, with the mask of the bits that the rules fix
    def read(self, address, cycle, earliest=None, latest=None):
        value = self.read_value(address, cycle)
        if value is None:
            return 0, 0
        mask = 0xFFFFFFFF
        if address == REG_REP_COUNT and earliest is not None and latest is not None:
            if any(earliest <= done <= latest for done in self.rep_done):
                mask = 0
        if address == REG_STATUS and self.arm_window is None:
            mask &= ~0xF0
        elif address == REG_STATUS:
            first = earliest if earliest is not None else cycle
            last = latest if latest is not None else cycle
            for n in range(RECEIVERS):
                known = self.gap_flag(n, first, last)
                if known is None:
                    mask &= ~(1 << (4 + n))
                else:
                    value = (value & ~(1 << (4 + n))) | (known << (4 + n))
        return value, mask

    def gap_flag(self, receiver, first, last):
        """Flag from samples since ARM, None where a gap lies close to ARM or the read."""
        arm_first, arm_last = self.arm_window
        certain = self.gaps_between(receiver, arm_last + FLAG_SETTLE, first - FLAG_SETTLE)
        near = (self.gaps_between(receiver, arm_first - FLAG_SETTLE, arm_last + FLAG_SETTLE)
                or self.gaps_between(receiver, first - FLAG_SETTLE, last + FLAG_SETTLE))
        if near:
            return None
        return int(certain)

    def gaps_between(self, receiver, first, last):
        if last < first:
            return False
        count = min(last - first + 1, self.stream.period)
        _, _, valid = self.stream.window(receiver, first, count)
        return bool((valid == 0).any())

    def read_value(self, address, cycle):
        self.advance(cycle)
        if address == REG_ID:
            return ID_VALUE
        if address in FIELD_MASKS:
            return self.regs[address]
        if address == REG_RO_MASK:
            return self.ro_mask
        if address == REG_TRIG_POL:
            return self.trig_pol
        if address == REG_STATUS:
            value = self.state | (self.ro_abort << 2) | (self.capture_gap << 3)
            for n in range(RECEIVERS):
                value |= self.est_flags[n] << (8 + n)
            return value | (int(self.mbist) << 12)
        if address == REG_REP_COUNT:
            return self.rep_count + sum(1 for done in self.rep_done if done <= cycle)
        if address == REG_TRIG_IGN:
            return self.trig_ignored
        if address == REG_LOG_PTR:
            return self.log_ptr | (self.log_wrapped << 16)
        if address == REG_LOG_LO:
            self.log_capture = self.log[self.regs[REG_LOG_ADDR]]
            return None if self.log_capture is None else self.log_capture & 0xFFFFFFFF
        if address == REG_LOG_HI:
            return None if self.log_capture is None else self.log_capture >> 32
        if REG_EST <= address < REG_EST + RECEIVERS:
            n = address - REG_EST
            return self.est[n] | (self.est_flag[n] << 16) | (self.est_valid[n] << 17)
        if REG_DLY <= address < REG_DLY + RECEIVERS:
            return self.dly[address - REG_DLY] & 0xFFFFFFFF
        if REG_TMPL_RD <= address < REG_TMPL_RD + 24:
            k = address - REG_TMPL_RD
            return self.codes[k] if k < self.taps else 0
        return 0

    # Trigger events
    def edge(self, cycle, rising):
        """A change of trig in `cycle`, judged by the polarity that holds then."""
        if rising != (self.trig_pol == 0):
            return None
        return self.trigger(cycle)

    def trigger(self, cycle):
        self.advance(cycle)
        waiting = self.state == CAPTURE and self.capture_end is None
        armed = (self.state == ARMED and self.accepted < self.working[3]
                 and cycle != self.arm_cycle)
        spaced = self.last_accepted is None or cycle - self.last_accepted >= MIN_SPACING
        filled = cycle - self.samples_from >= WARMUP_SAMPLES
        if (waiting or armed) and spaced and filled and not self.mbist:
            self.last_accepted = cycle
            if waiting:
                self.capture(cycle)
            else:
                self.repetition(cycle)
            return True
        if self.trig_ignored is not None:
            self.trig_ignored = min(self.trig_ignored + 1, 0xFFFF)
        return False

    def capture(self, trigger):
        first = trigger + self.regs[REG_CAP_OFF]
        env = self.stream.envelope(0, first, self.taps)
        _, _, valid = self.stream.window(0, first, self.taps)
        self.capture_gap = int((valid == 0).any())
        self.codes_before = list(self.codes)
        self.codes = quantize_template([int(e) for e in env])
        self.alternatives = [None] * self.taps
        self.captured = [int(e) for e in env]
        self.capture_last_sample = first + self.taps - 1
        self.capture_end = trigger + self.regs[REG_CAP_OFF] + CAPTURE_LATENCY

    def repetition(self, trigger):
        start, length, threshold, reps, codes = self.working
        rep = process_repetition(self.stream, trigger, start, length, threshold, codes)
        self.repetitions.append(rep)
        self.accepted += 1
        if self.accumulators is None:
            self.accumulators = [[np.zeros(BINS, dtype=np.int64) for _ in range(2)]
                                 for _ in range(RECEIVERS)]
        for n in range(RECEIVERS):
            for c in range(2):
                total = self.accumulators[n][c] + rep.profiles[n][c]
                self.accumulators[n][c] = ((total + (1 << 31)) % (1 << 32)) - (1 << 31)
            self.est[n] = rep.estimates[n]
            self.est_flag[n] = rep.flags[n]
            self.est_valid[n] = 1
            self.dly[n] = rep.delays[n]
        self.est_flags = list(rep.flags)
        entry = 0
        for n in range(RECEIVERS):
            entry |= rep.estimates[n] << (16 * n)
        self.log[self.log_ptr] = entry
        self.log_ptr = (self.log_ptr + 1) % LOG_WORDS
        if self.log_ptr == 0:
            self.log_wrapped = 1
        self.rep_done.append(trigger + start + REPETITION_DONE)
        if self.accepted == reps:
            self.run_end = trigger + start + REPETITION_DONE
            if self.run_mask:
                self.readout_first = trigger + start + TRIG_TO_FIRST_BEAT

    def stop_capture(self, act):
        # Before its last sample the capture has no template to load. Later it may
        # have loaded some taps, so each reads its old or its new code.
        if act <= self.capture_last_sample:
            self.codes = self.codes_before
            return
        self.alternatives = [old if old != new else None
                             for old, new in zip(self.codes_before, self.codes)]

    def rebase(self, gap):
        """Restart the cycle count at least `gap` cycles after every past event."""
        self.last_accepted = None
        self.samples_from = min(self.samples_from, -gap)
        self.rep_count += len(self.rep_done)
        self.rep_done = []
        self.run_end = None
        self.readout_first = None
        self.arm_window = None
        self.arm_cycle = None
        self.mbist_fall = None

    def advance(self, cycle):
        if self.state == CAPTURE and self.capture_end is not None and cycle > self.capture_end:
            self.state = IDLE
            self.capture_end = None
        if self.state == ARMED and self.run_end is not None and cycle >= self.run_end:
            self.state = READOUT if self.run_mask else IDLE

    def readout_done(self, cycle):
        self.advance(cycle)
        assert self.state == READOUT
        self.state = IDLE

    def receivers(self):
        return [n for n in range(RECEIVERS) if self.run_mask >> n & 1]

    def profile(self):
        """{Q, I} of every bin of all four receivers, receiver 0 first."""
        words = []
        for n in range(RECEIVERS):
            i, q = self.accumulators[n]
            for k in range(BINS):
                words.append(((int(q[k]) & 0xFFFFFFFF) << 32) | (int(i[k]) & 0xFFFFFFFF))
        return words

    def beats(self):
        profile = self.profile()
        return [(profile[BINS * n + k], n, int(k == BINS - 1))
                for n in self.receivers() for k in range(BINS)]

    def closing_user(self, offered):
        """tuser of the beat that closes an aborted readout, or None where none follows.

        `offered` counts the beats offered before the abort, the held one included."""
        if offered == 0:
            return self.receivers()[0]
        _, user, last = self.beats()[offered - 1]
        return None if last else user

    # Memory test port
    def mbist_enable(self, cycle, enable):
        """mbist_en at the pin from `cycle` on; a rise acts on the state of cycle + MBIST_ACT."""
        self.advance(cycle)
        if enable and not self.mbist:
            act = cycle + MBIST_ACT
            self.advance(act)
            if self.state == READOUT:
                self.ro_abort = 1
            elif self.state in (ARMED, CAPTURE):
                if self.state == CAPTURE and self.capture_end is not None:
                    self.stop_capture(act)
                self.state = IDLE
                self.capture_end = None
                self.run_end = None
                self.rep_done = [done for done in self.rep_done if done <= act]
        if not enable and self.mbist:
            self.samples_from = cycle
            self.mbist_fall = cycle
        self.mbist = enable


def sample_cycle(trigger, start, k, delay):
    return trigger + start + k + (delay >> 8)


def bin_cycle(trigger, start, k):
    return trigger + start + BIN_UPDATE_LATENCY + k


def first_beat_cycle(trigger, start):
    return trigger + start + TRIG_TO_FIRST_BEAT


def check_farrow(count, seed):
    rng = np.random.default_rng(seed)
    worst = 0.0
    for _ in range(count):
        x = [int(v) for v in rng.integers(-32768, 32768, 4)]
        mu = int(rng.integers(0, 256))
        exact = farrow(*x, mu)
        reference = lagrange_float(*x, mu / 256.0)
        worst = max(worst, abs(exact - reference))
        assert exact == farrow_array(*[np.array([v]) for v in x], mu)[0]
    for value in (-32768, 0, 32767):
        for mu in range(256):
            assert farrow(value, value, value, value, mu) in (value, value - 1, value + 1)
    for x in rng.integers(-32768, 32768, (64, 4)):
        assert farrow(*[int(v) for v in x], 0) == int(x[1])
    return worst


def check_fraction(count, seed):
    rng = np.random.default_rng(seed)
    worst = 0.0
    for _ in range(count):
        peak = int(rng.integers(1, 1 << 28))
        before = peak - int(rng.integers(1, 1 << 20))
        after = peak - int(rng.integers(0, 1 << 20))
        y = np.array([before, peak, after, before - 5], dtype=np.int64)
        _, flag, position, fraction = peak_estimate(y, 0, 4, -(1 << 31))
        assert flag == 0 and position == 1
        reference = 256.0 * parabola_offset(before, peak, after)
        assert -127 <= fraction <= 128
        error = abs(fraction - reference)
        assert error < 1.0
        worst = max(worst, error)
    return worst


def small_case():
    period = 1030
    t = np.arange(period)
    i = np.zeros((RECEIVERS, period), dtype=np.int64)
    q = np.zeros((RECEIVERS, period), dtype=np.int64)
    valid = np.ones((RECEIVERS, period), dtype=np.int64)
    shifts = (0.0, 1.25, -2.5, 3.75)
    for n in range(RECEIVERS):
        rise = np.clip((t - 100 - shifts[n]) / 4.0, 0.0, 1.0)
        fall = np.clip((700 - t + shifts[n]) / 4.0, 0.0, 1.0)
        amplitude = 16000.0 * rise * fall
        i[n] = np.round(amplitude * math.cos(0.3 * n)).astype(np.int64)
        q[n] = np.round(amplitude * math.sin(0.3 * n)).astype(np.int64)
    stream = Stream(i, q, valid)
    model = Detector(stream)
    model.write(REG_CAP_OFF, 92, 600)
    model.write(REG_CTRL, CTRL_CAPTURE, 610)
    model.trigger(1030)
    print("captured envelope  ", model.captured)
    print("template codes     ", [f"{c:02x}" for c in model.codes])
    print("coefficients       ", [tap_coefficient(c) for c in model.codes])
    model.write(REG_WIN_START, 70, 1200)
    model.write(REG_WIN_LEN, 64, 1210)
    model.write(REG_CTRL, CTRL_ARM, 1220)
    model.trigger(2060)
    rep = model.repetitions[0]
    print("estimates (Q8.8)   ", rep.estimates, [e / 256.0 for e in rep.estimates])
    print("flags              ", rep.flags)
    print("corrected delays   ", rep.delays, [d / 256.0 for d in rep.delays])
    print("true shifts        ", shifts)
    for n in range(RECEIVERS):
        whole, mu = split_delay(rep.delays[n])
        print(f"receiver {n}: D {whole:4d} mu {mu:3d}  bins 30..37 I",
              [int(v) for v in rep.profiles[n][0][30:38]])
    loop = ESTIMATE_LATENCY + EST_TO_DLY + DELAY_CAPTURE_LATENCY
    print(f"delay loop          {loop} of {DELAY_LOOP_BOUND} cycles after the window's last sample")
    assert loop <= DELAY_LOOP_BOUND
    assert WL_MAX - 1 + loop < PROFILE_FIRST_READ - 2
    print("bin 0 update cycle ", bin_cycle(2060, 70, 0))
    print("first beat cycle   ", first_beat_cycle(2060, 70))
    print("STATUS at cycle 4000", hex(model.read(REG_STATUS, 4000)[0]))


if __name__ == "__main__":
    small_case()
    print(f"Farrow against float Lagrange: worst {check_farrow(20000, 1):.3f} LSB")
    print(f"fraction against float parabola: worst {check_fraction(20000, 2):.3f} LSB of 1/256")
