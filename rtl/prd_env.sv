// Envelope stage

module prd_env (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  input  logic        sample_valid,

  output logic [16:0] env,
  output logic        env_valid
);

  // Take magnitudes, with a gap sample as zero
  logic [16:0] magnitude_i;
  logic [16:0] magnitude_q;
  logic        magnitude_valid;

  always_ff @(posedge clk) begin
    if (!sample_valid) begin
      magnitude_i <= '0;
      magnitude_q <= '0;
    end else begin
      magnitude_i <= sample_i[15] ? 17'(-$signed({1'b1, sample_i})) : {1'b0, sample_i};
      magnitude_q <= sample_q[15] ? 17'(-$signed({1'b1, sample_q})) : {1'b0, sample_q};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      magnitude_valid <= 1'b0;
    else
      magnitude_valid <= sample_valid;
  end

  // Add the larger magnitude and half the smaller
  logic [16:0] larger;
  logic [16:0] smaller;

  assign larger = (magnitude_i >= magnitude_q) ? magnitude_i : magnitude_q;
  assign smaller = (magnitude_i >= magnitude_q) ? magnitude_q : magnitude_i;

  always_ff @(posedge clk) begin
    env <= larger + (smaller >> 1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      env_valid <= 1'b0;
    else
      env_valid <= magnitude_valid;
  end

endmodule
