#!/usr/bin/env python3
# Bench case generator

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import prd_model as m  # noqa: E402

COMMAND = "python3 model/gen_cases.py"
CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

BLOCK = m.MIN_SPACING
EDGE = 100
RESET_RELEASE = 32
HOST_START = 120
REG_ACCESS = 160
RESET_SPAN = 80
REBASE_GAP = 1200
ARM_LEAD = 600
PULSE_WIDTH = 300

OP_END = 0x00
OP_WRITE = 0x01
OP_READ = 0x02
OP_MASK = 0x03
OP_WAIT = 0x04
OP_BEFORE = 0x05
OP_TRIG = 0x06
OP_STATE = 0x07
OP_READOUT = 0x08
OP_RO_WAIT = 0x09
OP_RO_TIME = 0x0A
OP_FIGURE = 0x0B
OP_TREADY = 0x0C
OP_RESET = 0x0D
OP_MBIST = 0x0E
OP_SPECIAL = 0x0F
OP_NOTE = 0x10
OP_POLL = 0x11
OP_PERIOD = 0x12
OP_LOG_WATCH = 0x13
OP_REBASE = 0x14
OP_TRAIN = 0x15
OP_ARM_PROBE = 0x16
OP_RETAIN = 0x17

TREADY_HIGH = 0
TREADY_RANDOM = 1
TREADY_STALLS = 2
TREADY_LOW = 3

RESET_CLK = 1
RESET_REG = 2
RESET_BOTH = 3
RESET_CLK_CYCLES = 16
RESET_REG_CYCLES = 8

SPECIAL_REG_SWEEP = 1
SPECIAL_REQ_THROUGH_RESET = 2
SPECIAL_MEMORY_TEST = 3
SPECIAL_ABORT_READOUT = 4
SPECIAL_FIRST_ACCESS = 5
SPECIAL_TRIG_HELD = 6
SPECIAL_CUT_ARM = 7
SPECIAL_HELD_REG_RESET = 8

# Worst readout lengths in cycles for each tready mode of the bench
READOUT_SLACK = {TREADY_HIGH: 2100, TREADY_RANDOM: 8600, TREADY_STALLS: 10500}


def word(op, a=0, b=0):
    return (op << 56) | ((a & 0xFFFFFF) << 32) | (b & 0xFFFFFFFF)


class Pulse:
    def __init__(self, delay=0.0, amplitude=12000.0, phase=0.0, rise=4, width=PULSE_WIDTH,
                 noise=24.0, edge=EDGE, gaps=(), carrier=None):
        self.delay = delay
        self.amplitude = amplitude
        self.phase = phase
        self.rise = rise
        self.width = width
        self.noise = noise
        self.edge = edge
        self.gaps = gaps
        self.carrier = carrier


def make_stream(blocks, seed):
    """blocks: one list of four Pulse per 515-sample block."""
    rng = np.random.default_rng(seed)
    period = BLOCK * len(blocks)
    i = np.zeros((m.RECEIVERS, period), dtype=np.int64)
    q = np.zeros((m.RECEIVERS, period), dtype=np.int64)
    valid = np.ones((m.RECEIVERS, period), dtype=np.int64)
    t = np.arange(BLOCK, dtype=np.float64)
    for b, pulses in enumerate(blocks):
        for n, p in enumerate(pulses):
            start = p.edge + p.delay
            rise = np.clip((t - start) / p.rise, 0.0, 1.0)
            fall = np.clip((start + p.width - t) / p.rise, 0.0, 1.0)
            amplitude = p.amplitude * rise * fall
            carrier = 0.02 * (n + 1) if p.carrier is None else p.carrier
            angle = p.phase + carrier * t
            noise = rng.normal(0.0, p.noise, (2, BLOCK)) if p.noise else np.zeros((2, BLOCK))
            span = slice(b * BLOCK, (b + 1) * BLOCK)
            i[n, span] = np.clip(np.round(amplitude * np.cos(angle) + noise[0]), -32768, 32767)
            q[n, span] = np.clip(np.round(amplitude * np.sin(angle) + noise[1]), -32768, 32767)
            for first, count in p.gaps:
                gap = slice(b * BLOCK + first, b * BLOCK + first + count)
                valid[n, gap] = 0
                i[n, gap] = rng.integers(-32768, 32768, count)
                q[n, gap] = rng.integers(-32768, 32768, count)
    return m.Stream(i, q, valid)


def plain_blocks(delays, **options):
    return [[Pulse(delay=d, phase=0.7 * n + 0.3 * b, **options) for n, d in enumerate(row)]
            for b, row in enumerate(delays)]


