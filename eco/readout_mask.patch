diff --git a/model/gen_cases.py b/model/gen_cases.py
index 9a17d04..bc2aec7 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -47,6 +47,7 @@ OP_REBASE = 0x14
 OP_TRAIN = 0x15
 OP_ARM_PROBE = 0x16
 OP_RETAIN = 0x17
+OP_RO_MASK = 0x18
 
 TREADY_HIGH = 0
 TREADY_RANDOM = 1
@@ -67,6 +68,11 @@ SPECIAL_FIRST_ACCESS = 5
 SPECIAL_TRIG_HELD = 6
 SPECIAL_CUT_ARM = 7
 SPECIAL_HELD_REG_RESET = 8
+SPECIAL_MASK_ABORT = 9
+
+# Masked abort argument: no beat offered yet, and a closing beat with its tuser
+ABORT_BEFORE_FIRST = 0xFFFF
+ABORT_CLOSING = 1 << 16
 
 # Worst readout lengths in cycles for each tready mode of the bench
 READOUT_SLACK = {TREADY_HIGH: 2100, TREADY_RANDOM: 8600, TREADY_STALLS: 10500}
@@ -131,7 +137,7 @@ class Case:
     at `eta`, and a BEFORE command makes the bench fail where the host is later
     than planned."""
 
-    def __init__(self, name, stream, summary):
+    def __init__(self, name, stream, summary, share_beats=False):
         self.name = name
         self.stream = stream
         self.summary = summary
@@ -139,6 +145,8 @@ class Case:
         self.model.clk_reset(0, RESET_RELEASE)
         self.words = [word(OP_PERIOD, stream.period)]
         self.beats = []
+        self.share_beats = share_beats
+        self.profiles = {}
         self.now = 0
         self.eta = 0
         self.last_trigger = -1
@@ -266,16 +274,29 @@ class Case:
         self.words.append(word(OP_RO_WAIT))
         if check_time and mode == TREADY_HIGH:
             self.words.append(word(OP_RO_TIME, model.readout_first))
-        end = model.readout_first + READOUT_SLACK[mode]
+        end = model.readout_first + self.readout_slack(mode)
         self.wait(end)
         model.readout_done(end)
         self.state(m.IDLE)
         self.tready(TREADY_HIGH)
 
+    def readout_slack(self, mode):
+        count = len(self.model.beats())
+        return -(-READOUT_SLACK[mode] * count // (4 * m.BINS))
+
     def post_readout(self, mode):
+        """Post the readout of the run's mask, with the profiles of all four receivers."""
+        model = self.model
         self.tready(mode)
-        self.words.append(word(OP_READOUT, len(self.beats), 4 * m.BINS))
-        self.beats.extend(data for data, _, _ in self.model.beats())
+        if model.run_mask != m.ALL_RECEIVERS:
+            self.words.append(word(OP_RO_MASK, 0, model.run_mask))
+        profile = model.profile()
+        base = len(self.beats)
+        if self.share_beats:
+            base = self.profiles.setdefault(tuple(profile), base)
+        self.words.append(word(OP_READOUT, base, len(model.beats())))
+        if base == len(self.beats):
+            self.beats.extend(profile)
 
     def figure(self, kind, reps, reference):
         self.words.append(word(OP_FIGURE, (kind << 20) | reps, reference))
@@ -1070,8 +1091,188 @@ def gaps():
     return case
 
 
