diff --git a/model/gen_cases.py b/model/gen_cases.py
index bc2aec7..0c1bbd7 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -48,6 +48,12 @@ OP_TRAIN = 0x15
 OP_ARM_PROBE = 0x16
 OP_RETAIN = 0x17
 OP_RO_MASK = 0x18
+OP_TRIG_LEVEL = 0x19
+OP_MBIST_AT = 0x1A
+OP_EITHER = 0x1B
+OP_TALLY = 0x1C
+OP_END_ABORT = 0x1D
+OP_DELTA = 0x1E
 
 TREADY_HIGH = 0
 TREADY_RANDOM = 1
@@ -69,6 +75,7 @@ SPECIAL_TRIG_HELD = 6
 SPECIAL_CUT_ARM = 7
 SPECIAL_HELD_REG_RESET = 8
 SPECIAL_MASK_ABORT = 9
+SPECIAL_POLARITY_SWEEP = 10
 
 # Masked abort argument: no beat offered yet, and a closing beat with its tuser
 ABORT_BEFORE_FIRST = 0xFFFF
@@ -137,10 +144,11 @@ class Case:
     at `eta`, and a BEFORE command makes the bench fail where the host is later
     than planned."""
 
-    def __init__(self, name, stream, summary, share_beats=False):
+    def __init__(self, name, stream, summary, share_beats=False, access=REG_ACCESS):
         self.name = name
         self.stream = stream
         self.summary = summary
+        self.access = access
         self.model = m.Detector(stream)
         self.model.clk_reset(0, RESET_RELEASE)
         self.words = [word(OP_PERIOD, stream.period)]
@@ -150,6 +158,7 @@ class Case:
         self.now = 0
         self.eta = 0
         self.last_trigger = -1
+        self.level = 0
         self.note(summary)
         self.wait(HOST_START)
 
@@ -182,11 +191,11 @@ class Case:
             self.host_ready()
         self.model.write(address, data, self.eta, self.now)
         self.words.append(word(OP_WRITE, address, data))
-        self.spend(REG_ACCESS)
+        self.spend(self.access)
 
     def read(self, address, mask=0xFFFFFFFF, expect=None, require=False):
         self.host_ready()
-        value, known = self.model.read(address, self.eta, self.now, self.eta + REG_ACCESS)
+        value, known = self.model.read(address, self.eta, self.now, self.eta + self.access)
         if expect is not None:
             value, known = expect, 0xFFFFFFFF
         assert not require or known == 0xFFFFFFFF, (self.name, address, self.eta)
@@ -194,19 +203,51 @@ class Case:
         if mask != 0xFFFFFFFF:
             self.words.append(word(OP_MASK, 0, mask))
         self.words.append(word(OP_READ, address, value & mask))
-        self.spend(REG_ACCESS)
+        self.spend(self.access)
+        return value
+
+    def read_either(self, address, first, second, mask=0xFFFFFFFF):
+        """Read that may return either of two values, which the bench tallies."""
+        self.host_ready()
+        assert first & mask != second & mask, (self.name, address, first, second)
+        self.words.append(word(OP_EITHER, address, first & mask))
+        self.words.append((mask << 32) | (second & mask))
+        self.spend(self.access)
+
+    def read_change(self, address, since):
+        """Read of a counter checked for its rise since its last read of this kind."""
+        self.host_ready()
+        value, known = self.model.read(address, self.eta, self.now, self.eta + self.access)
+        assert known == 0xFFFFFFFF, (self.name, address, self.eta)
+        baseline = since is None
+        self.words.append(word(OP_DELTA, address | (int(baseline) << 23),
+                               0 if baseline else value - since))
+        self.spend(self.access)
         return value
 
     def state(self, value):
         self.words.append(word(OP_STATE, 0, value))
-        self.spend(2 * REG_ACCESS)
+        self.spend(2 * self.access)
 
     def trigger(self, cycle, width=1):
+        """Pulse trig to the other level from its idle level for `width` cycles."""
         assert cycle > self.eta and cycle > self.last_trigger, (self.name, cycle, self.eta)
-        accepted = self.model.trigger(cycle)
+        leading = self.model.edge(cycle, rising=self.level == 0)
+        trailing = self.model.edge(cycle + width, rising=self.level == 1)
         self.last_trigger = cycle + width - 1
         self.words.append(word(OP_TRIG, cycle, width))
-        return accepted
+        return trailing if leading is None else leading
+
+    def trig_level(self, cycle, level):
+        """Set the idle level of trig from `cycle` on."""
+        assert cycle > self.eta and cycle > self.last_trigger, (self.name, cycle, self.eta)
+        result = None
+        if level != self.level:
+            result = self.model.edge(cycle, rising=level == 1)
+        self.level = level
+        self.last_trigger = cycle
+        self.words.append(word(OP_TRIG_LEVEL, cycle, level))
+        return result
 
     def train(self, cycle, count):
         """Trigger events in every other cycle from `cycle` on."""
@@ -240,6 +281,12 @@ class Case:
         self.before(self.eta + 8)
         self.model.mbist_enable(self.eta, enable)
 
+    def mbist_at(self, cycle, enable):
+        """Change mbist_en in exactly `cycle`, which the host posts ahead."""
+        assert cycle >= self.now + 2, (self.name, cycle, self.now)
+        self.words.append(word(OP_MBIST_AT, cycle, int(enable)))
+        self.model.mbist_enable(cycle, enable)
+
     def tready(self, mode):
         self.words.append(word(OP_TREADY, 0, mode))
 
@@ -290,13 +337,18 @@ class Case:
         self.tready(mode)
         if model.run_mask != m.ALL_RECEIVERS:
             self.words.append(word(OP_RO_MASK, 0, model.run_mask))
-        profile = model.profile()
+        base = self.register_beats()
+        self.words.append(word(OP_READOUT, base, len(model.beats())))
+
+    def register_beats(self):
+        """Index of the run's profile among the expected beats, adding it where new."""
+        profile = self.model.profile()
         base = len(self.beats)
         if self.share_beats:
             base = self.profiles.setdefault(tuple(profile), base)
-        self.words.append(word(OP_READOUT, base, len(model.beats())))
         if base == len(self.beats):
             self.beats.extend(profile)
