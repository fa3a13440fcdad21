// Receiver partition

module prd_rx #(
  parameter int TAPS = prd_pkg::TAPS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic [15:0] rx_i,
  input  logic [15:0] rx_q,
  input  logic        rx_valid,

  input  logic        sch_win,
  input  logic        sch_prof,
  input  logic        sch_first,
  input  logic        sch_clr,

  input  logic        tmpl_we,
  input  logic [4:0]  tmpl_idx,
  input  logic [4:0]  tmpl_tap,

  output logic [15:0] est_delay,
  output logic        est_valid,
  output logic        est_flag,

  output logic [16:0] env_data,
  output logic        env_valid,
  output logic        gap,

  input  logic [16:0] dly_delay,
  input  logic        dly_valid,

  input  logic        rd_en,
  input  logic [8:0]  rd_addr,

  input  logic        mbist_en,
  input  logic [2:0]  mbist_sel,
  input  logic        mbist_a_men,
  input  logic        mbist_a_wen,
  input  logic        mbist_a_ren,
  input  logic [8:0]  mbist_a_addr,
  input  logic        mbist_b_men,
  input  logic        mbist_b_ren,
  input  logic [8:0]  mbist_b_addr,
  input  logic [31:0] mbist_din,

  output logic [63:0] ret_data,
  output logic        ret_valid
);

  // Fixed latencies in cycles at the partition's pins, with S = T + WS the
  // window's first sample. The bench and the top count on these numbers.
  /* verilator lint_off UNUSEDPARAM */
  localparam int RESET_LATENCY = 1;
  localparam int ENVELOPE_LATENCY = 4;
  localparam int ESTIMATE_LATENCY = 14;
  localparam int DELAY_CAPTURE_LATENCY = 1;
  localparam int PROFILE_FIRST_READ = 253;
  localparam int PROFILE_LAST_READ = 767;
  localparam int BIN_UPDATE_LATENCY = 264;
  localparam int SCHEDULE_TO_UPDATE = 260;
  localparam int READ_RETURN_LATENCY = 5;
  localparam int TEST_RETURN_LATENCY = 5;
  /* verilator lint_on UNUSEDPARAM */

  // Indexes 24 to 30 carry the peak threshold, five bits each from bit 0
  localparam int THRESHOLD_INDEX = 24;

  // Memory test selects of the partition, where 6 and 7 pick no macro
  localparam logic [2:0] SEL_REC_I = 3'd0;
  localparam logic [2:0] SEL_REC_Q = 3'd1;
  localparam logic [2:0] SEL_AVG_I_EVEN = 3'd2;
  localparam logic [2:0] SEL_AVG_I_ODD = 3'd3;
  localparam logic [2:0] SEL_AVG_Q_EVEN = 3'd4;
  localparam logic [2:0] SEL_AVG_Q_ODD = 3'd5;

  // Chains are stitched in the netlist
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] unused_scan_in;
  assign unused_scan_in = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = '0;

  // Register the reset like every other input. Test mode bypasses the
  // register, so that scan controls the reset directly.
  logic reset_q;
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  assign reset_n = test_mode ? rst_n : reset_q;

  // Register every input at the boundary
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic        sample_valid;
  logic        window_next;
  logic        prof_start;
  logic        prof_first;
  logic        clear;
  logic        tmpl_load;
  logic [4:0]  tmpl_index;
  logic [4:0]  tmpl_code;
  logic        read_en;
  logic [8:0]  read_addr;
  logic        test_on;
  logic [2:0]  test_sel;
  logic        test_a_men;
  logic        test_a_wen;
  logic        test_a_ren;
  logic [8:0]  test_a_addr;
  logic        test_b_men;
  logic        test_b_ren;
  logic [8:0]  test_b_addr;
  logic [31:0] test_din;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sample_valid <= 1'b0;
      window_next <= 1'b0;
      prof_start <= 1'b0;
      clear <= 1'b0;
      tmpl_load <= 1'b0;
      read_en <= 1'b0;
    end else begin
      sample_valid <= rx_valid;
      window_next <= sch_win;
      prof_start <= sch_prof;
      clear <= sch_clr;
      tmpl_load <= tmpl_we;
      read_en <= rd_en;
    end
  end

  // Take mbist_en without the partition's reset. The port register in the
  // top clears it at once in a reset and leaves reset ahead of the
  // partition, so with mbist_en held high through a reset the datapath
  // enables stay low from the first cycle out of reset and no record buffer
  // word is written.
  always_ff @(posedge clk) begin
    test_on <= mbist_en;
  end

  always_ff @(posedge clk) begin
    sample_i <= rx_i;
    sample_q <= rx_q;
    prof_first <= sch_first;
    tmpl_index <= tmpl_idx;
    tmpl_code <= tmpl_tap;
    read_addr <= rd_addr;
  end

  // Copy the memory test inputs only while the test port is enabled. No
  // copy is read before test_ok, which needs test_on a cycle ahead.
  logic test_clk;

  prd_icg u_test_gate (
    .clk     (clk),
    .en      (test_on),
    .test_en (scan_en),
    .gclk    (test_clk)
  );

  always_ff @(posedge test_clk) begin
    test_sel <= mbist_sel;
    test_a_men <= mbist_a_men;
    test_a_wen <= mbist_a_wen;
    test_a_ren <= mbist_a_ren;
    test_a_addr <= mbist_a_addr;
    test_b_men <= mbist_b_men;
    test_b_ren <= mbist_b_ren;
    test_b_addr <= mbist_b_addr;
    test_din <= mbist_din;
  end

  // Load template taps and the threshold on a gated clock
  logic                 tmpl_clk;
  logic [TAPS-1:0][4:0] tap_code;
  logic signed [31:0]   threshold;

  prd_icg u_tmpl_gate (
    .clk     (clk),
    .en      (tmpl_load | ~reset_n),
    .test_en (scan_en),
    .gclk    (tmpl_clk)
  );

  always_ff @(posedge tmpl_clk) begin
    if (!reset_n) begin
      tap_code <= '0;
      threshold <= '0;
    end else begin
      for (int k = 0; k < TAPS; k++) begin
        if (tmpl_index == 5'(k))
          tap_code[k] <= tmpl_code;
      end
      for (int part = 0; part < 6; part++) begin
        if (tmpl_index == 5'(THRESHOLD_INDEX + part))
          threshold[5*part +: 5] <= tmpl_code;
      end
      if (tmpl_index == 5'(THRESHOLD_INDEX + 6))
        threshold[31:30] <= tmpl_code[1:0];
    end
  end

  // Keep the sticky gap flag. The sample register holds no sample in the
  // first cycle after reset, so that cycle does not count as a gap.
  logic running;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      gap <= 1'b0;
    end else begin
      running <= 1'b1;
      gap <= (gap & ~clear) | (~sample_valid & running);
    end
  end

  // Sequence the memory test enable. BIST_EN follows mbist_en two cycles
  // after the datapath enables drop, and they return two cycles after it,
  // so every macro sees no access in the cycle on either side of a change.
  // The later stages have no reset either, so that a reset clears the test
  // enables at once but BIST_EN falls only two cycles after the access in
  // flight, as after a fall of mbist_en. They shift in zero within the
  // first three cycles of a reset.
  logic test_on2;
  logic test_on3;
  logic hold;
  logic test_ok;

  always_ff @(posedge clk) begin
    test_on2 <= test_on;
    test_on3 <= test_on2;
  end

  assign hold = test_on | test_on2 | test_on3;
  assign test_ok = test_on & test_on3;

  // Envelope, correlator and peak
  logic [16:0]        env;
  logic               env_ok;
  logic signed [29:0] y;

  prd_env u_env (
    .clk          (clk),
    .rst_n        (reset_n),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_valid (sample_valid),
    .env          (env),
    .env_valid    (env_ok)
  );

  always_ff @(posedge clk) begin
    env_data <= env;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      env_valid <= 1'b0;
    else
      env_valid <= env_ok;
  end

  prd_corr #(.TAPS(TAPS)) u_corr (
    .clk      (clk),
    .env      (env),
    .tap_code (tap_code),
    .y        (y)
  );

  prd_peak u_peak (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .y           (y),
    .window_next (window_next),
    .threshold   (threshold),
    .est_delay   (est_delay),
    .est_valid   (est_valid),
    .est_flag    (est_flag)
  );

  // Record buffer and resampler
  logic [31:0] rbuf_a_data;
  logic [31:0] rbuf_b_data;
  logic        stream_valid;
  logic        stream_start;
  logic        stream_first;
  logic [7:0]  stream_mu;

  prd_rbuf u_rbuf (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_valid (sample_valid),
    .prof_start   (prof_start),
    .prof_first   (prof_first),
    .clear        (clear),
    .dly_delay    (dly_delay),
    .dly_valid    (dly_valid),
    .hold         (hold),
    .bist_en      (test_on3),
    .bist_pick    ({test_ok && test_sel == SEL_REC_Q, test_ok && test_sel == SEL_REC_I}),
    .bist_a_men   (test_a_men),
    .bist_a_wen   (test_a_wen),
    .bist_a_ren   (test_a_ren),
    .bist_a_addr  (test_a_addr),
    .bist_din     (test_din[15:0]),
    .bist_b_men   (test_b_men),
    .bist_b_ren   (test_b_ren),
    .bist_b_addr  (test_b_addr),
    .a_data       (rbuf_a_data),
    .b_data       (rbuf_b_data),
    .stream_valid (stream_valid),
    .stream_start (stream_start),
    .stream_first (stream_first),
    .stream_mu    (stream_mu)
  );

  logic               ahead_valid;
  logic               ahead_start;
  logic               ahead_first;
  logic signed [17:0] bin_i;
  logic signed [17:0] bin_q;
  logic               bin_valid;
  logic               bin_first;

  prd_farrow u_farrow (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .flush        (hold),
    .sample       (rbuf_b_data),
    .sample_valid (stream_valid),
    .sample_start (stream_start),
    .sample_first (stream_first),
    .sample_mu    (stream_mu),
    .ahead_valid  (ahead_valid),
    .ahead_start  (ahead_start),
    .ahead_first  (ahead_first),
    .bin_i        (bin_i),
    .bin_q        (bin_q),
    .bin_valid    (bin_valid),
    .bin_first    (bin_first)
  );

  // Averager
  logic [31:0] avg_data_i;
  logic [31:0] avg_data_q;

  prd_avg u_avg (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .hold        (hold),
    .ahead_valid (ahead_valid),
    .ahead_start (ahead_start),
    .ahead_first (ahead_first),
    .bin_i       (bin_i),
    .bin_q       (bin_q),
    .bin_valid   (bin_valid),
    .bin_first   (bin_first),
    .rd_en       (read_en),
    .rd_addr     (read_addr),
    .bist_en     (test_on3),
    .bist_pick_i ({test_ok && test_sel == SEL_AVG_I_ODD, test_ok && test_sel == SEL_AVG_I_EVEN}),
    .bist_pick_q ({test_ok && test_sel == SEL_AVG_Q_ODD, test_ok && test_sel == SEL_AVG_Q_EVEN}),
    .bist_men    (test_a_men),
    .bist_wen    (test_a_wen),
    .bist_ren    (test_a_ren),
    .bist_addr   (test_a_addr[7:0]),
    .bist_din    (test_din),
    .data_i      (avg_data_i),
    .data_q      (avg_data_q)
  );

  // Follow readout and memory test reads to the return bus. Each read
  // returns one word with ret_valid, and the bus stays zero between them so
  // that the top can merge the buses of all partitions. A readout read that
  // the memory test sequence holds off reaches no macro, so it returns
  // nothing. The averager banks have no port B, so only a port A read of
  // them answers.
  logic test_read;
  logic record_pick;
  logic bank_pick;

  assign record_pick = (test_sel == SEL_REC_I) || (test_sel == SEL_REC_Q);
  assign bank_pick = (test_sel >= SEL_AVG_I_EVEN) && (test_sel <= SEL_AVG_Q_ODD);
  assign test_read = test_ok
                     && ((record_pick && ((test_a_men && test_a_ren) || (test_b_men && test_b_ren)))
                         || (bank_pick && test_a_men && test_a_ren));

  logic [READ_RETURN_LATENCY-2:1] read_pipe;
  logic [TEST_RETURN_LATENCY-2:1] answer_pipe;
  logic [2:0]                     sel_pipe [TEST_RETURN_LATENCY-2:1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pipe <= '0;
      answer_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[READ_RETURN_LATENCY-3:1], read_en & ~hold};
      answer_pipe <= {answer_pipe[TEST_RETURN_LATENCY-3:1], test_read};
    end
  end

  always_ff @(posedge clk) begin
    sel_pipe[1] <= test_sel;
    for (int stage = 2; stage <= TEST_RETURN_LATENCY - 2; stage++)
      sel_pipe[stage] <= sel_pipe[stage-1];
  end

  // Clock the return bus from the answer to the cycle that clears it. The
  // bus is zero whenever ret_valid is low, so holding it then is sound.
  logic return_due;
  logic return_clk;

  assign return_due = read_pipe[READ_RETURN_LATENCY-2] | answer_pipe[TEST_RETURN_LATENCY-2];

  prd_icg u_return_gate (
    .clk     (clk),
    .en      (return_due | ret_valid | ~reset_n),
    .test_en (scan_en),
    .gclk    (return_clk)
  );

  always_ff @(posedge return_clk) begin
    if (!reset_n) begin
      ret_data <= '0;
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= read_pipe[READ_RETURN_LATENCY-2] | answer_pipe[TEST_RETURN_LATENCY-2];
      if (read_pipe[READ_RETURN_LATENCY-2])
        ret_data <= {avg_data_q, avg_data_i};
      else if (answer_pipe[TEST_RETURN_LATENCY-2])
        case (sel_pipe[TEST_RETURN_LATENCY-2])
          SEL_REC_I: ret_data <= {16'd0, rbuf_b_data[15:0], 16'd0, rbuf_a_data[15:0]};
          SEL_REC_Q: ret_data <= {16'd0, rbuf_b_data[31:16], 16'd0, rbuf_a_data[31:16]};
          SEL_AVG_I_EVEN, SEL_AVG_I_ODD: ret_data <= {32'd0, avg_data_i};
          default: ret_data <= {32'd0, avg_data_q};
        endcase
      else
        ret_data <= '0;
    end
  end

endmodule
