// Delay correction

module prd_dcorr (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            clear,

  // estimates, captured next to each partition
  input  logic [3:0][15:0] est_delay,
  input  logic [3:0]       est_valid,
  input  logic [3:0]       est_flag,

  // corrected delays, driven back next to each partition
  output logic [3:0][16:0] dly_delay,
  output logic             dly_valid,

  // last estimates for the registers and the log
  output logic [3:0][15:0] est_last,
  output logic [3:0]       flag_last,
  output logic [3:0]       est_seen,
  output logic             log_write
);

  logic [3:0]       low_borrow;
  logic [3:0][7:0]  low_diff;
  logic [3:0][8:0]  high_diff;
  logic [3:0][8:0]  high_diff_less;
  logic             estimate_clk;

  // Subtract the reference receiver's estimate from every receiver's
  // The upper byte is formed for both borrows and picked by the lower one,
  // so that the long wires into and out of this stage keep most of the cycle.
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      {low_borrow[n], low_diff[n]} = {1'b0, est_delay[n][7:0]} - {1'b0, est_delay[0][7:0]};
      high_diff[n] = {1'b0, est_delay[n][15:8]} - {1'b0, est_delay[0][15:8]};
      high_diff_less[n] = {1'b0, est_delay[n][15:8]} + {1'b1, ~est_delay[0][15:8]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dly_valid <= 1'b0;
      log_write <= 1'b0;
    end else begin
      dly_valid <= est_valid[0];
      log_write <= est_valid[0];
    end
  end

  // Clock the delays and the last estimates once per repetition, and in reset
  prd_icg u_estimate_gate (
    .clk     (clk),
    .en      (est_valid[0] || !rst_n),
    .test_en (scan_en),
    .gclk    (estimate_clk)
  );

  always_ff @(posedge estimate_clk or negedge rst_n) begin
    if (!rst_n) begin
      dly_delay <= '0;
      est_last <= '0;
      flag_last <= '0;
    end else if (est_valid[0]) begin
      for (int n = 0; n < 4; n++) begin
        dly_delay[n] <= {low_borrow[n] ? high_diff_less[n] : high_diff[n], low_diff[n]};
        est_last[n] <= est_delay[n];
        flag_last[n] <= est_flag[n];
      end
    end
  end

  // Note which receivers gave an estimate since the run was armed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_seen <= '0;
    end else if (clear) begin
      est_seen <= '0;
    end else begin
      est_seen <= est_seen | est_valid;
    end
  end

endmodule
