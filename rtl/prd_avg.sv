// Coherent averager

module prd_avg (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               hold,

  input  logic               ahead_valid,
  input  logic               ahead_start,
  input  logic               ahead_first,
  input  logic signed [17:0] bin_i,
  input  logic signed [17:0] bin_q,
  input  logic               bin_valid,
  input  logic               bin_first,

  input  logic               rd_en,
  input  logic [8:0]         rd_addr,

  input  logic               bist_en,
  input  logic               bist_pick_i,
  input  logic               bist_pick_q,
  input  logic               bist_a_men,
  input  logic               bist_a_wen,
  input  logic               bist_a_ren,
  input  logic [8:0]         bist_a_addr,
  input  logic [31:0]        bist_din,
  input  logic               bist_b_men,
  input  logic               bist_b_ren,
  input  logic [8:0]         bist_b_addr,
  output logic [31:0]        a_data_i,
  output logic [31:0]        b_data_i,
  output logic [31:0]        a_data_q,
  output logic [31:0]        b_data_q
);

  // Follow each bin from its read to its write
  logic [2:1] write_due;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_due <= '0;
    else
      write_due <= {write_due[1], ahead_valid};
  end

  // Clock the bin pipeline from the read of a bin to its write
  logic pipe_clk;

  prd_icg u_pipe_gate (
    .clk     (clk),
    .en      (ahead_valid | rd_en | (|write_due) | bin_valid),
    .test_en (scan_en),
    .gclk    (pipe_clk)
  );

  // Read each bin two cycles ahead of its resampled value, or a bin for
  // readout, which never overlaps a profile. The first repetition writes
  // without adding, so its bins are not read.
  logic [8:0] next_bin;
  logic [8:0] read_addr;
  logic       read_men;

  always_ff @(posedge pipe_clk) begin
    if (ahead_valid)
      next_bin <= (ahead_start ? 9'd0 : next_bin) + 9'd1;
  end

  always_ff @(posedge pipe_clk) begin
    if (ahead_valid)
      read_addr <= ahead_start ? 9'd0 : next_bin;
    else
      read_addr <= rd_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_men <= 1'b0;
    else
      read_men <= ((ahead_valid & ~ahead_first) | rd_en) & ~hold;
  end

  // Carry the bin address to the write
  logic [8:0] pipe_addr [2];

  always_ff @(posedge pipe_clk) begin
    pipe_addr[0] <= read_addr;
    pipe_addr[1] <= pipe_addr[0];
  end

  // Write the first repetition, add the later ones
  logic [8:0]  write_addr;
  logic [31:0] write_i;
  logic [31:0] write_q;
  logic        write_men;

  always_ff @(posedge pipe_clk) begin
    write_addr <= pipe_addr[1];
    write_i <= bin_first ? 32'(bin_i) : b_data_i + 32'(bin_i);
    write_q <= bin_first ? 32'(bin_q) : b_data_q + 32'(bin_q);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_men <= 1'b0;
    else
      write_men <= bin_valid & ~hold;
  end

  // Register the memory test port beside the macros
  logic       test_a_men_i;
  logic       test_a_men_q;
  logic       test_b_men_i;
  logic       test_b_men_q;
  logic       test_a_wen;
  logic       test_a_ren;
  logic [8:0] test_a_addr;
  logic [31:0] test_din;
  logic       test_b_ren;
  logic [8:0] test_b_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_a_men_i <= 1'b0;
      test_a_men_q <= 1'b0;
      test_b_men_i <= 1'b0;
      test_b_men_q <= 1'b0;
    end else begin
      test_a_men_i <= bist_pick_i & bist_a_men;
      test_a_men_q <= bist_pick_q & bist_a_men;
      test_b_men_i <= bist_pick_i & bist_b_men;
      test_b_men_q <= bist_pick_q & bist_b_men;
    end
  end

  // Clock the test copies and the port A read data only in memory test
  logic test_clk;
  logic test_due;

  always_ff @(posedge clk) begin
    if (!rst_n)
      test_due <= 1'b0;
    else
      test_due <= test_a_men_i | test_a_men_q | test_b_men_i | test_b_men_q;
  end

  prd_icg u_test_gate (
    .clk     (clk),
    .en      (bist_pick_i | bist_pick_q | test_due),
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

  // Macros
  logic [31:0] a_dout_i;
  logic [31:0] b_dout_i;
  logic [31:0] a_dout_q;
  logic [31:0] b_dout_q;

  prd_ram_2p #(.WORDS(512), .BITS(32)) u_ram_i (
    .clk         (clk),
    .rst_n       (rst_n),
    .a_men       (write_men),
    .a_wen       (write_men),
    .a_addr      (write_addr),
    .a_din       (write_i),
    .a_dout      (a_dout_i),
    .b_men       (read_men),
    .b_ren       (read_men),
    .b_addr      (read_addr),
    .b_dout      (b_dout_i),
    .bist_en     (bist_en),
    .bist_a_men  (test_a_men_i),
    .bist_a_wen  (test_a_wen),
    .bist_a_ren  (test_a_ren),
    .bist_a_addr (test_a_addr),
    .bist_a_din  (test_din),
    .bist_b_men  (test_b_men_i),
    .bist_b_ren  (test_b_ren),
    .bist_b_addr (test_b_addr)
  );

  prd_ram_2p #(.WORDS(512), .BITS(32)) u_ram_q (
    .clk         (clk),
    .rst_n       (rst_n),
    .a_men       (write_men),
    .a_wen       (write_men),
    .a_addr      (write_addr),
    .a_din       (write_q),
    .a_dout      (a_dout_q),
    .b_men       (read_men),
    .b_ren       (read_men),
    .b_addr      (read_addr),
    .b_dout      (b_dout_q),
    .bist_en     (bist_en),
    .bist_a_men  (test_a_men_q),
    .bist_a_wen  (test_a_wen),
    .bist_a_ren  (test_a_ren),
    .bist_a_addr (test_a_addr),
    .bist_a_din  (test_din),
    .bist_b_men  (test_b_men_q),
    .bist_b_ren  (test_b_ren),
    .bist_b_addr (test_b_addr)
  );

  // Register the read data beside the macros, on clocks that run only in
  // the cycle after a read. The gates add nothing to the read path, and the
  // macros hold their outputs until the next read anyway.
  logic read_due;
  logic read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_due <= 1'b0;
    else
      read_due <= read_men;
  end

  prd_icg u_read_gate (
    .clk     (clk),
    .en      (read_due | test_due),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    b_data_i <= b_dout_i;
    b_data_q <= b_dout_q;
  end

  always_ff @(posedge test_clk) begin
    a_data_i <= a_dout_i;
    a_data_q <= a_dout_q;
  end

endmodule
