// Delay loop bench

`timescale 1ns / 1ps

module prd_loop_tb;

  localparam real CLK_PERIOD = 8.51;
  localparam real REG_PERIOD = 40.0;
  localparam int RECEIVERS = 4;
  localparam int MAX_TAPS = 24;
  localparam int MAX_PERIOD = 4096;
  localparam int RESET_CLK_CYCLES = 16;
  localparam int RESET_REG_CYCLES = 8;
  localparam int REG_TIMEOUT = 40;
  localparam int WATCH_AFTER = 64;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_REPS = 8'h03;
  localparam logic [7:0] REG_WIN_START = 8'h04;
  localparam logic [7:0] REG_WIN_LEN = 8'h05;
  localparam logic [7:0] REG_THRESH = 8'h06;
  localparam logic [7:0] REG_TMPL_WR = 8'h0A;

  // Run settings from the check script
  string stream_file;
  string template_file;
  int period;
  int taps;
  int win_start;
  int win_len;
  longint trigger;
  logic [16:0] expect_delay [RECEIVERS];
  logic [15:0] expect_estimate [RECEIVERS];

  logic [131:0] stream [MAX_PERIOD];
  logic [4:0] codes [MAX_TAPS];

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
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
  logic m_axis_tlast;
  logic [1:0] m_axis_tuser;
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

  // Probes at each partition: its pins, and the resampler's pending-delay register with its load enable
  logic sch_win_pin [RECEIVERS];
  logic est_valid_pin [RECEIVERS];
  logic [15:0] est_delay_pin [RECEIVERS];
  logic dly_valid_pin [RECEIVERS];
  logic pending_load [RECEIVERS];
  logic [16:0] pending_delay [RECEIVERS];

  assign sch_win_pin = '{dut.u_rx0.sch_win, dut.u_rx1.sch_win, dut.u_rx2.sch_win, dut.u_rx3.sch_win};
  assign est_valid_pin = '{dut.u_rx0.est_valid, dut.u_rx1.est_valid, dut.u_rx2.est_valid, dut.u_rx3.est_valid};
  assign est_delay_pin = '{dut.u_rx0.est_delay, dut.u_rx1.est_delay, dut.u_rx2.est_delay, dut.u_rx3.est_delay};
  assign dly_valid_pin = '{dut.u_rx0.dly_valid, dut.u_rx1.dly_valid, dut.u_rx2.dly_valid, dut.u_rx3.dly_valid};
  assign pending_load = '{dut.u_rx0.u_rbuf.dly_valid, dut.u_rx1.u_rbuf.dly_valid,
                          dut.u_rx2.u_rbuf.dly_valid, dut.u_rx3.u_rbuf.dly_valid};
  assign pending_delay = '{dut.u_rx0.u_rbuf.pending_delay, dut.u_rx1.u_rbuf.pending_delay,
                           dut.u_rx2.u_rbuf.pending_delay, dut.u_rx3.u_rbuf.pending_delay};

  int errors = 0;
  longint cycle = 0;
  bit armed = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Read the settings and the stimulus
  initial begin
    bit ok;
    ok = $value$plusargs("stream=%s", stream_file);
    ok &= $value$plusargs("template=%s", template_file);
    ok &= $value$plusargs("period=%d", period);
    ok &= $value$plusargs("taps=%d", taps);
    ok &= $value$plusargs("win_start=%d", win_start);
    ok &= $value$plusargs("win_len=%d", win_len);
    ok &= $value$plusargs("trigger=%d", trigger);
    ok &= $value$plusargs("delay0=%h", expect_delay[0]);
    ok &= $value$plusargs("delay1=%h", expect_delay[1]);
    ok &= $value$plusargs("delay2=%h", expect_delay[2]);
    ok &= $value$plusargs("delay3=%h", expect_delay[3]);
    ok &= $value$plusargs("estimate0=%h", expect_estimate[0]);
    ok &= $value$plusargs("estimate1=%h", expect_estimate[1]);
    ok &= $value$plusargs("estimate2=%h", expect_estimate[2]);
    ok &= $value$plusargs("estimate3=%h", expect_estimate[3]);
    if (!ok || period > MAX_PERIOD || taps > MAX_TAPS) begin
      $display("ERROR missing or out-of-range settings");
      $display("LOOP BENCH FAIL");
      $finish;
    end
    $readmemh(stream_file, stream, 0, period - 1);
    $readmemh(template_file, codes, 0, taps - 1);
    if ($isunknown(stream[period - 1]) || $isunknown(codes[taps - 1])) begin
      $display("ERROR stimulus files are short or unreadable");
      $display("LOOP BENCH FAIL");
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

  // Count cycles and drive the samples and the trigger of each cycle after its opening edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    logic [131:0] sample;
    sample = stream[int'(cycle % longint'(period))];
    for (int n = 0; n < RECEIVERS; n++) begin
      rx_i[n] <= sample[33 * n +: 16];
      rx_q[n] <= sample[33 * n + 16 +: 16];
      rx_valid[n] <= sample[33 * n + 32];
    end
    trig <= cycle == trigger;
    if (cycle == trigger && !armed)
      fail("the run was not armed before the trigger");
  end

  // Register access on reg_clk
  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    int waited;
    @(negedge reg_clk);
    cfg_we = 1'b1;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < REG_TIMEOUT);
    if (cfg_ack !== 1'b1)
      fail($sformatf("no cfg_ack for a write of register %h", address));
    @(negedge reg_clk);
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < REG_TIMEOUT);
  endtask

  // Reset, load the template and arm one repetition
  initial begin
    fork
      begin
        repeat (RESET_CLK_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_REG_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    #1;
    for (int k = 0; k < taps; k++)
      reg_write(REG_TMPL_WR, {19'd0, 5'(k), 3'd0, codes[k]});
    reg_write(REG_WIN_START, 32'(win_start));
    reg_write(REG_WIN_LEN, 32'(win_len));
    reg_write(REG_THRESH, 32'd0);
    reg_write(REG_REPS, 32'd0);
    reg_write(REG_CTRL, 32'd1);
    armed = 1'b1;
    $display("loop: armed in cycle %0d, trigger in cycle %0d, WS %0d, WL %0d, %0d taps",
             cycle, trigger, win_start, win_len, taps);
  end

  // Follow the window, the estimates and the delays at every partition
  longint window_first [RECEIVERS];
  longint window_last [RECEIVERS];
  longint estimate_at [RECEIVERS];
  longint delay_at [RECEIVERS];
  longint pending_at [RECEIVERS];
  logic [16:0] loaded [RECEIVERS];
  logic [15:0] estimate [RECEIVERS];
  bit load_seen [RECEIVERS];

  initial begin
    for (int n = 0; n < RECEIVERS; n++) begin
      window_first[n] = -1;
      window_last[n] = -1;
      estimate_at[n] = -1;
      delay_at[n] = -1;
      pending_at[n] = -1;
      load_seen[n] = 1'b0;
    end
  end

  // Sample the registers in the middle of each cycle
  always @(negedge clk) begin
    if (cycle > trigger) begin
      for (int n = 0; n < RECEIVERS; n++) begin
        if (load_seen[n] && pending_at[n] < 0) begin
          pending_at[n] = cycle;
          loaded[n] = pending_delay[n];
        end
        if (sch_win_pin[n] === 1'b1) begin
          if (window_first[n] < 0)
            window_first[n] = cycle;
          window_last[n] = cycle;
        end
        if (est_valid_pin[n] === 1'b1 && estimate_at[n] < 0) begin
          estimate_at[n] = cycle;
          estimate[n] = est_delay_pin[n];
          if (est_delay_pin[n] !== expect_estimate[n])
            fail($sformatf("receiver %0d estimate %h, want %h", n, est_delay_pin[n], expect_estimate[n]));
        end
        if (dly_valid_pin[n] === 1'b1 && delay_at[n] < 0)
          delay_at[n] = cycle;
        if (pending_load[n] === 1'b1 && !load_seen[n])
          load_seen[n] = 1'b1;
      end
    end
  end

  // Report once the loop has closed
  initial begin
    longint last_sample;
    wait (armed);
    last_sample = trigger + win_start + win_len - 1;
    wait (cycle > last_sample + WATCH_AFTER);
    $display("loop: window samples %0d to %0d at the receiver pins", trigger + win_start, last_sample);
    for (int n = 0; n < RECEIVERS; n++) begin
      if (window_last[n] < 0 || estimate_at[n] < 0 || delay_at[n] < 0 || pending_at[n] < 0) begin
        fail($sformatf("receiver %0d: the loop did not close (window %0d, estimate %0d, delay %0d, pending %0d)",
                       n, window_last[n], estimate_at[n], delay_at[n], pending_at[n]));
        continue;
      end
      if (loaded[n] !== expect_delay[n])
        fail($sformatf("receiver %0d pending delay %h, want %h", n, loaded[n], expect_delay[n]));
      $display("loop: receiver %0d: sch_win %0d to %0d, estimate %h in %0d, delay at the pins in %0d, pending %h in %0d",
               n, window_first[n], window_last[n], estimate[n], estimate_at[n], delay_at[n],
               loaded[n], pending_at[n]);
      $display("LOOP receiver %0d last_sample %0d sch_win_last %0d estimate %0d delay %0d pending %0d",
               n, last_sample, window_last[n], estimate_at[n], delay_at[n], pending_at[n]);
    end
    if (errors == 0)
      $display("LOOP BENCH PASS");
    else
      $display("LOOP BENCH FAIL");
    $finish;
  end

endmodule
