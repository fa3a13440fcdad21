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
  input  logic [1:0]         bist_pick_i,
  input  logic [1:0]         bist_pick_q,
  input  logic               bist_men,
  input  logic               bist_wen,
  input  logic               bist_ren,
  input  logic [7:0]         bist_addr,
  input  logic [31:0]        bist_din,
  output logic [31:0]        data_i,
  output logic [31:0]        data_q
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
    write_i <= bin_first ? 32'(bin_i) : data_i + 32'(bin_i);
    write_q <= bin_first ? 32'(bin_q) : data_q + 32'(bin_q);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_men <= 1'b0;
    else
      write_men <= bin_valid & ~hold;
  end

  // Register the memory test port beside the macros, one enable for each
  // bank
  logic [1:0]  test_men_i;
  logic [1:0]  test_men_q;
  logic        test_wen;
  logic        test_ren;
  logic [7:0]  test_addr;
  logic [31:0] test_din;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_men_i <= '0;
      test_men_q <= '0;
    end else begin
      test_men_i <= bist_pick_i & {2{bist_men}};
      test_men_q <= bist_pick_q & {2{bist_men}};
    end
  end

  // Clock the test copies only when a bank is picked
  logic test_clk;
  logic test_due;

  always_ff @(posedge clk) begin
    if (!rst_n)
      test_due <= 1'b0;
    else
      test_due <= (|test_men_i) | (|test_men_q);
  end

  prd_icg u_test_gate (
    .clk     (clk),
    .en      ((|bist_pick_i) | (|bist_pick_q)),
    .test_en (scan_en),
    .gclk    (test_clk)
  );

  always_ff @(posedge test_clk) begin
    test_wen <= bist_wen;
    test_ren <= bist_ren;
    test_addr <= bist_addr;
    test_din <= bist_din;
  end

  // Banked macros, even bins in bank 0. Within a profile the write of bin k
  // meets the read of bin k + 3, which lies in the other bank.
  logic [31:0] dout_i;
  logic [31:0] dout_q;

  prd_ram_banked #(.WORDS(512), .BITS(32)) u_ram_i (
    .clk       (clk),
    .rst_n     (rst_n),
    .w_men     (write_men),
    .w_addr    (write_addr),
    .w_din     (write_i),
    .r_men     (read_men),
    .r_addr    (read_addr),
    .r_dout    (dout_i),
    .bist_en   (bist_en),
    .bist_men  (test_men_i),
    .bist_wen  (test_wen),
    .bist_ren  (test_ren),
    .bist_addr (test_addr),
    .bist_din  (test_din)
  );

  prd_ram_banked #(.WORDS(512), .BITS(32)) u_ram_q (
    .clk       (clk),
    .rst_n     (rst_n),
    .w_men     (write_men),
    .w_addr    (write_addr),
    .w_din     (write_q),
    .r_men     (read_men),
    .r_addr    (read_addr),
    .r_dout    (dout_q),
    .bist_en   (bist_en),
    .bist_men  (test_men_q),
    .bist_wen  (test_wen),
    .bist_ren  (test_ren),
    .bist_addr (test_addr),
    .bist_din  (test_din)
  );

  // Register the read data beside the macros, on a clock that runs only in
  // the cycle after a read or a test access. Functional and test reads share
  // the register, and the banks hold their outputs until the next read.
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
    data_i <= dout_i;
    data_q <= dout_q;
  end

endmodule