+        return base
 
     def figure(self, kind, reps, reference):
         self.words.append(word(OP_FIGURE, (kind << 20) | reps, reference))
@@ -1271,8 +1323,346 @@ def mask_resets():
     return case
 
 
+POLARITY_ACCESS = 64
+POLARITY_LEAD = 300
+POLARITY_CAP_OFF = 4
+POLARITY_WIDTH = 3
+ABORT_WATCH = 150
+
+
+class PolarityCase(Case):
+    """Case whose trig moves between levels, with captures on the edges of block 0's pulse."""
+
+    def __init__(self, name, stream, summary, blocks):
+        super().__init__(name, stream, summary, share_beats=True, access=POLARITY_ACCESS)
+        self.blocks = blocks
+        self.offset = POLARITY_CAP_OFF
+        # Capture windows start 8 samples before the pulse's rising or falling edge.
+        self.rising_window = EDGE - 8 - self.offset
+        self.falling_window = EDGE + PULSE_WIDTH - 8 - self.offset
+
+    def next_trigger(self, phase, after):
+        """First cycle after `after` at `phase` of block 0 where a trigger can be taken."""
+        model = self.model
+        earliest = max(after, model.samples_from + m.WARMUP_SAMPLES)
+        if model.last_accepted is not None:
+            earliest = max(earliest, model.last_accepted + m.MIN_SPACING)
+        return block_trigger(0, self.blocks, earliest - phase - 1) + phase
+
+    def move(self, level, read=True):
+        cycle = self.eta + 10
+        self.trig_level(cycle, level)
+        self.wait(cycle + 10)
+        if read:
+            self.read(m.REG_TRIG_IGN)
+
+    def held(self, value, reads, settle=20):
+        """Write TRIG_POL with trig held, then read what a false event would change."""
+        self.write(m.REG_TRIG_POL, value)
+        self.wait(self.eta + settle)
+        for address in reads:
+            self.read(address)
+
+    def capture(self, phase, level, other=None):
+        """A capture taken as trig moves to `level`, after a change to `other` that is no event."""
+        trigger = self.next_trigger(phase, self.eta + 40)
+        if other is not None:
+            self.trig_level(trigger - 30, other)
+        self.before(trigger - 20)
+        assert self.trig_level(trigger, level)
+        self.wait(trigger + self.offset + m.CAPTURE_LATENCY + 4)
+        self.state(m.IDLE)
+        self.check_template()
+
+    def command_capture(self, phase, level):
+        self.write(m.REG_CTRL, m.CTRL_CAPTURE)
+        self.state(m.CAPTURE)
+        self.capture(phase, level)
+
+
+def polarity_registers(case):
+    case.note("ID and TRIG_POL after reset, TRIG_POL's field")
+    case.read(m.REG_ID)
+    case.read(m.REG_TRIG_POL)
+    for value in (0xFFFFFFFF, 0x00000000, 0xA5A5A5A5, 0x5A5A5A5A, 0xFFFFFFFE, 0x00000001,
+                  0x12345678):
+        case.write(m.REG_TRIG_POL, value)
+        case.read(m.REG_TRIG_POL)
+    case.write(0x42, 0xFFFFFFFF)
+    for address in (m.REG_RO_MASK, 0x42, m.REG_TRIG_IGN):
+        case.read(address)
+
+    case.note("TRIG_POL written in IDLE with trig held low and high, then edges of each polarity")
+    case.held(1, [m.REG_TRIG_IGN])
+    case.move(1)
+    case.move(0)
+    case.held(0, [m.REG_TRIG_IGN])
+    case.move(1)
+    case.held(1, [m.REG_TRIG_IGN])
+    case.move(0)
+    case.move(1)
+    case.held(0, [m.REG_TRIG_IGN])
+    case.move(0)
+    case.move(1)
+    case.move(0, read=False)
+    assert case.model.trig_ignored == 4, case.model.trig_ignored
+
+
+def polarity_resets(case):
+    model = case.model
+    case.note("rst_n returns TRIG_POL to 0, with trig held low and then high")
+    case.write(m.REG_TRIG_POL, 1)
+    case.reset(RESET_CLK)
+    case.read(m.REG_TRIG_POL)
+    case.read(m.REG_TRIG_IGN)
+    case.move(1)
+    case.move(0)
+    case.write(m.REG_TRIG_POL, 1)
+    case.move(1)
+    case.reset(RESET_CLK)
+    case.read(m.REG_TRIG_POL)
+    case.read(m.REG_TRIG_IGN)
+    case.move(0)
+    case.move(1)
+    case.move(0, read=False)
+    assert model.trig_ignored == 1, model.trig_ignored
+
+    case.note("reg_rst_n alone keeps TRIG_POL")
+    case.write(m.REG_TRIG_POL, 1)
+    case.reset(RESET_REG)
+    case.read(m.REG_TRIG_POL)
+    case.move(1)
+    case.move(0)
+    assert model.trig_ignored == 2, model.trig_ignored
+    case.write(m.REG_TRIG_POL, 0)
+
+
+def four_repetitions(case):
+    """A run of four repetitions on pulses of trig, with its log; gives what both polarities share."""
+    model = case.model
+    first = case.next_trigger(0, case.eta + POLARITY_LEAD)
+    case.arm(first)
+    for j in range(4):
+        assert case.trigger(first + BLOCK * j, width=POLARITY_WIDTH)
+    case.expect_readout()
+    case.check_run(4)
+    for k in range(4):
+        case.write(m.REG_LOG_ADDR, k)
+        case.read(m.REG_LOG_LO)
+        case.read(m.REG_LOG_HI)
+    return (model.readout_first - first, model.profile(),
+            [rep.estimates for rep in model.repetitions], model.log[:4])
+
+
+def polarity_runs(case, start, length):
+    model = case.model
+    case.note("rising-edge reference: a capture, then four repetitions back to back")
+    case.write(m.REG_CAP_OFF, case.offset)
+    case.load_template([0] * m.TAPS)
+    case.command_capture(case.rising_window, 1)
+    case.move(0, read=False)
+    codes = list(model.codes)
+    case.setup(start, length, 4)
+    reference = four_repetitions(case)
+
+    case.note("falling edges on the inverted waveform: the same capture and repetitions")
+    case.held(1, [m.REG_TRIG_IGN])
+    case.move(1)
+    case.load_template([0] * m.TAPS)
+    case.command_capture(case.rising_window, 0)
+    case.move(1, read=False)
+    assert model.codes == codes
+    falling = four_repetitions(case)
+    assert falling == reference, "the falling-edge run differs from the rising-edge run"
+    print(f"  {case.name}: the falling-edge run equals the rising-edge run, first beat at "
+          f"trigger + {falling[0]}, last estimates {falling[2][-1]}")
+
+
+def polarity_states(case, start, length):
+    model = case.model
+    case.note("TRIG_POL written in ARMED with trig held, each level and direction")
+    case.setup(start, length, 4)
+    case.arm(case.next_trigger(0, case.eta + POLARITY_LEAD))
+
+    # Write only once a false event could be taken, so that one would show.
+    def armed_write(value):
+        case.wait(max(case.eta, model.last_accepted + m.MIN_SPACING + 5))
+        case.held(value, (m.REG_STATUS, m.REG_TRIG_IGN, m.REG_LOG_PTR), settle=260)
+
+    def armed_event(level):
+        trigger = case.next_trigger(0, case.eta + 20)
+        assert case.trig_level(trigger, level)
+        case.wait(trigger + 10)
+
+    armed_write(0)
+    case.move(0, read=False)
+    armed_event(1)
+    armed_write(1)
+    armed_event(0)
+    armed_write(0)
+    armed_event(1)
+    case.move(0, read=False)
+    armed_write(1)
+    case.move(1, read=False)
+    armed_event(0)
+    assert model.accepted == 4 and model.trig_ignored == 0
+
+    case.note("TRIG_POL written in READOUT with trig held, then edges counted as ignored")
+    case.post_readout(TREADY_LOW)
+    case.wait(model.readout_first + 20)
+    readout = (m.REG_TRIG_IGN, m.REG_STATUS)
+    case.held(0, readout)
+    case.move(1)
+    case.held(1, readout)
+    case.move(0)
+    case.move(1)
+    case.held(0, readout)
+    case.move(0)
+    case.held(1, readout)
+    case.move(1)
+    case.move(0)
+    assert model.state == m.READOUT and model.trig_ignored == 3, model.trig_ignored
+    case.tready(TREADY_HIGH)
+    case.words.append(word(OP_RO_WAIT))
+    case.words.append(word(OP_RO_TIME, model.readout_first))
+    end = case.eta + case.readout_slack(TREADY_HIGH)
+    case.wait(end)
+    model.readout_done(end)
+    case.state(m.IDLE)
+    case.check_run(4)
+
+    case.note("TRIG_POL written in CAPTURE with trig held, then the capture on the new polarity")
+    settle = case.offset + m.CAPTURE_LATENCY + 10
+
+    def capture_after_write(value, phase, level, other=None):
+        case.write(m.REG_CTRL, m.CTRL_CAPTURE)
+        case.state(m.CAPTURE)
+        case.wait(max(case.eta, model.last_accepted + m.MIN_SPACING + 5))
+        case.held(value, (m.REG_STATUS, m.REG_TRIG_IGN), settle=settle)
+        case.capture(phase, level, other)
+
+    capture_after_write(0, case.rising_window, 1)
+    capture_after_write(1, case.falling_window, 0)
+    case.move(1)
+    capture_after_write(0, case.rising_window, 1, other=0)
+    case.move(0)
+    capture_after_write(1, case.falling_window, 0, other=1)
+    case.held(0, [m.REG_TRIG_IGN])
+
+
+def capture_aborts(case):
+    """mbist_en rising in each cycle from a CAPTURE command to past the capture's end.
+
+    Each stopped capture would take the template of the pulse's falling edge, and
+    a full capture of its rising edge follows, which differs in every tap. A stop
+    before the last sample keeps the old taps, a later one may have loaded some,
+    and the bench holds the number loaded to never fall as the rise moves later."""
+    model = case.model
+    case.note("mbist_en rising in each cycle from a CAPTURE command to the capture's end")
+    case.command_capture(case.rising_window, 1)
+    case.move(0, read=False)
+    old_codes = list(model.codes)
+    new_codes = capture_codes(case.stream, case.falling_window, case.offset)
+    assert all(code >> 3 in (1, 3) for code in old_codes + new_codes)
+    assert all(old != new for old, new in zip(old_codes, new_codes))
+    lead = case.access + 5
+    count = case.read_change(m.REG_TRIG_IGN, None)
+    for j in range(lead + case.offset + m.CAPTURE_LATENCY):
+        trigger = case.next_trigger(case.falling_window, case.eta + lead)
+        command = trigger - lead
+        case.wait(command)
+
+        # Post the rise ahead of the step that it may fall inside
+        rise = command + 2 + j
+        if rise <= case.eta + 2:
+            case.mbist_at(rise, True)
+        case.write(m.REG_CTRL, m.CTRL_CAPTURE)
+        if case.eta + 2 < rise <= trigger:
+            case.mbist_at(rise, True)
+        case.trigger(trigger)
+        if rise > trigger:
+            case.mbist_at(rise, True)
+
+        case.wait(max(trigger + case.offset + m.CAPTURE_LATENCY, rise + m.MBIST_ACT) + 4)
+        case.read(m.REG_STATUS)
+        count = case.read_change(m.REG_TRIG_IGN, count)
+        for k in range(m.TAPS):
+            if model.alternatives[k] is None:
+                case.read(m.REG_TMPL_RD + k)
+            else:
+                case.read_either(m.REG_TMPL_RD + k, model.alternatives[k], model.codes[k])
+        if any(alternative is not None for alternative in model.alternatives):
+            case.words.append(word(OP_TALLY, 0))
+        case.mbist(False)
+        case.command_capture(case.rising_window, 1)
+        case.move(0, read=False)
+        assert model.codes == old_codes
+    case.words.append(word(OP_TALLY, 1))
+
+
+def end_aborts(case, start, length):
+    """mbist_en rising in each cycle from three before a run's last repetition is done to
+    two after its first beat's cycle, with the stream free."""
+    model = case.model
+    case.note("mbist_en rising in each cycle around a run's end and its first beat")
+    case.setup(start, length, 1)
+    stopped = 0
+    for j in range(m.TRIG_TO_FIRST_BEAT - m.REPETITION_DONE + 8):
+        first = case.next_trigger(0, case.eta + POLARITY_LEAD)
+        case.arm(first)
+        case.trigger(first)
+        base = case.register_beats()
+        first_beat = model.readout_first
+        rise = model.run_end - m.MBIST_ACT - 3 + j
+        model.mbist_enable(rise, True)
+        offered = 0
+        user = 0
+        closing = model.state == m.READOUT
+        if closing:
+            offered = max(0, rise + m.MBIST_ACT - first_beat + 1)
+            user = model.closing_user(offered)
+        else:
+            stopped += 1
+        end = first_beat + ABORT_WATCH
+        plan = first_beat | (base << 24) | (offered << 40) | (int(closing) << 56) | (user << 57)
+        case.words.append(word(OP_END_ABORT, rise, end))
+        case.words.append(plan)
+        case.wait(end)
+        if closing:
+            model.readout_done(end)
+        case.read(m.REG_STATUS)
+        case.read(m.REG_TRIG_IGN)
+        case.mbist(False)
+    assert stopped == 3, stopped
+
+
+def polarity():
+    delays = [(0.0, 0.5, -1.25, 2.25), (0.0, -0.75, 1.5, -0.5),
+              (0.0, 1.75, -2.5, 0.875), (0.0, -1.5, 0.25, 3.0)]
+    stream = make_stream(plain_blocks(delays), seed=22)
+    case = PolarityCase("polarity", stream,
+                        "trigger polarity and revision, memory test at capture and run ends",
+                        len(delays))
+    start, length = 60, 128
+    polarity_registers(case)
+
+    case.note("an edge in each cycle around a TRIG_POL write, both edges and both directions")
+    case.special(SPECIAL_POLARITY_SWEEP)
+    case.model.trig_pol = 0
+    case.model.trig_ignored = None
+    case.rebase()
+    case.wait(0)
+
+    polarity_resets(case)
+    polarity_runs(case, start, length)
+    polarity_states(case, start, length)
+    capture_aborts(case)
+    end_aborts(case, start, length)
+    return case
+
 def main():