+def mask():
+    delays = [(0.0, 0.75, -1.25, 2.5), (0.0, -0.5, 1.75, -2.25)]
+    stream = make_stream(plain_blocks(delays), seed=20)
+    case = Case("mask", stream, "readout mask: every value, mask 0, writes during a run",
+                share_beats=True)
+    model = case.model
+    start, length = 50, 128
+
+    case.note("RO_MASK after reset and its field")
+    case.read(m.REG_RO_MASK)
+    for value in (0x00000000, 0xFFFFFFFF, 0xA5A5A5A5, 0x5A5A5A5A, 0x12345678):
+        case.write(m.REG_RO_MASK, value)
+        case.read(m.REG_RO_MASK)
+    case.load_template(capture_codes(stream, 0, EDGE - 8))
+    case.setup(start, length, 1)
+
+    case.note("one repetition for every non-zero mask, first beat in the same cycle")
+    for value in range(1, 16):
+        case.note(f"mask {value:04b}")
+        case.write(m.REG_RO_MASK, value)
+        first = block_trigger(value % 2, 2, case.eta + ARM_LEAD)
+        case.arm(first)
+        case.run([first])
+        case.read(m.REG_REP_COUNT)
+
+    case.note("mask 0 ends the run in IDLE without a readout")
+    reps = 2
+    case.write(m.REG_REPS, reps - 1)
+    case.write(m.REG_RO_MASK, 0)
+    first = block_trigger(0, 2, case.eta + ARM_LEAD)
+    case.arm(first)
+    case.trigger(first)
+    case.trigger(first + BLOCK)
+    done = first + BLOCK + start + m.REPETITION_DONE
+    case.wait(done - 2 * REG_ACCESS)
+    case.read(m.REG_STATUS)
+    case.wait(done + 10)
+    status = case.read(m.REG_STATUS)
+    assert status & 3 == m.IDLE
+    late = case.eta + 20
+    case.trigger(late)
+    case.wait(late + 20)
+    case.check_run(reps)
+    for k in range(reps):
+        case.write(m.REG_LOG_ADDR, k)
+        case.read(m.REG_LOG_LO)
+        case.read(m.REG_LOG_HI)
+    case.wait(max(case.eta, done + m.TRIG_TO_FIRST_BEAT - m.REPETITION_DONE
+                  + READOUT_SLACK[TREADY_HIGH]))
+    case.read(m.REG_STATUS)
+
+    case.note("RO_MASK written during a run and its readout, ARM during readout")
+    case.write(m.REG_REPS, 0)
+    case.write(m.REG_RO_MASK, 0x5)
+    first = block_trigger(1, 2, case.eta + ARM_LEAD)
+    case.arm(first)
+    case.trigger(first)
+    case.wait(first + 40)
+    case.write(m.REG_RO_MASK, 0xA)
+    case.read(m.REG_RO_MASK)
+    case.post_readout(TREADY_LOW)
+    ignored = model.readout_first + 20
+    case.trigger(ignored)
+    case.wait(ignored + 20)
+    case.write(m.REG_RO_MASK, 0x6)
+    case.read(m.REG_RO_MASK)
+    case.write(m.REG_CTRL, m.CTRL_ARM)
+    for address in (m.REG_STATUS, m.REG_TRIG_IGN, m.REG_REP_COUNT, m.REG_LOG_PTR):
+        case.read(address)
+    assert model.state == m.READOUT and model.trig_ignored == 1
+    case.tready(TREADY_HIGH)
+    case.words.append(word(OP_RO_WAIT))
+    case.words.append(word(OP_RO_TIME, model.readout_first))
+    end = case.eta + case.readout_slack(TREADY_HIGH)
+    case.wait(end)
+    model.readout_done(end)
+    case.state(m.IDLE)
+    case.check_run(1)
+
+    case.note("the next ARM takes the mask written during readout")
+    first = block_trigger(0, 2, case.eta + ARM_LEAD)
+    case.arm(first)
+    case.run([first])
+    case.check_run(1)
+    return case
+
+
+def mask_resets():
+    delays = [(0.0, 1.25, -0.75, -2.0), (0.0, -1.5, 0.25, 2.75)]
+    stream = make_stream(plain_blocks(delays), seed=21)
+    case = Case("mask_resets", stream, "masked readouts closed by memory test, the mask in resets",
+                share_beats=True)
+    model = case.model
+    codes = capture_codes(stream, 0, EDGE - 8)
+    start, length = 60, 96
+    case.load_template(codes)
+    case.setup(start, length, 1)
+
+    def abort(value, offered, text):
+        case.note(text)
+        case.write(m.REG_RO_MASK, value)
+        first = block_trigger(0, 2, max(case.eta + ARM_LEAD, model.samples_from + 600))
+        case.arm(first)
+        case.trigger(first)
+        case.post_readout(TREADY_HIGH)
+        user = model.closing_user(offered)
+        argument = 0 if user is None else ABORT_CLOSING | user << 17
+        if offered:
+            argument |= offered - 1
+            rise = model.readout_first + offered
+        else:
+            argument |= ABORT_BEFORE_FIRST
+            rise = model.run_end + 3
+            case.wait(rise)
+        case.special(SPECIAL_MASK_ABORT, argument)
+        model.mbist_enable(rise, True)
+        case.rebase()
+        model.readout_done(0)
+        case.wait(0)
+        case.state(m.IDLE)
+        case.read(m.REG_STATUS)
+        case.read(m.REG_RO_MASK)
+        case.wait(case.eta)
+        case.mbist(False)
+        print(f"  mask_resets: mask {value:04b}, {offered} offered, closing tuser {user}")
+
+    abort(0b1100, 0, "memory test before the first beat, closing beat alone for receiver 2")
+    abort(0b1000, 0, "memory test before the first beat, closing beat alone for receiver 3")
+    abort(0b1010, 700, "memory test in the middle of receiver 3's packet")
+    abort(0b0110, m.BINS, "memory test with receiver 1's tlast beat held, no closing beat")
+    abort(0b1001, m.BINS + 1, "memory test with receiver 3's first beat held")
+
+    case.note("reg_rst_n alone during a masked readout keeps RO_MASK")
+    case.write(m.REG_RO_MASK, 0x6)
+    first = block_trigger(1, 2, max(case.eta + ARM_LEAD, model.samples_from + 600))
+    case.arm(first)
+    case.read(m.REG_STATUS)
+    case.trigger(first)
+    case.post_readout(TREADY_HIGH)
+    case.wait(model.readout_first + 100)
+    case.reset(RESET_REG)
+    case.read(m.REG_RO_MASK)
+    case.read(m.REG_STATUS)
+    assert case.eta < model.readout_first + len(model.beats())
+    case.words.append(word(OP_RO_WAIT))
+    case.words.append(word(OP_RO_TIME, model.readout_first))
+    end = model.readout_first + case.readout_slack(TREADY_HIGH)
+    case.wait(max(end, case.eta))
+    model.readout_done(case.eta)
+    case.state(m.IDLE)
+    case.check_run(1)
+
+    case.note("rst_n alone at its minimum length returns RO_MASK to 0xF")
+    case.write(m.REG_RO_MASK, 0x9)
+    case.read(m.REG_RO_MASK)
+    case.reset(RESET_CLK)
+    case.read(m.REG_RO_MASK)
+    case.read(m.REG_STATUS)
+
+    case.note("rst_n in the middle of a masked readout, then a run without writing RO_MASK")
+    case.load_template(codes)
+    case.setup(start, length, 1)
+    case.write(m.REG_RO_MASK, 0xA)
+    first = block_trigger(0, 2, case.eta + ARM_LEAD)
+    case.arm(first)
+    case.trigger(first)
+    case.post_readout(TREADY_HIGH)
+    case.wait(model.readout_first + 700)
+    case.reset(RESET_CLK)
+    case.read(m.REG_RO_MASK)
+    case.read(m.REG_STATUS)
+    case.load_template(codes)
+    case.setup(start, length, 1)
+    first = block_trigger(1, 2, case.eta + ARM_LEAD)
+    case.arm(first)
+    case.run([first])
+    case.check_run(1)
+    return case
+
+
 def main():
