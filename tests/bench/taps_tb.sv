// Correlator tap bench

`timescale 1ns / 1ps

// The size under test is the package's, or BENCH_TOP_TAPS for a top that
// takes TAPS as a parameter of its own
module prd_taps_tb;

`ifdef BENCH_TOP_TAPS
  localparam int TAPS = `BENCH_TOP_TAPS;
`else
  localparam int TAPS = prd_pkg::TAPS;
`endif

  localparam real CLK_PERIOD = 7.5;
  localparam real REG_PERIOD = 40.0;
  localparam int RECEIVERS = 4;
  localparam int TAP_ADDRESSES = 24;
  localparam int RESET_CLK_CYCLES = 16;
  localparam int RESET_REG_CYCLES = 8;
  localparam int REG_TIMEOUT = 40;
  localparam int REPORT_LIMIT = 8;
  localparam int FILL_CYCLES = 512;
  localparam int TRIGGER_SPACING = 515;
  localparam int TRIGGER_MARGIN = 4;
  localparam int PULSE_AFTER = 60;
  localparam int RUN_END = 772;
  localparam int IDLE_LIMIT = 2000;
  localparam int POLL_CYCLES = 32;
  localparam longint CYCLE_LIMIT = 500_000;
  localparam logic [15:0] PULSE_I = 16'd1000;
  localparam logic [4:0] PLUS_ONE = 5'h08;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_REPS = 8'h03;
  localparam logic [7:0] REG_WIN_START = 8'h04;
  localparam logic [7:0] REG_WIN_LEN = 8'h05;
  localparam logic [7:0] REG_THRESH = 8'h06;
  localparam logic [7:0] REG_REP_COUNT = 8'h08;
  localparam logic [7:0] REG_TRIG_IGN = 8'h09;
  localparam logic [7:0] REG_TMPL_WR = 8'h0A;
  localparam logic [7:0] REG_EST0 = 8'h10;
  localparam logic [7:0] REG_DLY0 = 8'h14;
  localparam logic [7:0] REG_TMPL_RD = 8'h20;
  localparam logic [7:0] REG_RO_MASK = 8'h40;
  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_ARMED = 2'd2;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [15:0] rx_i = '0;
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
  logic [63:0] mbist_dout;
  logic [5:0] scan_out;

  // Every receiver takes the same samples, with Q at 0
`ifdef BENCH_TOP_TAPS
  prd_top #(.TAPS(TAPS)) dut (