class Case:
    """Bench script and expected data of one run, built beside the model.

    `now` is the earliest and `eta` the latest cycle at which the bench's host
    can reach the current command. Register commands are applied to the model
    at `eta`, and a BEFORE command makes the bench fail where the host is later
    than planned."""

    def __init__(self, name, stream, summary):
        self.name = name
        self.stream = stream
        self.summary = summary
        self.model = m.Detector(stream)
        self.model.clk_reset(0, RESET_RELEASE)
        self.words = [word(OP_PERIOD, stream.period)]
        self.beats = []
        self.now = 0
        self.eta = 0
        self.last_trigger = -1
        self.note(summary)
        self.wait(HOST_START)

    # Emit script words
    def note(self, text):
        print(f"  {self.name}: {text}")
        data = text.encode("ascii")
        data += bytes(-len(data) % 8)
        self.words.append(word(OP_NOTE, len(data) // 8))
        for k in range(0, len(data), 8):
            self.words.append(int.from_bytes(data[k:k + 8], "big"))

    def spend(self, cycles):
        self.eta += cycles

    def wait(self, cycle):
        assert cycle >= self.eta, (self.name, "wait", cycle, self.eta)
        self.now = self.eta = cycle
        self.words.append(word(OP_WAIT, cycle))

    def before(self, cycle):
        assert self.eta < cycle, (self.name, "before", cycle, self.eta)
        self.words.append(word(OP_BEFORE, cycle))

    def host_ready(self):
        assert self.now > self.last_trigger, (self.name, self.now, self.last_trigger)

    def write(self, address, data, passive=False):
        if not passive:
            self.host_ready()
        self.model.write(address, data, self.eta, self.now)
        self.words.append(word(OP_WRITE, address, data))
        self.spend(REG_ACCESS)

    def read(self, address, mask=0xFFFFFFFF, expect=None, require=False):
        self.host_ready()
        value, known = self.model.read(address, self.eta, self.now, self.eta + REG_ACCESS)
        if expect is not None:
            value, known = expect, 0xFFFFFFFF
        assert not require or known == 0xFFFFFFFF, (self.name, address, self.eta)
        mask &= known
        if mask != 0xFFFFFFFF:
            self.words.append(word(OP_MASK, 0, mask))
        self.words.append(word(OP_READ, address, value & mask))
        self.spend(REG_ACCESS)
        return value

    def state(self, value):
        self.words.append(word(OP_STATE, 0, value))
        self.spend(2 * REG_ACCESS)

    def trigger(self, cycle, width=1):
        assert cycle > self.eta and cycle > self.last_trigger, (self.name, cycle, self.eta)
        accepted = self.model.trigger(cycle)
        self.last_trigger = cycle + width - 1
        self.words.append(word(OP_TRIG, cycle, width))
        return accepted

    def train(self, cycle, count):
        """Trigger events in every other cycle from `cycle` on."""
        assert cycle > self.eta and cycle > self.last_trigger
        for k in range(count):
            self.model.trigger(cycle + 2 * k)
        self.last_trigger = cycle + 2 * count
        self.words.append(word(OP_TRAIN, cycle, count))

    def special(self, number, argument=0):
        self.words.append(word(OP_SPECIAL, number, argument))

    def rebase(self):
        """Continue on a fresh count after a bench-coded step of unknown length."""
        self.words.append(word(OP_REBASE, REBASE_GAP))
        self.model.rebase(REBASE_GAP)
        self.now = -REBASE_GAP - self.stream.period
        self.eta = -REBASE_GAP
        self.last_trigger = self.now - 1

    def reset(self, which):
        length = RESET_CLK_CYCLES if which == RESET_CLK else RESET_REG_CYCLES
        self.words.append(word(OP_RESET, which, length))
        start = self.eta
        self.spend(RESET_SPAN)
        if which & RESET_CLK:
            self.model.clk_reset(self.now, start + RESET_SPAN)

    def mbist(self, enable):
        self.words.append(word(OP_MBIST, 0, int(enable)))
        self.before(self.eta + 8)
        self.model.mbist_enable(self.eta, enable)

    def tready(self, mode):
        self.words.append(word(OP_TREADY, 0, mode))

    # Run control
    def setup(self, start, length, reps, threshold=0):
        self.write(m.REG_WIN_START, start)
        self.write(m.REG_WIN_LEN, length)
        self.write(m.REG_REPS, reps - 1)
        self.write(m.REG_THRESH, threshold & 0xFFFFFFFF)

    def load_template(self, codes):
        for k, code in enumerate(codes):
            self.write(m.REG_TMPL_WR, (k << 8) | code)

    def arm(self, first_trigger):
        # Start the ARM at a known cycle, so that the sticky flags' start is known too.
        self.wait(self.eta)
        self.write(m.REG_CTRL, m.CTRL_ARM)
        self.state(m.ARMED)
        self.before(first_trigger - 20)

    def run(self, triggers, mode=TREADY_HIGH, check_time=True):
        """Fire triggers, expect the readout and wait for its end."""
        for cycle in triggers:
            self.trigger(cycle)
        self.expect_readout(mode, check_time)

    def expect_readout(self, mode=TREADY_HIGH, check_time=True):
        model = self.model
        assert model.readout_first is not None
        self.post_readout(mode)
        self.words.append(word(OP_RO_WAIT))
        if check_time and mode == TREADY_HIGH:
            self.words.append(word(OP_RO_TIME, model.readout_first))
        end = model.readout_first + READOUT_SLACK[mode]
        self.wait(end)
        model.readout_done(end)
        self.state(m.IDLE)
        self.tready(TREADY_HIGH)

    def post_readout(self, mode):
        self.tready(mode)
        self.words.append(word(OP_READOUT, len(self.beats), 4 * m.BINS))
        self.beats.extend(data for data, _, _ in self.model.beats())

    def figure(self, kind, reps, reference):
        self.words.append(word(OP_FIGURE, (kind << 20) | reps, reference))

    def check_run(self, reps):
        model = self.model
        self.read(m.REG_STATUS)
        self.read(m.REG_REP_COUNT)
        self.read(m.REG_TRIG_IGN)
        self.read(m.REG_LOG_PTR)
        for n in range(m.RECEIVERS):
            self.read(m.REG_EST + n)
            self.read(m.REG_DLY + n)
        rep = model.repetitions[-1]
        text = " ".join(f"{e / 256:.3f}" for e in rep.estimates)
        self.note(f"{reps} repetitions, last estimates {text}")

    def check_template(self):
        for k in range(24):
            code = self.model.codes[k] if k < self.model.taps else 0
            if k < self.model.taps and code >> 3 in (0, 2):
                self.read(m.REG_TMPL_RD + k, mask=0x08, expect=0)
            else:
                self.read(m.REG_TMPL_RD + k)

    def write_files(self):
        self.words.append(word(OP_END))
        os.makedirs(CASES, exist_ok=True)
        header = f"// Generated by {COMMAND}; do not edit. {self.name}:"
        with open(os.path.join(CASES, f"{self.name}_script.hex"), "w") as out:
            out.write(f"{header} bench script, one command a line\n")
            for w in self.words:
                out.write(f"{w:016x}\n")
        with open(os.path.join(CASES, f"{self.name}_beats.hex"), "w") as out:
            out.write(f"{header} expected readout beats {{Q, I}}\n")
            for data in self.beats or [0]:
                out.write(f"{data:016x}\n")
        stream = self.stream
        with open(os.path.join(CASES, f"{self.name}_stream.hex"), "w") as out:
            out.write(f"{header} samples {{valid, Q, I}} of receivers 3 to 0\n")
            for s in range(stream.period):
                line = 0
                for n in range(m.RECEIVERS):
                    sample = ((int(stream.valid[n, s]) << 32)
                              | ((int(stream.q[n, s]) & 0xFFFF) << 16)
                              | (int(stream.i[n, s]) & 0xFFFF))
                    line |= sample << (33 * n)
                out.write(f"{line:033x}\n")
        print(f"  {self.name}: {len(self.words)} script words, {len(self.beats)} beats, "
              f"period {stream.period}, last cycle {self.eta}")


def tap_code(coefficient):
    if coefficient == 0:
        return 0
    sign = 0b01 if coefficient > 0 else 0b11
    return (sign << 3) | (abs(coefficient).bit_length() - 1)


def capture_codes(stream, trigger, offset, taps=m.TAPS):
    env = stream.envelope(0, trigger + offset, taps)
    return m.quantize_template([int(e) for e in env])


def block_trigger(block, stream_blocks, after):
    """First trigger cycle after `after` that lines up with stream block `block`."""
    period = BLOCK * stream_blocks
    cycle = block * BLOCK
    while cycle <= after:
        cycle += period
    return cycle


def workload():
    delays = [(0.0, 0.25, -1.5, 2.75), (0.0, 1.0, 0.5, -0.75),
              (0.0, -2.25, 3.5, 1.125), (0.0, 0.625, -0.375, -3.0)]
    stream = make_stream(plain_blocks(delays), seed=11)
    case = Case("workload", stream, "sustained repetitions at the minimum spacing")
    case.load_template(capture_codes(stream, 0, EDGE - 8))
    start, length = 60, 128

    case.note("one repetition for the in-profile rate")
    case.setup(start, length, 1)
    first = block_trigger(0, 4, case.eta + ARM_LEAD)
    case.arm(first)
    case.run([first])
    case.figure(0, 1, first + start + m.PROFILE_FIXED_LATENCY)
    case.check_run(1)

    reps = 16
    case.note(f"{reps} repetitions back to back at {BLOCK} cycles, REP_COUNT read during them")
    case.write(m.REG_REPS, reps - 1)
    first = block_trigger(0, 4, case.eta + ARM_LEAD)
    case.arm(first)
    for j in range(reps):
        trigger = first + BLOCK * j
        case.trigger(trigger)
        if j in (0, 1, 2, 9, 15):
            case.wait(trigger + 1)
            count = case.read(m.REG_REP_COUNT, require=True)
            assert count == max(j - 1, 0), (j, count)
    case.expect_readout()
    case.figure(1, reps, first + start + m.PROFILE_FIXED_LATENCY - m.FILL)
    case.check_run(reps)
    return case


def profile():
    delays = [(0.0, 0.25, -1.5, 2.75), (0.0, 0.5, 0.75, -3.25),
              (0.0, -0.125, 1.875, -2.625), (0.0, 4.5, -4.25, 0.375)]
    blocks = plain_blocks(delays, amplitude=1600.0, noise=6.0)
    blocks[0][0] = Pulse(amplitude=1600.0, noise=0.0, carrier=0.0)
    blocks.append([Pulse(amplitude=1200.0 + 600.0 * n, rise=8, phase=0.4 * n) for n in range(4)])
    stream = make_stream(blocks, seed=12)
    case = Case("profile", stream, "plateau pulse, captured template, known sub-sample delays")
    model = case.model

    case.note("template capture on the plateau pulse of receiver 0")
    case.write(m.REG_CAP_OFF, EDGE - 8)
    case.write(m.REG_CTRL, m.CTRL_CAPTURE)
    case.state(m.CAPTURE)
    trigger = block_trigger(0, len(blocks), case.eta + ARM_LEAD)
    case.before(trigger - 20)
    case.trigger(trigger)
    case.wait(trigger + 600)
    case.state(m.IDLE)
    case.check_template()
    case.read(m.REG_STATUS)
    print(f"  profile: captured {model.captured}")
    print(f"  profile: codes {[f'{c:02x}' for c in model.codes]}")

    start, length = EDGE - 70, 224
    for block in (1, 2, 3):
        case.note(f"one repetition at WL 224, delays {delays[block]}")
        case.setup(start, length, 1)
        trigger = block_trigger(block, len(blocks), case.eta + ARM_LEAD)
        case.arm(trigger)
        case.run([trigger])
        case.check_run(1)
        measured = [d / 256 for d in model.repetitions[-1].delays]
        print(f"  profile: block {block} known {delays[block]} measured {measured}")
        for n in range(1, m.RECEIVERS):
            assert abs(measured[n] - delays[block][n]) < 0.5

    case.note("four repetitions back to back, a new delay in each")
    case.write(m.REG_REPS, 3)
    trigger = block_trigger(0, len(blocks), case.eta + ARM_LEAD)
    case.arm(trigger)
    case.run([trigger + BLOCK * j for j in range(4)])
    case.check_run(4)

    arm_sweep(case, len(blocks))
    return case


def arm_sweep(case, blocks):
    """ARM in every cycle around the end of a capture's tap load.

    Each trial captures block 4 at a fixed offset, after a TMPL_WR has changed
    one tap, and block 1 gives the repetition. The threshold alternates between
    zero and a value between the peaks. The first ARM lands during the load or
    just after it and is either ignored or taken. The second is taken or
    ignored in turn, so the run always starts with the captured template and
    the new threshold, which the estimates of all four receivers show.

    The trials are one stream period apart, which moves the register clock by
    0.79 clk cycles against the capture each time, so six trials at one lead
    land the ARM in every cycle of a span of about five.
    """
    model = case.model
    stream = case.stream
    start, length = EDGE - 40, 96
    offset = EDGE - 8
    case.note("ARM in every cycle around the end of a capture's tap load")
    case.setup(start, length, 1)
    case.write(m.REG_CAP_OFF, offset)
    leads = [lead for lead in range(22, 46, 4) for _ in range(6)]
    for trial, lead in enumerate(leads):
        capture = block_trigger(4, blocks, max(case.eta + 4 * REG_ACCESS,
                                                model.samples_from + m.WARMUP_SAMPLES))
        repetition = capture + 2 * BLOCK
        codes = capture_codes(stream, capture, offset)
        peaks = sorted(int(m.correlate(stream.envelope(n, repetition + start - m.TAPS,
                                                       length + m.TAPS), codes)[m.TAPS:].max())
                       for n in range(m.RECEIVERS))
        threshold = 0 if trial % 2 == 0 else (peaks[1] + peaks[2]) // 2
        tap = trial % m.TAPS
        changed = codes[tap] ^ 0x10 if codes[tap] >> 3 in (1, 3) else 0x0F
        case.write(m.REG_TMPL_WR, (tap << 8) | changed)
        case.write(m.REG_THRESH, threshold)
        case.write(m.REG_CTRL, m.CTRL_CAPTURE)
        case.before(capture - 20)
        assert case.trigger(capture)
        assert model.codes == codes

        case.wait(capture + offset + lead)
        case.write(m.REG_CTRL, m.CTRL_ARM)
        status, known = model.read(m.REG_STATUS, case.eta, case.now, case.eta + REG_ACCESS)
        case.words.append(word(OP_MASK, 0, known & ~0x2))
        case.words.append(word(OP_ARM_PROBE, 0, status & ~0x3))
        case.spend(REG_ACCESS)
        case.write(m.REG_CTRL, m.CTRL_ARM)
        case.before(repetition - 20)
        assert case.trigger(repetition)
        flags = model.repetitions[-1].flags
        assert sum(flags) == (0 if threshold == 0 else 2), (trial, flags)

        case.wait(repetition + start + length + 40)
        case.mbist(True)
        case.wait(case.eta + 20)
        case.mbist(False)
        for n in range(m.RECEIVERS):
            case.read(m.REG_EST + n)
    case.words.append(word(OP_ARM_PROBE, 1))
    case.check_template()


def regs():
    stream = make_stream(plain_blocks([(0.0, 0.5, -0.5, 1.0)]), seed=13)
    case = Case("regs", stream, "register map, resets in every cycle of a transfer")

    case.note("reset values")
    for address in range(0x40):
        if address != m.REG_LOG_LO:
            case.read(address)

    case.note("read and write of every field")
    patterns = (0xFFFFFFFF, 0x00000000, 0xA5A5A5A5, 0x5A5A5A5A, 0x12345678)
    for address in sorted(m.FIELD_MASKS):
        for value in patterns:
            case.write(address, value)
            case.read(address)
    for address in (m.REG_ID, m.REG_STATUS, m.REG_REP_COUNT, m.REG_TRIG_IGN, m.REG_LOG_PTR,
                    m.REG_LOG_HI, m.REG_EST, m.REG_DLY + 3, 0x0F, 0x18, 0x1F, 0x20, 0x38,
                    0x3F, 0x80, 0xFF):
        case.write(address, 0xFFFFFFFF)
        case.read(address)
    for address in sorted(m.FIELD_MASKS):
        case.write(address, m.RESET_VALUES[address])

    case.note("template writes and read-back")
    for k in range(24):
        case.write(m.REG_TMPL_WR, (k << 8) | ((k * 7 + 9) & 31))
    case.write(m.REG_TMPL_WR, (31 << 8) | 0x0F)
    case.check_template()

    case.note("each reset alone and both together in every cycle of a transfer")
    case.special(SPECIAL_REG_SWEEP)
    case.note("a request held through rst_n is performed and acknowledged once")
    case.special(SPECIAL_REQ_THROUGH_RESET)
    case.note("an access in the first cycle after each reset")
    case.special(SPECIAL_FIRST_ACCESS)
    case.note("ARM cut by reg_rst_n in every cycle, then repeated")
    case.special(SPECIAL_CUT_ARM)
    case.note("a write and an ARM held through reg_rst_n in every cycle of the transfer")
    case.special(SPECIAL_HELD_REG_RESET)
    case.model.clk_reset(0, 0)
    case.rebase()

    case.note("ARM and CAPTURE outside IDLE are ignored")
    case.wait(0)
    case.read(m.REG_WIN_START)
    case.load_template(capture_codes(stream, 0, EDGE - 8))
    case.setup(30, 128, 2)
    first = block_trigger(0, 1, case.eta + ARM_LEAD)
    case.arm(first)
    case.trigger(first)
    case.trigger(first + 200)
    case.wait(first + 240)
    case.read(m.REG_TRIG_IGN)
    case.write(m.REG_CTRL, m.CTRL_ARM)
    case.write(m.REG_CTRL, m.CTRL_CAPTURE)
    case.write(m.REG_TMPL_WR, 0x001F)
    case.state(m.ARMED)
    case.read(m.REG_TRIG_IGN)
    case.read(m.REG_TMPL_RD)
    case.before(first + 3 * BLOCK - 20)
    case.run([first + 3 * BLOCK])
    case.check_run(2)

    case.note("ARM clears the counters, the log pointer and the valid bits")
    case.write(m.REG_REPS, 0)
    case.write(m.REG_CTRL, m.CTRL_ARM)
    case.state(m.ARMED)
    for address in (m.REG_REP_COUNT, m.REG_TRIG_IGN, m.REG_LOG_PTR, m.REG_STATUS):
        case.read(address)
    for n in range(m.RECEIVERS):
        case.read(m.REG_EST + n, mask=1 << 17)
    first = block_trigger(0, 1, case.eta + 100)
    case.before(first - 20)
    case.run([first])
    case.check_run(1)
    return case


def resets():
    delays = [(0.0, 0.5, -1.25, 2.0), (0.0, -0.75, 1.5, 0.25)]
    stream = make_stream(plain_blocks(delays), seed=14)
    case = Case("resets", stream, "resets alone and together in mid-traffic")
    codes = capture_codes(stream, 0, EDGE - 8)
    start, length = 50, 160

    def fresh_run(reps, note):
        case.note(note)
        case.load_template(codes)
        case.setup(start, length, reps)
        first = block_trigger(0, 2, case.eta + ARM_LEAD)
        case.arm(first)
        case.run([first + BLOCK * j for j in range(reps)])
        case.check_run(reps)

    fresh_run(2, "reference run")

    case.note("reg_rst_n alone in the middle of a run, then an access at once")
    case.write(m.REG_REPS, 2)
    first = block_trigger(0, 2, case.eta + ARM_LEAD)
    case.arm(first)
    case.trigger(first)
    case.wait(first + 100)
    case.reset(RESET_REG)
    case.read(m.REG_ID)
    case.read(m.REG_WIN_START)
    case.read(m.REG_STATUS)
    case.before(first + 2 * BLOCK - 20)
    case.run([first + 2 * BLOCK, first + 3 * BLOCK])
    case.check_run(3)

    case.note("rst_n alone in the middle of a run, then an access at once")
    first = block_trigger(0, 2, case.eta + ARM_LEAD)
    case.arm(first)
    case.trigger(first)
    case.trigger(first + BLOCK)
    case.wait(first + BLOCK + 300)
    case.reset(RESET_CLK)
    case.read(m.REG_WIN_LEN)
    case.read(m.REG_STATUS)
    case.read(m.REG_TRIG_IGN)
    case.read(m.REG_REP_COUNT)
    case.read(m.REG_EST + 1)
    case.check_template()

    case.note("trigger within 512 samples of rst_n is counted, not taken")
    case.wait(case.eta)
    case.reset(RESET_CLK)
    case.write(m.REG_CTRL, m.CTRL_ARM)
    early = case.eta + 40
    assert early < case.model.samples_from + m.WARMUP_SAMPLES - 40
    case.before(early - 20)
    case.trigger(early)
    case.wait(early + 20)
    case.read(m.REG_TRIG_IGN)
    first = block_trigger(0, 2, max(case.eta, early + BLOCK))
    case.before(first - 20)
    case.run([first])
    case.check_run(1)

    case.note("both resets together during readout")
    case.load_template(codes)
    case.setup(start, length, 1)
    first = block_trigger(1, 2, case.eta + ARM_LEAD)
    case.arm(first)
    case.trigger(first)
    case.post_readout(TREADY_HIGH)
    case.wait(case.model.readout_first + 300)
    case.reset(RESET_BOTH)
    case.read(m.REG_STATUS)
    case.read(m.REG_TRIG_IGN)
    case.read(m.REG_WIN_START)

    case.note("trigger rising in rst_n and held past release gives no event")
    case.special(SPECIAL_TRIG_HELD)
    case.model.clk_reset(0, 0)
    case.rebase()
    case.wait(0)
    case.read(m.REG_TRIG_IGN)

    fresh_run(2, "run after the resets")
    return case


def mbist():
    delays = [(0.0, 1.5, -0.5, 0.25), (0.0, -1.0, 2.25, -2.5)]
    stream = make_stream(plain_blocks(delays), seed=15)
    case = Case("mbist", stream, "memory test of all 13 macros and its effect on runs")
    model = case.model
    codes = capture_codes(stream, 0, EDGE - 8)
    start, length = 40, 192

    case.note("write and read patterns in every macro")
    case.special(SPECIAL_MEMORY_TEST)
    case.rebase()

    case.note("rst_n in the middle of a profile, then the averagers read back")
    case.wait(0)
    case.load_template(codes)
    case.setup(start, length, 1)
    first = block_trigger(0, 2, case.eta + ARM_LEAD)
    case.arm(first)
    case.trigger(first)
    beat_base = len(case.beats)
    case.beats.extend(data for data, _, _ in model.beats())
    first_update = first + start + m.BIN_UPDATE_LATENCY
    case.wait(first + 100)
    case.words.append(word(OP_RETAIN, first_update + 200, first_update))
    case.words.append(beat_base)
    model.clk_reset(0, 0)
    case.rebase()

    case.note("run after the memory test")
    case.wait(0)
    case.load_template(codes)
    case.setup(start, length, 2)
    first = block_trigger(0, 2, case.eta + ARM_LEAD)
    case.arm(first)
    case.run([first, first + BLOCK])
    case.check_run(2)

    case.note("memory test enabled in the middle of a run")
    case.write(m.REG_REPS, 3)
    first = block_trigger(0, 2, case.eta + ARM_LEAD)
    case.arm(first)
    case.trigger(first)
    case.trigger(first + BLOCK)
    rise = first + BLOCK + 400
    case.wait(rise)
    case.mbist(True)
    case.trigger(rise + 100)
    case.wait(rise + 120)
    case.state(m.IDLE)
    case.read(m.REG_STATUS)
    case.read(m.REG_TRIG_IGN)

    case.note("ARM and CAPTURE while mbist_en is high are ignored")
    for address in (m.REG_REP_COUNT, m.REG_LOG_PTR):
        case.read(address)
    case.write(m.REG_CTRL, m.CTRL_ARM)
    case.write(m.REG_CTRL, m.CTRL_CAPTURE)
    case.write(m.REG_CTRL, m.CTRL_ARM | m.CTRL_CAPTURE)
    for address in (m.REG_STATUS, m.REG_TRIG_IGN, m.REG_REP_COUNT, m.REG_LOG_PTR):
        case.read(address)
    case.write(m.REG_REPS, 1)
    case.wait(case.eta)
    case.mbist(False)
    case.wait(case.eta + 40)
    case.read(m.REG_STATUS)
    case.write(m.REG_CTRL, m.CTRL_ARM)
    early = case.eta + 40
    assert early < case.model.samples_from + m.WARMUP_SAMPLES - 40
    case.before(early - 20)
    case.trigger(early)
    case.wait(early + 20)
    case.read(m.REG_TRIG_IGN)
    first = block_trigger(0, 2, max(case.eta, early + BLOCK))
    case.before(first - 20)
    case.run([first, first + BLOCK])
    case.check_run(2)

    case.note("memory test enabled during readout with tready low")
    case.write(m.REG_REPS, 0)
    first = block_trigger(0, 2, case.eta + ARM_LEAD)
    case.arm(first)
    case.trigger(first)
    case.post_readout(TREADY_LOW)
    stall = model.readout_first + 100
    case.wait(stall)
    case.special(SPECIAL_ABORT_READOUT)
    model.mbist_enable(stall, True)
    case.rebase()
    model.readout_done(0)
    case.wait(0)
    case.state(m.IDLE)
    case.read(m.REG_STATUS)
    case.wait(case.eta)
    case.mbist(False)
    case.tready(TREADY_HIGH)

    case.note("run after the aborted readout")
    case.write(m.REG_REPS, 1)
    first = block_trigger(0, 2, max(case.eta + ARM_LEAD, model.samples_from + 600))
    case.arm(first)
    case.read(m.REG_STATUS)
    case.run([first, first + BLOCK])
    case.check_run(2)
    return case


def axi():
    delays = [(0.0, 0.75, -2.0, 1.25), (0.0, -0.25, 0.5, -1.75)]
    stream = make_stream(plain_blocks(delays), seed=16)
    case = Case("axi", stream, "readout under long back-pressure")
    case.load_template(capture_codes(stream, 0, EDGE - 8))
    start, length = 70, 96

    case.note("readout with tready low for long stretches")
    case.setup(start, length, 2)
    first = block_trigger(0, 2, case.eta + ARM_LEAD)
    case.arm(first)
    case.run([first, first + BLOCK], mode=TREADY_STALLS)
    case.check_run(2)

    case.note("readout with random tready")
    case.write(m.REG_REPS, 0)
    first = block_trigger(1, 2, case.eta + ARM_LEAD)
    case.arm(first)
    case.run([first], mode=TREADY_RANDOM)
    case.check_run(1)
    return case


def triggers():
    delays = [(0.0, 0.5, 1.5, -1.0), (0.0, -1.25, 0.25, 2.5), (0.0, 2.0, -2.75, 0.625)]
    blocks = plain_blocks(delays)
    for b, row in enumerate(delays):
        blocks.append([Pulse(edge=265, delay=-d, phase=0.4 * n + b) for n, d in enumerate(row)])
    stream = make_stream(blocks, seed=17)
    case = Case("triggers", stream, "trigger rules, armed copies, WS up to 255, arm during capture")
    model = case.model
    case.load_template(capture_codes(stream, 0, EDGE - 8))

    case.note("triggers in IDLE are counted, up to 65,535")
    idle = case.eta + 20
    case.trigger(idle)
    case.trigger(idle + 40, width=5)
    case.wait(idle + 60)
    case.read(m.REG_TRIG_IGN)
    train = case.eta + 20
    case.train(train, 0xFFFF)
    case.wait(train + 2 * 0xFFFF + 20)
    case.read(m.REG_TRIG_IGN)

    case.note("a trigger 514 cycles after an accepted one is ignored")
    case.setup(60, 64, 2)
    first = block_trigger(0, 6, case.eta + ARM_LEAD)
    case.arm(first)
    case.read(m.REG_TRIG_IGN)
    case.before(first - 20)
    case.trigger(first)
    case.trigger(first + BLOCK - 1)
    case.wait(first + BLOCK + 20)
    case.read(m.REG_TRIG_IGN)
    case.before(first + 2 * BLOCK - 20)
    case.run([first + 2 * BLOCK])
    case.check_run(2)

    case.note("WS 255 at the minimum spacing, then triggers after the last and in readout")
    case.setup(255, 32, 3)
    first = block_trigger(3, 6, case.eta + ARM_LEAD)
    case.arm(first)
    for j in range(3):
        case.trigger(first + BLOCK * j)
    case.trigger(first + 3 * BLOCK)
    case.trigger(model.readout_first + 300)
    case.expect_readout()
    case.check_run(3)

    case.note("WS, WL and THRESH written during a run take effect at the next run")
    case.setup(40, 200, 3)
    first = block_trigger(0, 6, case.eta + ARM_LEAD)
    case.arm(first)
    case.trigger(first)
    case.wait(first + 30)
    case.write(m.REG_WIN_START, 200)
    case.write(m.REG_WIN_LEN, 40)
    case.write(m.REG_THRESH, 0x7FFFFFFF)
    case.read(m.REG_WIN_START)
    case.before(first + 2 * BLOCK - 20)
    case.run([first + 2 * BLOCK, first + 6 * BLOCK])
    case.check_run(3)
    case.write(m.REG_REPS, 1)
    first = block_trigger(3, 6, case.eta + ARM_LEAD)
    case.arm(first)
    case.run([first, first + 2 * BLOCK])
    case.check_run(2)

    case.note("ARM while a capture waits for its trigger or loads is ignored")
    case.setup(40, 128, 1)
    case.write(m.REG_CAP_OFF, 255)
    case.write(m.REG_CTRL, m.CTRL_CAPTURE)
    case.state(m.CAPTURE)
    case.write(m.REG_CTRL, m.CTRL_ARM)
    case.state(m.CAPTURE)
    capture = block_trigger(2, 6, case.eta + ARM_LEAD)
    case.before(capture - 20)
    case.trigger(capture)
    case.wait(capture + 10)
    case.write(m.REG_CTRL, m.CTRL_ARM)
    case.before(capture + 255)
    case.wait(capture + 1000)
    case.state(m.IDLE)
    case.check_template()
    case.read(m.REG_STATUS)
    case.read(m.REG_REP_COUNT)
    first = block_trigger(0, 6, case.eta + ARM_LEAD)
    case.arm(first)
    case.run([first])
    case.check_run(1)
    return case


def log():
    early = [(0.0, 0.5, -0.5, 1.0), (0.0, 1.25, -1.75, 0.5), (0.0, -2.0, 2.5, -0.25)]
    late = [(0.0, -0.5, 3.0, -1.5), (0.0, 2.75, 0.25, -2.25), (0.0, -3.5, -1.0, 3.25)]
    stream = make_stream(plain_blocks(early + late), seed=18)
    case = Case("log", stream, "log entries read during a run")
    model = case.model
    case.load_template(capture_codes(stream, 0, EDGE - 8))
    start, length = 60, 128
    reps = 9

    case.note("first run fills the first entries")
    case.setup(start, length, reps)
    first = block_trigger(0, 6, case.eta + ARM_LEAD)
    case.arm(first)
    case.run([first + BLOCK * j for j in range(reps)])
    case.check_run(reps)
    old = list(model.log)

    case.note("second run, entries 2 and 5 read as LOG_LO then LOG_HI while written")
    case.write(m.REG_LOG_ADDR, 2)
    first = block_trigger(3, 6, case.eta + ARM_LEAD)
    case.arm(first)
    triggers_at = [first + BLOCK * j for j in range(reps)]
    for cycle in triggers_at:
        case.trigger(cycle)
    for entry in (2, 5):
        case.write(m.REG_LOG_ADDR, entry, passive=True)
        case.words.append(word(OP_LOG_WATCH, entry, 400))
        case.words.append(old[entry])
        case.words.append(model.log[entry])
    case.eta = triggers_at[5] + start + length + 600
    case.expect_readout()
    case.check_run(reps)

    case.note("every entry of the run after it ends")
    for k in range(reps):
        case.write(m.REG_LOG_ADDR, k)
        case.read(m.REG_LOG_LO)
        case.read(m.REG_LOG_HI)
    case.write(m.REG_LOG_ADDR, 1)
    case.read(m.REG_LOG_HI)

    case.note("log entries read during a readout under random tready")
    case.write(m.REG_REPS, 0)
    first = block_trigger(4, 6, case.eta + ARM_LEAD)
    case.arm(first)
    case.trigger(first)
    case.post_readout(TREADY_RANDOM)
    case.wait(model.readout_first + 40)
    for entry in (0, 5, 8, 3):
        case.write(m.REG_LOG_ADDR, entry)
        case.read(m.REG_LOG_LO)
        case.read(m.REG_LOG_HI)
    status = case.read(m.REG_STATUS)
    assert status & 3 == m.READOUT
    case.words.append(word(OP_RO_WAIT))
    end = model.readout_first + READOUT_SLACK[TREADY_RANDOM]
    case.wait(end)
    model.readout_done(end)
    case.state(m.IDLE)
    case.tready(TREADY_HIGH)
    case.check_run(1)

    wrap = m.LOG_WORDS + 2
    case.note(f"{wrap} repetitions wrap the log")
    case.write(m.REG_REPS, wrap - 1)
    first = block_trigger(0, 6, case.eta + ARM_LEAD)
    case.arm(first)
    case.run([first + BLOCK * j for j in range(wrap)])
    case.check_run(wrap)
    for k in (0, 1, 2, m.LOG_WORDS - 1):
        case.write(m.REG_LOG_ADDR, k)
        case.read(m.REG_LOG_LO)
        case.read(m.REG_LOG_HI)
    return case


def gaps():
    blocks = plain_blocks([(0.0, 0.5, -0.25, 0.75)] * 6)
    blocks[0][1].gaps = ((EDGE - 40, 3), (EDGE + 200, 1))
    blocks[0][2].gaps = ((EDGE + 5, 2),)
    blocks[0][3].gaps = ((BLOCK - 10, 4),)
    late, early = 277, 51
    blocks[1] = [Pulse(edge=late, phase=0.2), Pulse(edge=early, phase=1.0),
                 Pulse(edge=late - 5, phase=2.0), Pulse(edge=early + 12, phase=3.0)]
    blocks[2] = [Pulse(edge=early, phase=0.4), Pulse(edge=late, phase=1.1),
                 Pulse(edge=late - 5, phase=2.1), Pulse(edge=late - 2, delay=0.5, phase=3.1)]
    blocks[3] = [Pulse(edge=265 + d, phase=0.5 * n) for n, d in enumerate((0.0, 0.5, -0.75, 1.25))]
    blocks[3][0].gaps = ((EDGE + 2, 1),)
    blocks[4] = [Pulse(phase=0.1 * n, amplitude=6000.0 * (n + 1)) for n in range(4)]
    for amplitudes in ((20, 30, 40, 50), (60, 45, 35, 25), (15, 25, 55, 80)):
        blocks.append([Pulse(delay=d, amplitude=a, noise=0.0, rise=6, phase=0.3 * n)
                       for n, (a, d) in enumerate(zip(amplitudes, (0.0, 0.3, -0.6, 0.45)))])
    blocks.append([Pulse(phase=0.5, carrier=0.03, noise=0.0) for _ in range(4)])
    stream = make_stream(blocks, seed=19)
    case = Case("gaps", stream, "samples with rx_valid low, window and delay limits")
    model = case.model
    codes = capture_codes(stream, 5 * BLOCK, EDGE - 8)
    case.load_template(codes)

    case.note("gaps in windows and profiles, WS 0")
    case.setup(0, 128, 1)
    first = block_trigger(0, len(blocks), case.eta + ARM_LEAD)
    case.arm(first)
    case.run([first])
    case.check_run(1)

    case.note("WL written as 255 runs as 224, delays at -223 and +223")
    case.setup(60, 255, 1)
    case.read(m.REG_WIN_LEN)
    for block in (1, 2):
        first = block_trigger(block, len(blocks), case.eta + ARM_LEAD)
        case.arm(first)
        case.run([first])
        case.check_run(1)
        text = [d / 256 for d in model.repetitions[-1].delays]
        print(f"  gaps: block {block} delays {text}")

    case.note("WS 255, WL written as 16 runs as 32")
    case.setup(255, 16, 1)
    first = block_trigger(3, len(blocks), case.eta + ARM_LEAD)
    case.arm(first)
    case.run([first])
    case.check_run(1)

    case.note("threshold between the peaks of receivers 1 and 2")
    window = EDGE - 40
    peaks = []
    for n in range(m.RECEIVERS):
        env = stream.envelope(n, 4 * BLOCK + window - m.TAPS, 96 + m.TAPS)
        peaks.append(int(m.correlate(env, codes)[m.TAPS:].max()))
    threshold = (peaks[1] + peaks[2]) // 2
    case.setup(window, 96, 1, threshold=threshold)
    first = block_trigger(4, len(blocks), case.eta + ARM_LEAD)
    case.arm(first)
    case.run([first])
    case.check_run(1)
    print(f"  gaps: peaks {peaks}, threshold {threshold}, "
          f"flags {model.repetitions[-1].flags}")
    assert model.repetitions[-1].flags == [1, 1, 0, 0]

    case.note("small pulses and a template of small taps, so each difference has low bits")
    small = [-1, -2, -4, -4, -2, -1, 1, 2, 4, 4, 2, 1]
    case.load_template([tap_code(c) for c in small])
    case.setup(window, 96, 3)
    first = block_trigger(6, len(blocks), case.eta + ARM_LEAD)
    case.arm(first)
    case.run([first + BLOCK * j for j in range(3)])
    case.check_run(3)
    for k in range(3):
        case.write(m.REG_LOG_ADDR, k)
        case.read(m.REG_LOG_LO)
        case.read(m.REG_LOG_HI)
    print(f"  gaps: small-tap estimates {[r.estimates for r in model.repetitions]}")
    case.load_template(codes)

    case.note("threshold one above and equal to the peak of identical pulses")
    env = stream.envelope(0, 9 * BLOCK + window - m.TAPS, 96 + m.TAPS)
    peak = int(m.correlate(env, codes)[m.TAPS:].max())
    for threshold, flags in ((peak + 1, [1] * 4), (peak, [0] * 4)):
        case.setup(window, 96, 1, threshold=threshold)
        first = block_trigger(9, len(blocks), case.eta + ARM_LEAD)
        case.arm(first)
        case.run([first])
        case.check_run(1)
        assert model.repetitions[-1].flags == flags, (threshold, model.repetitions[-1].flags)

    case.note("capture that sees a gap")
    case.write(m.REG_CAP_OFF, EDGE)
    case.write(m.REG_CTRL, m.CTRL_CAPTURE)
    case.state(m.CAPTURE)
    case.read(m.REG_STATUS)
    capture = block_trigger(3, len(blocks), case.eta + ARM_LEAD)
    case.before(capture - 20)
    case.trigger(capture)
    case.wait(capture + 600)
    case.state(m.IDLE)
    case.read(m.REG_STATUS)
    case.check_template()

    case.note("a new capture clears the gap bit")
    case.write(m.REG_CAP_OFF, EDGE - 8)
    case.write(m.REG_CTRL, m.CTRL_CAPTURE)
    case.state(m.CAPTURE)
    case.read(m.REG_STATUS)
    capture = block_trigger(5, len(blocks), case.eta + ARM_LEAD)
    case.before(capture - 20)
    case.trigger(capture)
    case.wait(capture + 600)
    case.state(m.IDLE)
    case.read(m.REG_STATUS)
    case.check_template()
    return case


def main():
    builders = (workload, profile, regs, resets, mbist, axi, triggers, log, gaps)
    for build in builders:
        print(f"case {build.__name__}")
        case = build()
        case.write_files()


if __name__ == "__main__":
    main()
