// Detector top-level testbench

`timescale 1ns / 1ps

module prd_tb;

  // Script commands, as the case generator writes them
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_MASK = 8'h03;
  localparam logic [7:0] OP_WAIT = 8'h04;
  localparam logic [7:0] OP_BEFORE = 8'h05;
  localparam logic [7:0] OP_TRIG = 8'h06;
  localparam logic [7:0] OP_STATE = 8'h07;
  localparam logic [7:0] OP_READOUT = 8'h08;
  localparam logic [7:0] OP_RO_WAIT = 8'h09;
  localparam logic [7:0] OP_RO_TIME = 8'h0A;
  localparam logic [7:0] OP_FIGURE = 8'h0B;
  localparam logic [7:0] OP_TREADY = 8'h0C;
  localparam logic [7:0] OP_RESET = 8'h0D;
  localparam logic [7:0] OP_MBIST = 8'h0E;
  localparam logic [7:0] OP_SPECIAL = 8'h0F;
  localparam logic [7:0] OP_NOTE = 8'h10;
  localparam logic [7:0] OP_POLL = 8'h11;
  localparam logic [7:0] OP_PERIOD = 8'h12;
  localparam logic [7:0] OP_LOG_WATCH = 8'h13;
  localparam logic [7:0] OP_REBASE = 8'h14;
  localparam logic [7:0] OP_TRAIN = 8'h15;
  localparam logic [7:0] OP_ARM_PROBE = 8'h16;
  localparam logic [7:0] OP_RETAIN = 8'h17;
  localparam logic [7:0] OP_RO_MASK = 8'h18;
  localparam logic [7:0] OP_TRIG_LEVEL = 8'h19;
  localparam logic [7:0] OP_MBIST_AT = 8'h1A;
  localparam logic [7:0] OP_EITHER = 8'h1B;
  localparam logic [7:0] OP_TALLY = 8'h1C;
  localparam logic [7:0] OP_END_ABORT = 8'h1D;
  localparam logic [7:0] OP_DELTA = 8'h1E;
  localparam logic [7:0] OP_PLACED = 8'h1F;

  localparam int SPECIAL_REG_SWEEP = 1;
  localparam int SPECIAL_REQ_THROUGH_RESET = 2;
  localparam int SPECIAL_MEMORY_TEST = 3;
  localparam int SPECIAL_ABORT_READOUT = 4;
  localparam int SPECIAL_FIRST_ACCESS = 5;
  localparam int SPECIAL_TRIG_HELD = 6;
  localparam int SPECIAL_CUT_ARM = 7;
  localparam int SPECIAL_HELD_REG_RESET = 8;
  localparam int SPECIAL_MASK_ABORT = 9;
  localparam int SPECIAL_POLARITY_SWEEP = 10;
  localparam int SPECIAL_MBIST_RESET = 11;
  localparam int SPECIAL_MBIST_FALL = 12;
  localparam int ABORT_BEFORE_FIRST = 16'hFFFF;

  localparam int PROBE_READ = 0;
  localparam int PROBE_RESULT = 1;
  localparam int PROBE_PLACE = 2;
  localparam int PROBE_ARM = 3;

  localparam int TREADY_HIGH = 0;
  localparam int TREADY_RANDOM = 1;
  localparam int TREADY_STALLS = 2;
  localparam int TREADY_LOW = 3;

  localparam int RESET_CLK = 1;
  localparam int RESET_REG = 2;
  localparam int RESET_BOTH = 3;
  localparam int RESET_CLK_CYCLES = 16;
  localparam int RESET_REG_CYCLES = 8;
  localparam int START_RELEASE = 32;

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_WIN_START = 8'h04;
  localparam logic [7:0] REG_WIN_LEN = 8'h05;
  localparam logic [7:0] REG_REP_COUNT = 8'h08;
  localparam logic [7:0] REG_TRIG_IGN = 8'h09;
  localparam logic [7:0] REG_LOG_LO = 8'h0D;
  localparam logic [7:0] REG_LOG_HI = 8'h0E;
  localparam logic [7:0] REG_TRIG_POL = 8'h41;

  localparam int RECEIVERS = 4;
  localparam int BINS = 512;
  localparam int MBIST_LATENCY = 8;
  localparam int MBIST_IDLE = 8;
  localparam int MBIST_RESET_IDLE = 10;
  localparam int LONG_RESET_CYCLES = 40;
  localparam int SCRIPT_WORDS = 16384;
  localparam int BEAT_WORDS = 16384;
  localparam int STREAM_WORDS = 8192;
  localparam int TRIGGER_SLOTS = 1024;
  localparam int MAX_ERRORS = 30;
  localparam longint CYCLE_LIMIT = 2_000_000;
  localparam longint STALL_LIMIT = 200_000;
  localparam int REG_TIMEOUT = 400;
  localparam int POLL_LIMIT = 400;
  localparam int POLARITY_LEAD = 4;
  localparam int PLACED_LEAD = 1;
  localparam real EDGE_GUARD_NS = 0.1;

  // Clocks and run settings
  real clk_period = 8.51;
  real reg_period = 40.0;
  real reg_phase = 3.3;
  string test_name;
  int seed = 1;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  int errors = 0;
  bit finished = 1'b0;

  // ID as the case's vectors read it, so that the steps coded here follow the release
  logic [31:0] id_value = 'x;

  // Design ports
  logic [15:0] rx_i [RECEIVERS];
  logic [15:0] rx_q [RECEIVERS];
  logic rx_valid [RECEIVERS];
  logic trig = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic m_axis_tlast;
  logic [1:0] m_axis_tuser;
  logic mbist_en = 1'b0;
  logic [4:0] mbist_sel = '0;
  logic mbist_a_men = 1'b0;
  logic mbist_a_wen = 1'b0;
  logic mbist_a_ren = 1'b0;
  logic [8:0] mbist_a_addr = '0;
  logic mbist_b_men = 1'b0;
  logic mbist_b_ren = 1'b0;
  logic [8:0] mbist_b_addr = '0;
  logic [31:0] mbist_din = '0;
  logic [63:0] mbist_dout;
  logic [5:0] scan_out;

  prd_top dut (
    .clk           (clk),
    .reg_clk       (reg_clk),
    .rst_n         (rst_n),
    .reg_rst_n     (reg_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (6'b0),
    .scan_out      (scan_out),
    .rx0_i         (rx_i[0]),
    .rx0_q         (rx_q[0]),
    .rx0_valid     (rx_valid[0]),
    .rx1_i         (rx_i[1]),
    .rx1_q         (rx_q[1]),
    .rx1_valid     (rx_valid[1]),
    .rx2_i         (rx_i[2]),
    .rx2_q         (rx_q[2]),
    .rx2_valid     (rx_valid[2]),
    .rx3_i         (rx_i[3]),
    .rx3_q         (rx_q[3]),
    .rx3_valid     (rx_valid[3]),
    .trig          (trig),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .mbist_en      (mbist_en),
    .mbist_sel     (mbist_sel),
    .mbist_a_men   (mbist_a_men),
    .mbist_a_wen   (mbist_a_wen),
    .mbist_a_ren   (mbist_a_ren),
    .mbist_a_addr  (mbist_a_addr),
    .mbist_b_men   (mbist_b_men),
    .mbist_b_ren   (mbist_b_ren),
    .mbist_b_addr  (mbist_b_addr),
    .mbist_din     (mbist_din),
    .mbist_dout    (mbist_dout)
  );

  // Case files
  logic [63:0] script [SCRIPT_WORDS];
  logic [63:0] expected_beats [BEAT_WORDS];
  logic [131:0] stream [STREAM_WORDS];
  int stream_period = 1;

  // Cycle count: `cycle` is the cycle whose values the next rising edge samples
  longint cycle = 0;
  longint base = 0;
  longint progress_cycle = 0;

  // Error reporting
  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d (script %0d): %s", cycle, cycle - base, message);
    if (errors >= MAX_ERRORS)
      finish_run();
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Clock generators
  // The host places requests against clk from these edge times in ps, which
  // are the delays as the simulator rounds them to its 1 ps precision.
  longint clk_half_ps = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_half_ps = longint'(clk_period * 500.0);
    forever begin
      #(clk_period / 2.0) clk = ~clk;
    end
  end

  // Vary each half period of reg_clk a little around 20 ns so that the crossings drift
  function automatic real reg_half(input int toggle);
    return reg_period / 2.0 + 0.07 * ((toggle % 11) - 5);
  endfunction

  int reg_ticks = 0;
  longint reg_edge_ps = 0;

  initial begin
    void'($value$plusargs("reg_phase_ns=%f", reg_phase));
    reg_edge_ps = longint'(reg_phase * 1000.0);
    #(reg_phase);
    forever begin
      #(reg_half(reg_ticks));
      reg_edge_ps += longint'(reg_half(reg_ticks) * 1000.0);
      reg_ticks++;
      reg_clk = ~reg_clk;
    end
  end

  // Copy $realtime to a real before scaling it, because one simulator
  // truncates it to whole ns inside a product.
  function automatic longint now_ps();
    real at;
    at = $realtime;
    return longint'(at * 1000.0);
  endfunction

  // Cycle that the first rising clk edge after time `at` samples. A clk edge in
  // the same time step as a reg_clk edge still samples the values from before it.
  function automatic longint cycle_after(input longint at);
    return (at + clk_half_ps) / (2 * clk_half_ps);
  endfunction

  // Time of the reg_clk edge after which reg_ticks reads `toggle`; odd toggles rise
  function automatic longint reg_toggle_ps(input int toggle);
    longint at;
    at = reg_edge_ps;
    for (int k = reg_ticks; k < toggle; k++)
      at += longint'(reg_half(k) * 1000.0);
    return at;
  endfunction

  // clk cycles in one reg_clk period, rounded up
  function automatic int reg_period_cycles();
    return int'($ceil(reg_period / clk_period));
  endfunction

  // Trigger queue, filled by the host and drained by the clk process
  longint trigger_first [TRIGGER_SLOTS];
  longint trigger_last [TRIGGER_SLOTS];
  int trigger_tail = 0;
  int trigger_head = 0;
  bit trigger_force = 1'b0;
  longint train_first = -1;
  longint train_count = 0;

  // Idle level of trig from a given cycle on; a pulse drives the other level
  longint level_cycle [TRIGGER_SLOTS];
  logic level_value [TRIGGER_SLOTS];
  int level_tail = 0;
  int level_head = 0;
  logic trig_idle = 1'b0;

  // Stream control
  int tready_mode = TREADY_HIGH;
  int tready_force = -1;
  logic [31:0] lfsr = 32'h1;
  int stall_count = 0;

  // Readout checker state, requested by the host through sequence numbers
  int readout_request = 0;
  int readout_started = 0;
  int readout_finished = 0;
  int readout_base_index = 0;
  int readout_count = 0;
  bit readout_manual = 1'b0;
  logic [3:0] readout_mask = 4'hF;
  logic [3:0] next_readout_mask = 4'hF;
  int readout_hold = -1;
  int readout_cancel = 0;
  int readout_cancelled = 0;
  bit readout_active = 1'b0;
  int readout_index = 0;
  int readout_matched = 0;
  longint readout_first = -1;
  longint readout_last = -1;
  bit readout_cut = 1'b0;
  int unexpected_beats = 0;
  logic previous_hold = 1'b0;
  logic [66:0] previous_beat;

  // Memory test expectations, one slot per cycle modulo 16
  longint mbist_due [16];
  logic [63:0] mbist_expect [16];
  logic [63:0] mbist_mask [16];
  logic [63:0] mbist_other [16];
  int mbist_checked = 0;
  bit mbist_was_on = 1'b0;
  longint mbist_rise = 0;

  // The stream follows the count, which the ARM probe may shift by a few cycles
  function automatic logic [131:0] sample_at(longint at);
    longint index;
    index = (at - base) % longint'(stream_period);
    return stream[int'(index < 0 ? index + stream_period : index)];
  endfunction

  // Receiver of the given packet of a readout under its mask
  function automatic int packet_receiver(input logic [3:0] mask, input int packet);
    int seen;
    seen = 0;
    for (int n = 0; n < RECEIVERS; n++) begin
      if (mask[n]) begin
        if (seen == packet)
          return n;
        seen++;
      end
    end
    return 0;
  endfunction

  // Expected {tuser, tlast, tdata} of beat `index` of the current readout
  function automatic logic [66:0] expected_beat(input int index);
    int receiver;
    receiver = packet_receiver(readout_mask, index / BINS);
    return {2'(receiver), index % BINS == BINS - 1,
            expected_beats[readout_base_index + BINS * receiver + index % BINS]};
  endfunction

  // Drive samples, trigger and tready, and check the stream
  always @(posedge clk) begin
    logic [131:0] sample;
    longint next;
    logic trigger_next;
    logic [66:0] beat;
    next = cycle + 1;
    cycle <= next;
    if (now_ps() != (2 * cycle + 1) * clk_half_ps)
      fail($sformatf("clk rose at %0d ps, where the host expects %0d ps", now_ps(),
                     (2 * cycle + 1) * clk_half_ps));

    sample = sample_at(next);
    for (int n = 0; n < RECEIVERS; n++) begin
      rx_i[n] <= sample[33 * n +: 16];
      rx_q[n] <= sample[33 * n + 16 +: 16];
      rx_valid[n] <= sample[33 * n + 32];
    end

    // Advance the trigger queues and drive trig away from its idle level inside a pulse
    while (trigger_head != trigger_tail && trigger_last[trigger_head % TRIGGER_SLOTS] < next)
      trigger_head++;
    while (level_head != level_tail && level_cycle[level_head % TRIGGER_SLOTS] <= next) begin
      trig_idle = level_value[level_head % TRIGGER_SLOTS];
      level_head++;
    end
    trigger_next = trigger_force | trig_idle;
    if (train_first >= 0 && next >= train_first && next < train_first + 2 * train_count)
      trigger_next = (next - train_first) % 2 == 0;
    if (trigger_head != trigger_tail && trigger_first[trigger_head % TRIGGER_SLOTS] <= next)
      trigger_next = ~trig_idle;
    trig <= trigger_next;

    // Choose tready for the next cycle
    lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    if (tready_force >= 0) begin
      m_axis_tready <= tready_force[0];
    end else begin
      case (tready_mode)
        TREADY_RANDOM: m_axis_tready <= lfsr[0] | (next % 4 == 0);
        TREADY_STALLS: begin
          // Hold tready low for 1,500 cycles, then high 16 cycles in 64 and at random.
          if (stall_count < 1500) begin
            m_axis_tready <= 1'b0;
            stall_count <= stall_count + 1;
          end else begin
            m_axis_tready <= (next % 64 < 16) | (lfsr[0] & lfsr[1] & lfsr[2]);
          end
        end
        TREADY_LOW: m_axis_tready <= 1'b0;
        default: m_axis_tready <= 1'b1;
      endcase
      if (tready_mode != TREADY_STALLS)
        stall_count <= 0;

      // Stop taking beats once the given number has been taken
      if (readout_hold >= 0 &&
          readout_index + int'(m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) >= readout_hold)
        m_axis_tready <= 1'b0;
    end

    // Start a readout the host asked for
    if (readout_request != readout_started) begin
      readout_started <= readout_request;
      readout_active <= 1'b1;
      readout_index <= 0;
      readout_matched <= 0;
      readout_first <= -1;
      readout_last <= cycle;
      readout_cut <= 1'b0;
      unexpected_beats <= 0;
    end

    if (readout_cancel != readout_cancelled) begin
      readout_cancelled <= readout_cancel;
      readout_active <= 1'b0;
      readout_finished <= readout_started;
    end

    beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    if (rst_n !== 1'b1) begin
      if (cycle > 2 && m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid not low during rst_n");
      if (readout_active && !readout_cut) begin
        $display("  readout cut by rst_n after %0d beats", readout_index);
        readout_cut <= 1'b1;
        readout_active <= 1'b0;
        readout_finished <= readout_started;
      end
      previous_hold <= 1'b0;
    end else if (cycle > START_RELEASE + 4) begin
      if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1)
        fail("m_axis_tvalid is unknown");
      if (previous_hold && (m_axis_tvalid !== 1'b1 || beat !== previous_beat))
        fail($sformatf("beat withdrawn or changed before it was taken: was %h, now valid %b %h",
                       previous_beat, m_axis_tvalid, beat));
      if (m_axis_tvalid === 1'b1 && readout_active && readout_first < 0)
        readout_first <= cycle;
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && !readout_manual) begin
        if (!readout_active) begin
          // Report the first few of a stretch, so that later steps still print their errors.
          if (unexpected_beats < 4)
            fail($sformatf("unexpected beat %h", beat));
          unexpected_beats <= unexpected_beats + 1;
        end else begin
          logic [66:0] want;
          want = expected_beat(readout_index);
          if (beat !== want) begin
            if (readout_index - readout_matched < 8)
              fail($sformatf("beat %0d (receiver %0d, bin %0d): got user %0d last %b %h, want user %0d last %b %h",
                             readout_index, want[66:65], readout_index % BINS,
                             beat[66:65], beat[64], beat[63:0], want[66:65], want[64], want[63:0]));
          end else begin
            readout_matched <= readout_matched + 1;
          end
          readout_index <= readout_index + 1;
          readout_last <= cycle;
          if (readout_index + 1 == readout_count) begin
            readout_active <= 1'b0;
            readout_finished <= readout_started;
          end
        end
      end
      previous_hold <= m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
      previous_beat <= beat;
    end

    // Memory test read-back
    if (mbist_due[cycle % 16] == cycle) begin
      mbist_checked <= mbist_checked + 1;
      if ((mbist_dout & mbist_mask[cycle % 16]) !== mbist_expect[cycle % 16] &&
          (mbist_dout & mbist_mask[cycle % 16]) !== mbist_other[cycle % 16])
        fail($sformatf("mbist_dout %h, want %h or %h under mask %h", mbist_dout,
                       mbist_expect[cycle % 16], mbist_other[cycle % 16], mbist_mask[cycle % 16]));
    end else if (mbist_en === 1'b1 && mbist_was_on && cycle >= mbist_rise + MBIST_IDLE &&
                 mbist_dout !== 64'h0) begin
      fail($sformatf("mbist_dout %h in a cycle with no read answer due, %0d cycles after mbist_en rose",
                     mbist_dout, cycle - mbist_rise));
    end

    // Note when mbist_en rises. Readout reads that reached a macro before the
    // rise acted may still show on mbist_dout in the 8 idle cycles after it, so
    // mbist_dout must be 0 from then on but for read answers. A readout read
    // that the rise holds off returns no word, and that word would come later.
    if (mbist_en === 1'b1 && !mbist_was_on)
      mbist_rise <= cycle;
    mbist_was_on <= mbist_en === 1'b1;

    // Watchdog
    if (next > CYCLE_LIMIT || next - progress_cycle > STALL_LIMIT) begin
      fail("watchdog: the run is stuck");
      finish_run();
    end
  end

  // Requests raised at a falling reg_clk edge chosen ahead, so that stimuli can
  // be placed against the edge that takes them. The port takes a request at the
  // next rising edge, and the cycle that the first clk edge after it samples is
  // the taken cycle from which the write's cycle W follows. The toggle counts
  // of both edges are kept, the second until cfg_ack rises.
  int planned_toggle = -1;
  int planned_take = -1;

  // Register port monitor
  int ack_count = 0;
  logic previous_ack = 1'b0;
  logic previous_req = 1'b0;
  logic previous_we = 1'b0;
  logic [31:0] previous_rdata;
  int clk_reset_edges = 0;
  bit port_started = 1'b0;

  always @(posedge reg_clk) begin
    if (now_ps() != reg_edge_ps)
      fail($sformatf("reg_clk rose at %0d ps, where the host expects %0d ps", now_ps(), reg_edge_ps));
    if (rst_n !== 1'b1)
      clk_reset_edges <= clk_reset_edges + 1;
    else
      clk_reset_edges <= 0;
    if (reg_rst_n === 1'b1 && rst_n === 1'b1)
      port_started <= 1'b1;
    if (port_started) begin
      if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1)
        fail("cfg_ack is unknown");
      if (reg_rst_n !== 1'b1 && cfg_ack !== 1'b0)
        fail("cfg_ack high while reg_rst_n is asserted");
      // The clk domain's reset reaches the port through a synchronizer.
      if (clk_reset_edges >= 3 && cfg_ack !== 1'b0)
        fail("cfg_ack high while rst_n is asserted");
      if (cfg_ack === 1'b1 && previous_ack === 1'b1 && !previous_we && cfg_rdata !== previous_rdata)
        fail("cfg_rdata changed while cfg_ack is high");
      if (cfg_ack === 1'b1 && previous_ack !== 1'b1) begin
        ack_count <= ack_count + 1;
        if (previous_req !== 1'b1)
          fail("cfg_ack rose without a request");
        if (reg_rst_n !== 1'b1 || rst_n !== 1'b1)
          fail("cfg_ack rose during reset");

        // Check the acknowledge of a planned request against the edge that took it
        if (planned_take >= 0) begin
          int cycles;
          cycles = (reg_ticks - 2 - planned_take) / 2;
          if (cycles < 5 || cycles > 6)
            fail($sformatf("cfg_ack rose %0d reg_clk cycles after the edge that took a planned request, want 5 or 6",
                           cycles));
          planned_take = -1;
        end
      end
    end
    previous_ack <= cfg_ack;
    previous_req <= cfg_req;
    previous_we <= cfg_we;
    previous_rdata <= cfg_rdata;
  end

  // Register access by the host on reg_clk
  task automatic reg_request(input logic write, input logic [7:0] address, input logic [31:0] data);
    int waited;
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < REG_TIMEOUT) begin
      @(posedge reg_clk);
      waited++;
    end
    @(negedge reg_clk);
    cfg_we <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    cfg_req <= 1'b1;
  endtask

  task automatic reg_complete(input logic write, input logic [7:0] address,
                              output logic [31:0] read_data);
    int waited;
    read_data = 'x;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < REG_TIMEOUT);
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no cfg_ack for %s of address %h", write ? "write" : "read", address));
      @(negedge reg_clk);
      cfg_req <= 1'b0;
      return;
    end
    read_data = cfg_rdata;
    @(negedge reg_clk);
    cfg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < REG_TIMEOUT);
    if (cfg_ack !== 1'b0)
      fail($sformatf("cfg_ack stays high after the request for address %h", address));
  endtask

  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    reg_request(write, address, data);
    reg_complete(write, address, read_data);
  endtask

  // Plan the earliest request taken in `earliest` or later, at least `lead` reg_clk cycles ahead
  task automatic plan_request(input int lead, input longint earliest, output longint taken);
    planned_toggle = reg_ticks + 2 * lead;
    if (planned_toggle % 2 == 1)
      planned_toggle++;
    while (cycle_after(reg_toggle_ps(planned_toggle + 1)) < earliest)
      planned_toggle += 2;
    taken = cycle_after(reg_toggle_ps(planned_toggle + 1));
  endtask

  // Raise the planned request, then check that the clk edge after the taking edge samples `taken`
  task automatic raise_request(input logic write, input logic [7:0] address, input logic [31:0] data,
                               input longint taken);
    longint rise;
    if (reg_ticks > planned_toggle)
      fail($sformatf("the host came %0d reg_clk edges late for a planned request",
                     reg_ticks - planned_toggle));
    while (reg_ticks < planned_toggle)
      @(reg_clk);
    if (cfg_ack !== 1'b0)
      fail("cfg_ack high when a planned request is raised");
    cfg_we <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    cfg_req <= 1'b1;
    @(posedge reg_clk);
    planned_take = reg_ticks;
    rise = now_ps();
    do
      @(posedge clk);
    while (now_ps() <= rise);
    if (cycle != taken)
      fail($sformatf("request taken before the clk edge of cycle %0d, planned for %0d", cycle - base,
                     taken - base));
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_check(input logic [7:0] address, input logic [31:0] want,
                           input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("%s: register %h read %h, want %h under mask %h", what, address, data,
                     want, mask));
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic poll(input logic [7:0] address, input logic [31:0] want, input logic [31:0] mask);
    logic [31:0] data;
    for (int tries = 0; tries < POLL_LIMIT; tries++) begin
      reg_read(address, data);
      if ((data & mask) === (want & mask))
        return;
      wait_clk(20);
    end
    fail($sformatf("register %h never read %h under mask %h, last %h", address, want, mask, data));
  endtask

  // Resets at their minimum lengths
  // Every input that the design samples on a rising edge changes on a falling
  // edge instead. Verilator lets a process woken by a rising edge drive a value
  // that the same edge then samples, which would shift inputs by a cycle.
  // A reset edge that falls in the same time step as an edge of the other clock
  // is moved 0.1 ns later. Otherwise the simulator's order of events decides
  // which edge of that clock sees it, and simulators differ there.
  longint reset_cycle = -1;
  longint reset_ps = -1;
  longint release_cycle = -1;

  function automatic bit on_reg_edge();
    longint at;
    at = now_ps();
    return at == reg_edge_ps || at == reg_toggle_ps(reg_ticks + 1);
  endfunction

  function automatic bit on_clk_edge();
    return now_ps() % clk_half_ps == 0;
  endfunction

  task automatic assert_reset(input int which, input bit hold_request = 1'b0,
                             input int clk_cycles = RESET_CLK_CYCLES);
    @(negedge clk);
    while (on_reg_edge())
      #(EDGE_GUARD_NS);
    reset_cycle = cycle;
    reset_ps = now_ps();
    fork
      if (which & RESET_CLK) begin
        rst_n <= 1'b0;
        repeat (clk_cycles) @(posedge clk);
        @(negedge clk);
        while (on_reg_edge())
          #(EDGE_GUARD_NS);
        release_cycle = cycle;
        rst_n <= 1'b1;
      end
      if (which & RESET_REG) begin
        reg_rst_n <= 1'b0;
        if (!hold_request)
          cfg_req <= 1'b0;
        repeat (RESET_REG_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        while (on_clk_edge())
          #(EDGE_GUARD_NS);
        reg_rst_n <= 1'b1;
      end
    join
  endtask

  // Memory test selects: 6n and 6n + 1 are the I and Q halves of receiver n's
  // record buffer, 6n + 2 to 6n + 5 its averager banks (I even, I odd, Q even,
  // Q odd), 24 is the log, and 25 to 31 reach no macro.
  localparam int SELECTS = 32;
  localparam int LOG_SELECT = 24;
  localparam int RECORD_WORDS = 512;
  localparam int BANK_WORDS = 256;

  function automatic bit is_record(input int select);
    return select < LOG_SELECT && select % 6 < 2;
  endfunction

  function automatic int macro_words(input int select);
    if (is_record(select))
      return RECORD_WORDS;
    if (select <= LOG_SELECT)
      return BANK_WORDS;
    return 0;
  endfunction

  function automatic int bank_select(input int receiver, input int part, input int bin);
    return 6 * receiver + 2 + 2 * part + bin % 2;
  endfunction

  // Data last written through the port, by select and word
  logic [31:0] macro_image [SELECTS][RECORD_WORDS];
  int mbist_issued = 0;

  // Word that a read of port A returns for test data `data`: a record buffer
  // half keeps din[15:0], a bank din and the log {din, din}
  function automatic logic [63:0] stored(input int select, input logic [31:0] data);
    if (is_record(select))
      return {48'h0, data[15:0]};
    if (select < LOG_SELECT)
      return {32'h0, data};
    if (select == LOG_SELECT)
      return {data, data};
    return '0;
  endfunction

  function automatic logic [63:0] image_word(input int select, input int address);
    if (macro_words(select) == 0)
      return '0;
    return stored(select, macro_image[select][address % macro_words(select)]);
  endfunction

  function automatic logic [31:0] pattern(input int macro, input int address, input bit invert);
    logic [31:0] value;
    value = (32'(address) * 32'h9E37_79B1) ^ (32'(macro) * 32'h7F4A_7C15) ^ {23'(address), 9'(~address)};
    return invert ? ~value : value;
  endfunction

  task automatic mbist_idle();
    mbist_a_men <= 1'b0;
    mbist_a_wen <= 1'b0;
    mbist_a_ren <= 1'b0;
    mbist_b_men <= 1'b0;
    mbist_b_ren <= 1'b0;
  endtask

  // Drive every signal of the port for the next cycle
  task automatic mbist_drive(input int select, input logic [2:0] a_enables, input int a_address,
                             input logic [1:0] b_enables, input int b_address, input logic [31:0] data);
    @(negedge clk);
    mbist_sel <= 5'(select);
    {mbist_a_men, mbist_a_wen, mbist_a_ren} <= a_enables;
    mbist_a_addr <= 9'(a_address);
    {mbist_b_men, mbist_b_ren} <= b_enables;
    mbist_b_addr <= 9'(b_address);
    mbist_din <= data;
  endtask

  // Expect `want` under `mask` on mbist_dout 8 cycles after the cycle being driven
  task automatic mbist_answer(input logic [63:0] want, input logic [63:0] alternative,
                              input logic [63:0] mask);
    longint due;
    int slot;
    due = cycle + MBIST_LATENCY;
    slot = int'(due % 16);
    mbist_due[slot] = due;
    mbist_expect[slot] = want & mask;
    mbist_other[slot] = alternative & mask;
    mbist_mask[slot] = mask;
    mbist_issued++;
  endtask

  task automatic mbist_write(input int select, input int address, input logic [31:0] data);
    mbist_drive(select, 3'b110, address, 2'b00, 0, data);
    if (macro_words(select) > 0)
      macro_image[select][address % macro_words(select)] = data;
  endtask

  // Write port A of a record buffer half and read port B at another word in the same cycle
  task automatic mbist_write_read(input int select, input int address, input int other,
                                  input logic [31:0] data);
    logic [63:0] want;
    want = {image_word(select, other)[31:0], 32'h0};
    mbist_drive(select, 3'b110, address, 2'b11, other, data);
    mbist_answer(want, want, 64'hFFFF_FFFF_0000_0000);
    macro_image[select][address % macro_words(select)] = data;
  endtask

  // Read port A and, where `b_read` is set, port B. The single-port macros and
  // selects 25 to 31 must ignore port B, so it is driven there too.
  task automatic mbist_read(input int select, input int address, input int other, input bit a_read,
                            input bit b_read);
    logic [63:0] want;
    logic [63:0] mask;
    want = '0;
    mask = '0;
    if (is_record(select)) begin
      if (a_read) begin
        want[31:0] = image_word(select, address)[31:0];
        mask[31:0] = '1;
      end
      if (b_read) begin
        want[63:32] = image_word(select, other)[31:0];
        mask[63:32] = '1;
      end
    end else if (a_read) begin
      want = image_word(select, address);
      mask = '1;
    end
    mbist_drive(select, {a_read, 1'b0, a_read}, address, {b_read, b_read}, other, 32'h0);
    if (mask != 64'h0)
      mbist_answer(want, want, mask);
  endtask

  // Raise mbist_en with exactly MBIST_IDLE idle cycles before the first access
  task automatic mbist_open();
    @(negedge clk);
    mbist_idle();
    mbist_en <= 1'b1;
    repeat (MBIST_IDLE - 1) @(negedge clk);
  endtask

  // Leave exactly MBIST_IDLE idle cycles after the last access, then drop mbist_en
  task automatic mbist_close();
    @(negedge clk);
    mbist_idle();
    repeat (MBIST_IDLE) @(negedge clk);
    mbist_en <= 1'b0;
  endtask

  // Address of a single-port macro's word with bit 8 set by `flip`, which the macro ignores
  function automatic int with_bit8(input int select, input int address, input bit flip);
    if (is_record(select) || macro_words(select) == 0)
      return address;
    return address | (int'(flip ^ address[0]) << 8);
  endfunction

  task automatic memory_test();
    int words;
    int issued_before;
    int checked_before;
    int ends [4];
    int inverted [10];
    @(negedge clk);
    mbist_idle();
    checked_before = mbist_checked;
    issued_before = mbist_issued;

    // Fill every word of every macro. Port B of a record buffer half reads the
    // word written one cycle before, in the cycle of the next write. Port B
    // never reads the word that port A writes in the same cycle, because the
    // interface leaves that read's data undefined, so no step tests it.
    mbist_open();
    for (int select = 0; select <= LOG_SELECT; select++) begin
      words = macro_words(select);
      for (int address = 0; address < words; address++) begin
        if (is_record(select) && address > 0)
          mbist_write_read(select, address, address - 1, pattern(select, address, 1'b0));
        else
          mbist_write(select, with_bit8(select, address, 1'b0), pattern(select, address, 1'b0));
      end
    end
    @(negedge clk);
    mbist_idle();
    reg_check(REG_STATUS, 32'h1000, 32'h1003, "STATUS with memory test enabled");

    // Selects 25 to 31 reach no macro: writes there change nothing and reads answer 0
    for (int select = LOG_SELECT + 1; select < SELECTS; select++) begin
      for (int address = 0; address < RECORD_WORDS; address++) begin
        mbist_write(select, address, pattern(select, address, 1'b1));
        if (address % 64 == 63)
          mbist_read(select, address, 511 - address, 1'b1, 1'b1);
      end
    end
    $display("  selects %0d to %0d written and read", LOG_SELECT + 1, SELECTS - 1);

    // Enables without their men neither write nor answer: port A's write and
    // read enable, port B's read enable, and port B's men without its read enable
    for (int select = 0; select <= LOG_SELECT; select++) begin
      words = macro_words(select);
      ends = '{0, words - 1, words / 2 + 1, 3 * words / 4};
      foreach (ends[k]) begin
        mbist_drive(select, 3'b010, ends[k], 2'b00, 0, ~macro_image[select][ends[k]]);
        mbist_drive(select, 3'b001, ends[k], 2'b00, 0, 32'h0);
        mbist_drive(select, 3'b000, ends[k], 2'b01, ends[k], 32'h0);
        mbist_drive(select, 3'b000, ends[k], 2'b10, ends[k], 32'h0);
        mbist_drive(select, 3'b100, ends[k], 2'b00, ends[k], ~macro_image[select][ends[k]]);
      end
    end
    $display("  enables without men tried on every macro");

    // Read every word back, both ports of a record buffer half at different words
    for (int select = 0; select < SELECTS; select++) begin
      words = macro_words(select);
      for (int address = 0; address < (words > 0 ? words : 64); address++)
        mbist_read(select, with_bit8(select, address, 1'b1), (address + 257) % RECORD_WORDS, 1'b1,
                   1'b1);
      $display("  select %0d read back", select);
    end

    // One port alone at the lowest and highest word of each record buffer half,
    // and port B alone on the single-port macros, which must not answer
    for (int select = 0; select <= LOG_SELECT; select++) begin
      words = macro_words(select);
      for (int address = 0; address < words; address += words - 1) begin
        mbist_read(select, address, words - 1 - address, 1'b1, 1'b0);
        mbist_read(select, words - 1 - address, address, 1'b0, 1'b1);
      end
    end

    // Invert the ends and a few words between, then read them on both ports
    for (int select = 0; select <= LOG_SELECT; select++) begin
      words = macro_words(select);
      for (int k = 0; k < 10; k++) begin
        inverted[k] = k < 9 ? 31 * k : words - 1;
        mbist_write(select, inverted[k], pattern(select, inverted[k], 1'b1));
      end
      foreach (inverted[k])
        mbist_read(select, inverted[k], inverted[k], 1'b1, 1'b1);
    end

    // The last read returns in the last cycle before mbist_en falls
    mbist_close();
    wait_clk(MBIST_IDLE + 2);
    if (mbist_checked - checked_before != mbist_issued - issued_before)
      fail($sformatf("memory test checked %0d of %0d reads", mbist_checked - checked_before,
                     mbist_issued - issued_before));
    $display("  memory test: %0d reads checked", mbist_checked - checked_before);
  endtask

  // A write presented in cycle c is in its macro once a read presented in
  // c + 1 would have returned. Where that answer is due before the cycle in
  // which rst_n falls, the word keeps its value through the reset. The words
  // of later writes have no defined value, so they are written again before
  // they are read.
  function automatic bit write_finished(input longint written, input longint fall);
    return written + 1 + MBIST_LATENCY < fall;
  endfunction

  // Drop every answer due in or after the cycle in which rst_n falls
  function automatic int mbist_drop(input longint fall);
    int dropped;
    dropped = 0;
    for (int slot = 0; slot < 16; slot++) begin
      if (mbist_due[slot] >= fall) begin
        mbist_due[slot] = -1;
        mbist_issued--;
        dropped++;
      end
    end
    return dropped;
  endfunction

  // Idle the port for `gap` cycles, then assert rst_n for `length` cycles with
  // the port idle from the cycle it falls in. Where `fall` is 0 or more,
  // mbist_en falls in that cycle of the reset, and mbist_dout must stay 0 from
  // the reset's second cycle to its end.
  task automatic mbist_reset(input int gap, output int dropped, input int length = RESET_CLK_CYCLES,
                             input int fall = -1);
    repeat (gap) begin
      @(negedge clk);
      mbist_idle();
    end
    fork
      assert_reset(RESET_CLK, 1'b0, length);
      begin
        @(negedge clk);
        mbist_idle();
        wait (rst_n === 1'b0);
        dropped = mbist_drop(reset_cycle);
      end
      if (fall >= 0) begin
        wait (rst_n === 1'b0);
        repeat (fall) @(negedge clk);
        mbist_en <= 1'b0;
      end
      if (fall >= 0) begin
        wait (rst_n === 1'b0);
        @(negedge clk);
        while (rst_n !== 1'b1) begin
          if (mbist_dout !== 64'h0)
            fail($sformatf("mbist_dout %h in cycle %0d of rst_n", mbist_dout, cycle - reset_cycle));
          @(negedge clk);
        end
      end
    join
  endtask

  // Return at the falling edge before cycle r + `offset`, where r is the first cycle with rst_n high
  task automatic wait_release(input int offset);
    do
      @(negedge clk);
    while (cycle < release_cycle + offset - 1);
  endtask

  // Return at the falling edge in cycle r + `offset`, so that a change made then holds from that cycle
  task automatic at_release(input int offset);
    while (cycle < release_cycle + offset)
      @(negedge clk);
    if (cycle != release_cycle + offset)
      fail($sformatf("the host reached cycle r + %0d, planned for r + %0d", cycle - release_cycle, offset));
  endtask

  task automatic check_first_access(input string what, input int offset = MBIST_RESET_IDLE);
    if (cycle != release_cycle + offset)
      fail($sformatf("%s came %0d cycles after rst_n rose, want %0d", what, cycle - release_cycle,
                     offset));
  endtask

  // Cut a stream of writes and reads of one macro by rst_n of `length` cycles,
  // `gap` cycles after its last access. The stream writes a word in every even
  // cycle and reads the word before in every odd one, and ends on a write where
  // `end_on_write` is set. A record buffer half also reads port B. With `fall`
  // at 0 or more, mbist_en falls in that cycle of the reset and rises again in
  // cycle r + `rise`, or stays low where `rise` is negative. Otherwise mbist_en
  // is held high through the reset.
  task automatic reset_trial(input int select, input int trial, input int gap, input bit end_on_write,
                             input int length = RESET_CLK_CYCLES, input int fall = -1,
                             input int rise = -1);
    int words;
    int first;
    int count;
    int companion;
    int address;
    int dropped;
    int kept;
    int unknown;
    int opening;
    bit lost;
    bit started;
    longint written [16];
    logic [31:0] data;
    string last;
    string held;
    words = macro_words(select);
    count = end_on_write ? 13 : 12;
    first = 1 + (37 * trial + 11) % (words - 20);
    companion = select == LOG_SELECT ? -1 : select ^ 1;

    // The datapath writes samples into the record buffer while mbist_en is low,
    // so a record buffer half keeps no word through a fall of mbist_en
    lost = fall >= 0 && is_record(select);

    // Run the stream into the reset
    for (int j = 0; j < 2 * count - int'(end_on_write); j++) begin
      address = first + j / 2;
      if (j % 2 == 0) begin
        data = macro_image[select][address] ^ {8'h5A, 8'(trial), 8'(j + 1), 8'hC3};
        if (is_record(select))
          mbist_write_read(select, address, address - 1, data);
        else
          mbist_write(select, address, data);
        written[j / 2] = cycle;
      end else begin
        mbist_read(select, address, first - 1, 1'b1, 1'b1);
      end
    end
    mbist_reset(gap, dropped, length, fall);
    last = end_on_write ? "write" : "read";
    if (fall < 0)
      held = "held";
    else if (rise < 0)
      held = $sformatf("down in reset cycle %0d", fall);
    else
      held = $sformatf("down in reset cycle %0d and up in r + %0d", fall, rise);
    if (fall >= 0 && rise < 0) begin
      $display("  select %0d, rst_n of %0d cycles %0d cycles after a %s, mbist_en %s: %0d answers dropped",
               select, length, gap + 1, last, held, dropped);
      return;
    end

    // Raise mbist_en again after a fall, and keep 8 idle cycles after the rise as well as 10 after the reset
    opening = MBIST_RESET_IDLE;
    if (fall >= 0) begin
      at_release(rise);
      mbist_en <= 1'b1;
      if (rise + MBIST_IDLE > opening)
        opening = rise + MBIST_IDLE;
    end
    wait_release(opening);

    // Fill both halves again where the datapath may have written them
    started = 1'b0;
    if (lost) begin
      for (int half = select & ~1; half <= (select | 1); half++) begin
        for (address = 0; address < RECORD_WORDS; address++) begin
          mbist_write(half, address, pattern(half, address, trial[0]));
          if (!started)
            check_first_access("the first write", opening);
          started = 1'b1;
        end
      end
    end

    // Read back the finished words, the words on either side and the same words of the other half or bank
    kept = 0;
    unknown = 0;
    for (int k = -1; k <= count; k++) begin
      address = first + k;
      if (!lost && k >= 0 && k < count && !write_finished(written[k], reset_cycle)) begin
        unknown++;
      end else begin
        mbist_read(select, address, address, 1'b1, 1'b1);
        if (!started)
          check_first_access("the first read", opening);
        started = 1'b1;
        kept += int'(!lost);
      end
    end
    if (companion >= 0) begin
      for (int k = 0; k < count; k++) begin
        mbist_read(companion, first + k, first + k, 1'b1, 1'b1);
        kept += int'(!lost);
      end
    end

    // Write the unknown words again and read them
    for (int k = 0; k < count; k++) begin
      if (!lost && !write_finished(written[k], reset_cycle))
        mbist_write(select, first + k, pattern(select, first + k, trial[0]));
    end
    for (int k = 0; k < count; k++) begin
      if (!lost && !write_finished(written[k], reset_cycle))
        mbist_read(select, first + k, first + k, 1'b1, 1'b1);
    end
    if (lost)
      $display("  select %0d, rst_n of %0d cycles %0d cycles after a %s, mbist_en %s: %0d answers dropped, both halves written again",
               select, length, gap + 1, last, held, dropped);
    else if (length != RESET_CLK_CYCLES || fall >= 0)
      $display("  select %0d, rst_n of %0d cycles %0d cycles after a %s, mbist_en %s: %0d answers dropped, %0d words kept, %0d unknown",
               select, length, gap + 1, last, held, dropped, kept, unknown);
    else
      $display("  select %0d, rst_n %0d cycles after a %s: %0d answers dropped, %0d words kept, %0d unknown",
               select, gap + 1, last, dropped, kept, unknown);
  endtask

  // Hold mbist_en high through rst_n with the port idle, then reach the three
  // macro kinds from the 11th cycle after the reset, starting with kind `lead`
  task automatic held_through_reset(input int lead, input bit writes_first);
    int selects [3];
    int addresses [3];
    int order [3];
    int dropped;
    int steps;
    int select;
    int address;
    bit write;
    bit started;
    string access;
    selects = '{bank_select(1, 1, 1), 6 * 2 + 1, LOG_SELECT};
    addresses = '{77, 300, 200};
    mbist_reset(MBIST_IDLE, dropped);
    if (dropped != 0)
      fail($sformatf("%0d memory test answers in flight after %0d idle cycles", dropped, MBIST_IDLE));
    wait_release(MBIST_RESET_IDLE);

    // Write then read, or read, write and read again
    started = 1'b0;
    steps = writes_first ? 2 : 3;
    for (int step = 0; step < steps; step++) begin
      write = writes_first ? step == 0 : step == 1;
      for (int k = 0; k < 3; k++) begin
        select = selects[(lead + k) % 3];
        address = addresses[(lead + k) % 3];
        if (write && is_record(select))
          mbist_write_read(select, address, address + 1, ~macro_image[select][address]);
        else if (write)
          mbist_write(select, address, ~macro_image[select][address]);
        else
          mbist_read(select, address, address + 1, 1'b1, 1'b1);
        if (!started)
          check_first_access(write ? "the first write" : "the first read");
        started = 1'b1;
      end
    end
    access = writes_first ? "written" : "read";
    $display("  mbist_en held through rst_n: select %0d %s first in cycle r + %0d", selects[lead], access,
             MBIST_RESET_IDLE);
  endtask

  // Stream writes and reads of an averager bank, a record buffer half and the
  // log through reg_rst_n, which clears only the register port. Every answer
  // must come in c + 8, and the register port must answer after the reset
  // while the stream goes on.
  task automatic reg_reset_stream(input int trial, input int lead);
    int selects [3];
    int first;
    int select;
    int address;
    int reads;
    longint asserted;
    longint released;
    logic [31:0] data;
    selects = '{bank_select(trial % 4, trial % 2, trial / 2), 6 * ((trial + 1) % 4) + trial % 2, LOG_SELECT};
    first = 40 + 50 * trial;
    reads = 0;
    fork
      begin
        for (int j = 0; j < 240; j++) begin
          select = selects[j % 3];
          address = first + j / 6;
          if ((j / 3) % 2 == 0) begin
            data = pattern(select, address, 1'b1) ^ {8'hA5, 8'(trial), 16'(j)};
            if (is_record(select))
              mbist_write_read(select, address, address + 100, data);
            else
              mbist_write(select, address, data);
          end else begin
            mbist_read(select, address, address + 100, 1'b1, 1'b1);
            reads++;
          end
        end
        @(negedge clk);
        mbist_idle();
      end
      begin
        wait_clk(lead);
        assert_reset(RESET_REG);
        asserted = reset_cycle;
        released = cycle;
        reg_check(REG_STATUS, 32'h1000, 32'h1003, "STATUS after reg_rst_n in memory test");
      end
    join

    // Read the stream's words back
    foreach (selects[k]) begin
      for (address = first; address < first + 40; address++)
        mbist_read(selects[k], address, address, 1'b1, 1'b1);
    end
    $display("  reg_rst_n from stream cycle %0d to %0d, selects %0d, %0d and %0d: %0d reads in the stream",
             lead, lead + released - asserted, selects[0], selects[1], selects[2], reads);
  endtask

  // rst_n in the middle of memory test on each macro kind, and memory test held through rst_n
  task automatic memory_test_resets();
    int issued_before;
    int checked_before;
    int trial;
    int select;
    @(negedge clk);
    mbist_idle();
    checked_before = mbist_checked;
    issued_before = mbist_issued;
    mbist_open();

    // Fill the record buffer halves again, since the datapath writes samples
    // into them whenever mbist_en is low
    for (select = 0; select < LOG_SELECT; select++) begin
      if (is_record(select)) begin
        for (int address = 0; address < RECORD_WORDS; address++)
          mbist_write(select, address, pattern(select, address, 1'b0));
      end
    end

    // Cut streams of an averager bank, a record buffer half and the log
    trial = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int gap = 0; gap <= 9; gap++) begin
        for (int end_on_write = 0; end_on_write < 2; end_on_write++) begin
          if (kind == 0)
            select = 6 * (trial % 4) + 2 + (trial / 4) % 4;
          else if (kind == 1)
            select = 6 * (trial % 4) + (trial / 4) % 2;
          else
            select = LOG_SELECT;
          reset_trial(select, trial, gap, end_on_write[0]);
          trial++;
        end
      end
    end

    // Accesses in the first cycle allowed after a reset
    for (int lead = 0; lead < 3; lead++) begin
      held_through_reset(lead, 1'b1);
      held_through_reset(lead, 1'b0);
    end

    // Cut streams again by resets longer than the minimum
    for (int k = 0; k < 6; k++) begin
      if (k % 3 == 0)
        select = bank_select(k % 4, k / 3, k);
      else if (k % 3 == 1)
        select = 6 * ((k + 2) % 4) + k / 3;
      else
        select = LOG_SELECT;
      reset_trial(select, trial, k < 3 ? 0 : 4, k < 3, LONG_RESET_CYCLES);
      trial++;
    end

    // reg_rst_n alone in the middle of memory test streams
    for (int k = 0; k < 3; k++)
      reg_reset_stream(k, 10 + 37 * k);

    // Read every word of every macro, which the datapath must not have written in or after a reset
    for (select = 0; select <= LOG_SELECT; select++) begin
      for (int address = 0; address < macro_words(select); address++)
        mbist_read(select, address, (address + 257) % RECORD_WORDS, 1'b1, 1'b1);
    end
    $display("  every word of the %0d macros read back", LOG_SELECT + 1);

    mbist_close();
    wait_clk(MBIST_IDLE + 2);
    if (mbist_checked - checked_before != mbist_issued - issued_before)
      fail($sformatf("memory test through rst_n checked %0d of %0d reads", mbist_checked - checked_before,
                     mbist_issued - issued_before));
    $display("  memory test through rst_n: %0d resets of rst_n, 3 of reg_rst_n, %0d reads checked", trial + 6,
             mbist_checked - checked_before);
  endtask

  // mbist_en falling while rst_n is low, with the port idle for 8 cycles before
  // the fall. After each trial but the last, mbist_en rises again and the
  // memory test goes on, and every averager bank and the log keep their words.
  // The last trial leaves mbist_en low, and the case's run follows.
  task automatic memory_test_fall_in_reset();
    int issued_before;
    int checked_before;
    int trial;
    int select;
    int kinds [9];
    int gaps [9];
    int falls [9];
    int rises [9];
    kinds = '{0, 1, 2, 0, 1, 2, 0, 1, 2};
    gaps = '{8, 7, 6, 5, 1, 0, 0, 2, 0};
    falls = '{0, 1, 2, 3, 7, 8, 15, 15, 12};
    rises = '{1, 4, 2, 10, 1, 3, 8, 600, -1};
    @(negedge clk);
    mbist_idle();
    checked_before = mbist_checked;
    issued_before = mbist_issued;
    mbist_open();

    // Fill every macro, since the averagers hold a profile and the record buffers samples
    for (select = 0; select <= LOG_SELECT; select++) begin
      for (int address = 0; address < macro_words(select); address++)
        mbist_write(select, address, pattern(select, address, 1'b0));
    end

    // Cut streams and drop mbist_en in the reset, 8 or more cycles after the last access
    trial = 100;
    foreach (kinds[k]) begin
      if (kinds[k] == 0)
        select = bank_select(k % 4, k % 2, k / 2);
      else if (kinds[k] == 1)
        select = 6 * ((k + 1) % 4) + k % 2;
      else
        select = LOG_SELECT;
      if (gaps[k] + falls[k] < MBIST_IDLE)
        fail($sformatf("trial %0d drops mbist_en %0d cycles after the last access", k, gaps[k] + falls[k]));

      // Read every word of the averager banks and the log before the last fall
      if (k == $size(kinds) - 1) begin
        for (int bank = 0; bank <= LOG_SELECT; bank++) begin
          if (!is_record(bank)) begin
            for (int address = 0; address < macro_words(bank); address++)
              mbist_read(bank, address, 0, 1'b1, 1'b0);
          end
        end
        $display("  every word of the averager banks and the log read back");
      end
      reset_trial(select, trial, gaps[k], 1'((k + 1) % 2), RESET_CLK_CYCLES, falls[k], rises[k]);
      trial++;
    end

    // Expect every answer before the last reset
    wait_clk(MBIST_IDLE + 2);
    if (mbist_checked - checked_before != mbist_issued - issued_before)
      fail($sformatf("memory test with mbist_en down in rst_n checked %0d of %0d reads",
                     mbist_checked - checked_before, mbist_issued - issued_before));
    $display("  mbist_en down in rst_n: %0d resets, %0d reads checked", $size(kinds),
             mbist_checked - checked_before);
    reg_check(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after mbist_en fell in rst_n");
  endtask

  // Read one word of port A with two acceptable answers, port B idle
  task automatic mbist_read_word(input int select, input int address, input logic [63:0] want,
                                 input logic [63:0] alternative);
    mbist_drive(select, 3'b101, address, 2'b00, 0, 32'h0);
    mbist_answer(want, alternative, '1);
  endtask

  // Averages kept through rst_n in the middle of a profile. Bins updated before
  // the reset hold the new profile, and bins due from the partitions' second
  // edge in reset on keep the memory test's data. Bin k of averager I or Q of
  // receiver n is word k div 2 of its even or odd bank.
  task automatic retention(input longint reset_at, input longint first_update, input int beat_base);
    longint cut;
    longint update;
    int checked_before;
    int fresh;
    int kept;
    int either;
    int select;
    logic [63:0] fresh_word;
    logic [63:0] kept_word;
    wait_until(reset_at);
    assert_reset(RESET_CLK);
    cut = reset_cycle - base;
    wait_clk(20);
    @(negedge clk);
    mbist_idle();
    mbist_en <= 1'b1;
    wait_clk(MBIST_IDLE + 2);
    checked_before = mbist_checked;
    fresh = 0;
    kept = 0;
    either = 0;
    for (int n = 0; n < RECEIVERS; n++) begin
      for (int part = 0; part < 2; part++) begin
        for (int address = 0; address < BINS; address++) begin
          update = first_update + address;
          select = bank_select(n, part, address);
          fresh_word = {32'h0, expected_beats[beat_base + BINS * n + address][32 * part +: 32]};
          kept_word = image_word(select, address / 2);
          if (update < cut) begin
            mbist_read_word(select, address / 2, fresh_word, fresh_word);
            fresh++;
          end else if (update > cut + 1) begin
            mbist_read_word(select, address / 2, kept_word, kept_word);
            kept++;
          end else begin
            mbist_read_word(select, address / 2, fresh_word, kept_word);
            either++;
          end
        end
      end
    end

    // The last read, of averager Q, returns in the last cycle before mbist_en falls
    mbist_close();
    wait_clk(MBIST_IDLE + 2);
    if (mbist_checked - checked_before != 8 * BINS)
      fail($sformatf("averager read-back checked %0d reads", mbist_checked - checked_before));
    $display("  rst_n in cycle %0d: %0d words updated, %0d kept, %0d either", cut, fresh, kept,
             either);
  endtask

  // Readout closed by memory test while tready is low
  task automatic abort_readout();
    logic [66:0] offered;
    logic [31:0] status;
    int waited;
    waited = 0;
    while (m_axis_tvalid !== 1'b1 && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (m_axis_tvalid !== 1'b1) begin
      fail("no beat on offer before the memory test abort");
      return;
    end
    @(negedge clk);
    tready_force = 0;
    readout_manual = 1'b1;
    offered = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    if (offered !== {2'd0, 1'b0, expected_beats[readout_base_index]})
      fail($sformatf("first beat on offer %h, want %h", offered, expected_beats[readout_base_index]));
    @(negedge clk);
    mbist_en <= 1'b1;
    wait_clk(100);
    reg_write(REG_CTRL, 32'h1);
    reg_check(REG_STATUS, 32'h1007, 32'h1007, "STATUS with the beat held");
    if (m_axis_tvalid !== 1'b1 || {m_axis_tuser, m_axis_tlast, m_axis_tdata} !== offered)
      fail("the beat on offer was not held");

    // Take the held beat, then hold the closing beat
    @(negedge clk);
    tready_force = 1;
    @(negedge clk);
    tready_force = 0;
    wait_clk(20);
    if (m_axis_tvalid !== 1'b1 || m_axis_tlast !== 1'b1 || m_axis_tdata !== 64'h0 ||
        m_axis_tuser !== 2'd0)
      fail($sformatf("closing beat valid %b last %b user %0d data %h, want 1 1 0 0",
                     m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdata));
    reg_write(REG_CTRL, 32'h1);
    reg_check(REG_STATUS, 32'h1007, 32'h1007, "STATUS with the closing beat held");
    @(negedge clk);
    tready_force = 1;
    @(negedge clk);
    tready_force = 0;

    // Expect no further beat and a return to IDLE
    @(posedge clk);
    waited = 0;
    repeat (200) begin
      @(posedge clk);
      if (m_axis_tvalid === 1'b1)
        waited++;
    end
    if (waited != 0)
      fail($sformatf("%0d cycles with a beat on offer after the closing beat", waited));
    poll(REG_STATUS, 32'h1004, 32'h1007);
    @(negedge clk);
    tready_force = -1;
    readout_manual = 1'b0;
    readout_cancel++;
    wait_clk(2);
  endtask

  // Masked readout closed by memory test. The argument holds the number of beats
  // taken before the stream is held, or ABORT_BEFORE_FIRST to raise mbist_en before
  // the first beat, then [16] a closing beat follows and [18:17] its tuser.
  task automatic masked_abort(input logic [31:0] argument);
    logic [66:0] offered;
    logic [66:0] closing;
    int hold;
    int waited;
    hold = int'(argument[15:0]);
    closing = {argument[18:17], 1'b1, 64'h0};

    // Raise mbist_en before the first beat, or with the given beat held on offer
    if (hold == ABORT_BEFORE_FIRST) begin
      @(negedge clk);
      tready_force = 0;
      readout_manual = 1'b1;
      if (m_axis_tvalid !== 1'b0)
        fail("a beat is on offer before the first beat's cycle");
      mbist_en <= 1'b1;
      $display("  memory test enabled before the first beat");
    end else begin
      readout_hold = hold;
      waited = 0;
      while (!(readout_active && readout_index == hold && m_axis_tvalid === 1'b1 &&
               m_axis_tready !== 1'b1) && waited < 20000) begin
        @(posedge clk);
        waited++;
      end
      @(negedge clk);
      tready_force = 0;
      readout_manual = 1'b1;
      offered = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
      if (readout_index != hold || m_axis_tvalid !== 1'b1)
        fail($sformatf("the stream was not held at beat %0d", hold));
      else if (offered !== expected_beat(hold))
        fail($sformatf("held beat %0d is %h, want %h", hold, offered, expected_beat(hold)));
      mbist_en <= 1'b1;
      $display("  memory test enabled with beat %0d held (receiver %0d, bin %0d)", hold,
               offered[66:65], hold % BINS);
    end
    wait_clk(100);
    reg_write(REG_CTRL, 32'h1);
    reg_check(REG_STATUS, 32'h1007, 32'h1007, "STATUS with the stream held after the abort");

    // Take the held beat
    if (hold != ABORT_BEFORE_FIRST) begin
      if (m_axis_tvalid !== 1'b1 || {m_axis_tuser, m_axis_tlast, m_axis_tdata} !== offered)
        fail("the beat on offer was not held");
      @(negedge clk);
      tready_force = 1;
      @(negedge clk);
      tready_force = 0;
      wait_clk(20);
    end

    // Expect the closing beat, or none after a beat with tlast
    if (argument[16]) begin
      if (m_axis_tvalid !== 1'b1 || {m_axis_tuser, m_axis_tlast, m_axis_tdata} !== closing)
        fail($sformatf("closing beat valid %b user %0d last %b data %h, want user %0d last 1 data 0",
                       m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tdata, closing[66:65]));
      reg_write(REG_CTRL, 32'h1);
      reg_check(REG_STATUS, 32'h1007, 32'h1007, "STATUS with the closing beat held");
      @(negedge clk);
      tready_force = 1;
      @(negedge clk);
      tready_force = 0;
      @(posedge clk);
      $display("  closing beat of receiver %0d taken", closing[66:65]);
    end
    waited = 0;
    repeat (200) begin
      @(posedge clk);
      if (m_axis_tvalid === 1'b1)
        waited++;
    end
    if (waited != 0)
      fail($sformatf("%0d cycles with a beat on offer after the stream was closed", waited));
    poll(REG_STATUS, 32'h1004, 32'h1007);
    @(negedge clk);
    readout_hold = -1;
    tready_force = -1;
    readout_manual = 1'b0;
    readout_cancel++;
    wait_clk(2);
  endtask

  // Longest of a few register transfers, in clk cycles from the host's request
  int transfer_span = -1;

  task automatic measure_transfer();
    longint start;
    logic [31:0] data;
    if (transfer_span >= 0)
      return;
    for (int k = 0; k < 4; k++) begin
      start = cycle;
      reg_read(REG_ID, data);
      if (int'(cycle - start) > transfer_span)
        transfer_span = int'(cycle - start);
    end
    $display("  a register transfer takes %0d clk cycles", transfer_span);
  endtask

  // One register transfer cut by a reset a given number of clk cycles after cfg_req rises.
  // It tells whether the host saw cfg_ack before the reset, and whether a write
  // cut by reg_rst_n alone was performed without its acknowledge.
  logic [7:0] sweep_value = 8'h11;

  task automatic cut_transfer(input int which, input bit write, input int offset,
                              output bit completed, output bit performed);
    logic [7:0] old_value;
    logic [7:0] new_value;
    logic [31:0] data;
    bit acked;
    bit acked_after_release;
    bit reset_done;
    int acks_before;
    int waited;
    progress_cycle = cycle;
    old_value = sweep_value;
    new_value = sweep_value + 8'h35;
    acked = 1'b0;
    acked_after_release = 1'b0;
    reset_done = 1'b0;
    acks_before = ack_count;
    @(negedge reg_clk);
    cfg_we <= write;
    cfg_addr <= write ? REG_WIN_START : REG_ID;
    cfg_wdata <= 32'(new_value);
    cfg_req <= 1'b1;
    fork
      begin
        @(posedge clk);
        repeat (offset) @(posedge clk);
        assert_reset(which);
        reset_done = 1'b1;
      end
      begin
        // A host in reg_rst_n drops its request. Otherwise it waits for cfg_ack.
        waited = 0;
        while (waited < 4 * REG_TIMEOUT) begin
          @(posedge reg_clk);
          waited++;
          if (reg_rst_n !== 1'b1)
            break;
          if (cfg_ack === 1'b1 && cfg_req === 1'b1) begin
            acked = 1'b1;
            acked_after_release = reset_done;
            data = cfg_rdata;
            @(negedge reg_clk);
            cfg_req <= 1'b0;
            break;
          end
        end
      end
    join
    if (!(which & RESET_REG) && !acked) begin
      waited = 0;
      while (cfg_ack !== 1'b1 && waited < REG_TIMEOUT) begin
        @(posedge reg_clk);
        waited++;
      end
      acked = cfg_ack === 1'b1;
      acked_after_release = acked;
      data = cfg_rdata;
      @(negedge reg_clk);
      cfg_req <= 1'b0;
      if (!acked)
        fail($sformatf("request held through rst_n never acknowledged (offset %0d)", offset));
    end
    while (cfg_ack !== 1'b0) @(posedge reg_clk);

    // Check the acknowledge count and the read data
    if ((which & RESET_REG) == 0 && ack_count - acks_before != 1)
      fail($sformatf("rst_n at offset %0d: %0d acknowledges", offset, ack_count - acks_before));
    if ((which & RESET_REG) && ack_count - acks_before != int'(acked))
      fail($sformatf("reset %0d at offset %0d: %0d acknowledges, host saw %0d", which, offset,
                     ack_count - acks_before, acked));
    if (acked && !write && data !== id_value)
      fail($sformatf("reset %0d at offset %0d: ID read %h", which, offset, data));

    // Read back at once: the first access after the reset
    completed = acked && !acked_after_release;
    reg_read(REG_WIN_START, data);
    performed = write && which == RESET_REG && !acked && data === 32'(new_value);
    if (write) begin
      if (which == RESET_CLK) begin
        // A write acknowledged before the reset is cleared by it, and a held one is redone after.
        if (data !== (acked_after_release ? 32'(new_value) : 32'h0))
          fail($sformatf("rst_n at offset %0d: WIN_START %h after the held write of %h",
                         offset, data, new_value));
      end else if (which == RESET_REG) begin
        if (data !== 32'(old_value) && data !== 32'(new_value))
          fail($sformatf("reg_rst_n at offset %0d: WIN_START %h, want %h or %h", offset, data,
                         old_value, new_value));
        if (acked && data !== 32'(new_value))
          fail($sformatf("reg_rst_n at offset %0d: acknowledged write of %h lost", offset,
                         new_value));
      end else if (data !== 32'h0) begin
        fail($sformatf("both resets at offset %0d: WIN_START %h, want 0", offset, data));
      end
    end else if (which & RESET_CLK) begin
      if (data !== 32'h0)
        fail($sformatf("reset %0d at offset %0d: WIN_START %h after rst_n", which, offset, data));
    end else if (data !== 32'(old_value)) begin
      fail($sformatf("reg_rst_n at offset %0d: WIN_START %h, want %h", offset, data, old_value));
    end

    // Set a fresh known value for the next transfer
    sweep_value = sweep_value + 8'h53;
    reg_write(REG_WIN_START, 32'(sweep_value));

    // Check that the cut write never lands again after a later one
    if (write) begin
      wait_clk(40);
      reg_check(REG_WIN_START, 32'(sweep_value), '1, "write after a cut write");
    end
  endtask

  // A request held through reg_rst_n is a new transfer once the port leaves
  // reset. It gets exactly one acknowledge in all, and a repeated ARM is ignored.
  // The trial tells whether that acknowledge came before the reset.
  task automatic held_transfer(input bit command, input int offset, output bit acked_first);
    logic [7:0] value;
    logic [31:0] status;
    longint ack_ps;
    int acks_before;
    int waited;
    progress_cycle = cycle;
    acks_before = ack_count;
    value = sweep_value + 8'h35;
    @(negedge reg_clk);
    cfg_we <= 1'b1;
    cfg_addr <= command ? REG_CTRL : REG_WIN_START;
    cfg_wdata <= command ? 32'h1 : 32'(value);
    cfg_req <= 1'b1;
    fork
      begin
        @(posedge clk);
        repeat (offset) @(posedge clk);
        assert_reset(RESET_REG, 1'b1);
      end
      begin
        waited = 0;
        while (cfg_ack !== 1'b1 && waited < 4 * REG_TIMEOUT) begin
          @(posedge reg_clk);
          waited++;
        end
        ack_ps = now_ps();
        @(negedge reg_clk);
        cfg_req <= 1'b0;
      end
    join
    acked_first = ack_ps < reset_ps;
    while (cfg_ack !== 1'b0) @(posedge reg_clk);
    if (ack_count - acks_before != 1)
      fail($sformatf("request held through reg_rst_n at offset %0d: %0d acknowledges", offset,
                     ack_count - acks_before));

    // Check the outcome, then wait for any late write
    if (command) begin
      reg_read(REG_STATUS, status);
      if (status[1:0] != 2'd2)
        fail($sformatf("ARM held through reg_rst_n at offset %0d left state %0d", offset,
                       status[1:0]));
      reg_check(REG_REP_COUNT, 32'h0, '1, "REP_COUNT after a held ARM");
      @(negedge clk);
      mbist_en <= 1'b1;
      wait_clk(MBIST_IDLE + 2);
      @(negedge clk);
      mbist_en <= 1'b0;
      wait_clk(MBIST_IDLE + 40);
      reg_check(REG_STATUS, 32'h0, 32'h3, "STATUS after the held ARM's run was stopped");
    end else begin
      reg_check(REG_WIN_START, 32'(value), '1, "write held through reg_rst_n");
      sweep_value = value + 8'h53;
      reg_write(REG_WIN_START, 32'(sweep_value));
      wait_clk(40);
      reg_check(REG_WIN_START, 32'(sweep_value), '1, "write after a held write");
    end
  endtask

  task automatic held_reg_reset();
    string what;
    bit acked_first;
    bit first_acked;
    int acked_count;
    measure_transfer();
    for (int command = 0; command <= 1; command++) begin
      acked_count = 0;
      for (int offset = 0; offset <= transfer_span + 4; offset++) begin
        held_transfer(command[0], offset, acked_first);
        if (offset == 0)
          first_acked = acked_first;
        acked_count += int'(acked_first);
      end
      what = command ? "an ARM" : "a write";
      $display("  %s held through reg_rst_n at offsets 0 to %0d, acknowledged before the reset at %0d",
               what, transfer_span + 4, acked_count);
      if (first_acked || !acked_first)
        fail($sformatf("the sweep of %s held through reg_rst_n did not cross its acknowledge", what));
    end
    reg_write(REG_WIN_START, 32'h0);
  endtask

  // Each sweep must start with the reset before the request is taken and end
  // with it after the acknowledge, so that it crosses the whole transfer.
  task automatic register_sweep();
    bit completed;
    bit performed;
    bit first_completed;
    int completed_count;
    int performed_count;
    string kind;
    reg_write(REG_WIN_START, 32'(sweep_value));
    measure_transfer();
    for (int which = RESET_CLK; which <= RESET_BOTH; which++) begin
      for (int write = 0; write <= 1; write++) begin
        completed_count = 0;
        performed_count = 0;
        for (int offset = 0; offset <= transfer_span + 4; offset++) begin
          cut_transfer(which, write[0], offset, completed, performed);
          if (offset == 0)
            first_completed = completed;
          completed_count += int'(completed);
          performed_count += int'(performed);
        end
        kind = write ? "write" : "read";
        $display("  reset %0d cut %s transfers at offsets 0 to %0d, %0d of them after cfg_ack%s", which,
                 kind, transfer_span + 4, completed_count,
                 which == RESET_REG && write ? $sformatf(", %0d performed without it", performed_count) : "");
        if (first_completed || !completed)
          fail($sformatf("the reset %0d sweep of %s transfers did not cross the transfer", which, kind));
        if (which == RESET_REG && write && performed_count == 0)
          fail("the reg_rst_n sweep of writes did not cross the cycle in which the write is performed");
      end
    end
  endtask

  task automatic request_through_reset();
    int acks_before;
    longint take_ps;
    logic [31:0] data;

    // Raise the request while rst_n is asserted
    acks_before = ack_count;
    fork
      assert_reset(RESET_CLK);
      begin
        wait_clk(4);
        @(negedge reg_clk);
        if (rst_n !== 1'b0)
          fail("the request to be raised in rst_n came after rst_n rose");
        cfg_we <= 1'b1;
        cfg_addr <= REG_WIN_START;
        cfg_wdata <= 32'h5A;
        cfg_req <= 1'b1;
      end
    join
    while (cfg_ack !== 1'b1) @(posedge reg_clk);
    @(negedge reg_clk);
    cfg_req <= 1'b0;
    while (cfg_ack !== 1'b0) @(posedge reg_clk);
    repeat (40) @(posedge reg_clk);
    if (ack_count - acks_before != 1)
      fail($sformatf("request raised in rst_n: %0d acknowledges", ack_count - acks_before));
    reg_check(REG_WIN_START, 32'h5A, '1, "write held through rst_n");

    // Raise the request, then assert rst_n at once
    acks_before = ack_count;
    @(negedge reg_clk);
    cfg_we <= 1'b1;
    cfg_addr <= REG_WIN_LEN;
    cfg_wdata <= 32'h3C;
    cfg_req <= 1'b1;
    take_ps = reg_toggle_ps(reg_ticks + 1);
    @(posedge clk);
    assert_reset(RESET_CLK);
    if (reset_ps >= take_ps)
      fail("rst_n asserted after the port took the request it was to cut");
    while (cfg_ack !== 1'b1) @(posedge reg_clk);
    @(negedge reg_clk);
    cfg_req <= 1'b0;
    while (cfg_ack !== 1'b0) @(posedge reg_clk);
    repeat (40) @(posedge reg_clk);
    if (ack_count - acks_before != 1)
      fail($sformatf("request cut by rst_n: %0d acknowledges", ack_count - acks_before));
    reg_check(REG_WIN_LEN, 32'h3C, '1, "write cut by rst_n and held");
  endtask

  task automatic first_access();
    logic [31:0] data;
    for (int which = RESET_CLK; which <= RESET_BOTH; which++) begin
      reg_write(REG_WIN_START, 32'h42);
      @(posedge clk);
      assert_reset(which);
      reg_read(REG_WIN_START, data);
      if (data !== (which == RESET_REG ? 32'h42 : 32'h0))
        fail($sformatf("first access after reset %0d read WIN_START %h", which, data));
      reg_check(REG_ID, id_value, '1, "ID after reset");
      reg_write(REG_WIN_LEN, 32'h77);
      reg_check(REG_WIN_LEN, 32'h77, '1, "WIN_LEN after reset");
    end
    @(posedge clk);
    assert_reset(RESET_CLK);
  endtask

  // ARM cut by reg_rst_n: it may have taken effect, and a repeat outside IDLE is ignored
  task automatic cut_arm();
    logic [31:0] status;
    int taken;
    bit first_taken;
    bit last_taken;
    taken = 0;
    measure_transfer();
    for (int offset = 0; offset <= transfer_span + 4; offset++) begin
      progress_cycle = cycle;
      @(negedge reg_clk);
      cfg_we <= 1'b1;
      cfg_addr <= REG_CTRL;
      cfg_wdata <= 32'h1;
      cfg_req <= 1'b1;
      repeat (offset + 1) @(posedge clk);
      assert_reset(RESET_REG);
      reg_read(REG_STATUS, status);
      last_taken = status[1:0] == 2'd2;
      if (offset == 0)
        first_taken = last_taken;
      if (status[1:0] == 2'd2) begin
        taken++;
        reg_write(REG_CTRL, 32'h1);
        reg_write(REG_CTRL, 32'h2);
        reg_check(REG_STATUS, 32'h2, 32'h3, "STATUS after ARM and CAPTURE repeated in ARMED");
        @(negedge clk);
        mbist_en <= 1'b1;
        wait_clk(MBIST_IDLE + 2);
        @(negedge clk);
        mbist_en <= 1'b0;
        wait_clk(MBIST_IDLE + 2);
      end else if (status[1:0] != 2'd0) begin
        fail($sformatf("ARM cut by reg_rst_n at offset %0d left state %0d", offset, status[1:0]));
      end
      reg_check(REG_STATUS, 32'h0, 32'h3, "STATUS before the next cut ARM");
    end
    $display("  ARM cut by reg_rst_n took effect at %0d of %0d offsets", taken, transfer_span + 5);
    if (first_taken || !last_taken)
      fail("the sweep of an ARM cut by reg_rst_n did not cross the ARM's write");
  endtask

  task automatic trigger_held();
    @(posedge clk);
    fork
      assert_reset(RESET_CLK);
      begin
        wait_clk(5);
        @(negedge clk);
        trigger_force = 1'b1;
      end
    join
    wait_clk(30);
    @(negedge clk);
    trigger_force = 1'b0;
    wait_clk(10);
  endtask

  // Trig and mbist_en changes in given cycles
  task automatic post_level(input longint at, input logic value);
    if (level_tail - level_head >= TRIGGER_SLOTS)
      fail("trig level queue full");
    level_cycle[level_tail % TRIGGER_SLOTS] = at;
    level_value[level_tail % TRIGGER_SLOTS] = value;
    level_tail++;
  endtask

  task automatic mbist_change(input longint at, input logic value);
    @(negedge clk);
    while (cycle < at)
      @(negedge clk);
    if (cycle > at)
      fail($sformatf("mbist_en change due in cycle %0d came late", at - base));
    mbist_en <= value;
  endtask

  task automatic mbist_at(input longint at, input logic value);
    fork
      mbist_change(at, value);
    join_none
  endtask

  // One edge of trig placed against a TRIG_POL write. It tells whether the new
  // polarity judged the edge and gives the cycle in which cfg_ack was seen high,
  // both counted from the cycle that the request's taking edge leads to.
  task automatic polarity_trial(input logic old_polarity, input logic rising, input int offset,
                                output int ack_offset, output bit by_new);
    logic [31:0] before_count;
    logic [31:0] after_count;
    longint taken_cycle;
    longint edge_cycle;
    int waited;
    progress_cycle = cycle;

    // Set the old polarity and the level before the edge, then read the count
    reg_write(REG_TRIG_POL, 32'(old_polarity));
    @(negedge clk);
    post_level(cycle + 2, ~rising);
    wait_clk(4);
    reg_read(REG_TRIG_IGN, before_count);

    // Plan the request and place the edge `offset` cycles from its taken cycle
    plan_request(POLARITY_LEAD, 0, taken_cycle);
    edge_cycle = taken_cycle + offset;
    @(negedge clk);
    if (edge_cycle < cycle + 2)
      fail($sformatf("an edge %0d cycles from a planned request posted late", offset));
    post_level(edge_cycle, rising);
    raise_request(1'b1, REG_TRIG_POL, 32'(~old_polarity), taken_cycle);
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < 4 * REG_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (cfg_ack !== 1'b1)
      fail("no cfg_ack for a TRIG_POL write");
    ack_offset = int'(cycle - taken_cycle);
    @(negedge reg_clk);
    cfg_req <= 1'b0;
    while (cfg_ack !== 1'b0)
      @(posedge reg_clk);
    while (cycle < edge_cycle + 8)
      @(negedge clk);
    reg_read(REG_TRIG_IGN, after_count);

    // A rising edge is an event under polarity 0 and a falling one under 1
    if (after_count != before_count && after_count != before_count + 1)
      fail($sformatf("one edge moved TRIG_IGN from %0d to %0d", before_count, after_count));
    by_new = (after_count != before_count) == (rising == old_polarity);
  endtask

  // Cycles from the taken cycle of a write's request to the cycle W in which
  // the write acts, where the TRIG_POL sweep found them fixed
  int write_offset = -1;

  // Sweep the edge from two reg_clk periods before the request's taken cycle to
  // one period after cfg_ack rises, in every cycle, for each polarity and direction.
  task automatic polarity_sweep();
    int ack_offset;
    bit by_new;
    int first_offset;
    int last_offset;
    int latest_old;
    int earliest_new;
    int earliest_ack;
    int latest_ack;
    string direction;
    latest_old = -1000;
    earliest_new = 1000;
    earliest_ack = 1000;
    latest_ack = -1000;
    first_offset = -2 * reg_period_cycles();
    for (int old_polarity = 0; old_polarity <= 1; old_polarity++) begin
      for (int rising = 0; rising <= 1; rising++) begin
        last_offset = first_offset;
        for (int offset = first_offset; offset <= last_offset; offset++) begin
          polarity_trial(old_polarity[0], rising[0], offset, ack_offset, by_new);
          if (ack_offset + reg_period_cycles() > last_offset)
            last_offset = ack_offset + reg_period_cycles();
          if (by_new && offset < earliest_new)
            earliest_new = offset;
          if (!by_new && offset > latest_old)
            latest_old = offset;
          if (ack_offset < earliest_ack)
            earliest_ack = ack_offset;
          if (ack_offset > latest_ack)
            latest_ack = ack_offset;
          if (!by_new && offset >= ack_offset)
            fail($sformatf("edge %0d cycles after the request judged by the old polarity, cfg_ack up after %0d",
                           offset, ack_offset));
        end
        direction = rising ? "rising" : "falling";
        $display("  TRIG_POL %0d to %0d with %s edges swept from %0d to %0d cycles after the request",
                 old_polarity, 1 - old_polarity, direction, first_offset, last_offset);
      end
    end

    // Edges are judged by the old polarity up to one cycle and by the new from
    // the next, in every run, because each edge is placed from the taken cycle.
    if (latest_old > earliest_new || earliest_new < 1)
      fail($sformatf("edges judged by the old polarity up to %0d cycles after the request and by the new from %0d",
                     latest_old, earliest_new));
    $display("  the old polarity judges edges up to %0d cycles after the request is taken, the new from %0d, cfg_ack rises after %0d to %0d",
             latest_old, earliest_new, earliest_ack, latest_ack);
    if (latest_old + 1 == earliest_new)
      write_offset = earliest_new;
    else
      fail("the TRIG_POL sweep did not find one cycle from which the write acts");
    reg_write(REG_TRIG_POL, 32'h0);
    @(negedge clk);
    post_level(cycle + 2, 1'b0);
    wait_clk(4);
  endtask

  // CTRL write with trig or mbist_en set to a level in cycle W + offset
  task automatic placed_command(input logic [7:0] command, input int offset, input bit memory_test,
                                input logic level);
    longint taken_cycle;
    longint at;
    logic [31:0] unused;
    string name;
    string signal;
    string sign;
    int distance;
    if (write_offset < 0) begin
      fail("the cycle in which a write acts is not fixed against its request");
      return;
    end
    plan_request(PLACED_LEAD, 0, taken_cycle);
    at = taken_cycle + write_offset + offset;
    sign = offset < 0 ? "-" : "+";
    distance = offset < 0 ? -offset : offset;
    if (at <= taken_cycle)
      fail($sformatf("a change in W %s %0d comes before the request is taken", sign, distance));
    @(negedge clk);
    if (at < cycle + 2)
      fail($sformatf("a change in W %s %0d posted late", sign, distance));
    if (memory_test)
      mbist_at(at, level);
    else
      post_level(at, level);
    raise_request(1'b1, REG_CTRL, 32'(command), taken_cycle);
    reg_complete(1'b1, REG_CTRL, unused);
    name = command[0] ? "ARM" : "CAPTURE";
    signal = memory_test ? "mbist_en" : "trig";
    $display("  %s in W = %0d, %0d cycles after the request was taken, %s to %0d in W %s %0d",
             name, taken_cycle + write_offset - base, write_offset, signal, level, sign, distance);
  endtask

  // Memory test raised in a given cycle around a run's end, with the stream
  // free. The plan holds [23:0] the cycle of the first beat, [39:24] the index of
  // the run's beats, [55:40] the bins still offered, [56] a closing beat follows
  // and [58:57] its tuser.
  task automatic end_abort(input longint rise, input longint watch_end, input logic [63:0] plan);
    logic [66:0] beat;
    logic [66:0] closing;
    longint first_beat;
    int offered;
    int taken;
    string ending;
    first_beat = longint'(plan[23:0]);
    offered = int'(plan[55:40]);
    closing = {plan[58:57], 1'b1, 64'h0};
    readout_base_index = int'(plan[39:24]);
    readout_mask = 4'hF;
    readout_manual = 1'b1;
    mbist_at(base + rise, 1'b1);
    taken = 0;
    @(negedge clk);
    while (cycle - base < watch_end) begin
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
        if (taken < offered) begin
          if (beat !== expected_beat(taken))
            fail($sformatf("bin %0d is user %0d last %b %h, want %h", taken, beat[66:65], beat[64],
                           beat[63:0], expected_beat(taken)));
          if (cycle - base != first_beat + taken)
            fail($sformatf("bin %0d offered in cycle %0d, want %0d", taken, cycle - base,
                           first_beat + taken));
        end else if (taken == offered && plan[56]) begin
          if (beat !== closing)
            fail($sformatf("closing beat user %0d last %b %h, want user %0d last 1 data 0",
                           beat[66:65], beat[64], beat[63:0], closing[66:65]));
        end else begin
          fail($sformatf("beat user %0d last %b %h in cycle %0d after the stream was closed",
                         beat[66:65], beat[64], beat[63:0], cycle - base));
        end
        taken++;
      end
      @(negedge clk);
    end
    if (taken != offered + int'(plan[56]))
      fail($sformatf("%0d beats after mbist_en rose %0d cycles before the first beat's cycle, want %0d",
                     taken, first_beat - rise, offered + int'(plan[56])));
    ending = plan[56] ? "then a closing beat" : "and no stream";
    $display("  mbist_en up %0d cycles before the first beat's cycle: %0d bins %s", first_beat - rise,
             offered, ending);
    readout_manual = 1'b0;
  endtask

  // Script interpreter
  int arm_taken = 0;
  int arm_ignored = 0;
  longint probe_taken = -1;
  int probe_lead = 0;
  int probe_latest_ignored = -1000;
  int probe_earliest_taken = 1000;
  int either_first = 0;
  int either_second = 0;
  int tally_last = 0;
  int tally_none = 0;
  int tally_some = 0;
  int tally_all = 0;
  logic [31:0] delta_base = '0;
  longint host_margin = CYCLE_LIMIT;

  task automatic wait_until(input longint target);
    while (cycle - base < target)
      @(posedge clk);
  endtask

  task automatic run_script();
    logic [63:0] command;
    logic [7:0] op;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] mask;
    logic [31:0] data;
    int pc;
    mask = '1;
    pc = 0;
    forever begin
      command = script[pc];
      pc++;
      progress_cycle = cycle;
      op = command[63:56];
      a = command[55:32];
      b = command[31:0];
      case (op)
        OP_END: return;
        OP_WRITE: reg_write(a[7:0], b);
        OP_READ: begin
          reg_read(a[7:0], data);
          if ((data & mask) !== b)
            fail($sformatf("register %h read %h, want %h under mask %h (script word %0d)",
                           a[7:0], data, b, mask, pc - 1));
          if (a[7:0] == REG_ID && mask == '1)
            id_value = b;
          mask = '1;
        end
        OP_DELTA: begin
          // A counter checked for its rise since the last such read, so that one miss shows once
          reg_read(a[7:0], data);
          if (!a[23] && data - delta_base !== b)
            fail($sformatf("register %h read %h, a rise of %0d since %h, want %0d (script word %0d)",
                           a[7:0], data, data - delta_base, delta_base, b, pc - 1));
          delta_base = data;
        end
        OP_EITHER: begin
          logic [63:0] other;
          other = script[pc];
          pc++;
          reg_read(a[7:0], data);
          if ((data & other[63:32]) === b)
            either_first++;
          else if ((data & other[63:32]) === other[31:0])
            either_second++;
          else
            fail($sformatf("register %h read %h, want %h or %h under mask %h (script word %0d)",
                           a[7:0], data, b, other[31:0], other[63:32], pc - 2));
        end
        OP_TALLY: begin
          if (a == 0) begin
            if (either_second < tally_last)
              fail($sformatf("a later rise left %0d taps loaded where an earlier one left %0d",
                             either_second, tally_last));
            tally_last = either_second;
            if (either_second == 0)
              tally_none++;
            else if (either_first == 0)
              tally_all++;
            else
              tally_some++;
            either_first = 0;
            either_second = 0;
          end else begin
            $display("  stopped captures that read back no new tap %0d, some %0d, all %0d",
                     tally_none, tally_some, tally_all);
            if (tally_none == 0 || tally_all == 0)
              fail("the mbist_en sweep did not cross the capture's tap load");
            tally_last = 0;
          end
        end
        OP_MASK: mask = b;
        OP_POLL: begin
          poll(a[7:0], b, mask);
          mask = '1;
        end
        OP_STATE: poll(REG_STATUS, b, 32'h3);
        OP_WAIT: begin
          // A host past the wait took longer than the case's register access budget
          if (cycle - base > longint'(a))
            fail($sformatf("the host is late: cycle %0d reached before the wait for it", a));
          else if (longint'(a) - (cycle - base) < host_margin)
            host_margin = longint'(a) - (cycle - base);
          wait_until(longint'(a));
        end
        OP_BEFORE: begin
          if (cycle - base >= longint'(a))
            fail($sformatf("the host is late: cycle %0d reached before step %0d", a, pc - 1));
        end
        OP_TRIG: begin
          @(negedge clk);
          if (cycle - base + 2 > longint'(a))
            fail($sformatf("trigger at %0d posted late", a));
          if (trigger_tail - trigger_head >= TRIGGER_SLOTS)
            fail("trigger queue full");
          trigger_first[trigger_tail % TRIGGER_SLOTS] = longint'(a) + base;
          trigger_last[trigger_tail % TRIGGER_SLOTS] = longint'(a) + base + longint'(b) - 1;
          trigger_tail++;
        end
        OP_TRIG_LEVEL: begin
          @(negedge clk);
          if (cycle - base + 2 > longint'(a))
            fail($sformatf("trig level change at %0d posted late", a));
          post_level(longint'(a) + base, b[0]);
        end
        OP_MBIST_AT: begin
          @(negedge clk);
          if (cycle - base + 1 > longint'(a))
            fail($sformatf("mbist_en change at %0d posted late", a));
          mbist_at(longint'(a) + base, b[0]);
        end
        OP_PLACED: placed_command(a[7:0], int'($signed(a[15:8])), a[16], b[0]);
        OP_END_ABORT: begin
          end_abort(longint'(a), longint'(b), script[pc]);
          pc++;
        end
        OP_TRAIN: begin
          @(negedge clk);
          train_first = longint'(a) + base;
          train_count = longint'(b);
        end
        OP_READOUT: begin
          @(negedge clk);
          readout_base_index = int'(a);
          readout_count = int'(b);
          readout_mask = next_readout_mask;
          next_readout_mask = 4'hF;
          readout_request++;
        end
        OP_RO_MASK: next_readout_mask = b[3:0];
        OP_RO_WAIT: begin
          // Allow for the run itself until the first beat, then for stalls between beats.
          while (readout_finished != readout_request &&
                 (readout_first < 0 ? cycle - progress_cycle < STALL_LIMIT - 1000
                                    : cycle - readout_last < 20000 && cycle - readout_first < 40000))
            @(posedge clk);
          if (readout_finished != readout_request)
            fail($sformatf("readout stopped after %0d of %0d beats", readout_index, readout_count));
          else
            $display("  readout of %0d beats: %0d match, first beat in cycle %0d, last taken in %0d",
                     readout_count, readout_matched, readout_first - base, readout_last - base);
          if (readout_matched != readout_count)
            fail($sformatf("%0d of %0d beats differ from the model",
                           readout_count - readout_matched, readout_count));
        end
        OP_RO_TIME: begin
          if (readout_first - base != longint'(a))
            fail($sformatf("first beat in cycle %0d, want %0d", readout_first - base, a));
        end
        OP_FIGURE: begin
          longint cycles;
          real rate;
          int reps;
          reps = int'(a[19:0]);
          cycles = readout_first - base - longint'(b);
          rate = real'(reps) * readout_matched * 1000.0 / (real'(cycles) * clk_period);
          $display("  %0d repetitions over %0d cycles, %0d beats checked", reps, cycles,
                   readout_matched);
          if (a[20])
            $display("FIGURE sustained_rate_msps %.1f", rate);
          else
            $display("FIGURE update_rate_msps %.1f", rate);
        end
        OP_TREADY: begin
          @(negedge clk);
          tready_mode = int'(b);
        end
        OP_RESET: begin
          @(posedge clk);
          assert_reset(int'(a));
        end
        OP_MBIST: begin
          @(negedge clk);
          mbist_en <= b[0];
        end
        OP_SPECIAL: begin
          case (int'(a))
            SPECIAL_REG_SWEEP: register_sweep();
            SPECIAL_REQ_THROUGH_RESET: request_through_reset();
            SPECIAL_MEMORY_TEST: memory_test();
            SPECIAL_ABORT_READOUT: abort_readout();
            SPECIAL_FIRST_ACCESS: first_access();
            SPECIAL_TRIG_HELD: trigger_held();
            SPECIAL_CUT_ARM: cut_arm();
            SPECIAL_HELD_REG_RESET: held_reg_reset();
            SPECIAL_MASK_ABORT: masked_abort(b);
            SPECIAL_POLARITY_SWEEP: polarity_sweep();
            SPECIAL_MBIST_RESET: memory_test_resets();
            SPECIAL_MBIST_FALL: memory_test_fall_in_reset();
            default: fail($sformatf("unknown special step %0d", a));
          endcase
        end
        OP_NOTE: begin
          string text;
          text = "";
          for (int k = 0; k < int'(a); k++) begin
            for (int c = 7; c >= 0; c--)
              if (script[pc + k][8 * c +: 8] != 8'h0)
                text = $sformatf("%s%c", text, script[pc + k][8 * c +: 8]);
          end
          pc += int'(a);
          $display("[%0d] %s", cycle - base, text);
        end
        OP_PERIOD: stream_period = int'(a);
        OP_LOG_WATCH: begin
          logic [31:0] low;
          logic [31:0] high;
          logic [63:0] old_entry;
          logic [63:0] new_entry;
          int reads;
          old_entry = script[pc];
          new_entry = script[pc + 1];
          pc += 2;
          reads = 0;
          do begin
            reg_read(REG_LOG_LO, low);
            reg_read(REG_LOG_HI, high);
            reads++;
            if ({high, low} !== old_entry && {high, low} !== new_entry)
              fail($sformatf("log entry %0d read %h, neither %h nor %h", a, {high, low},
                             old_entry, new_entry));
          end while ({high, low} !== new_entry && reads < int'(b));
          if ({high, low} !== new_entry)
            fail($sformatf("log entry %0d never read the new value", a));
          $display("  log entry %0d read %0d times until it changed", a, reads);
        end
        OP_ARM_PROBE: begin
          case (int'(a[7:0]))
            PROBE_READ: begin
              // Count whether an ARM sent during a capture was taken or ignored
              reg_read(REG_STATUS, data);
              if ((data & 32'hFFFF_FFFD & mask) !== (b & mask)) begin
                fail($sformatf("STATUS %h after an ARM during capture, want %h or %h under mask %h",
                               data, b, b | 32'h2, mask));
              end else if (data[1]) begin
                arm_taken++;
                if (probe_lead < probe_earliest_taken)
                  probe_earliest_taken = probe_lead;
              end else begin
                arm_ignored++;
                if (probe_lead > probe_latest_ignored)
                  probe_latest_ignored = probe_lead;
              end
              mask = '1;
            end
            PROBE_PLACE: begin
              // Shift the count so that the probing ARM's request is taken in cycle b exactly
              longint taken;
              plan_request(1, base + longint'(b), taken);
              $display("  count shifted by %0d cycles, so that the ARM's request is taken %0d cycles after the capture's first sample",
                       taken - base - longint'(b), a[23:8]);
              base = taken - longint'(b);
              probe_taken = taken;
              probe_lead = int'(a[23:8]);
            end
            PROBE_ARM: begin
              raise_request(1'b1, REG_CTRL, b, probe_taken);
              reg_complete(1'b1, REG_CTRL, data);
            end
            PROBE_RESULT: begin
              // b holds the model's bound on the capture's end after its first sample. An ARM
              // taken there or later acts after it, since a write acts after its request is taken.
              $display("  ARM during capture taken %0d times, ignored %0d times", arm_taken,
                       arm_ignored);
              if (arm_taken == 0 || arm_ignored == 0)
                fail("the ARM sweep did not cross the end of the capture");
              else if (probe_latest_ignored >= int'(b))
                fail($sformatf("an ARM whose request was taken %0d cycles after the capture's first sample was ignored, at or after the model's bound of %0d on the capture's end",
                               probe_latest_ignored, b));
              else if (probe_latest_ignored > probe_earliest_taken)
                fail($sformatf("an ARM whose request was taken %0d cycles after the capture's first sample was ignored, one at %0d acted",
                               probe_latest_ignored, probe_earliest_taken));
              else
                $display("  ARM ignored with its request taken up to %0d cycles after the capture's first sample, acting from %0d",
                         probe_latest_ignored, probe_earliest_taken);
            end
            default: fail($sformatf("unknown ARM probe step %0d", a[7:0]));
          endcase
        end
        OP_RETAIN: begin
          retention(longint'(a), longint'(b), int'(script[pc]));
          pc++;
        end
        OP_REBASE: begin
          base = ((cycle + longint'(a)) / stream_period + 1) * stream_period;
          $display("  count restarts at cycle %0d", base);
        end
        default: fail($sformatf("unknown script command %h", command));
      endcase
    end
  endtask

  // Read a case's script, expected beats and samples
  task automatic load_case(input string name);
    foreach (script[k])
      script[k] = 'x;
    $readmemh($sformatf("tests/cases/%s_script.hex", name), script);
    $readmemh($sformatf("tests/cases/%s_beats.hex", name), expected_beats);
    $readmemh($sformatf("tests/cases/%s_stream.hex", name), stream);
    if (script[0] === 'x) begin
      $display("ERROR: no case files for test %s", name);
      $display("BENCH FAIL");
      $finish;
    end
    $display("test %s, clk %.3f ns, reg_clk %.1f ns offset by %.2f ns, seed %0d", name,
             clk_period, reg_period, reg_phase, seed);
  endtask

  // Release both resets as at power-up, rst_n in cycle START_RELEASE of the count
  task automatic release_resets();
    fork
      begin
        while (cycle - base < START_RELEASE) @(posedge clk);
        @(negedge clk);
        while (on_reg_edge())
          #(EDGE_GUARD_NS);
        rst_n <= 1'b1;
      end
      begin
        repeat (RESET_REG_CYCLES + 2) @(posedge reg_clk);
        @(negedge reg_clk);
        while (on_clk_edge())
          #(EDGE_GUARD_NS);
        reg_rst_n <= 1'b1;
      end
    join
  endtask

  // A run may play a second case after its own (+next=NAME), so that new
  // cases fit within the bench's runs. The second case starts from both resets
  // asserted as at power-up, on a fresh count, and its vectors are written as
  // for a run of its own. Only the macros' contents carry over.
  task automatic next_case(input string name);
    if (trig_idle !== 1'b0 || trigger_head != trigger_tail || readout_active)
      fail("trig or the stream still busy at the end of the first case");
    @(negedge clk);
    while (on_reg_edge())
      #(EDGE_GUARD_NS);
    rst_n <= 1'b0;
    reg_rst_n <= 1'b0;
    cfg_req <= 1'b0;
    mbist_idle();
    mbist_en <= 1'b0;
    base = cycle;
    progress_cycle = cycle;
    stream_period = 1;
    tready_mode = TREADY_HIGH;
    tready_force = -1;
    host_margin = CYCLE_LIMIT;
    load_case(name);
    release_resets();
  endtask

  // Main sequence
  initial begin
    string next_name;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("next=%s", next_name))
      next_name = "";
    void'($value$plusargs("seed=%d", seed));
    lfsr = 32'h1 + 32'(seed) * 32'h2545_F491;
    for (int k = 0; k < 16; k++)
      mbist_due[k] = -1;
    for (int n = 0; n < RECEIVERS; n++) begin
      rx_i[n] = '0;
      rx_q[n] = '0;
      rx_valid[n] = 1'b0;
    end
    load_case(test_name);
    release_resets();
    run_script();
    $display("  the host reached every wait in time, %0d cycles ahead at the least", host_margin);
    wait_clk(20);

    if (next_name != "") begin
      next_case(next_name);
      run_script();
      $display("  the host reached every wait in time, %0d cycles ahead at the least", host_margin);
      wait_clk(20);
    end
    finish_run();
  end

endmodule