`else
  prd_top dut (
`endif
    .clk           (clk),
    .reg_clk       (reg_clk),
    .rst_n         (rst_n),
    .reg_rst_n     (reg_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (6'b0),
    .scan_out      (scan_out),
    .rx0_i         (rx_i),
    .rx0_q         (16'd0),
    .rx0_valid     (1'b1),
    .rx1_i         (rx_i),
    .rx1_q         (16'd0),
    .rx1_valid     (1'b1),
    .rx2_i         (rx_i),
    .rx2_q         (16'd0),
    .rx2_valid     (1'b1),
    .rx3_i         (rx_i),
    .rx3_q         (16'd0),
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
    .mbist_en      (1'b0),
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

  longint cycle = 0;
  longint release_cycle = 0;
  longint trigger = -1;
  longint last_trigger = -100_000;
  int errors = 0;
  int tap_errors = 0;
  bit released = 1'b0;

  task automatic fail(input string message);
    errors++;
    tap_errors++;
    if (tap_errors <= REPORT_LIMIT)
      $display("ERROR cycle %0d: taps %0d: %s", cycle, TAPS, message);
  endtask

  function automatic longint later(input longint a, input longint b);
    return a > b ? a : b;
  endfunction

  // Clocks
  initial begin
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // Count cycles, and drive each cycle's sample and trigger after its opening edge. Every sample is 0 but
  // the one PULSE_AFTER cycles after the trigger.
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    trig <= trigger >= 0 && cycle == trigger;
    rx_i <= trigger >= 0 && cycle == trigger + PULSE_AFTER ? PULSE_I : 16'd0;
    if (cycle > CYCLE_LIMIT) begin
      $display("ERROR cycle %0d: taps %0d: watchdog, the bench is stuck", cycle, TAPS);
      $display("TAPS BENCH FAIL");
      $finish;
    end
    if (released && m_axis_tvalid !== 1'b0)
      fail($sformatf("m_axis_tvalid is %b, where every run has a mask of 0", m_axis_tvalid));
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

  task automatic reg_check(input logic [7:0] address, input logic [31:0] want, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== want)
      fail($sformatf("%s reads %h, want %h", what, data, want));
  endtask

  task automatic wait_cycle(input longint target);
    while (cycle < target)
      @(negedge clk);
  endtask

  // One +1 tap at index k, every other tap 0, one repetition with the pulse at T + 60
  task automatic run_tap(input int k);
    logic [31:0] status;
    logic [31:0] estimate [RECEIVERS];
    logic [31:0] want;
    longint start;
    int peak;
    tap_errors = 0;

    // Load the tap, clear the previous one and read every tap back
    reg_write(REG_TMPL_WR, {19'd0, 5'(k), 3'd0, PLUS_ONE});
    if (k > 0)
      reg_write(REG_TMPL_WR, {19'd0, 5'(k - 1), 8'd0});
    for (int j = 0; j < TAP_ADDRESSES; j++)
      reg_check(REG_TMPL_RD + 8'(j), j == k ? 32'(PLUS_ONE) : 32'd0, $sformatf("TMPL_RD of tap %0d", j));

    // Arm one repetition and trigger it
    reg_write(REG_CTRL, 32'd1);
    reg_read(REG_STATUS, status);
    if (status[1:0] !== STATE_ARMED)
      fail($sformatf("ARM not taken: STATUS reads %h", status));
    start = later(cycle + 8, last_trigger + TRIGGER_SPACING);
    trigger = later(start, release_cycle + FILL_CYCLES + TRIGGER_MARGIN);
    last_trigger = trigger;

    // Wait for the run to end, within a bound
    wait_cycle(trigger + RUN_END + 8);
    reg_read(REG_STATUS, status);
    while (status[1:0] !== STATE_IDLE && cycle < trigger + RUN_END + IDLE_LIMIT) begin
      wait_cycle(cycle + POLL_CYCLES);
      reg_read(REG_STATUS, status);
    end
    if (status[1:0] !== STATE_IDLE)
      fail($sformatf("the run does not return to IDLE: STATUS reads %h", status));
    else if (status[11:8] !== 4'd0)
      fail($sformatf("STATUS reads %h, with estimate flags %h", status, status[11:8]));
    reg_check(REG_REP_COUNT, 32'd1, "REP_COUNT");
    reg_check(REG_TRIG_IGN, 32'd0, "TRIG_IGN");

    // Expect the peak where tap k weighs the pulse, at p = 59 + TAPS - k, fraction 0, unflagged and arrived
    peak = PULSE_AFTER - 1 + TAPS - k;
    want = {14'd0, 1'b1, 1'b0, 16'(256 * peak)};
    for (int n = 0; n < RECEIVERS; n++) begin
      reg_read(REG_EST0 + 8'(n), estimate[n]);
      if (estimate[n] !== want)
        fail($sformatf("tap %0d: EST%0d reads %h, want %h (peak at %0d)", k, n, estimate[n], want, peak));
      reg_check(REG_DLY0 + 8'(n), 32'd0, $sformatf("DLY%0d", n));
    end
    $display("taps %0d: tap %0d: trigger in cycle %0d, EST %h %h %h %h, want %h, %0d errors", TAPS, k, trigger,
             estimate[0], estimate[1], estimate[2], estimate[3], want, tap_errors);
    $display("TAP taps %0d index %0d est %h %h %h %h result %s", TAPS, k, estimate[0], estimate[1], estimate[2],
             estimate[3], tap_errors == 0 ? "pass" : "FAIL");
  endtask

  // Reset, set the window and the threshold, then one run for each tap
  initial begin
    int failed;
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
    released = 1'b1;
    $display("taps %0d: released from reset in cycle %0d, pulse of %0d at T + %0d", TAPS, release_cycle, PULSE_I,
             PULSE_AFTER);
    reg_write(REG_WIN_START, 32'd0);
    reg_write(REG_WIN_LEN, 32'd224);
    reg_write(REG_THRESH, 32'd1);
    reg_write(REG_REPS, 32'd0);
    reg_write(REG_RO_MASK, 32'd0);
    failed = 0;
    for (int k = 0; k < TAPS; k++) begin
      run_tap(k);
      if (tap_errors != 0)
        failed++;
    end
    $display("taps %0d: %0d of %0d taps failed, %0d errors, %0d cycles", TAPS, failed, TAPS, errors, cycle);
    if (errors == 0)
      $display("TAPS BENCH PASS");
    else
      $display("TAPS BENCH FAIL");
    $finish;
  end

endmodule