-    builders = (workload, profile, regs, resets, mbist, axi, triggers, log, gaps, mask, mask_resets)
+    builders = (workload, profile, regs, resets, mbist, axi, triggers, log, gaps, mask, mask_resets,
+                polarity)
     for build in builders:
         print(f"case {build.__name__}")
         case = build()
diff --git a/model/prd_model.py b/model/prd_model.py
index 2eb4306..86b062a 100644
--- a/model/prd_model.py
+++ b/model/prd_model.py
@@ -18,7 +18,7 @@ REPS_MAX = 16384
 LOG_WORDS = 256
 MBIST_LATENCY = 8
 MBIST_IDLE = 8
-ID_VALUE = 0x50524401
+ID_VALUE = 0x50524402
 
 # Fixed latencies of the repetition schedule in clk cycles, named as in the
 # specification. S = T + WS is the window's first sample and L its last.
@@ -40,6 +40,9 @@ CAPTURE_LATENCY = 2 * TAPS + 24
 # Cycles between an event at the pins and its effect on a sticky flag, at most
 FLAG_SETTLE = 40
 
+# A rise of mbist_en at the pin in cycle c stops what is still running in cycle c + 2
+MBIST_ACT = 2
+
 IDLE = 0
 CAPTURE = 1
 ARMED = 2
