// Peak and fractional delay

module prd_peak (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic signed [29:0] y,
  input  logic               window_next,
  input  logic signed [31:0] threshold,

  output logic [15:0]        est_delay,
  output logic               est_valid,
  output logic               est_flag
);

  // Align the window with the correlator output
  logic window;
  logic window_first;
  logic window_last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      window <= 1'b0;
    else
      window <= window_next;
  end

  // Stage flags of one estimate, from the window's end to the output
  logic [7:1] stage;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage <= '0;
    else
      stage <= {stage[6:1], window_last};
  end

  // Track the peak on a clock that runs only around the window
  logic               peak_clk;
  logic signed [29:0] y_prev;
  logic signed [29:0] y_peak;
  logic signed [29:0] y_before;
  logic signed [29:0] y_after;
  logic [7:0]         position;
  logic [7:0]         count;
  logic               after_due;
  logic               peak_at_end;
  logic               first_seen;

  prd_icg u_peak_gate (
    .clk     (clk),
    .en      (window | window_next),
    .test_en (scan_en),
    .gclk    (peak_clk)
  );

  assign window_first = window & ~first_seen;
  assign window_last = window & ~window_next;

  always_ff @(posedge peak_clk) begin
    y_prev <= y;
    first_seen <= window;
    if (window) begin
      count <= window_first ? 8'd1 : count + 8'd1;
      if (window_first || y > y_peak) begin
        y_peak <= y;
        y_before <= y_prev;
        position <= window_first ? 8'd0 : count;
        after_due <= 1'b1;
        peak_at_end <= window_last;
      end else if (after_due) begin
        y_after <= y;
        after_due <= 1'b0;
      end
    end
  end

  // Run the fraction and divider on their own gated clock
  logic div_clk;

  prd_icg u_div_gate (
    .clk     (clk),
    .en      (|stage[6:1]),
    .test_en (scan_en),
    .gclk    (div_clk)
  );

  // Take the differences and the flag
  logic signed [30:0] rise;
  logic signed [30:0] fall;
  logic               flagged;
  logic [7:0]         peak_position;

  always_ff @(posedge div_clk) begin
    if (stage[1]) begin
      rise <= 31'(y_peak) - 31'(y_before);
      fall <= 31'(y_peak) - 31'(y_after);
      flagged <= (position == 8'd0) | peak_at_end | (32'(y_peak) < threshold);
      peak_position <= position;
    end
  end

  // Divide 128 |rise - fall| by (rise + fall), two quotient bits per cycle
  // for three cycles and one bit in the fourth. The numerator never exceeds
  // the denominator, and equals it only when fall is zero.
  logic signed [30:0] difference;
  logic [30:0]        divisor;
  logic [32:0]        divisor3;
  logic [30:0]        remainder;
  logic [6:0]         quotient;
  logic               negative;
  logic               whole;

  assign difference = rise - fall;

  // A trial that is taken is below the divisor, so its bits 32 and 31 are
  // zero and only its sign is read above bit 30.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [33:0] trial1;
  logic signed [33:0] trial2;
  logic signed [33:0] trial3;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]        doubled;

  assign trial1 = $signed({1'b0, remainder, 2'b00}) - $signed(34'(divisor));
  assign trial2 = $signed({1'b0, remainder, 2'b00}) - $signed({2'b00, divisor, 1'b0});
  assign trial3 = $signed({1'b0, remainder, 2'b00}) - $signed({1'b0, divisor3});
  assign doubled = {remainder, 1'b0};

  always_ff @(posedge div_clk) begin
    if (stage[2]) begin
      negative <= difference[30];
      remainder <= difference[30] ? 31'(-difference) : difference;
      divisor <= 31'(rise + fall);
      divisor3 <= 33'(rise + fall) + {1'b0, 31'(rise + fall), 1'b0};
      whole <= (fall == '0);
      quotient <= '0;
    end else if (stage[3] || stage[4] || stage[5]) begin
      if (!trial3[33]) begin
        remainder <= 31'(trial3);
        quotient <= {quotient[4:0], 2'd3};
      end else if (!trial2[33]) begin
        remainder <= 31'(trial2);
        quotient <= {quotient[4:0], 2'd2};
      end else if (!trial1[33]) begin
        remainder <= 31'(trial1);
        quotient <= {quotient[4:0], 2'd1};
      end else begin
        remainder <= {remainder[28:0], 2'b00};
        quotient <= {quotient[4:0], 2'd0};
      end
    end else if (stage[6]) begin
      quotient <= {quotient[5:0], doubled >= {1'b0, divisor}};
    end
  end

  // Add the signed fraction to the peak position
  logic [8:0] fraction;

  always_comb begin
    if (flagged)
      fraction = '0;
    else if (whole)
      fraction = 9'd128;
    else if (negative)
      fraction = 9'(-{2'b00, quotient});
    else
      fraction = {2'b00, quotient};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      est_valid <= 1'b0;
    else
      est_valid <= stage[7];
  end

  always_ff @(posedge clk) begin
    if (stage[7])
      est_delay <= {peak_position, 8'd0} + {{7{fraction[8]}}, fraction};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      est_flag <= 1'b0;
    else if (stage[7])
      est_flag <= flagged;
  end

endmodule
