// Memory test abort bench

`timescale 1ns / 1ps

module prd_abort_tb;

  localparam real CLK_PERIOD = 7.5;
  localparam real REG_PERIOD = 40.0;
  localparam int RECEIVERS = 4;
  localparam int BINS = 512;
  localparam int BEATS = RECEIVERS * BINS;
  localparam int MAX_CASES = 256;
  localparam int RESET_CLK_CYCLES = 16;
  localparam int RESET_REG_CYCLES = 8;
  localparam int REG_TIMEOUT = 40;
  localparam int REPORT_LIMIT = 6;
  localparam int FILL_CYCLES = 512;
  localparam int TRIGGER_SPACING = 515;
  localparam int TRIGGER_MARGIN = 4;
  localparam int RISE_TO_ACT = 2;
  localparam int READOUT_FROM = 772;
  localparam int FIRST_BEAT = 783;
  localparam int WINDOW_END = FIRST_BEAT + 24;
  localparam int IDLE_LIMIT = 6000;
  localparam int POLL_CYCLES = 64;
  localparam longint CYCLE_LIMIT = 2_000_000;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_REPS = 8'h03;
  localparam logic [7:0] REG_WIN_START = 8'h04;
  localparam logic [7:0] REG_WIN_LEN = 8'h05;
  localparam logic [7:0] REG_THRESH = 8'h06;
  localparam logic [7:0] REG_REP_COUNT = 8'h08;
  localparam logic [7:0] REG_TRIG_IGN = 8'h09;
  localparam logic [7:0] REG_RO_MASK = 8'h40;
  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_ARMED = 2'd2;

  // Cases from the check script: {WS[7:0], mask[3:0], N[3:0], pulse width[3:0], rise offset from S[11:0]}
  string case_file;
  int case_count;
  logic [31:0] cases [MAX_CASES];

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [15:0] rx_i [RECEIVERS];
  logic [15:0] rx_q [RECEIVERS];
  logic trig = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic [1:0] m_axis_tuser;
  logic mbist_en = 1'b0;
  logic [63:0] mbist_dout;
  logic [5:0] scan_out;

  // Only mbist_en of the memory test port moves, and every enable stays low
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
    .rx0_valid     (1'b1),
    .rx1_i         (rx_i[1]),
    .rx1_q         (rx_q[1]),
    .rx1_valid     (1'b1),
    .rx2_i         (rx_i[2]),
    .rx2_q         (rx_q[2]),
    .rx2_valid     (1'b1),
    .rx3_i         (rx_i[3]),
    .rx3_q         (rx_q[3]),
    .rx3_valid     (1'b1),
    .trig          (trig),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .mbist_en      (mbist_en),
    .mbist_sel     (5'd0),
    .mbist_a_men   (1'b0),
    .mbist_a_wen   (1'b0),
    .mbist_a_ren   (1'b0),
    .mbist_a_addr  (9'd0),
    .mbist_b_men   (1'b0),
    .mbist_b_ren   (1'b0),
    .mbist_b_addr  (9'd0),
    .mbist_din     (32'd0),
    .mbist_dout    (mbist_dout)
  );

  // Beats that the stream must offer, in order, each in its own cycle
  typedef struct {
    longint at;
    logic [66:0] beat;
    int index;
  } expected_beat_t;

  expected_beat_t expected [$];

  longint cycle = 0;
  longint release_cycle = 0;
  longint last_trigger = -100_000;
  longint mbist_low = -100_000;
  longint triggers [$];
  longint run_starts [$];
  longint pulse_first = -1;
  int pulse_width = 0;
  bit in_reset = 1'b1;

  int errors = 0;
  int case_errors = 0;
  int window_beats = 0;
  longint window_first_at = -1;
  logic [66:0] window_first_beat;
  longint last_beat_at = -1;
  int matched = 0;

  task automatic fail(input string message);
    errors++;
    case_errors++;
    if (case_errors <= REPORT_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
    else if (case_errors == REPORT_LIMIT + 1)
      $display("ERROR cycle %0d: further errors of this case are counted only", cycle);
  endtask

  // Give every bin its own sample, over the whole signed range
  function automatic logic [15:0] sample_i(input int n, input longint s);
    return 16'(s * 3001 + n * 10007);
  endfunction

  function automatic logic [15:0] sample_q(input int n, input longint s);
    return 16'(s * 5003 + n * 20011 + 32768);
  endfunction

  // Sum bin k over the run's repetitions. Every tap is zero after reset, so every estimate and delay is 0,
  // and bin k of a repetition is x(S + k) exactly.
  function automatic logic [63:0] bin_sum(input int n, input int k);
    logic [15:0] i;
    logic [15:0] q;
    logic [31:0] i_sum;
    logic [31:0] q_sum;
    i_sum = '0;
    q_sum = '0;
    foreach (run_starts[r]) begin
      i = sample_i(n, run_starts[r] + k);
      q = sample_q(n, run_starts[r] + k);
      i_sum += {{16{i[15]}}, i};
      q_sum += {{16{q[15]}}, q};
    end
    return {q_sum, i_sum};
  endfunction

  function automatic int lowest_receiver(input logic [3:0] mask);
    for (int n = 0; n < RECEIVERS; n++)
      if (mask[n])
        return n;
    return 0;
  endfunction

  function automatic int count_receivers(input logic [3:0] mask);
    return int'(mask[0]) + int'(mask[1]) + int'(mask[2]) + int'(mask[3]);
  endfunction

  // Receiver of the given packet under the mask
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

  // {tuser, tlast, tdata} of beat j of the run's readout
  function automatic logic [66:0] readout_beat(input logic [3:0] mask, input int j);
    int n;
    n = packet_receiver(mask, j / BINS);
    return {2'(n), j % BINS == BINS - 1, bin_sum(n, j % BINS)};
  endfunction

  function automatic longint later(input longint a, input longint b);
    return a > b ? a : b;
  endfunction

  // Read the cases
  initial begin
    bit ok;
    ok = $value$plusargs("cases=%s", case_file);
    ok &= $value$plusargs("count=%d", case_count);
    if (!ok || case_count < 1 || case_count > MAX_CASES) begin
      $display("ERROR missing or out-of-range settings");
      $display("ABORT BENCH FAIL");
      $finish;
    end
    $readmemh(case_file, cases, 0, case_count - 1);
    if ($isunknown(cases[case_count - 1])) begin
      $display("ERROR the case file %s is short or unreadable", case_file);
      $display("ABORT BENCH FAIL");
      $finish;
    end
  end

  // Clocks
  initial begin
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // Count cycles, and drive each cycle's samples, trigger and mbist_en after its opening edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    bit fire;
    for (int n = 0; n < RECEIVERS; n++) begin
      rx_i[n] <= sample_i(n, cycle);
      rx_q[n] <= sample_q(n, cycle);
    end
    fire = 1'b0;
    foreach (triggers[k])
      if (triggers[k] == cycle)
        fire = 1'b1;
    trig <= fire;
    mbist_en <= pulse_first >= 0 && cycle >= pulse_first && cycle < pulse_first + pulse_width;
    if (cycle > CYCLE_LIMIT) begin
      $display("ERROR cycle %0d: watchdog, the bench is stuck", cycle);
      $display("ABORT BENCH FAIL");
      $finish;
    end
  end

  // Check every beat on offer against the expected beats. tready is always high, so each beat is taken in the
  // cycle in which it is offered.
  always @(negedge clk) begin
    logic [66:0] beat;
    expected_beat_t want;
    if (!in_reset && rst_n === 1'b1) begin
      if ($isunknown(m_axis_tvalid)) begin
        fail("m_axis_tvalid is unknown");
      end else if (m_axis_tvalid) begin
        beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
        window_beats++;
        if (window_first_at < 0) begin
          window_first_at = cycle;
          window_first_beat = beat;
        end
        last_beat_at = cycle;
        if (expected.size() == 0) begin
          fail($sformatf("unexpected beat user %0d last %b %h", beat[66:65], beat[64], beat[63:0]));
        end else begin
          want = expected.pop_front();
          if (beat !== want.beat)
            fail($sformatf("beat %0d is user %0d last %b %h, want user %0d last %b %h", want.index,
                           beat[66:65], beat[64], beat[63:0], want.beat[66:65], want.beat[64],
                           want.beat[63:0]));
          else if (cycle != want.at)
            fail($sformatf("beat %0d offered in cycle %0d, want %0d", want.index, cycle, want.at));
          else
            matched++;
        end
      end
    end
  end

  // Register access on reg_clk, every wait bounded
  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    read_data = 'x;
    @(negedge reg_clk);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < REG_TIMEOUT);
    if (cfg_ack !== 1'b1)
      fail($sformatf("no cfg_ack for a %s of register %h", write ? "write" : "read", address));
    else
      read_data = cfg_rdata;
    @(negedge reg_clk);
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < REG_TIMEOUT);
    if (cfg_ack !== 1'b0)
      fail($sformatf("cfg_ack stays high after a request for register %h", address));
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  task automatic wait_cycle(input longint target);
    while (cycle < target)
      @(negedge clk);
  endtask

  // Reset both domains at their minimum lengths
  task automatic reset_block();
    in_reset = 1'b1;
    expected.delete();
    triggers.delete();
    pulse_first = -1;
    @(negedge clk);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    cfg_req = 1'b0;
    fork
      begin
        repeat (RESET_CLK_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        release_cycle = cycle;
      end
      begin
        repeat (RESET_REG_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    wait_cycle(release_cycle + 4);
    in_reset = 1'b0;
  endtask

  // Earliest trigger after reset, the last fall of mbist_en and the previous trigger
  function automatic longint next_trigger(input longint earliest);
    longint at;
    at = later(earliest, last_trigger + TRIGGER_SPACING);
    at = later(at, release_cycle + FILL_CYCLES + TRIGGER_MARGIN);
    at = later(at, mbist_low + FILL_CYCLES + TRIGGER_MARGIN);
    return at;
  endfunction

  task automatic place_trigger(input longint at);
    triggers.push_back(at);
    last_trigger = at;
  endtask

  // Read STATUS until the run is idle, within a bound; report a stream that hangs
  task automatic wait_idle(input string what, output bit idle, output logic [31:0] status);
    longint start;
    start = cycle;
    idle = 1'b0;
    do begin
      reg_read(REG_STATUS, status);
      if (status[1:0] === STATE_IDLE) begin
        idle = 1'b1;
        return;
      end
      wait_cycle(cycle + POLL_CYCLES);
    end while (cycle < start + IDLE_LIMIT);
    fail($sformatf("%s: STATUS still reads %h (state %0d) after %0d cycles, last beat in cycle %0d",
                   what, status, status[1:0], cycle - start, last_beat_at));
  endtask

  // Arm a run of the given settings and check that it is taken
  task automatic arm_run(input int reps, input int win_start, input logic [3:0] mask, output bit armed);
    logic [31:0] status;
    reg_write(REG_REPS, 32'(reps - 1));
    reg_write(REG_WIN_START, 32'(win_start));
    reg_write(REG_WIN_LEN, 32'd224);
    reg_write(REG_THRESH, 32'd0);
    reg_write(REG_RO_MASK, {28'd0, mask});
    reg_write(REG_CTRL, 32'd1);
    reg_read(REG_STATUS, status);
    armed = status[1:0] === STATE_ARMED && status[2] === 1'b0;
    if (!armed)
      fail($sformatf("ARM not taken: STATUS reads %h, want state 2 and RO_ABORT 0", status));
  endtask

  // One case: the abort around the end of a run, then a normal run that must stream every beat
  task automatic run_case(input int index);
    int offset;
    int width;
    int reps;
    int win_start;
    logic [3:0] mask;
    longint rise;
    longint start;
    bit closes;
    bit armed;
    bit idle;
    logic [31:0] status;
    logic [31:0] abort_status;
    logic [31:0] rep_count;
    logic [31:0] ignored;
    int follow;
    int abort_beats;
    string outcome;
    string first;

    win_start = int'(cases[index][31:24]);
    mask = cases[index][23:20];
    reps = int'(cases[index][19:16]);
    width = int'(cases[index][15:12]);
    offset = int'(cases[index][11:0]);
    closes = offset + RISE_TO_ACT >= READOUT_FROM;
    outcome = closes ? "closed" : "stopped";
    case_errors = 0;
    follow = 0;
    abort_beats = 0;
    abort_status = 'x;
    rep_count = 'x;

    // Arm the run and place its triggers and the pulse of mbist_en
    arm_run(reps, win_start, mask, armed);
    window_beats = 0;
    window_first_at = -1;
    if (armed) begin
      run_starts.delete();
      for (int r = 0; r < reps; r++) begin
        place_trigger(next_trigger(r == 0 ? cycle + 8 : last_trigger));
        run_starts.push_back(last_trigger + win_start);
      end
      start = last_trigger + win_start;
      rise = start + offset;
      pulse_width = width;
      pulse_first = rise;
      mbist_low = rise + width;

      // Expect the bins offered up to the cycle in which the rise acts, then the closing beat unless the last
      // bin offered had tlast
      if (closes) begin
        logic [66:0] beat;
        int offered;
        offered = 0;
        beat = {2'(lowest_receiver(mask)), 1'b0, 64'h0};
        while (offered < BINS * count_receivers(mask) && start + FIRST_BEAT + offered <= rise + RISE_TO_ACT) begin
          beat = readout_beat(mask, offered);
          expected.push_back('{start + FIRST_BEAT + offered, beat, offered});
          offered++;
        end
        if (!beat[64])
          expected.push_back('{rise + RISE_TO_ACT + 1, {beat[66:65], 1'b1, 64'h0}, offered});
      end
      $display("abort: case %0d: N %0d, WS %0d, mask %h, last trigger in cycle %0d, %s %0d cycles from S + %0d",
               index, reps, win_start, mask, last_trigger, "mbist_en high", width, offset);

      // Watch the stream to past the first beat's cycle of a readout
      wait_cycle(later(start + WINDOW_END, rise + WINDOW_END - FIRST_BEAT));
      if (expected.size() != 0)
        fail($sformatf("no beat %0d in cycle %0d (S + %0d)", expected[0].index, expected[0].at,
                       expected[0].at - start));
      expected.delete();
      abort_beats = window_beats;

      // Read the outcome over the register port
      reg_read(REG_STATUS, abort_status);
      if (abort_status[1:0] !== STATE_IDLE || abort_status[2] !== closes || abort_status[12] !== 1'b0)
        fail($sformatf("STATUS reads %h after the abort, want state 0, RO_ABORT %0d, mbist_en 0", abort_status,
                       closes));
      reg_read(REG_REP_COUNT, rep_count);
      reg_read(REG_TRIG_IGN, ignored);
      if (closes && rep_count !== 32'(reps))
        fail($sformatf("REP_COUNT reads %0d after a readout was reached, want %0d", rep_count, reps));
      if (ignored !== 32'd0)
        fail($sformatf("TRIG_IGN reads %0d, so a trigger was not taken", ignored));
      if (abort_status[1:0] !== STATE_IDLE) begin
        wait_idle("the aborted run does not return to IDLE", idle, status);
        if (!idle) begin
          $display("abort: case %0d: the stream hangs with STATUS at %h, last beat in cycle %0d (S + %0d), %s",
                   index, status, last_beat_at, last_beat_at - start, "reset to go on");
          reset_block();
        end
      end
    end
    if (window_first_at >= 0)
      first = $sformatf("at %0d user %0d last %b data %h", window_first_at - start, window_first_beat[66:65],
                        window_first_beat[64], window_first_beat[63:0]);
    else
      first = "at - user - last - data -";

    // Follow with a normal run of every receiver, which must be taken and stream all beats in order
    arm_run(1, win_start, 4'hF, armed);
    if (armed) begin
      place_trigger(next_trigger(cycle + 8));
      start = last_trigger + win_start;
      run_starts.delete();
      run_starts.push_back(start);
      for (int k = 0; k < BEATS; k++)
        expected.push_back('{start + FIRST_BEAT + k, readout_beat(4'hF, k), k});
      wait_cycle(start + 8);
      matched = 0;
      wait_cycle(start + FIRST_BEAT + BEATS + 16);
      follow = matched;
      if (expected.size() != 0)
        fail($sformatf("%0d of %0d beats of the normal run are missing, the first is beat %0d", expected.size(),
                       BEATS, expected[0].index));
      expected.delete();
      wait_idle("the normal run does not return to IDLE", idle, status);
      if (!idle) begin
        $display("abort: case %0d: the normal run hangs with STATUS at %h, last beat in cycle %0d, %s", index,
                 status, last_beat_at, "reset to go on");
        reset_block();
      end else if (status[2] !== 1'b0) begin
        fail($sformatf("STATUS reads %h after the normal run, want RO_ABORT 0", status));
      end
    end
    triggers.delete();
    $display("abort: case %0d: %0d beats in the abort window, %0d of %0d beats of the normal run, %0d errors",
             index, abort_beats, follow, BEATS, case_errors);
    $display("CASE %0d offset %0d width %0d mask %h reps %0d ws %0d outcome %s beats %0d %s %s", index, offset,
             width, mask, reps, win_start, outcome, abort_beats, first,
             $sformatf("status %h rep_count %0d follow %0d result %s", abort_status[15:0], rep_count, follow,
                       case_errors == 0 ? "pass" : "FAIL"));
  endtask

  // Reset, then every case in turn
  initial begin
    int failed;
    wait (case_count > 0);
    reset_block();
    $display("abort: %0d cases, released from reset in cycle %0d", case_count, release_cycle);
    failed = 0;
    for (int k = 0; k < case_count; k++) begin
      run_case(k);
      if (case_errors != 0)
        failed++;
    end
    $display("abort: %0d of %0d cases failed, %0d errors, %0d cycles", failed, case_count, errors, cycle);
    if (errors == 0)
      $display("ABORT BENCH PASS");
    else
      $display("ABORT BENCH FAIL");
    $finish;
  end

endmodule