@@ -62,6 +65,7 @@ REG_LOG_ADDR = 0x0C
 REG_LOG_LO = 0x0D
 REG_LOG_HI = 0x0E
 REG_RO_MASK = 0x40
+REG_TRIG_POL = 0x41
 REG_EST = 0x10
 REG_DLY = 0x14
 REG_TMPL_RD = 0x20
@@ -313,6 +317,8 @@ class Detector:
         self.capture_end = None
         self.ro_mask = ALL_RECEIVERS
         self.run_mask = ALL_RECEIVERS
+        self.trig_pol = 0
+        self.alternatives = [None] * self.taps
 
     # Register writes
     def write(self, address, data, cycle, earliest=None):
@@ -321,6 +327,8 @@ class Detector:
             self.regs[address] = data & FIELD_MASKS[address]
         elif address == REG_RO_MASK:
             self.ro_mask = data & ALL_RECEIVERS
+        elif address == REG_TRIG_POL:
+            self.trig_pol = data & 1
         elif address == REG_CTRL:
             if self.state != IDLE or self.mbist:
                 return
@@ -333,6 +341,7 @@ class Detector:
             index = (data >> 8) & 31
             if self.state == IDLE and index < self.taps:
                 self.codes[index] = data & 31
+                self.alternatives[index] = None
 
     def arm(self, cycle, earliest=None):
         length = min(max(self.regs[REG_WIN_LEN], WL_MIN), WL_MAX)
@@ -402,6 +411,8 @@ class Detector:
             return self.regs[address]
         if address == REG_RO_MASK:
             return self.ro_mask
+        if address == REG_TRIG_POL:
+            return self.trig_pol
         if address == REG_STATUS:
             value = self.state | (self.ro_abort << 2) | (self.capture_gap << 3)
             for n in range(RECEIVERS):
@@ -429,6 +440,12 @@ class Detector:
         return 0
 
     # Trigger events
+    def edge(self, cycle, rising):
+        """A change of trig in `cycle`, judged by the polarity that holds then."""
+        if rising != (self.trig_pol == 0):
+            return None
+        return self.trigger(cycle)
+
     def trigger(self, cycle):
         self.advance(cycle)
         waiting = self.state == CAPTURE and self.capture_end is None
@@ -442,7 +459,8 @@ class Detector:
             else:
                 self.repetition(cycle)
             return True
-        self.trig_ignored = min(self.trig_ignored + 1, 0xFFFF)
+        if self.trig_ignored is not None:
+            self.trig_ignored = min(self.trig_ignored + 1, 0xFFFF)
         return False
 
     def capture(self, trigger):
@@ -450,8 +468,11 @@ class Detector:
         env = self.stream.envelope(0, first, self.taps)
         _, _, valid = self.stream.window(0, first, self.taps)
         self.capture_gap = int((valid == 0).any())