-    builders = (workload, profile, regs, resets, mbist, axi, triggers, log, gaps)
+    builders = (workload, profile, regs, resets, mbist, axi, triggers, log, gaps, mask, mask_resets)
     for build in builders:
         print(f"case {build.__name__}")
         case = build()
diff --git a/model/prd_model.py b/model/prd_model.py
index c38d163..2eb4306 100644
--- a/model/prd_model.py
+++ b/model/prd_model.py
@@ -61,6 +61,7 @@ REG_LOG_PTR = 0x0B
 REG_LOG_ADDR = 0x0C
 REG_LOG_LO = 0x0D
 REG_LOG_HI = 0x0E
+REG_RO_MASK = 0x40
 REG_EST = 0x10
 REG_DLY = 0x14
 REG_TMPL_RD = 0x20
@@ -68,6 +69,8 @@ REG_TMPL_RD = 0x20
 CTRL_ARM = 1
 CTRL_CAPTURE = 2
 
+ALL_RECEIVERS = (1 << RECEIVERS) - 1
+
 FIELD_MASKS = {
     REG_REPS: 0x3FFF,
     REG_WIN_START: 0xFF,
@@ -308,12 +311,16 @@ class Detector:
         self.working = None
         self.arm_window = (cycle, release)
         self.capture_end = None
+        self.ro_mask = ALL_RECEIVERS
+        self.run_mask = ALL_RECEIVERS
 
     # Register writes
     def write(self, address, data, cycle, earliest=None):
         self.advance(cycle)
         if address in FIELD_MASKS:
             self.regs[address] = data & FIELD_MASKS[address]
+        elif address == REG_RO_MASK:
+            self.ro_mask = data & ALL_RECEIVERS
         elif address == REG_CTRL:
             if self.state != IDLE or self.mbist:
                 return
@@ -332,6 +339,7 @@ class Detector:
         self.working = (self.regs[REG_WIN_START], length,
                         to_signed(self.regs[REG_THRESH], 32),
                         self.regs[REG_REPS] + 1, list(self.codes))
+        self.run_mask = self.ro_mask
         self.state = ARMED
         self.arm_window = (cycle if earliest is None else earliest, cycle)
         self.trig_ignored = 0
@@ -392,6 +400,8 @@ class Detector:
             return ID_VALUE
         if address in FIELD_MASKS:
             return self.regs[address]
+        if address == REG_RO_MASK:
+            return self.ro_mask
         if address == REG_STATUS:
             value = self.state | (self.ro_abort << 2) | (self.capture_gap << 3)
             for n in range(RECEIVERS):
@@ -471,7 +481,8 @@ class Detector:
         self.rep_done.append(trigger + start + REPETITION_DONE)
         if self.accepted == reps:
             self.run_end = trigger + start + REPETITION_DONE
-            self.readout_first = trigger + start + TRIG_TO_FIRST_BEAT
+            if self.run_mask:
+                self.readout_first = trigger + start + TRIG_TO_FIRST_BEAT
 
     def rebase(self, gap):
         """Restart the cycle count at least `gap` cycles after every past event."""
@@ -488,22 +499,39 @@ class Detector:
             self.state = IDLE
             self.capture_end = None
         if self.state == ARMED and self.run_end is not None and cycle >= self.run_end:
-            self.state = READOUT
+            self.state = READOUT if self.run_mask else IDLE
 
     def readout_done(self, cycle):
         self.advance(cycle)
         assert self.state == READOUT
         self.state = IDLE
 
-    def beats(self):
+    def receivers(self):
+        return [n for n in range(RECEIVERS) if self.run_mask >> n & 1]
+
+    def profile(self):
+        """{Q, I} of every bin of all four receivers, receiver 0 first."""
         words = []
         for n in range(RECEIVERS):
             i, q = self.accumulators[n]
             for k in range(BINS):
-                data = ((int(q[k]) & 0xFFFFFFFF) << 32) | (int(i[k]) & 0xFFFFFFFF)
-                words.append((data, n, int(k == BINS - 1)))
+                words.append(((int(q[k]) & 0xFFFFFFFF) << 32) | (int(i[k]) & 0xFFFFFFFF))
         return words
 
+    def beats(self):
+        profile = self.profile()
+        return [(profile[BINS * n + k], n, int(k == BINS - 1))
+                for n in self.receivers() for k in range(BINS)]
+
+    def closing_user(self, offered):
+        """tuser of the beat that closes an aborted readout, or None where none follows.
+
+        `offered` counts the beats offered before the abort, the held one included."""
+        if offered == 0:
+            return self.receivers()[0]
+        _, user, last = self.beats()[offered - 1]
+        return None if last else user
+
     # Memory test port
     def mbist_enable(self, cycle, enable):
         self.advance(cycle)
diff --git a/rtl/prd_axis.sv b/rtl/prd_axis.sv
index 5cb45f1..448df35 100644
--- a/rtl/prd_axis.sv
+++ b/rtl/prd_axis.sv
@@ -8,6 +8,7 @@ module prd_axis #(
   input  logic             rst_n,
 
   input  logic             ro_start,
+  input  logic [3:0]       run_mask,
   input  logic             mbist_en,
   input  logic             clear,
   output logic             ro_done,
@@ -57,6 +58,8 @@ module prd_axis #(
   logic                close_needed;
   logic                close_load;
   logic                finished;
+  logic [1:0]          first_receiver;
+  logic [2:0]          next_receiver [4];
 
   assign issuing = active && !closing && (issued != 12'(BEATS));
   assign issue = issuing && (credits != 5'(DEPTH));
@@ -74,6 +77,28 @@ module prd_axis #(
   assign finished = (taken && m_axis_tlast && (closing || (loaded == 12'(BEATS))))
                  || (closing && !m_axis_tvalid && !close_needed);
 
+  // Find the lowest selected receiver
+  always_comb begin
+    first_receiver = 2'd0;
+    for (int n = 3; n >= 0; n--) begin
+      if (run_mask[n]) begin
+        first_receiver = 2'(n);
+      end
+    end
+  end
+
+  // Find the next selected receiver above each one, or 4 at the end
+  always_comb begin
+    for (int r = 0; r < 4; r++) begin
+      next_receiver[r] = 3'd4;
+      for (int n = 3; n > r; n--) begin
+        if (run_mask[n]) begin
+          next_receiver[r] = 3'(n);
+        end
+      end
+    end
+  end
+
   // Follow the readout from start to the last beat taken
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -111,13 +136,18 @@ module prd_axis #(
     end else begin
       rd_en <= '0;
       if (ro_start) begin
-        issued <= '0;
+        issued <= {1'b0, first_receiver, 9'd0};
         credits <= '0;
       end else begin
         if (issue) begin
           rd_en[issued[10:9]] <= 1'b1;
           rd_addr <= issued[8:0];
-          issued <= issued + 12'd1;
+          issued[8:0] <= issued[8:0] + 9'd1;
+          // Step from bin 511 straight to the next selected receiver, which
+          // spends no cycle on a masked one. A receiver of 4 ends the reads.
+          if (issued[8:0] == 9'd511) begin
+            issued[11:9] <= next_receiver[issued[10:9]];
+          end
         end
         credits <= credits + 5'(issue) - 5'(pop);
       end
@@ -166,9 +196,12 @@ module prd_axis #(
     if (!rst_n) begin
       loaded <= '0;
     end else if (ro_start) begin
-      loaded <= '0;
+      loaded <= {1'b0, first_receiver, 9'd0};
     end else if (pop) begin
-      loaded <= loaded + 12'd1;
+      loaded[8:0] <= loaded[8:0] + 9'd1;
+      if (loaded[8:0] == 9'd511) begin
+        loaded[11:9] <= next_receiver[loaded[10:9]];
+      end
     end
   end
 
@@ -231,7 +264,7 @@ module prd_axis #(
     end else if (ro_start) begin
       offered_any <= 1'b0;
       offered_last <= 1'b0;
-      offered_user <= '0;
+      offered_user <= first_receiver;
     end else if (out_free && !closing && (skid_valid || pop)) begin
       offered_any <= 1'b1;
       offered_last <= skid_valid ? skid_last : (loaded[8:0] == 9'd511);
diff --git a/rtl/prd_regs.sv b/rtl/prd_regs.sv
index 3118946..2f9914d 100644
--- a/rtl/prd_regs.sv
+++ b/rtl/prd_regs.sv
@@ -26,6 +26,7 @@ module prd_regs #(
   output logic [31:0]           thresh,
   output logic [7:0]            cap_off,
   output logic [7:0]            log_addr,
+  output logic [3:0]            ro_mask,
 
   // command pulses
   output logic                  arm,
@@ -68,8 +69,10 @@ module prd_regs #(
   localparam logic [7:0]  ADDR_LOG_ADDR  = 8'h0C;
   localparam logic [7:0]  ADDR_LOG_LO    = 8'h0D;
   localparam logic [7:0]  ADDR_LOG_HI    = 8'h0E;
+  localparam logic [7:0]  ADDR_RO_MASK   = 8'h40;
   localparam logic [31:0] ID_VALUE       = 32'h5052_4401;
   localparam logic [7:0]  WIN_LEN_RESET  = 8'd224;
+  localparam logic [3:0]  RO_MASK_RESET  = 4'hF;
 
   // The clock side holds every access for this many cycles, enough for a
   // log entry to be read and captured even behind a log write.
@@ -287,6 +290,7 @@ module prd_regs #(
       thresh <= '0;
       cap_off <= '0;
       log_addr <= '0;
+      ro_mask <= RO_MASK_RESET;
     end else begin
       case (addr)
         ADDR_REPS:      reps <= wdata[13:0];
@@ -295,6 +299,7 @@ module prd_regs #(
         ADDR_THRESH:    thresh <= wdata;
         ADDR_CAP_OFF:   cap_off <= wdata[7:0];
         ADDR_LOG_ADDR:  log_addr <= wdata[7:0];
+        ADDR_RO_MASK:   ro_mask <= wdata[3:0];
         default: begin
         end
       endcase
@@ -338,6 +343,7 @@ module prd_regs #(
       ADDR_LOG_ADDR:  read_value = {24'd0, log_addr};
       ADDR_LOG_LO:    read_value = log_entry[31:0];
       ADDR_LOG_HI:    read_value = log_entry[63:32];
+      ADDR_RO_MASK:   read_value = {28'd0, ro_mask};
       default: begin
       end
     endcase
diff --git a/rtl/prd_timer.sv b/rtl/prd_timer.sv
index 6e9a63b..b4c67b3 100644
--- a/rtl/prd_timer.sv
+++ b/rtl/prd_timer.sv
@@ -17,6 +17,7 @@ module prd_timer #(
   input  logic [7:0]  win_len,
   input  logic [13:0] reps,
   input  logic [31:0] thresh,
+  input  logic [3:0]  ro_mask,
 
   // template capture and readout
   input  logic        cap_done,
@@ -30,6 +31,7 @@ module prd_timer #(
   output logic        sch_first,
   output logic        sch_clr,
   output logic [31:0] run_thresh,
+  output logic [3:0]  run_mask,
 
   // status
   output logic [1:0]  run_state,
@@ -53,6 +55,7 @@ module prd_timer #(
 
   localparam logic [7:0] WIN_LEN_MIN = 8'd32;
   localparam logic [7:0] WIN_LEN_MAX = 8'd224;
+  localparam logic [3:0] RUN_MASK_RESET = 4'hF;
 
   logic [9:0]  done_cycles;
   logic        trig_now;
@@ -152,6 +155,7 @@ module prd_timer #(
       run_ws <= '0;
       run_wl <= WIN_LEN_MAX;
       run_thresh <= '0;
+      run_mask <= RUN_MASK_RESET;
     end else begin
       cap_take <= 1'b0;
       ro_start <= 1'b0;
@@ -175,6 +179,7 @@ module prd_timer #(
             trig_ignored <= {15'd0, trig_event};
             run_ws <= win_start;
             run_thresh <= thresh;
+            run_mask <= ro_mask;
             if (win_len < WIN_LEN_MIN) begin
               run_wl <= WIN_LEN_MIN;
             end else if (win_len > WIN_LEN_MAX) begin
@@ -213,8 +218,13 @@ module prd_timer #(
             if (rep_done) begin
               rep_count <= rep_count + 15'd1;
               if (done_left == 14'd0) begin
-                run_state <= STATE_READOUT;
-                ro_start <= 1'b1;
+                // Skip the readout when the mask selects no receiver
+                if (run_mask == 4'd0) begin
+                  run_state <= STATE_IDLE;
+                end else begin
+                  run_state <= STATE_READOUT;
+                  ro_start <= 1'b1;
+                end
               end else begin
                 done_left <= done_left - 14'd1;
               end
diff --git a/rtl/prd_top.sv b/rtl/prd_top.sv
index 633696b..e9d1dc9 100644
--- a/rtl/prd_top.sv
+++ b/rtl/prd_top.sv
@@ -110,6 +110,7 @@ module prd_top #(
   logic [31:0]         thresh;
   logic [7:0]          cap_off;
   logic [7:0]          log_addr;
+  logic [3:0]          ro_mask;
   logic                arm;
   logic                capture;
   logic                tmpl_write;
@@ -129,6 +130,7 @@ module prd_top #(
   logic                sch_first;
   logic                sch_clr;
   logic [31:0]         run_thresh;
+  logic [3:0]          run_mask;
   logic [1:0]          run_state;
   logic [14:0]         rep_count;
   logic [15:0]         trig_ignored;
@@ -262,6 +264,7 @@ module prd_top #(
     .thresh         (thresh),
     .cap_off        (cap_off),
     .log_addr       (log_addr),
+    .ro_mask        (ro_mask),
     .arm            (arm),
     .capture        (capture),
     .tmpl_write     (tmpl_write),
@@ -296,6 +299,7 @@ module prd_top #(
     .win_len      (win_len),
     .reps         (reps),
     .thresh       (thresh),
+    .ro_mask      (ro_mask),
     .cap_done     (cap_done),
     .ro_done      (ro_done),
     .cap_take     (cap_take),
@@ -305,6 +309,7 @@ module prd_top #(
     .sch_first    (sch_first),
     .sch_clr      (sch_clr),
     .run_thresh   (run_thresh),
+    .run_mask     (run_mask),
     .run_state    (run_state),
     .rep_count    (rep_count),
     .trig_ignored (trig_ignored)
@@ -375,6 +380,7 @@ module prd_top #(
     .clk           (clk),
     .rst_n         (core_rst_n),
     .ro_start      (ro_start),
+    .run_mask      (run_mask),
     .mbist_en      (mbist_on),
     .clear         (sch_clr),
     .ro_done       (ro_done),
diff --git a/tb/prd_tb.sv b/tb/prd_tb.sv
index 81ea337..dfa3a7d 100644
--- a/tb/prd_tb.sv
+++ b/tb/prd_tb.sv
@@ -29,6 +29,7 @@ module prd_tb;
   localparam logic [7:0] OP_TRAIN = 8'h15;
   localparam logic [7:0] OP_ARM_PROBE = 8'h16;
   localparam logic [7:0] OP_RETAIN = 8'h17;
+  localparam logic [7:0] OP_RO_MASK = 8'h18;
 
   localparam int SPECIAL_REG_SWEEP = 1;
   localparam int SPECIAL_REQ_THROUGH_RESET = 2;
@@ -38,6 +39,8 @@ module prd_tb;
   localparam int SPECIAL_TRIG_HELD = 6;
   localparam int SPECIAL_CUT_ARM = 7;
   localparam int SPECIAL_HELD_REG_RESET = 8;
+  localparam int SPECIAL_MASK_ABORT = 9;
+  localparam int ABORT_BEFORE_FIRST = 16'hFFFF;
 
   localparam int TREADY_HIGH = 0;
   localparam int TREADY_RANDOM = 1;
@@ -235,6 +238,9 @@ module prd_tb;
   int readout_base_index = 0;
   int readout_count = 0;
   bit readout_manual = 1'b0;
+  logic [3:0] readout_mask = 4'hF;
+  logic [3:0] next_readout_mask = 4'hF;
+  int readout_hold = -1;
   int readout_cancel = 0;
   int readout_cancelled = 0;
   bit readout_active = 1'b0;
@@ -243,6 +249,7 @@ module prd_tb;
   longint readout_first = -1;
   longint readout_last = -1;
   bit readout_cut = 1'b0;
+  int unexpected_beats = 0;
   logic previous_hold = 1'b0;
   logic [66:0] previous_beat;
 
@@ -259,6 +266,28 @@ module prd_tb;
     return stream[int'(at % longint'(stream_period))];
   endfunction
 
+  // Receiver of the given packet of a readout under its mask
+  function automatic int packet_receiver(input logic [3:0] mask, input int packet);
+    int seen;
+    seen = 0;
+    for (int n = 0; n < RECEIVERS; n++) begin
+      if (mask[n]) begin
+        if (seen == packet)
+          return n;
+        seen++;
+      end
+    end
+    return 0;
+  endfunction
+
+  // Expected {tuser, tlast, tdata} of beat `index` of the current readout
+  function automatic logic [66:0] expected_beat(input int index);
+    int receiver;
+    receiver = packet_receiver(readout_mask, index / BINS);
+    return {2'(receiver), index % BINS == BINS - 1,
+            expected_beats[readout_base_index + BINS * receiver + index % BINS]};
+  endfunction
+
   // Drive samples, trigger and tready, and check the stream
   always @(posedge clk) begin
     logic [131:0] sample;
@@ -306,6 +335,11 @@ module prd_tb;
       endcase
       if (tready_mode != TREADY_STALLS)
         stall_count <= 0;
+
+      // Stop taking beats once the given number has been taken
+      if (readout_hold >= 0 &&
+          readout_index + int'(m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) >= readout_hold)
+        m_axis_tready <= 1'b0;
     end
 
     // Start a readout the host asked for
@@ -317,6 +351,7 @@ module prd_tb;
       readout_first <= -1;
       readout_last <= cycle;
       readout_cut <= 1'b0;
+      unexpected_beats <= 0;
     end
 
     if (readout_cancel != readout_cancelled) begin
@@ -346,15 +381,17 @@ module prd_tb;
         readout_first <= cycle;
       if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && !readout_manual) begin
         if (!readout_active) begin
-          fail($sformatf("unexpected beat %h", beat));
+          // Report the first few of a stretch, so that later steps still print their errors.
+          if (unexpected_beats < 4)
+            fail($sformatf("unexpected beat %h", beat));
+          unexpected_beats <= unexpected_beats + 1;
         end else begin
           logic [66:0] want;
-          want = {2'(readout_index / BINS), readout_index % BINS == BINS - 1,
-                  expected_beats[readout_base_index + readout_index]};
+          want = expected_beat(readout_index);
           if (beat !== want) begin
             if (readout_index - readout_matched < 8)
               fail($sformatf("beat %0d (receiver %0d, bin %0d): got user %0d last %b %h, want user %0d last %b %h",
-                             readout_index, readout_index / BINS, readout_index % BINS,
+                             readout_index, want[66:65], readout_index % BINS,
                              beat[66:65], beat[64], beat[63:0], want[66:65], want[64], want[63:0]));
           end else begin
             readout_matched <= readout_matched + 1;
@@ -762,6 +799,92 @@ module prd_tb;
     wait_clk(2);
   endtask
 
+  // Masked readout closed by memory test. The argument holds the number of beats
+  // taken before the stream is held, or ABORT_BEFORE_FIRST to raise mbist_en before
+  // the first beat, then [16] a closing beat follows and [18:17] its tuser.
+  task automatic masked_abort(input logic [31:0] argument);
+    logic [66:0] offered;
+    logic [66:0] closing;
+    int hold;
+    int waited;
+    hold = int'(argument[15:0]);
+    closing = {argument[18:17], 1'b1, 64'h0};
+
+    // Raise mbist_en before the first beat, or with the given beat held on offer
+    if (hold == ABORT_BEFORE_FIRST) begin
+      @(negedge clk);
+      tready_force = 0;
+      readout_manual = 1'b1;
+      if (m_axis_tvalid !== 1'b0)
+        fail("a beat is on offer before the first beat's cycle");
+      mbist_en <= 1'b1;
+      $display("  memory test enabled before the first beat");
+    end else begin
+      readout_hold = hold;
+      waited = 0;
+      while (!(readout_active && readout_index == hold && m_axis_tvalid === 1'b1 &&
+               m_axis_tready !== 1'b1) && waited < 20000) begin
+        @(posedge clk);
+        waited++;
+      end
+      @(negedge clk);
+      tready_force = 0;
+      readout_manual = 1'b1;
+      offered = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
+      if (readout_index != hold || m_axis_tvalid !== 1'b1)
+        fail($sformatf("the stream was not held at beat %0d", hold));
+      else if (offered !== expected_beat(hold))
+        fail($sformatf("held beat %0d is %h, want %h", hold, offered, expected_beat(hold)));
+      mbist_en <= 1'b1;
+      $display("  memory test enabled with beat %0d held (receiver %0d, bin %0d)", hold,
+               offered[66:65], hold % BINS);
+    end
+    wait_clk(100);
+    reg_write(REG_CTRL, 32'h1);
+    reg_check(REG_STATUS, 32'h1007, 32'h1007, "STATUS with the stream held after the abort");
+
+    // Take the held beat
+    if (hold != ABORT_BEFORE_FIRST) begin
+      if (m_axis_tvalid !== 1'b1 || {m_axis_tuser, m_axis_tlast, m_axis_tdata} !== offered)
+        fail("the beat on offer was not held");
+      @(negedge clk);
+      tready_force = 1;
+      @(negedge clk);
+      tready_force = 0;
+      wait_clk(20);
+    end
+
+    // Expect the closing beat, or none after a beat with tlast
+    if (argument[16]) begin
+      if (m_axis_tvalid !== 1'b1 || {m_axis_tuser, m_axis_tlast, m_axis_tdata} !== closing)
+        fail($sformatf("closing beat valid %b user %0d last %b data %h, want user %0d last 1 data 0",
+                       m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tdata, closing[66:65]));
+      reg_write(REG_CTRL, 32'h1);
+      reg_check(REG_STATUS, 32'h1007, 32'h1007, "STATUS with the closing beat held");
+      @(negedge clk);
+      tready_force = 1;
+      @(negedge clk);
+      tready_force = 0;
+      @(posedge clk);
+      $display("  closing beat of receiver %0d taken", closing[66:65]);
+    end
+    waited = 0;
+    repeat (200) begin
+      @(posedge clk);
+      if (m_axis_tvalid === 1'b1)
+        waited++;
+    end
+    if (waited != 0)
+      fail($sformatf("%0d cycles with a beat on offer after the stream was closed", waited));
+    poll(REG_STATUS, 32'h1004, 32'h1007);
+    @(negedge clk);
+    readout_hold = -1;
+    tready_force = -1;
+    readout_manual = 1'b0;
+    readout_cancel++;
+    wait_clk(2);
+  endtask
+
   // One register transfer cut by a reset a given number of clk cycles after cfg_req rises
   logic [7:0] sweep_value = 8'h11;
 
@@ -1140,8 +1263,11 @@ module prd_tb;
           @(negedge clk);
           readout_base_index = int'(a);
           readout_count = int'(b);
+          readout_mask = next_readout_mask;
+          next_readout_mask = 4'hF;
           readout_request++;
         end
+        OP_RO_MASK: next_readout_mask = b[3:0];
         OP_RO_WAIT: begin
           // Allow for the run itself until the first beat, then for stalls between beats.
           while (readout_finished != readout_request &&
@@ -1197,6 +1323,7 @@ module prd_tb;
             SPECIAL_TRIG_HELD: trigger_held();
             SPECIAL_CUT_ARM: cut_arm();
             SPECIAL_HELD_REG_RESET: held_reg_reset();
+            SPECIAL_MASK_ABORT: masked_abort(b);
             default: fail($sformatf("unknown special step %0d", a));
           endcase
         end
