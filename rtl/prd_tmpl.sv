// Template capture and quantization

module prd_tmpl #(
  parameter int TAPS = 16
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
  // cap_take comes in cycle T + 2, so the wait runs two cycles past CAP_OFF.
  localparam logic [8:0] OFFSET_EXTRA = 9'd2;

  // Three pipeline stages lie between the bank and a finished magnitude
  localparam int PASS_CYCLES = TAPS + 3;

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
  logic                   bank_en;
  logic                   bank_clk;
  logic [16:0]            env_q;
  logic                   env_valid_q;
  logic [16:0]            bank [TAPS];
  logic [SUM_BITS-1:0]    sum;
  logic                   product_valid;
  logic [SUM_BITS-1:0]    product;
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

  // Find the position of the highest set bit
  function automatic logic [4:0] top_bit(input logic [DIFF_BITS-1:0] value);
    top_bit = '0;
    for (int b = 0; b < DIFF_BITS; b++) begin
      if (value[b]) begin
        top_bit = 5'(b);
      end
    end
  endfunction

  assign grab = ((step == STEP_WAIT) && (count == 9'd0)) || (step == STEP_GRAB);
  assign rotate = ((step == STEP_PEAK) || (step == STEP_LOAD)) && (count < 9'(TAPS));
  assign bank_en = (step == STEP_WAIT) || grab || rotate;

  // Step through capture, peak search and loading
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      count <= '0;
      cap_done <= 1'b0;
    end else begin
      cap_done <= 1'b0;
      if (!capturing) begin
        step <= STEP_IDLE;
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
              count <= 9'd1;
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

  // Capture and rotate the envelope samples through a gated bank
  prd_icg u_bank_icg (
    .clk     (clk),
    .en      (bank_en),
    .test_en (scan_en),
    .gclk    (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    env_q <= env_data;
    env_valid_q <= env_valid;
    if (grab || rotate) begin
      for (int k = 0; k < TAPS - 1; k++) begin
        bank[k] <= bank[k + 1];
      end
      bank[TAPS - 1] <= grab ? env_q : bank[0];
    end
  end

  // Sum the captured samples and note any gap since the capture command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing_q <= 1'b0;
    end else begin
      capturing_q <= capturing;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
      cap_gap <= 1'b0;
    end else if (capturing && !capturing_q) begin
      sum <= '0;
      cap_gap <= 1'b0;
    end else if (grab) begin
      sum <= sum + SUM_BITS'(env_q);
      if (!env_valid_q) begin
        cap_gap <= 1'b1;
      end
    end
  end

  // Remove the mean as TAPS times each sample less the sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      diff_valid <= 1'b0;
      magnitude_valid <= 1'b0;
    end else begin
      product_valid <= rotate;
      diff_valid <= product_valid;
      magnitude_valid <= diff_valid;
    end
  end

  always_ff @(posedge clk) begin
    product <= SUM_BITS'(TAPS) * SUM_BITS'(bank[0]);
    diff <= DIFF_BITS'(product) - DIFF_BITS'(sum);
    negative <= diff[DIFF_BITS-1];
    magnitude <= diff[DIFF_BITS-1] ? -diff : diff;
  end

  // Keep the largest magnitude and its scale
  always_ff @(posedge clk or negedge rst_n) begin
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
  always_ff @(posedge clk or negedge rst_n) begin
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