+        self.codes_before = list(self.codes)
         self.codes = quantize_template([int(e) for e in env])
+        self.alternatives = [None] * self.taps
         self.captured = [int(e) for e in env]
+        self.capture_last_sample = first + self.taps - 1
         self.capture_end = trigger + self.regs[REG_CAP_OFF] + CAPTURE_LATENCY
 
     def repetition(self, trigger):
@@ -484,6 +505,15 @@ class Detector:
             if self.run_mask:
                 self.readout_first = trigger + start + TRIG_TO_FIRST_BEAT
 
+    def stop_capture(self, act):
+        # Before its last sample the capture has no template to load. Later it may
+        # have loaded some taps, so each reads its old or its new code.
+        if act <= self.capture_last_sample:
+            self.codes = self.codes_before
+            return
+        self.alternatives = [old if old != new else None
+                             for old, new in zip(self.codes_before, self.codes)]
+
     def rebase(self, gap):
         """Restart the cycle count at least `gap` cycles after every past event."""
         self.last_accepted = None
@@ -534,15 +564,20 @@ class Detector:
 
     # Memory test port
     def mbist_enable(self, cycle, enable):
+        """mbist_en at the pin from `cycle` on; a rise acts on the state of cycle + MBIST_ACT."""
         self.advance(cycle)
         if enable and not self.mbist:
+            act = cycle + MBIST_ACT
+            self.advance(act)
             if self.state == READOUT:
                 self.ro_abort = 1
             elif self.state in (ARMED, CAPTURE):
+                if self.state == CAPTURE and self.capture_end is not None:
+                    self.stop_capture(act)
                 self.state = IDLE
                 self.capture_end = None
                 self.run_end = None
-                self.rep_done = [done for done in self.rep_done if done <= cycle]
+                self.rep_done = [done for done in self.rep_done if done <= act]
         if not enable and self.mbist:
             self.samples_from = cycle
         self.mbist = enable
diff --git a/rtl/prd_regs.sv b/rtl/prd_regs.sv
index 2f9914d..98e740c 100644
--- a/rtl/prd_regs.sv
+++ b/rtl/prd_regs.sv
@@ -27,6 +27,7 @@ module prd_regs #(
   output logic [7:0]            cap_off,
   output logic [7:0]            log_addr,
   output logic [3:0]            ro_mask,
+  output logic                  trig_pol,
 
   // command pulses
   output logic                  arm,
@@ -70,7 +71,8 @@ module prd_regs #(
   localparam logic [7:0]  ADDR_LOG_LO    = 8'h0D;
   localparam logic [7:0]  ADDR_LOG_HI    = 8'h0E;
   localparam logic [7:0]  ADDR_RO_MASK   = 8'h40;
-  localparam logic [31:0] ID_VALUE       = 32'h5052_4401;
+  localparam logic [7:0]  ADDR_TRIG_POL  = 8'h41;
+  localparam logic [31:0] ID_VALUE       = 32'h5052_4402;
   localparam logic [7:0]  WIN_LEN_RESET  = 8'd224;
   localparam logic [3:0]  RO_MASK_RESET  = 4'hF;
 
@@ -291,6 +293,7 @@ module prd_regs #(
       cap_off <= '0;
       log_addr <= '0;
       ro_mask <= RO_MASK_RESET;
+      trig_pol <= 1'b0;
     end else begin
       case (addr)
         ADDR_REPS:      reps <= wdata[13:0];
@@ -300,6 +303,7 @@ module prd_regs #(
         ADDR_CAP_OFF:   cap_off <= wdata[7:0];
         ADDR_LOG_ADDR:  log_addr <= wdata[7:0];
         ADDR_RO_MASK:   ro_mask <= wdata[3:0];
+        ADDR_TRIG_POL:  trig_pol <= wdata[0];
         default: begin
         end
       endcase
