// Template capture and quantization

module prd_tmpl #(
  parameter int TAPS = prd_pkg::TAPS
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // envelope of receiver 0
  input  logic [16:0]       env_data,
  input  logic              env_valid,

  // capture control
  input  logic              capturing,
  input  logic              idle,
  input  logic              cap_take,
  input  logic [7:0]        cap_off,
  output logic              cap_done,
  output logic              cap_gap,

  // threshold of the run, sent when it is armed
  input  logic              thresh_load,
  input  logic [31:0]       thresh,

  // tap written by the host
  input  logic              write,
  input  logic [4:0]        write_idx,
  input  logic [4:0]        write_tap,

  // broadcast to the partitions
  output logic              tmpl_we,
  output logic [4:0]        tmpl_idx,
  output logic [4:0]        tmpl_tap,
  output logic [TAPS*5-1:0] codes
);

  localparam int SUM_BITS = 22;
  localparam int DIFF_BITS = 23;

  // The envelope of sample s is in the capture register in cycle s + 5 and
  // cap_take comes in cycle T + 2, so the wait runs one cycle past CAP_OFF.
  localparam logic [8:0] OFFSET_EXTRA = 9'd1;

  // Four pipeline stages lie between the bank and a finished magnitude
  localparam int PASS_CYCLES = TAPS + 4;
  localparam int HALF_BITS = 12;

  // The partitions take the threshold on indexes 24 to 30, five bits each
  // from bit 0, since no template uses them.
  localparam logic [4:0] THRESH_INDEX = 5'd24;
  localparam int THRESH_PARTS = 7;

  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_WAIT,
    STEP_GRAB,
    STEP_PEAK,
    STEP_SCALE,
    STEP_LOAD
  } step_t;

  step_t                  step;
  logic                   capturing_q;
  logic [8:0]             count;
  logic                   grab;
  logic                   rotate;
  logic                   bank_clk;
  logic [16:0]            env_q;
  logic                   env_valid_q;
  logic [16:0]            bank [TAPS];
  logic [16:0]            sum_low;
  logic                   sum_carry;
  logic [SUM_BITS-18:0]   sum_high;
  logic [SUM_BITS-1:0]    sum;
  logic                   product_valid;
  logic [SUM_BITS-1:0]    product;
  logic                   half_valid;
  logic                   borrow;
  logic [HALF_BITS-1:0]   diff_low;
  logic [SUM_BITS-HALF_BITS-1:0] product_high;
  logic [SUM_BITS-HALF_BITS-1:0] sum_upper;
  logic                   diff_valid;
  logic [DIFF_BITS-1:0]   diff;
  logic                   magnitude_valid;
  logic [DIFF_BITS-1:0]   magnitude;
  logic                   negative;
  logic [DIFF_BITS-1:0]   peak;
  logic [4:0]             scale;
  logic [4:0]             load_idx;
  logic [5:0]             exponent;
  logic [4:0]             code;
  logic                   code_clk;
  logic [2:0]             thresh_left;
  logic [4:0]             thresh_idx;
  logic [34:0]            thresh_bits;
  logic                   work_clk;

  // Find the position of the highest set bit
  function automatic logic [4:0] top_bit(input logic [DIFF_BITS-1:0] value);
    top_bit = '0;
    for (int b = 0; b < DIFF_BITS; b++) begin
      if (value[b]) begin
        top_bit = 5'(b);
      end
    end
  endfunction

  assign grab = (step == STEP_GRAB);

  // Step through capture, peak search and loading
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      count <= '0;
      rotate <= 1'b0;
      cap_done <= 1'b0;
    end else begin
      cap_done <= 1'b0;
      if (((step == STEP_GRAB) && (count == 9'(TAPS - 1))) || (step == STEP_SCALE)) begin
        rotate <= 1'b1;
      end else if (count == 9'(TAPS - 1)) begin
        rotate <= 1'b0;
      end
      if (!capturing) begin
        step <= STEP_IDLE;
        rotate <= 1'b0;
      end else begin
        case (step)
          STEP_IDLE: begin
            if (cap_take) begin
              step <= STEP_WAIT;
              count <= {1'b0, cap_off} + OFFSET_EXTRA;
            end
          end
          STEP_WAIT: begin
            if (count == 9'd0) begin
              step <= STEP_GRAB;
            end else begin
              count <= count - 9'd1;
            end
          end
          STEP_GRAB: begin
            if (count == 9'(TAPS - 1)) begin
              step <= STEP_PEAK;
              count <= '0;
            end else begin
              count <= count + 9'd1;
            end
          end
          STEP_PEAK: begin
            if (count == 9'(PASS_CYCLES - 1)) begin
              step <= STEP_SCALE;
            end else begin
              count <= count + 9'd1;
            end
          end
          STEP_SCALE: begin
            step <= STEP_LOAD;
            count <= '0;
          end
          default: begin
            if (count == 9'(PASS_CYCLES - 1)) begin
              step <= STEP_IDLE;
              cap_done <= 1'b1;
            end else begin
              count <= count + 9'd1;
            end
          end
        endcase
      end
    end
  end

  // Clock the capture datapath and the bus loader only while they work
  // A step other than idle always follows a cycle of capturing, so
  // capturing_q covers every step of a capture and the cycle that ends it.
  // The gate stays open while tmpl_we is high, so that the strobe falls, and
  // in reset.
  prd_icg u_work_icg (
    .clk     (clk),
    .en      (capturing || capturing_q || thresh_load || (thresh_left != 3'd0) || write || tmpl_we || !rst_n),
    .test_en (scan_en),
    .gclk    (work_clk)
  );

  // Capture the envelope beside receiver 0 while a capture waits or grabs
  always_ff @(posedge work_clk) begin
    if ((step == STEP_WAIT) || grab) begin
      env_q <= env_data;
      env_valid_q <= env_valid;
    end
  end

  // Shift the samples in, then rotate them twice, through a gated bank
  prd_icg u_bank_icg (
    .clk     (clk),
    .en      (grab || rotate),
    .test_en (scan_en),
    .gclk    (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    for (int k = 0; k < TAPS - 1; k++) begin
      bank[k] <= bank[k + 1];
    end
    bank[TAPS - 1] <= grab ? env_q : bank[0];
  end

  // Sum the captured samples and note any gap since the capture command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing_q <= 1'b0;
    end else begin
      capturing_q <= capturing;
    end
  end

  // The carry into the upper sum bits is added a cycle late, which the
  // first difference, two cycles after the last grab, allows.
  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_low <= '0;
      sum_carry <= 1'b0;
      sum_high <= '0;
      cap_gap <= 1'b0;
    end else if (capturing && !capturing_q) begin
      sum_low <= '0;
      sum_carry <= 1'b0;
      sum_high <= '0;
      cap_gap <= 1'b0;
    end else begin
      sum_carry <= 1'b0;
      sum_high <= sum_high + (SUM_BITS-17)'(sum_carry);
      if (grab) begin
        {sum_carry, sum_low} <= {1'b0, sum_low} + {1'b0, env_q};
        if (!env_valid_q) begin
          cap_gap <= 1'b1;
        end
      end
    end
  end

  assign sum = {sum_high, sum_low};

  // Remove the mean as TAPS times each sample less the sum
  // The subtraction takes two stages, the low half and its borrow first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      half_valid <= 1'b0;
      diff_valid <= 1'b0;
      magnitude_valid <= 1'b0;
    end else begin
      product_valid <= rotate;
      half_valid <= product_valid;
      diff_valid <= half_valid;
      magnitude_valid <= diff_valid;
    end
  end

  always_ff @(posedge work_clk) begin
    product <= SUM_BITS'(TAPS) * SUM_BITS'(bank[0]);
    {borrow, diff_low} <= {1'b0, product[HALF_BITS-1:0]} - {1'b0, sum[HALF_BITS-1:0]};
    product_high <= product[SUM_BITS-1:HALF_BITS];
    sum_upper <= sum[SUM_BITS-1:HALF_BITS];
    diff <= {(DIFF_BITS-HALF_BITS)'(product_high) - (DIFF_BITS-HALF_BITS)'(sum_upper)
             - (DIFF_BITS-HALF_BITS)'(borrow), diff_low};
    negative <= diff[DIFF_BITS-1];
    magnitude <= diff[DIFF_BITS-1] ? -diff : diff;
  end

  // Keep the largest magnitude and its scale
  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak <= '0;
      scale <= '0;
    end else if (cap_take) begin
      peak <= '0;
    end else if (step == STEP_PEAK && magnitude_valid && magnitude > peak) begin
      peak <= magnitude;
    end else if (step == STEP_SCALE) begin
      scale <= top_bit(peak);
    end
  end

  // Quantize each tap to sign and exponent, keeping 8 octaves below the peak
  assign exponent = 6'(top_bit(magnitude)) + 6'd7 - 6'(scale);

  always_comb begin
    code = '0;
    if (magnitude != '0 && exponent[5:3] == 3'd0) begin
      code = {negative ? 2'b11 : 2'b01, exponent[2:0]};
    end
  end

  // Drive the template bus from the loader, the threshold or the host
  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      tmpl_we <= 1'b0;
      tmpl_idx <= '0;
      tmpl_tap <= '0;
      load_idx <= '0;
      thresh_left <= '0;
      thresh_idx <= '0;
      thresh_bits <= '0;
    end else begin
      tmpl_we <= 1'b0;
      if (step == STEP_SCALE) begin
        load_idx <= '0;
      end
      if (thresh_load) begin
        thresh_left <= 3'(THRESH_PARTS);
        thresh_idx <= THRESH_INDEX;
        thresh_bits <= {3'd0, thresh};
      end
      if (step == STEP_LOAD && magnitude_valid) begin
        tmpl_we <= 1'b1;
        tmpl_idx <= load_idx;
        tmpl_tap <= code;
        load_idx <= load_idx + 5'd1;
      end else if (thresh_left != 3'd0) begin
        tmpl_we <= 1'b1;
        tmpl_idx <= thresh_idx;
        tmpl_tap <= thresh_bits[4:0];
        thresh_left <= thresh_left - 3'd1;
        thresh_idx <= thresh_idx + 5'd1;
        thresh_bits <= {5'd0, thresh_bits[34:5]};
      end else if (write && idle && (write_idx < 5'(TAPS))) begin
        tmpl_we <= 1'b1;
        tmpl_idx <= write_idx;
        tmpl_tap <= write_tap;
      end
    end
  end

  // Keep a copy of the loaded taps for reading back
  // The gate opens during reset, as for the register file.
  prd_icg u_code_icg (
    .clk     (clk),
    .en      (tmpl_we || !rst_n),
    .test_en (scan_en),
    .gclk    (code_clk)
  );

  always_ff @(posedge code_clk or negedge rst_n) begin
    if (!rst_n) begin
      codes <= '0;
    end else begin
      for (int k = 0; k < TAPS; k++) begin
        if (tmpl_idx == 5'(k)) begin
          codes[5*k +: 5] <= tmpl_tap;
        end
      end
    end
  end

endmodule
