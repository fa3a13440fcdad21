#!/usr/bin/env python3
# Bench case generator

import argparse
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

# A register access takes up to 9.5 reg_clk cycles (380 ns) from the host's call,
# which the access budgets in clk cycles must cover at the fastest clk of 7.5 ns
ACCESS_NS = 380
FASTEST_CLK_NS = 7.5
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
OP_RO_MASK = 0x18
OP_TRIG_LEVEL = 0x19
OP_MBIST_AT = 0x1A
OP_EITHER = 0x1B
OP_TALLY = 0x1C
OP_END_ABORT = 0x1D
OP_DELTA = 0x1E
OP_PLACED = 0x1F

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
SPECIAL_MASK_ABORT = 9
SPECIAL_POLARITY_SWEEP = 10
SPECIAL_MBIST_RESET = 11
SPECIAL_MBIST_FALL = 12

# Steps of the ARM probe
PROBE_READ = 0
PROBE_RESULT = 1
PROBE_PLACE = 2
PROBE_ARM = 3

# Cycles from the falling reg_clk edge that raises a placed request to the
# cycle that its taking edge leads to, at most half a reg_clk period and one clk
PROBE_RAISE = 8
assert PROBE_RAISE > 20.35 / FASTEST_CLK_NS + 1

# Masked abort argument: no beat offered yet, and a closing beat with its tuser
ABORT_BEFORE_FIRST = 0xFFFF
ABORT_CLOSING = 1 << 16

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
    at `eta`, and the bench fails where the host reaches a WAIT or a BEFORE
    command later than planned."""

    def __init__(self, name, stream, summary, share_beats=False, access=REG_ACCESS):
        self.name = name
        self.stream = stream
        self.summary = summary
        self.access = access
        self.model = m.Detector(stream)
        self.model.clk_reset(0, RESET_RELEASE)
        self.words = [word(OP_PERIOD, stream.period)]
        self.beats = []
        self.share_beats = share_beats
        self.profiles = {}
        self.now = 0
        self.eta = 0
        self.last_trigger = -1
        self.level = 0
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
        self.spend(self.access)

    def read(self, address, mask=0xFFFFFFFF, expect=None, require=False):
        self.host_ready()
        value, known = self.model.read(address, self.eta, self.now, self.eta + self.access)
        if expect is not None:
            value, known = expect, 0xFFFFFFFF
        assert not require or known == 0xFFFFFFFF, (self.name, address, self.eta)
        mask &= known
        if mask != 0xFFFFFFFF:
            self.words.append(word(OP_MASK, 0, mask))
        self.words.append(word(OP_READ, address, value & mask))
        self.spend(self.access)
        return value

    def read_either(self, address, first, second, mask=0xFFFFFFFF):
        """Read that may return either of two values, which the bench tallies."""
        self.host_ready()
        assert first & mask != second & mask, (self.name, address, first, second)
        self.words.append(word(OP_EITHER, address, first & mask))
        self.words.append((mask << 32) | (second & mask))
        self.spend(self.access)

    def read_change(self, address, since):
        """Read of a counter checked for its rise since its last read of this kind."""
        self.host_ready()
        value, known = self.model.read(address, self.eta, self.now, self.eta + self.access)
        assert known == 0xFFFFFFFF, (self.name, address, self.eta)
        baseline = since is None
        self.words.append(word(OP_DELTA, address | (int(baseline) << 23),
                               0 if baseline else value - since))
        self.spend(self.access)
        return value

    def state(self, value):
        self.words.append(word(OP_STATE, 0, value))
        self.spend(2 * self.access)

    def trigger(self, cycle, width=1):
        """Pulse trig to the other level from its idle level for `width` cycles."""
        assert cycle > self.eta and cycle > self.last_trigger, (self.name, cycle, self.eta)
        leading = self.model.edge(cycle, rising=self.level == 0)
        trailing = self.model.edge(cycle + width, rising=self.level == 1)
        self.last_trigger = cycle + width - 1
        self.words.append(word(OP_TRIG, cycle, width))
        return trailing if leading is None else leading

    def trig_level(self, cycle, level):
        """Set the idle level of trig from `cycle` on."""
        assert cycle > self.eta and cycle > self.last_trigger, (self.name, cycle, self.eta)
        result = None
        if level != self.level:
            result = self.model.edge(cycle, rising=level == 1)
        self.level = level
        self.last_trigger = cycle
        self.words.append(word(OP_TRIG_LEVEL, cycle, level))
        return result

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

    def mbist_at(self, cycle, enable):
        """Change mbist_en in exactly `cycle`, which the host posts ahead."""
        assert cycle >= self.now + 2, (self.name, cycle, self.now)
        self.words.append(word(OP_MBIST_AT, cycle, int(enable)))
        self.model.mbist_enable(cycle, enable)

    def placed_command(self, command, offset, memory_test, level):
        """CTRL write with trig, or mbist_en, set to `level` in cycle W + `offset`.

        W is the cycle in which the write acts. The bench finds it from the
        request, and the model takes it at `eta`. Returns the edge's outcome."""
        self.wait(self.eta)
        self.host_ready()
        cycle = self.eta
        at = cycle + offset
        outcome = None

        def change():
            nonlocal outcome
            if memory_test:
                self.model.mbist_enable(at, bool(level))
                return
            if level != self.level:
                outcome = self.model.edge(at, rising=level == 1)
            self.level = level
            self.last_trigger = max(self.last_trigger, at)

        # Apply a change in W ahead of the write, but a trigger edge after it,
        # because the new run counts that edge
        meets = offset < 0 or (offset == 0 and memory_test)
        if meets:
            change()
        self.model.write(m.REG_CTRL, command, cycle, self.now)
        if not meets:
            change()
        place = (int(memory_test) << 16) | ((offset & 0xFF) << 8) | command
        self.words.append(word(OP_PLACED, place, level))
        self.spend(self.access)
        return outcome

    def probe_arm(self, target):
        """ARM whose request the bench raises so that it is taken in cycle `target`."""
        assert target > self.last_trigger, (self.name, target, self.last_trigger)
        self.words.append(word(OP_ARM_PROBE, PROBE_ARM, m.CTRL_ARM))
        self.model.write(m.REG_CTRL, m.CTRL_ARM, target, target)
        self.now = target
        self.eta = target + self.access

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
        end = model.readout_first + self.readout_slack(mode)
        self.wait(end)
        model.readout_done(end)
        self.state(m.IDLE)
        self.tready(TREADY_HIGH)

    def readout_slack(self, mode):
        count = len(self.model.beats())
        return -(-READOUT_SLACK[mode] * count // (4 * m.BINS))

    def post_readout(self, mode):
        """Post the readout of the run's mask, with the profiles of all four receivers."""
        model = self.model
        self.tready(mode)
        if model.run_mask != m.ALL_RECEIVERS:
            self.words.append(word(OP_RO_MASK, 0, model.run_mask))
        base = self.register_beats()
        self.words.append(word(OP_READOUT, base, len(model.beats())))

    def register_beats(self):
        """Index of the run's profile among the expected beats, adding it where new."""
        profile = self.model.profile()
        base = len(self.beats)
        if self.share_beats:
            base = self.profiles.setdefault(tuple(profile), base)
        if base == len(self.beats):
            self.beats.extend(profile)
        return base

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

    The bench shifts each trial's count against the reg_clk edge that takes the
    first ARM, so that the ARM is taken exactly `lead` cycles after the capture's
    first sample at every clock ratio. The leads step by one cycle over 36
    cycles centred on the model's bound of the capture's end.
    """
    model = case.model
    stream = case.stream
    start, length = EDGE - 40, 96
    offset = EDGE - 8
    case.note("ARM in every cycle around the end of a capture's tap load")
    case.setup(start, length, 1)
    case.write(m.REG_CAP_OFF, offset)
    leads = range(m.CAPTURE_LATENCY - 18, m.CAPTURE_LATENCY + 18)
    for trial, lead in enumerate(leads):
        capture = block_trigger(4, blocks, max(case.eta + 4 * REG_ACCESS,
                                                model.samples_from + m.WARMUP_SAMPLES))
        repetition = capture + 2 * BLOCK
        target = capture + offset + lead

        # The shift of the count replays a few samples, so it comes while nothing runs and
        # long before the capture's window and the repetition's record buffer reads
        assert model.state == m.IDLE, (trial, model.state)
        assert capture + offset - case.eta > m.BINS, (trial, capture, case.eta)
        case.words.append(word(OP_ARM_PROBE, PROBE_PLACE | lead << 8, target))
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

        # Whether the first ARM acts or the second, nothing that an ARM clears or counts
        # may differ between them: no trigger and no gap sample in between
        case.before(target - PROBE_RAISE)
        assert case.last_trigger < target, (trial, case.last_trigger)
        for n in range(m.RECEIVERS):
            _, _, valid = stream.window(n, target - m.FLAG_SETTLE, repetition - target)
            assert (valid != 0).all(), (trial, n)
        case.probe_arm(target)
        status, known = model.read(m.REG_STATUS, case.eta, case.now, case.eta + REG_ACCESS)
        case.words.append(word(OP_MASK, 0, known & ~0x2))
        case.words.append(word(OP_ARM_PROBE, PROBE_READ, status & ~0x3))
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
    case.words.append(word(OP_ARM_PROBE, PROBE_RESULT, m.CAPTURE_LATENCY))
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
    case = Case("mbist", stream, "memory test of all 25 macros, also across rst_n, and its effect on runs")
    model = case.model
    codes = capture_codes(stream, 0, EDGE - 8)
    start, length = 40, 192

    case.note("write and read patterns in every macro")
    case.special(SPECIAL_MEMORY_TEST)
    case.note("rst_n of 16 and 40 cycles and reg_rst_n in the middle of memory test, and memory test held through rst_n")
    case.special(SPECIAL_MBIST_RESET)
    model.clk_reset(0, 0)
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
    case.note("mbist_en falling in rst_n, then memory test and a run")
    case.special(SPECIAL_MBIST_FALL)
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

    # These blocks give D = -222 and +221, short of the range's ends, and the note
    # keeps its release 2.1 wording so that the vectors stay as they were. The
    # delays case reaches -223 and +223.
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


def mask():
    delays = [(0.0, 0.75, -1.25, 2.5), (0.0, -0.5, 1.75, -2.25)]
    stream = make_stream(plain_blocks(delays), seed=20)
    case = Case("mask", stream, "readout mask: every value, mask 0, writes during a run",
                share_beats=True)
    model = case.model
    start, length = 50, 128

    case.note("RO_MASK after reset and its field")
    case.read(m.REG_RO_MASK)
    for value in (0x00000000, 0xFFFFFFFF, 0xA5A5A5A5, 0x5A5A5A5A, 0x12345678):
        case.write(m.REG_RO_MASK, value)
        case.read(m.REG_RO_MASK)
    case.load_template(capture_codes(stream, 0, EDGE - 8))
    case.setup(start, length, 1)

    case.note("one repetition for every non-zero mask, first beat in the same cycle")
    for value in range(1, 16):
        case.note(f"mask {value:04b}")
        case.write(m.REG_RO_MASK, value)
        first = block_trigger(value % 2, 2, case.eta + ARM_LEAD)
        case.arm(first)
        case.run([first])
        case.read(m.REG_REP_COUNT)

    case.note("mask 0 ends the run in IDLE without a readout")
    reps = 2
    case.write(m.REG_REPS, reps - 1)
    case.write(m.REG_RO_MASK, 0)
    first = block_trigger(0, 2, case.eta + ARM_LEAD)
    case.arm(first)
    case.trigger(first)
    case.trigger(first + BLOCK)
    done = first + BLOCK + start + m.REPETITION_DONE
    case.wait(done - 2 * REG_ACCESS)
    case.read(m.REG_STATUS)
    case.wait(done + 10)
    status = case.read(m.REG_STATUS)
    assert status & 3 == m.IDLE
    late = case.eta + 20
    case.trigger(late)
    case.wait(late + 20)
    case.check_run(reps)
    for k in range(reps):
        case.write(m.REG_LOG_ADDR, k)
        case.read(m.REG_LOG_LO)
        case.read(m.REG_LOG_HI)
    case.wait(max(case.eta, done + m.TRIG_TO_FIRST_BEAT - m.REPETITION_DONE
                  + READOUT_SLACK[TREADY_HIGH]))
    case.read(m.REG_STATUS)

    case.note("RO_MASK written during a run and its readout, ARM during readout")
    case.write(m.REG_REPS, 0)
    case.write(m.REG_RO_MASK, 0x5)
    first = block_trigger(1, 2, case.eta + ARM_LEAD)
    case.arm(first)
    case.trigger(first)
    case.wait(first + 40)
    case.write(m.REG_RO_MASK, 0xA)
    case.read(m.REG_RO_MASK)
    case.post_readout(TREADY_LOW)
    ignored = model.readout_first + 20
    case.trigger(ignored)
    case.wait(ignored + 20)
    case.write(m.REG_RO_MASK, 0x6)
    case.read(m.REG_RO_MASK)
    case.write(m.REG_CTRL, m.CTRL_ARM)
    for address in (m.REG_STATUS, m.REG_TRIG_IGN, m.REG_REP_COUNT, m.REG_LOG_PTR):
        case.read(address)
    assert model.state == m.READOUT and model.trig_ignored == 1
    case.tready(TREADY_HIGH)
    case.words.append(word(OP_RO_WAIT))
    case.words.append(word(OP_RO_TIME, model.readout_first))
    end = case.eta + case.readout_slack(TREADY_HIGH)
    case.wait(end)
    model.readout_done(end)
    case.state(m.IDLE)
    case.check_run(1)

    case.note("the next ARM takes the mask written during readout")
    first = block_trigger(0, 2, case.eta + ARM_LEAD)
    case.arm(first)
    case.run([first])
    case.check_run(1)
    return case


def mask_resets():
    delays = [(0.0, 1.25, -0.75, -2.0), (0.0, -1.5, 0.25, 2.75)]
    stream = make_stream(plain_blocks(delays), seed=21)
    case = Case("mask_resets", stream, "masked readouts closed by memory test, the mask in resets",
                share_beats=True)
    model = case.model
    codes = capture_codes(stream, 0, EDGE - 8)
    start, length = 60, 96
    case.load_template(codes)
    case.setup(start, length, 1)

    def abort(value, offered, text):
        case.note(text)
        case.write(m.REG_RO_MASK, value)
        first = block_trigger(0, 2, max(case.eta + ARM_LEAD, model.samples_from + 600))
        case.arm(first)
        case.trigger(first)
        case.post_readout(TREADY_HIGH)
        user = model.closing_user(offered)
        argument = 0 if user is None else ABORT_CLOSING | user << 17
        if offered:
            argument |= offered - 1
            rise = model.readout_first + offered
        else:
            argument |= ABORT_BEFORE_FIRST
            rise = model.run_end + 3
            case.wait(rise)
        case.special(SPECIAL_MASK_ABORT, argument)
        model.mbist_enable(rise, True)
        case.rebase()
        model.readout_done(0)
        case.wait(0)
        case.state(m.IDLE)
        case.read(m.REG_STATUS)
        case.read(m.REG_RO_MASK)
        case.wait(case.eta)
        case.mbist(False)
        print(f"  mask_resets: mask {value:04b}, {offered} offered, closing tuser {user}")

    abort(0b1100, 0, "memory test before the first beat, closing beat alone for receiver 2")
    abort(0b1000, 0, "memory test before the first beat, closing beat alone for receiver 3")
    abort(0b1010, 700, "memory test in the middle of receiver 3's packet")
    abort(0b0110, m.BINS, "memory test with receiver 1's tlast beat held, no closing beat")
    abort(0b1001, m.BINS + 1, "memory test with receiver 3's first beat held")

    case.note("reg_rst_n alone during a masked readout keeps RO_MASK")
    case.write(m.REG_RO_MASK, 0x6)
    first = block_trigger(1, 2, max(case.eta + ARM_LEAD, model.samples_from + 600))
    case.arm(first)
    case.read(m.REG_STATUS)
    case.trigger(first)
    case.post_readout(TREADY_HIGH)
    case.wait(model.readout_first + 100)
    case.reset(RESET_REG)
    case.read(m.REG_RO_MASK)
    case.read(m.REG_STATUS)
    assert case.eta < model.readout_first + len(model.beats())
    case.words.append(word(OP_RO_WAIT))
    case.words.append(word(OP_RO_TIME, model.readout_first))
    end = model.readout_first + case.readout_slack(TREADY_HIGH)
    case.wait(max(end, case.eta))
    model.readout_done(case.eta)
    case.state(m.IDLE)
    case.check_run(1)

    case.note("rst_n alone at its minimum length returns RO_MASK to 0xF")
    case.write(m.REG_RO_MASK, 0x9)
    case.read(m.REG_RO_MASK)
    case.reset(RESET_CLK)
    case.read(m.REG_RO_MASK)
    case.read(m.REG_STATUS)

    case.note("rst_n in the middle of a masked readout, then a run without writing RO_MASK")
    case.load_template(codes)
    case.setup(start, length, 1)
    case.write(m.REG_RO_MASK, 0xA)
    first = block_trigger(0, 2, case.eta + ARM_LEAD)
    case.arm(first)
    case.trigger(first)
    case.post_readout(TREADY_HIGH)
    case.wait(model.readout_first + 700)
    case.reset(RESET_CLK)
    case.read(m.REG_RO_MASK)
    case.read(m.REG_STATUS)
    case.load_template(codes)
    case.setup(start, length, 1)
    first = block_trigger(1, 2, case.eta + ARM_LEAD)
    case.arm(first)
    case.run([first])
    case.check_run(1)
    return case


# A placed command plans its request one reg_clk period ahead, up to 11 reg_clk cycles in all
PLACED_ACCESS_NS = 440
POLARITY_ACCESS = 64
assert min(REG_ACCESS, POLARITY_ACCESS) > PLACED_ACCESS_NS / FASTEST_CLK_NS
POLARITY_LEAD = 300
POLARITY_CAP_OFF = 4
POLARITY_WIDTH = 3
ABORT_WATCH = 150
GAP_BLOCK = 2
GAP_SAMPLE = 300


class PolarityCase(Case):
    """Case whose trig moves between levels, with captures on the edges of block 0's pulse."""

    def __init__(self, name, stream, summary, blocks):
        super().__init__(name, stream, summary, share_beats=True, access=POLARITY_ACCESS)
        self.blocks = blocks
        self.offset = POLARITY_CAP_OFF
        # Capture windows start 8 samples before the pulse's rising or falling edge.
        self.rising_window = EDGE - 8 - self.offset
        self.falling_window = EDGE + PULSE_WIDTH - 8 - self.offset

    def next_trigger(self, phase, after):
        """First cycle after `after` at `phase` of block 0 where a trigger can be taken."""
        model = self.model
        earliest = max(after, model.samples_from + m.WARMUP_SAMPLES)
        if model.last_accepted is not None:
            earliest = max(earliest, model.last_accepted + m.MIN_SPACING)
        return block_trigger(0, self.blocks, earliest - phase - 1) + phase

    def move(self, level, read=True):
        cycle = self.eta + 10
        self.trig_level(cycle, level)
        self.wait(cycle + 10)
        if read:
            self.read(m.REG_TRIG_IGN)

    def held(self, value, reads, settle=20):
        """Write TRIG_POL with trig held, then read what a false event would change."""
        self.write(m.REG_TRIG_POL, value)
        self.wait(self.eta + settle)
        for address in reads:
            self.read(address)

    def capture(self, phase, level, other=None):
        """A capture taken as trig moves to `level`, after a change to `other` that is no event."""
        trigger = self.next_trigger(phase, self.eta + 40)
        if other is not None:
            self.trig_level(trigger - 30, other)
        self.before(trigger - 20)
        assert self.trig_level(trigger, level)
        self.wait(trigger + self.offset + m.CAPTURE_LATENCY + 4)
        self.state(m.IDLE)
        self.check_template()

    def command_capture(self, phase, level):
        self.write(m.REG_CTRL, m.CTRL_CAPTURE)
        self.state(m.CAPTURE)
        self.capture(phase, level)

    def mbist(self, enable):
        # Model the next command a cycle after a fall, because the host's write acts cycles later.
        super().mbist(enable)
        if not enable:
            self.spend(1)


def polarity_registers(case):
    case.note("ID and TRIG_POL after reset, TRIG_POL's field")
    case.read(m.REG_ID)
    case.read(m.REG_TRIG_POL)
    for value in (0xFFFFFFFF, 0x00000000, 0xA5A5A5A5, 0x5A5A5A5A, 0xFFFFFFFE, 0x00000001,
                  0x12345678):
        case.write(m.REG_TRIG_POL, value)
        case.read(m.REG_TRIG_POL)
    case.write(0x42, 0xFFFFFFFF)
    for address in (m.REG_RO_MASK, 0x42, m.REG_TRIG_IGN):
        case.read(address)

    case.note("TRIG_POL written in IDLE with trig held low and high, then edges of each polarity")
    case.held(1, [m.REG_TRIG_IGN])
    case.move(1)
    case.move(0)
    case.held(0, [m.REG_TRIG_IGN])
    case.move(1)
    case.held(1, [m.REG_TRIG_IGN])
    case.move(0)
    case.move(1)
    case.held(0, [m.REG_TRIG_IGN])
    case.move(0)
    case.move(1)
    case.move(0, read=False)
    assert case.model.trig_ignored == 4, case.model.trig_ignored


def polarity_resets(case):
    model = case.model
    case.note("rst_n returns TRIG_POL to 0, with trig held low and then high")
    case.write(m.REG_TRIG_POL, 1)
    case.reset(RESET_CLK)
    case.read(m.REG_TRIG_POL)
    case.read(m.REG_TRIG_IGN)
    case.move(1)
    case.move(0)
    case.write(m.REG_TRIG_POL, 1)
    case.move(1)
    case.reset(RESET_CLK)
    case.read(m.REG_TRIG_POL)
    case.read(m.REG_TRIG_IGN)
    case.move(0)
    case.move(1)
    case.move(0, read=False)
    assert model.trig_ignored == 1, model.trig_ignored

    case.note("reg_rst_n alone keeps TRIG_POL")
    case.write(m.REG_TRIG_POL, 1)
    case.reset(RESET_REG)
    case.read(m.REG_TRIG_POL)
    case.move(1)
    case.move(0)
    assert model.trig_ignored == 2, model.trig_ignored
    case.write(m.REG_TRIG_POL, 0)


def four_repetitions(case):
    """A run of four repetitions on pulses of trig, with its log; gives what both polarities share."""
    model = case.model
    first = case.next_trigger(0, case.eta + POLARITY_LEAD)
    case.arm(first)
    for j in range(4):
        assert case.trigger(first + BLOCK * j, width=POLARITY_WIDTH)
    case.expect_readout()
    case.check_run(4)
    for k in range(4):
        case.write(m.REG_LOG_ADDR, k)
        case.read(m.REG_LOG_LO)
        case.read(m.REG_LOG_HI)
    return (model.readout_first - first, model.profile(),
            [rep.estimates for rep in model.repetitions], model.log[:4])


def polarity_runs(case, start, length):
    model = case.model
    case.note("rising-edge reference: a capture, then four repetitions back to back")
    case.write(m.REG_CAP_OFF, case.offset)
    case.load_template([0] * m.TAPS)
    case.command_capture(case.rising_window, 1)
    case.move(0, read=False)
    codes = list(model.codes)
    case.setup(start, length, 4)
    reference = four_repetitions(case)

    case.note("falling edges on the inverted waveform: the same capture and repetitions")
    case.held(1, [m.REG_TRIG_IGN])
    case.move(1)
    case.load_template([0] * m.TAPS)
    case.command_capture(case.rising_window, 0)
    case.move(1, read=False)
    assert model.codes == codes
    falling = four_repetitions(case)
    assert falling == reference, "the falling-edge run differs from the rising-edge run"
    print(f"  {case.name}: the falling-edge run equals the rising-edge run, first beat at "
          f"trigger + {falling[0]}, last estimates {falling[2][-1]}")


def polarity_states(case, start, length):
    model = case.model
    case.note("TRIG_POL written in ARMED with trig held, each level and direction")
    case.setup(start, length, 4)
    case.arm(case.next_trigger(0, case.eta + POLARITY_LEAD))

    # Write only once a false event could be taken, so that one would show.
    def armed_write(value):
        case.wait(max(case.eta, model.last_accepted + m.MIN_SPACING + 5))
        case.held(value, (m.REG_STATUS, m.REG_TRIG_IGN, m.REG_LOG_PTR), settle=260)

    def armed_event(level):
        trigger = case.next_trigger(0, case.eta + 20)
        assert case.trig_level(trigger, level)
        case.wait(trigger + 10)

    armed_write(0)
    case.move(0, read=False)
    armed_event(1)
    armed_write(1)
    armed_event(0)
    armed_write(0)
    armed_event(1)
    case.move(0, read=False)
    armed_write(1)
    case.move(1, read=False)
    armed_event(0)
    assert model.accepted == 4 and model.trig_ignored == 0

    case.note("TRIG_POL written in READOUT with trig held, then edges counted as ignored")
    case.post_readout(TREADY_LOW)
    case.wait(model.readout_first + 20)
    readout = (m.REG_TRIG_IGN, m.REG_STATUS)
    case.held(0, readout)
    case.move(1)
    case.held(1, readout)
    case.move(0)
    case.move(1)
    case.held(0, readout)
    case.move(0)
    case.held(1, readout)
    case.move(1)
    case.move(0)
    assert model.state == m.READOUT and model.trig_ignored == 3, model.trig_ignored
    case.tready(TREADY_HIGH)
    case.words.append(word(OP_RO_WAIT))
    case.words.append(word(OP_RO_TIME, model.readout_first))
    end = case.eta + case.readout_slack(TREADY_HIGH)
    case.wait(end)
    model.readout_done(end)
    case.state(m.IDLE)
    case.check_run(4)

    case.note("TRIG_POL written in CAPTURE with trig held, then the capture on the new polarity")
    settle = case.offset + m.CAPTURE_LATENCY + 10

    def capture_after_write(value, phase, level, other=None):
        case.write(m.REG_CTRL, m.CTRL_CAPTURE)
        case.state(m.CAPTURE)
        case.wait(max(case.eta, model.last_accepted + m.MIN_SPACING + 5))
        case.held(value, (m.REG_STATUS, m.REG_TRIG_IGN), settle=settle)
        case.capture(phase, level, other)

    capture_after_write(0, case.rising_window, 1)
    capture_after_write(1, case.falling_window, 0)
    case.move(1)
    capture_after_write(0, case.rising_window, 1, other=0)
    case.move(0)
    capture_after_write(1, case.falling_window, 0, other=1)
    case.held(0, [m.REG_TRIG_IGN])


def capture_aborts(case):
    """mbist_en rising in each cycle from a CAPTURE command to past the capture's end.

    Each stopped capture would take the template of the pulse's falling edge, and
    a full capture of its rising edge follows, which differs in every tap. A stop
    before the last sample keeps the old taps, a later one may have loaded some,
    and the bench holds the number loaded to never fall as the rise moves later."""
    model = case.model
    case.note("mbist_en rising in each cycle from a CAPTURE command to the capture's end")
    case.command_capture(case.rising_window, 1)
    case.move(0, read=False)
    old_codes = list(model.codes)
    new_codes = capture_codes(case.stream, case.falling_window, case.offset)
    assert all(code >> 3 in (1, 3) for code in old_codes + new_codes)
    assert all(old != new for old, new in zip(old_codes, new_codes))
    lead = case.access + 5
    count = case.read_change(m.REG_TRIG_IGN, None)
    for j in range(lead + case.offset + m.CAPTURE_LATENCY):
        trigger = case.next_trigger(case.falling_window, case.eta + lead)
        command = trigger - lead
        case.wait(command)

        # Post the rise ahead of the step that it may fall inside
        rise = command + 2 + j
        if rise <= case.eta + 2:
            case.mbist_at(rise, True)
        case.write(m.REG_CTRL, m.CTRL_CAPTURE)
        if case.eta + 2 < rise <= trigger:
            case.mbist_at(rise, True)
        case.trigger(trigger)
        if rise > trigger:
            case.mbist_at(rise, True)

        case.wait(max(trigger + case.offset + m.CAPTURE_LATENCY, rise + m.MBIST_ACT) + 4)
        case.read(m.REG_STATUS)
        count = case.read_change(m.REG_TRIG_IGN, count)
        for k in range(m.TAPS):
            if model.alternatives[k] is None:
                case.read(m.REG_TMPL_RD + k)
            else:
                case.read_either(m.REG_TMPL_RD + k, model.alternatives[k], model.codes[k])
        if any(alternative is not None for alternative in model.alternatives):
            case.words.append(word(OP_TALLY, 0))
        case.mbist(False)
        case.command_capture(case.rising_window, 1)
        case.move(0, read=False)
        assert model.codes == old_codes
    case.words.append(word(OP_TALLY, 1))


def end_abort(case, rise):
    """mbist_en rising in `rise` near the end of a one-repetition run, with the stream free.
    Returns whether the readout had begun and was closed."""
    model = case.model
    base = case.register_beats()
    first_beat = model.readout_first
    model.mbist_enable(rise, True)
    offered = 0
    user = 0
    closing = model.state == m.READOUT
    if closing:
        offered = max(0, rise + m.MBIST_ACT - first_beat + 1)
        user = model.closing_user(offered)
    end = first_beat + ABORT_WATCH
    plan = first_beat | (base << 24) | (offered << 40) | (int(closing) << 56) | (user << 57)
    case.words.append(word(OP_END_ABORT, rise, end))
    case.words.append(plan)
    case.wait(end)
    if closing:
        model.readout_done(end)
    return closing


def end_aborts(case, start, length):
    """mbist_en rising in each cycle from three before a run's last repetition is done to
    two after its first beat's cycle, with the stream free."""
    model = case.model
    case.note("mbist_en rising in each cycle around a run's end and its first beat")
    case.setup(start, length, 1)
    stopped = 0
    for j in range(m.TRIG_TO_FIRST_BEAT - m.REPETITION_DONE + 8):
        first = case.next_trigger(0, case.eta + POLARITY_LEAD)
        case.arm(first)
        case.trigger(first)
        if not end_abort(case, model.run_end - m.MBIST_ACT - 3 + j):
            stopped += 1
        case.read(m.REG_STATUS)
        case.read(m.REG_TRIG_IGN)
        case.mbist(False)
    assert stopped == 3, stopped


def arm_edges(case, start, length):
    """A trigger edge in each cycle from W - 2 to W + 2 of an ARM, where W is the cycle in
    which the ARM acts. Only the edge in W leaves TRIG_IGN at 1."""
    model = case.model
    case.note("an ARM with a trigger edge in each cycle from W - 2 to W + 2")
    case.write(m.REG_RO_MASK, 0)
    case.setup(start, length, 1)
    for offset in range(-2, 3):
        case.wait(max(case.eta + 20, model.last_accepted + m.MIN_SPACING + 20,
                      model.samples_from + m.WARMUP_SAMPLES + 20))
        accepted = case.placed_command(m.CTRL_ARM, offset, False, 1)
        assert bool(accepted) == (offset > 0), (offset, accepted)
        case.move(0, read=False)

        # Read once a run started by the edge has ended. The model places that run's
        # trigger only to within a few cycles, so its estimate flags go unchecked.
        case.wait(case.eta + start + m.REPETITION_DONE + 60)
        case.read(m.REG_STATUS, mask=0xFFFFF0FF if accepted else 0xFFFFFFFF)
        for address in (m.REG_TRIG_IGN, m.REG_REP_COUNT, m.REG_LOG_PTR):
            case.read(address)
        assert model.trig_ignored == int(offset == 0), (offset, model.trig_ignored)

        # Finish a run that is still armed
        if model.state == m.ARMED:
            assert case.trigger(case.eta + 40)
            case.wait(model.run_end + 20)
        case.state(m.IDLE)
    case.write(m.REG_RO_MASK, m.ALL_RECEIVERS)


def command_start(case):
    """An aborted readout, a capture over a gap and ignored triggers, so that every value
    that an ARM or CAPTURE clears is set."""
    model = case.model
    first = case.next_trigger(0, case.eta + POLARITY_LEAD)
    case.arm(first)
    case.trigger(first)
    assert end_abort(case, model.readout_first - 8)
    case.mbist(False)

    # Capture the envelope around receiver 0's gap sample
    case.write(m.REG_CTRL, m.CTRL_CAPTURE)
    case.state(m.CAPTURE)
    phase = GAP_SAMPLE - case.offset - m.TAPS // 2
    earliest = max(case.eta + 40, model.samples_from + m.WARMUP_SAMPLES,
                   model.last_accepted + m.MIN_SPACING)
    trigger = block_trigger(GAP_BLOCK, case.blocks, earliest - phase - 1) + phase
    case.before(trigger - 20)
    assert case.trigger(trigger)
    case.wait(trigger + case.offset + m.CAPTURE_LATENCY + 4)
    case.state(m.IDLE)

    case.train(case.eta + 20, 3)
    case.wait(case.eta + 30)
    assert model.capture_gap and model.ro_abort and model.log_ptr and model.trig_ignored
    for address in (m.REG_STATUS, m.REG_TRIG_IGN, m.REG_REP_COUNT, m.REG_LOG_PTR):
        case.read(address)


def command_trial(case, command, offset, level):
    """ARM or CAPTURE with mbist_en rising (level 1) or falling (level 0) in W + offset.

    A command is ignored with mbist_en high in W - 1 or W. A command that is taken clears
    its registers, and a rise then stops it. A trigger later in IDLE is counted."""
    model = case.model
    command_start(case)

    # Keep the reads clear of the gap samples, so that the gap flags are known
    phase = (case.eta - GAP_BLOCK * BLOCK - GAP_SAMPLE) % case.stream.period
    if not 100 <= phase <= 1200:
        case.wait(case.eta + (100 - phase) % case.stream.period)
    if not level:
        case.mbist(True)
        case.wait(case.eta + 20)
    before = (model.trig_ignored, model.ro_abort, model.log_ptr, model.capture_gap)
    codes = list(model.codes)
    case.placed_command(command, offset, True, level)
    case.wait(case.eta + 20)
    for address in (m.REG_STATUS, m.REG_TRIG_IGN, m.REG_REP_COUNT, m.REG_LOG_PTR, m.REG_EST):
        case.read(address)
    ignored = before == (model.trig_ignored, model.ro_abort, model.log_ptr, model.capture_gap)
    assert ignored == (offset <= 0 if level else offset >= 0), (command, offset, level)

    # Stop a command that mbist_en let through, then lower mbist_en
    if model.state != m.IDLE:
        case.mbist(True)
        case.wait(case.eta + 20)
        case.state(m.IDLE)
    case.mbist(False)

    # Fire a trigger that a waiting capture or run would take
    trigger = max(case.eta + 40, model.samples_from + m.WARMUP_SAMPLES,
                  model.last_accepted + m.MIN_SPACING)
    case.before(trigger - 20)
    assert case.trigger(trigger) is False
    case.wait(trigger + case.offset + m.CAPTURE_LATENCY + 4)
    case.read(m.REG_STATUS)
    case.read(m.REG_TRIG_IGN)
    if command == m.CTRL_CAPTURE:
        assert capture_codes(case.stream, trigger, case.offset) != codes
        case.check_template()


def command_aborts(case, start, length):
    """mbist_en changed in each cycle around the cycle W in which an ARM or CAPTURE acts,
    each time from a fresh state."""
    case.note("ARM and CAPTURE with mbist_en up in W - 2 to W + 2 and down in W - 1 to W + 1")
    case.note("each after an aborted readout, a capture over a gap and ignored triggers")
    case.setup(start, length, 1)
    for command in (m.CTRL_ARM, m.CTRL_CAPTURE):
        for offset in range(-2, 3):
            command_trial(case, command, offset, 1)
        for offset in range(-1, 2):
            command_trial(case, command, offset, 0)


def polarity():
    delays = [(0.0, 0.5, -1.25, 2.25), (0.0, -0.75, 1.5, -0.5),
              (0.0, 1.75, -2.5, 0.875), (0.0, -1.5, 0.25, 3.0)]
    stream = make_stream(plain_blocks(delays), seed=22)

    # Drop one sample of every receiver outside all windows, for the gap flags and a capture over it
    stream.valid[:, GAP_BLOCK * BLOCK + GAP_SAMPLE] = 0
    case = PolarityCase("polarity", stream,
                        "trigger polarity and revision, memory test at capture and run ends",
                        len(delays))
    start, length = 60, 128
    polarity_registers(case)

    case.note("an edge in each cycle around a TRIG_POL write, both edges and both directions")
    case.special(SPECIAL_POLARITY_SWEEP)
    case.model.trig_pol = 0
    case.model.trig_ignored = None
    case.rebase()
    case.wait(0)

    polarity_resets(case)
    polarity_runs(case, start, length)
    polarity_states(case, start, length)
    capture_aborts(case)
    end_aborts(case, start, length)
    arm_edges(case, start, length)
    command_aborts(case, start, length)
    return case

# Delay ramps of the case at the ends of the delay range: from this sample of a
# block on, a receiver's I rises or falls by RAMP_STEP a sample with Q at zero, so
# that a one-tap template puts its peak at the first or last window position
RAMP_START = 240
RAMP_STEP = 40
RAMP_APEX = 366


def ramp(kind):
    t = np.arange(BLOCK - RAMP_START)
    if kind == "rising":
        return 1000 + RAMP_STEP * t
    if kind == "falling":
        return 1000 + RAMP_STEP * (len(t) - 1 - t)
    return 11000 - RAMP_STEP * np.abs(t + RAMP_START - RAMP_APEX)


def whole_delays(model, first=0):
    return [[d >> 8 for d in rep.delays] for rep in model.repetitions[first:]]


def delays():
    """Played after the axi case in the same run, because the top's bench has its
    twelve runs. Back-to-back repetitions in which the integer delays change parity
    from each repetition to the next, and receivers at both ends of the delay range."""
    rows = [(0.0, 0.5, 3.5, -1.25), (0.0, -0.5, 4.5, -2.25)]
    blocks = plain_blocks(rows, width=120)
    stream = make_stream(blocks, seed=23)
    kinds = (("falling", "rising", "rising", "apex"), ("rising", "falling", "falling", "apex"))
    for b, row in enumerate(kinds):
        span = slice(b * BLOCK + RAMP_START, (b + 1) * BLOCK)
        for n, kind in enumerate(row):
            stream.i[n, span] = ramp(kind)
            stream.q[n, span] = 0
            stream.valid[n, span] = 1
    case = Case("delays", stream, "delay parity changing at the minimum spacing, delays of -223 and +223")
    model = case.model
    codes = capture_codes(stream, 0, EDGE - 8)

    case.note("integer delays alternating in parity, receiver 2 between 3 and 4")
    case.load_template(codes)
    start, length = 60, 128
    for block, reps in ((0, 32), (0, 2), (1, 3)):
        case.note(f"{reps} repetitions at {BLOCK} cycles from block {block}")
        case.setup(start, length, reps)
        first = block_trigger(block, 2, case.eta + ARM_LEAD)
        case.arm(first)
        done = len(model.repetitions)
        case.run([first + BLOCK * j for j in range(reps)])
        case.check_run(reps)
        whole = whole_delays(model, done)
        print(f"  delays: integer delays from block {block}: {whole[:4]}")
        for j, row in enumerate(whole):
            want = [0, -1, 4, -3] if (block + j) % 2 else [0, 0, 3, -2]
            assert row == want, (block, j, row)

    case.note("a one-tap template on ramps: delays of +223 and -223, then both back to back")
    case.load_template([0] * (m.TAPS - 1) + [tap_code(1)])
    start, length = 255, 224
    ends = ([0, 223, 223], [0, -223, -223])
    case.setup(start, length, 1)
    for block in (0, 1):
        first = block_trigger(block, 2, case.eta + ARM_LEAD)
        case.arm(first)
        case.run([first])
        case.check_run(1)
        rep = model.repetitions[-1]
        print(f"  delays: block {block} estimates {rep.estimates} delays {rep.delays}")
        assert rep.flags[:3] == [1, 1, 1], rep.flags
        assert [d >> 8 for d in rep.delays[:3]] == ends[block], rep.delays
        assert [d & 255 for d in rep.delays[:3]] == [0, 0, 0], rep.delays
    reps = 16
    case.write(m.REG_REPS, reps - 1)
    first = block_trigger(0, 2, case.eta + ARM_LEAD)
    case.arm(first)
    done = len(model.repetitions)
    case.run([first + BLOCK * j for j in range(reps)])
    case.check_run(reps)
    for j, row in enumerate(whole_delays(model, done)):
        assert row[:3] == ends[j % 2], (j, row)
    return case


def main():
    global CASES
    parser = argparse.ArgumentParser(description="Write the bench's case files")
    parser.add_argument("--out", default=CASES, help="folder for the case files (default tests/cases)")
    CASES = parser.parse_args().out
    builders = (workload, profile, regs, resets, mbist, axi, triggers, log, gaps, mask, mask_resets,
                polarity, delays)
    for build in builders:
        print(f"case {build.__name__}")
        case = build()
        case.write_files()


if __name__ == "__main__":
    main()