@@ -344,6 +348,7 @@ module prd_regs #(
       ADDR_LOG_LO:    read_value = log_entry[31:0];
       ADDR_LOG_HI:    read_value = log_entry[63:32];
       ADDR_RO_MASK:   read_value = {28'd0, ro_mask};
+      ADDR_TRIG_POL:  read_value = {31'd0, trig_pol};
       default: begin
       end
     endcase
diff --git a/rtl/prd_timer.sv b/rtl/prd_timer.sv
index b4c67b3..94f93a2 100644
--- a/rtl/prd_timer.sv
+++ b/rtl/prd_timer.sv
@@ -8,6 +8,7 @@ module prd_timer #(
   input  logic        rst_n,
 
   input  logic        trig,
+  input  logic        trig_pol,
   input  logic        mbist_en,
 
   // commands and settings
@@ -100,9 +101,14 @@ module prd_timer #(
     end
   end
 
-  assign trig_event = trig_now && !trig_last;
+  // Compare both samples under the same polarity, so that a change of the
+  // polarity alone never makes an event.
+  assign trig_event = (trig_now ^ trig_pol) && !(trig_last ^ trig_pol);
 
   // Decide whether this trigger starts a repetition or a capture
+  // Memory test must be off in the trigger's own cycle (mbist_en, registered
+  // once like trig_now) and in the cycle before (mbist_stop), whose fall the
+  // fill count has not seen yet.
   assign open_for_trigger = ((run_state == STATE_ARMED) && !started_all)
                          || ((run_state == STATE_CAPTURE) && cap_waiting);
 
@@ -110,6 +116,7 @@ module prd_timer #(
                   && open_for_trigger
                   && (since_take == 10'(MIN_SPACING))
                   && (fill == 10'(FILL_CYCLES))
+                  && !mbist_en
                   && !mbist_stop;
 
   // Count cycles since the last taken trigger and since the buffers refilled
@@ -168,7 +175,9 @@ module prd_timer #(
 
       case (run_state)
         STATE_IDLE: begin
-          if (arm && !mbist_stop) begin
+          // Commands, like triggers, need memory test off in their own cycle
+          // too, which mbist_en shows one cycle before mbist_stop
+          if (arm && !mbist_en && !mbist_stop) begin
             run_state <= STATE_ARMED;
             sch_clr <= 1'b1;
             started_left <= reps;
@@ -187,7 +196,7 @@ module prd_timer #(
             end else begin
               run_wl <= win_len;
             end
-          end else if (capture && !mbist_stop) begin
+          end else if (capture && !mbist_en && !mbist_stop) begin
             run_state <= STATE_CAPTURE;
             cap_waiting <= 1'b1;
           end
diff --git a/rtl/prd_top.sv b/rtl/prd_top.sv
index e9d1dc9..2fc2b60 100644
--- a/rtl/prd_top.sv
+++ b/rtl/prd_top.sv
@@ -111,6 +111,7 @@ module prd_top #(
   logic [7:0]          cap_off;
   logic [7:0]          log_addr;
   logic [3:0]          ro_mask;
+  logic                trig_pol;
   logic                arm;
   logic                capture;
   logic                tmpl_write;
@@ -265,6 +266,7 @@ module prd_top #(
     .cap_off        (cap_off),
     .log_addr       (log_addr),
     .ro_mask        (ro_mask),
+    .trig_pol       (trig_pol),
     .arm            (arm),
     .capture        (capture),
     .tmpl_write     (tmpl_write),
@@ -292,6 +294,7 @@ module prd_top #(
     .clk          (clk),
     .rst_n        (core_rst_n),
     .trig         (trig),
+    .trig_pol     (trig_pol),
     .mbist_en     (mbist_on),
     .arm          (arm),
     .capture      (capture),
diff --git a/tb/prd_tb.sv b/tb/prd_tb.sv
index dfa3a7d..1280dfe 100644
--- a/tb/prd_tb.sv
+++ b/tb/prd_tb.sv
@@ -30,6 +30,12 @@ module prd_tb;
   localparam logic [7:0] OP_ARM_PROBE = 8'h16;
   localparam logic [7:0] OP_RETAIN = 8'h17;
   localparam logic [7:0] OP_RO_MASK = 8'h18;
+  localparam logic [7:0] OP_TRIG_LEVEL = 8'h19;
+  localparam logic [7:0] OP_MBIST_AT = 8'h1A;
+  localparam logic [7:0] OP_EITHER = 8'h1B;
+  localparam logic [7:0] OP_TALLY = 8'h1C;
+  localparam logic [7:0] OP_END_ABORT = 8'h1D;
+  localparam logic [7:0] OP_DELTA = 8'h1E;
 
   localparam int SPECIAL_REG_SWEEP = 1;
   localparam int SPECIAL_REQ_THROUGH_RESET = 2;
@@ -40,6 +46,7 @@ module prd_tb;
   localparam int SPECIAL_CUT_ARM = 7;
   localparam int SPECIAL_HELD_REG_RESET = 8;
   localparam int SPECIAL_MASK_ABORT = 9;
+  localparam int SPECIAL_POLARITY_SWEEP = 10;
   localparam int ABORT_BEFORE_FIRST = 16'hFFFF;
 
   localparam int TREADY_HIGH = 0;
@@ -61,15 +68,16 @@ module prd_tb;
   localparam logic [7:0] REG_WIN_START = 8'h04;
   localparam logic [7:0] REG_WIN_LEN = 8'h05;
   localparam logic [7:0] REG_REP_COUNT = 8'h08;
+  localparam logic [7:0] REG_TRIG_IGN = 8'h09;
   localparam logic [7:0] REG_LOG_LO = 8'h0D;
   localparam logic [7:0] REG_LOG_HI = 8'h0E;
-  localparam logic [31:0] ID_VALUE = 32'h5052_4401;
+  localparam logic [7:0] REG_TRIG_POL = 8'h41;
 
   localparam int RECEIVERS = 4;
   localparam int BINS = 512;
   localparam int MBIST_LATENCY = 8;
   localparam int MBIST_IDLE = 8;
-  localparam int SCRIPT_WORDS = 8192;
+  localparam int SCRIPT_WORDS = 16384;
   localparam int BEAT_WORDS = 16384;
   localparam int STREAM_WORDS = 8192;
   localparam int TRIGGER_SLOTS = 1024;
@@ -78,6 +86,7 @@ module prd_tb;
   localparam longint STALL_LIMIT = 200_000;
   localparam int REG_TIMEOUT = 400;
   localparam int POLL_LIMIT = 400;
+  localparam int POLARITY_REQUEST_DELAY = 8;
 
   // Clocks and run settings
   real clk_period = 8.51;
@@ -91,6 +100,9 @@ module prd_tb;
   int errors = 0;
   bit finished = 1'b0;
 
+  // ID as the case's vectors read it, so that the steps coded here follow the release
+  logic [31:0] id_value = 'x;
+
   // Design ports
   logic [15:0] rx_i [RECEIVERS];
   logic [15:0] rx_q [RECEIVERS];
@@ -225,6 +237,13 @@ module prd_tb;
   longint train_first = -1;
   longint train_count = 0;
 
+  // Idle level of trig from a given cycle on; a pulse drives the other level
+  longint level_cycle [TRIGGER_SLOTS];
+  logic level_value [TRIGGER_SLOTS];
+  int level_tail = 0;
+  int level_head = 0;
+  logic trig_idle = 1'b0;
+
   // Stream control
   int tready_mode = TREADY_HIGH;
   int tready_force = -1;
@@ -304,14 +323,18 @@ module prd_tb;
       rx_valid[n] <= sample[33 * n + 32];
     end
 
-    // Advance the trigger queue and raise trig inside a pulse
+    // Advance the trigger queues and drive trig away from its idle level inside a pulse
     while (trigger_head != trigger_tail && trigger_last[trigger_head % TRIGGER_SLOTS] < next)
       trigger_head++;
-    trigger_next = trigger_force;
+    while (level_head != level_tail && level_cycle[level_head % TRIGGER_SLOTS] <= next) begin
+      trig_idle = level_value[level_head % TRIGGER_SLOTS];
+      level_head++;
+    end
+    trigger_next = trigger_force | trig_idle;
     if (train_first >= 0 && next >= train_first && next < train_first + 2 * train_count)
       trigger_next = (next - train_first) % 2 == 0;
     if (trigger_head != trigger_tail && trigger_first[trigger_head % TRIGGER_SLOTS] <= next)
-      trigger_next = 1'b1;
+      trigger_next = ~trig_idle;
     trig <= trigger_next;
 
     // Choose tready for the next cycle
@@ -957,7 +980,7 @@ module prd_tb;
     if ((which & RESET_REG) && ack_count - acks_before != int'(acked))
       fail($sformatf("reset %0d at offset %0d: %0d acknowledges, host saw %0d", which, offset,
                      ack_count - acks_before, acked));
-    if (acked && !write && data !== ID_VALUE)
+    if (acked && !write && data !== id_value)
       fail($sformatf("reset %0d at offset %0d: ID read %h", which, offset, data));
 
     // Read back at once: the first access after the reset
@@ -1139,7 +1162,7 @@ module prd_tb;
       reg_read(REG_WIN_START, data);
       if (data !== (which == RESET_REG ? 32'h42 : 32'h0))
         fail($sformatf("first access after reset %0d read WIN_START %h", which, data));
-      reg_check(REG_ID, ID_VALUE, '1, "ID after reset");
+      reg_check(REG_ID, id_value, '1, "ID after reset");
       reg_write(REG_WIN_LEN, 32'h77);
       reg_check(REG_WIN_LEN, 32'h77, '1, "WIN_LEN after reset");
     end
@@ -1197,9 +1220,189 @@ module prd_tb;
     wait_clk(10);
   endtask
 
+  // Trig and mbist_en changes in given cycles
+  task automatic post_level(input longint at, input logic value);
+    if (level_tail - level_head >= TRIGGER_SLOTS)
+      fail("trig level queue full");
+    level_cycle[level_tail % TRIGGER_SLOTS] = at;
+    level_value[level_tail % TRIGGER_SLOTS] = value;
+    level_tail++;
+  endtask
+
+  task automatic mbist_change(input longint at, input logic value);
+    @(negedge clk);
+    while (cycle < at)
+      @(negedge clk);
+    if (cycle > at)
+      fail($sformatf("mbist_en change due in cycle %0d came late", at - base));
+    mbist_en <= value;
+  endtask
+
+  task automatic mbist_at(input longint at, input logic value);
+    fork
+      mbist_change(at, value);
+    join_none
+  endtask
+
+  // One edge of trig placed against a TRIG_POL write. It tells whether the new
+  // polarity judged the edge, and gives the edge's cycle and the cycle in which
+  // cfg_ack was seen high, both counted from the reg_clk edge that took the request.
+  task automatic polarity_trial(input logic old_polarity, input logic rising, input int place,
+                                output int edge_offset, output int ack_offset, output bit by_new);
+    logic [31:0] before_count;
+    logic [31:0] after_count;
+    longint edge_cycle;
+    longint taken_cycle;
+    int waited;
+    progress_cycle = cycle;
+
+    // Set the old polarity and the level before the edge, then read the count
+    reg_write(REG_TRIG_POL, 32'(old_polarity));
+    @(negedge clk);
+    post_level(cycle + 2, ~rising);
+    wait_clk(4);
+    reg_read(REG_TRIG_IGN, before_count);
+
+    // Place the edge `place` clk cycles after a reg_clk edge and raise the request
+    // eight reg_clk cycles after that edge. The request then lies at a fixed time
+    // and the edge moves by whole clk cycles.
+    @(negedge reg_clk);
+    edge_cycle = cycle + place;
+    post_level(edge_cycle, rising);
+    repeat (POLARITY_REQUEST_DELAY) @(negedge reg_clk);
+    cfg_we <= 1'b1;
+    cfg_addr <= REG_TRIG_POL;
+    cfg_wdata <= 32'(~old_polarity);
+    cfg_req <= 1'b1;
+    @(posedge reg_clk);
+    taken_cycle = cycle;
+    waited = 0;
+    while (cfg_ack !== 1'b1 && waited < 4 * REG_TIMEOUT) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (cfg_ack !== 1'b1)
+      fail("no cfg_ack for a TRIG_POL write");
+    ack_offset = int'(cycle - taken_cycle);
+    @(negedge reg_clk);
+    cfg_req <= 1'b0;
+    while (cfg_ack !== 1'b0)
+      @(posedge reg_clk);
+    while (cycle < edge_cycle + 8)
+      @(negedge clk);
+    reg_read(REG_TRIG_IGN, after_count);
+
+    // A rising edge is an event under polarity 0 and a falling one under 1
+    edge_offset = int'(edge_cycle - taken_cycle);
+    if (after_count != before_count && after_count != before_count + 1)
+      fail($sformatf("one edge moved TRIG_IGN from %0d to %0d", before_count, after_count));
+    by_new = (after_count != before_count) == (rising == old_polarity);
+  endtask
+
+  task automatic polarity_sweep();
+    int edge_offset;
+    int ack_offset;
+    bit by_new;
+    int latest_old;
+    int earliest_new;
+    int earliest_ack;
+    string direction;
+    latest_old = -1000;
+    earliest_new = 1000;
+    earliest_ack = 1000;
+    for (int old_polarity = 0; old_polarity <= 1; old_polarity++) begin
+      for (int rising = 0; rising <= 1; rising++) begin
+        for (int place = 30; place <= 78; place++) begin
+          polarity_trial(old_polarity[0], rising[0], place, edge_offset, ack_offset, by_new);
+          if (by_new && edge_offset < earliest_new)
+            earliest_new = edge_offset;
+          if (!by_new && edge_offset > latest_old)
+            latest_old = edge_offset;
+          if (ack_offset < earliest_ack)
+            earliest_ack = ack_offset;
+          if (!by_new && edge_offset >= ack_offset)
+            fail($sformatf("edge %0d cycles after the request judged by the old polarity, cfg_ack up after %0d",
+                           edge_offset, ack_offset));
+        end
+        direction = rising ? "rising" : "falling";
+        $display("  TRIG_POL %0d to %0d with %s edges swept", old_polarity, 1 - old_polarity, direction);
+      end
+    end
+
+    // Edges are judged by the old polarity up to one cycle and by the new from
+    // there on. Where the two meet, the phase of the request against clk decides.
+    if (latest_old > earliest_new || earliest_new < 1)
+      fail($sformatf("edges judged by the old polarity up to %0d cycles after the request and by the new from %0d",
+                     latest_old, earliest_new));
+    $display("  the old polarity judges edges up to %0d cycles after the request is taken, the new from %0d, cfg_ack rises after %0d or more",
+             latest_old, earliest_new, earliest_ack);
+    reg_write(REG_TRIG_POL, 32'h0);
+    @(negedge clk);
+    post_level(cycle + 2, 1'b0);
+    wait_clk(4);
+  endtask
+
+  // Memory test raised in a given cycle around a run's end, with the stream
+  // free. The plan holds [23:0] the cycle of the first beat, [39:24] the index of
+  // the run's beats, [55:40] the bins still offered, [56] a closing beat follows
+  // and [58:57] its tuser.
+  task automatic end_abort(input longint rise, input longint watch_end, input logic [63:0] plan);
+    logic [66:0] beat;
+    logic [66:0] closing;
+    longint first_beat;
+    int offered;
+    int taken;
+    string ending;
+    first_beat = longint'(plan[23:0]);
+    offered = int'(plan[55:40]);
+    closing = {plan[58:57], 1'b1, 64'h0};
+    readout_base_index = int'(plan[39:24]);
+    readout_mask = 4'hF;
+    readout_manual = 1'b1;
+    mbist_at(base + rise, 1'b1);
+    taken = 0;
+    @(negedge clk);
+    while (cycle - base < watch_end) begin
+      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
+        beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
+        if (taken < offered) begin
+          if (beat !== expected_beat(taken))
+            fail($sformatf("bin %0d is user %0d last %b %h, want %h", taken, beat[66:65], beat[64],
+                           beat[63:0], expected_beat(taken)));
+          if (cycle - base != first_beat + taken)
+            fail($sformatf("bin %0d offered in cycle %0d, want %0d", taken, cycle - base,
+                           first_beat + taken));
+        end else if (taken == offered && plan[56]) begin
+          if (beat !== closing)
+            fail($sformatf("closing beat user %0d last %b %h, want user %0d last 1 data 0",
+                           beat[66:65], beat[64], beat[63:0], closing[66:65]));
+        end else begin
+          fail($sformatf("beat user %0d last %b %h in cycle %0d after the stream was closed",
+                         beat[66:65], beat[64], beat[63:0], cycle - base));
+        end
+        taken++;
+      end
+      @(negedge clk);
+    end
+    if (taken != offered + int'(plan[56]))
+      fail($sformatf("%0d beats after mbist_en rose %0d cycles before the first beat's cycle, want %0d",
+                     taken, first_beat - rise, offered + int'(plan[56])));
+    ending = plan[56] ? "then a closing beat" : "and no stream";
+    $display("  mbist_en up %0d cycles before the first beat's cycle: %0d bins %s", first_beat - rise,
+             offered, ending);
+    readout_manual = 1'b0;
+  endtask
+
   // Script interpreter
   int arm_taken = 0;
   int arm_ignored = 0;
+  int either_first = 0;
+  int either_second = 0;
+  int tally_last = 0;
+  int tally_none = 0;
+  int tally_some = 0;
+  int tally_all = 0;
+  logic [31:0] delta_base = '0;
 
   task automatic wait_until(input longint target);
     while (cycle - base < target)
@@ -1231,8 +1434,51 @@ module prd_tb;
           if ((data & mask) !== b)
             fail($sformatf("register %h read %h, want %h under mask %h (script word %0d)",
                            a[7:0], data, b, mask, pc - 1));
+          if (a[7:0] == REG_ID && mask == '1)
+            id_value = b;
           mask = '1;
         end
+        OP_DELTA: begin
+          // A counter checked for its rise since the last such read, so that one miss shows once
+          reg_read(a[7:0], data);
+          if (!a[23] && data - delta_base !== b)
+            fail($sformatf("register %h read %h, a rise of %0d since %h, want %0d (script word %0d)",
+                           a[7:0], data, data - delta_base, delta_base, b, pc - 1));
+          delta_base = data;
+        end
+        OP_EITHER: begin
+          logic [63:0] other;
+          other = script[pc];
+          pc++;
+          reg_read(a[7:0], data);
+          if ((data & other[63:32]) === b)
+            either_first++;
+          else if ((data & other[63:32]) === other[31:0])
+            either_second++;
+          else
+            fail($sformatf("register %h read %h, want %h or %h under mask %h (script word %0d)",
+                           a[7:0], data, b, other[31:0], other[63:32], pc - 2));
+        end
+        OP_TALLY: begin
+          if (a == 0) begin
+            if (either_second < tally_last)
+              fail($sformatf("a later rise left %0d taps loaded where an earlier one left %0d",
+                             either_second, tally_last));
+            tally_last = either_second;
+            if (either_second == 0)
+              tally_none++;
+            else if (either_first == 0)
+              tally_all++;
+            else
+              tally_some++;
+            either_first = 0;
+            either_second = 0;
+          end else begin
+            $display("  stopped captures that read back no new tap %0d, some %0d, all %0d",
+                     tally_none, tally_some, tally_all);
+            tally_last = 0;
+          end
+        end
         OP_MASK: mask = b;
         OP_POLL: begin
           poll(a[7:0], b, mask);
@@ -1254,6 +1500,22 @@ module prd_tb;
           trigger_last[trigger_tail % TRIGGER_SLOTS] = longint'(a) + base + longint'(b) - 1;
           trigger_tail++;
         end
+        OP_TRIG_LEVEL: begin
+          @(negedge clk);
+          if (cycle - base + 2 > longint'(a))
+            fail($sformatf("trig level change at %0d posted late", a));
+          post_level(longint'(a) + base, b[0]);
+        end
+        OP_MBIST_AT: begin
+          @(negedge clk);
+          if (cycle - base + 1 > longint'(a))
+            fail($sformatf("mbist_en change at %0d posted late", a));
+          mbist_at(longint'(a) + base, b[0]);
+        end
+        OP_END_ABORT: begin
+          end_abort(longint'(a), longint'(b), script[pc]);
+          pc++;
+        end
         OP_TRAIN: begin
           @(negedge clk);
           train_first = longint'(a) + base;
@@ -1324,6 +1586,7 @@ module prd_tb;
             SPECIAL_CUT_ARM: cut_arm();
             SPECIAL_HELD_REG_RESET: held_reg_reset();
             SPECIAL_MASK_ABORT: masked_abort(b);
+            SPECIAL_POLARITY_SWEEP: polarity_sweep();
             default: fail($sformatf("unknown special step %0d", a));
           endcase
         end
