// Record buffer and profile reads

module prd_rbuf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  input  logic        sample_valid,

  input  logic        prof_start,
  input  logic        prof_first,
  input  logic        clear,
  input  logic [16:0] dly_delay,
  input  logic        dly_valid,

  input  logic        hold,
  input  logic        bist_en,
  input  logic [1:0]  bist_pick,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  input  logic [8:0]  bist_a_addr,
  input  logic [15:0] bist_din,
  input  logic        bist_b_men,
  input  logic        bist_b_ren,
  input  logic [8:0]  bist_b_addr,
  output logic [31:0] a_data,
  output logic [31:0] b_data,

  output logic        stream_valid,
  output logic        stream_start,
  output logic        stream_first,
  output logic [7:0]  stream_mu
);

  // Cycles from prof_start to the cycle that loads the active delay. With
  // prof_start in cycle T+WS+5 the load falls in T+WS+251 and read j is
  // presented to the macro in cycle T+WS+253+j.
  localparam int LOAD_LEAD = 246;
  localparam int READS = 515;

  // Read j takes sample T+WS+D-1+j, which was written 251-D cycles before
  // the read address is formed, so the address is the write pointer plus D
  // plus 261 modulo 512.
  localparam logic [8:0] READ_OFFSET = 9'd261;

  // Write every sample at the sample counter
  logic [8:0]  write_addr;
  logic [31:0] write_data;
  logic        write_men;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_addr <= '0;
      write_men <= 1'b0;
    end else begin
      write_addr <= write_addr + 9'd1;
      write_men <= ~hold;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= sample_valid ? {sample_q, sample_i} : 32'd0;
  end

  // Keep the pending delay from the top and the flag of the next profile
  logic [16:0] pending_delay;
  logic        pending_first;

  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      pending_delay <= '0;
    else if (dly_valid)
      pending_delay <= dly_delay;
  end

  always_ff @(posedge clk) begin
    if (prof_start)
      pending_first <= prof_first;
  end

  // Count from the profile strobe to the load of the active delay
  logic [7:0] lead;
  logic       load;

  always_ff @(posedge clk) begin
    if (!rst_n || hold)
      lead <= '0;
    else if (prof_start)
      lead <= 8'(LOAD_LEAD);
    else if (lead != 8'd0)
      lead <= lead - 8'd1;
  end

  assign load = (lead == 8'd1);

  // Hold the active delay for the whole profile
  logic [8:0] active_offset;
  logic [7:0] active_mu;
  logic       active_first;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      active_offset <= READ_OFFSET;
      active_mu <= '0;
    end else if (load) begin
      active_offset <= pending_delay[16:8] + READ_OFFSET;
      active_mu <= pending_delay[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (load)
      active_first <= pending_first;
  end

  // Issue the profile reads
  logic [9:0] reads_left;
  logic [8:0] read_addr;
  logic       read_men;
  logic       read_start;
  logic [7:0] read_mu;
  logic       read_first;
  logic       tag_valid;
  logic       test_due;
  logic       read_clk;

  // Clock the read side from the first read address to the last read data
  prd_icg u_read_gate (
    .clk     (clk),
    .en      ((reads_left != 10'd0) | read_men | tag_valid | test_due),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || hold)
      reads_left <= '0;
    else if (load)
      reads_left <= 10'(READS);
    else if (reads_left != 10'd0)
      reads_left <= reads_left - 10'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_men <= 1'b0;
    end else begin
      read_men <= (reads_left != 10'd0) & ~hold;
    end
  end

  always_ff @(posedge read_clk) begin
    read_addr <= write_addr + active_offset;
    read_start <= (reads_left == 10'(READS));
    read_mu <= active_mu;
    read_first <= active_first;
  end

  // Register the memory test port beside the macro, one enable for each
  // half of the word
  logic [1:0]  test_a_men;
  logic        test_a_wen;
  logic        test_a_ren;
  logic [8:0]  test_a_addr;
  logic [15:0] test_din;
  logic [1:0]  test_b_men;
  logic        test_b_ren;
  logic [8:0]  test_b_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_a_men <= '0;
      test_b_men <= '0;
    end else begin
      test_a_men <= bist_pick & {2{bist_a_men}};
      test_b_men <= bist_pick & {2{bist_b_men}};
    end
  end

  // Clock the test copies and the port A read data only in memory test
  logic test_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      test_due <= 1'b0;
    else
      test_due <= (|test_a_men) | (|test_b_men);
  end

  prd_icg u_test_gate (
    .clk     (clk),
    .en      ((|bist_pick) | test_due),
    .test_en (scan_en),
    .gclk    (test_clk)
  );

  always_ff @(posedge test_clk) begin
    test_a_wen <= bist_a_wen;
    test_a_ren <= bist_a_ren;
    test_a_addr <= bist_a_addr;
    test_din <= bist_din;
    test_b_ren <= bist_b_ren;
    test_b_addr <= bist_b_addr;
  end

  // Macros, I half in bits 15:0 and Q half in bits 31:16
  logic [31:0] a_dout;
  logic [31:0] b_dout;

  prd_ram_2p #(.WORDS(512), .BITS(32)) u_ram (
    .clk         (clk),
    .rst_n       (rst_n),
    .a_men       (write_men),
    .a_wen       (write_men),
    .a_addr      (write_addr),
    .a_din       (write_data),
    .a_dout      (a_dout),
    .b_men       (read_men),
    .b_ren       (read_men),
    .b_addr      (read_addr),
    .b_dout      (b_dout),
    .bist_en     (bist_en),
    .bist_a_men  (test_a_men),
    .bist_a_wen  (test_a_wen),
    .bist_a_ren  (test_a_ren),
    .bist_a_addr (test_a_addr),
    .bist_a_din  (test_din),
    .bist_b_men  (test_b_men),
    .bist_b_ren  (test_b_ren),
    .bist_b_addr (test_b_addr)
  );

  // Register the read data beside the macro, for the resampler and the test.
  // The read clock runs in the cycle after every read, so no enable adds to
  // the read path.
  logic tag_start;
  logic tag_first;
  logic [7:0] tag_mu;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      stream_valid <= 1'b0;
    end else begin
      tag_valid <= read_men & ~hold;
      stream_valid <= tag_valid & ~hold;
    end
  end

  always_ff @(posedge read_clk) begin
    tag_start <= read_start;
    tag_first <= read_first;
    tag_mu <= read_mu;
    stream_start <= tag_start;
    stream_first <= tag_first;
    stream_mu <= tag_mu;
  end

  always_ff @(posedge read_clk) begin
    b_data <= b_dout;
  end

  always_ff @(posedge test_clk) begin
    a_data <= a_dout;
  end

endmodule
