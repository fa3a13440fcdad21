// Farrow resampler

module prd_farrow (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,

  input  logic [31:0] sample,
  input  logic        sample_valid,
  input  logic        sample_start,
  input  logic        sample_first,
  input  logic [7:0]  sample_mu,

  output logic        ahead_valid,
  output logic        ahead_start,
  output logic        ahead_first,

  output logic signed [17:0] bin_i,
  output logic signed [17:0] bin_q,
  output logic        bin_valid,
  output logic        bin_first
);

  localparam int W = 22;

  // Keep the three samples before the newest
  logic [31:0] older [3];
  logic [2:0]  fill;
  logic        window_valid;
  logic        window_start;
  logic        stage_clk;

  always_ff @(posedge stage_clk) begin
    if (sample_valid) begin
      older[0] <= sample;
      older[1] <= older[0];
      older[2] <= older[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill <= '0;
    else if (sample_valid && sample_start)
      fill <= 3'd1;
    else if (sample_valid && fill != 3'd4)
      fill <= fill + 3'd1;
  end

  // A bin is complete once three samples of its profile precede the newest,
  // and bin 0 is the first such
  assign window_valid = sample_valid & ~sample_start & (fill >= 3'd3);
  assign window_start = (fill == 3'd3);

  // Split the window into I and Q, oldest first
  logic signed [15:0] x_i [4];
  logic signed [15:0] x_q [4];

  assign x_i[0] = older[2][15:0];
  assign x_i[1] = older[1][15:0];
  assign x_i[2] = older[0][15:0];
  assign x_i[3] = sample[15:0];
  assign x_q[0] = older[2][31:16];
  assign x_q[1] = older[1][31:16];
  assign x_q[2] = older[0][31:16];
  assign x_q[3] = sample[31:16];

  // Track bins through the stages
  logic [4:1] stage_valid;
  logic [4:1] stage_first;
  logic [2:1] stage_start;
  logic [7:0] stage_mu [1:3];

  // Clock the datapath only while a sample arrives or a bin is in flight.
  // Every stage value that is later used enters with one of these high.
  prd_icg u_stage_gate (
    .clk     (clk),
    .en      (sample_valid | (|stage_valid)),
    .test_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      stage_valid <= '0;
      bin_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[3:1], window_valid};
      bin_valid <= stage_valid[4];
    end
  end

  always_ff @(posedge stage_clk) begin
    stage_first <= {stage_first[3:1], sample_first};
    stage_start <= {stage_start[1], window_start};
    stage_mu[1] <= sample_mu;
    stage_mu[2] <= stage_mu[1];
    stage_mu[3] <= stage_mu[2];
    bin_first <= stage_first[4];
  end

  assign ahead_valid = stage_valid[2];
  assign ahead_start = stage_start[2];
  assign ahead_first = stage_first[2];

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [15:0] xm1;
    logic signed [15:0] x0;
    logic signed [15:0] xp1;
    logic signed [15:0] xp2;

    assign xm1 = (part == 0) ? x_i[0] : x_q[0];
    assign x0 = (part == 0) ? x_i[1] : x_q[1];
    assign xp1 = (part == 0) ? x_i[2] : x_q[2];
    assign xp2 = (part == 0) ? x_i[3] : x_q[3];

    // Form the coefficients
    logic signed [W-1:0] c3;
    logic signed [W-1:0] c2;
    logic signed [W-1:0] c1;
    logic signed [15:0]  centre1;

    always_ff @(posedge stage_clk) begin
      c3 <= W'(xp2 - xm1) + 3 * (W'(x0) - W'(xp1));
      c2 <= 3 * (W'(xm1) + W'(xp1)) - 6 * W'(x0);
      c1 <= 6 * W'(xp1) - 2 * W'(xm1) - 3 * W'(x0) - W'(xp2);
      centre1 <= x0;
    end

    // Evaluate in Horner form, one multiply-add per stage
    logic signed [W-1:0] v2;
    logic signed [W-1:0] c1_2;
    logic signed [15:0]  centre2;
    logic signed [W-1:0] v1;
    logic signed [15:0]  centre3;
    logic signed [W-1:0] v0;

    always_ff @(posedge stage_clk) begin
      v2 <= W'((c3 * $signed({1'b0, stage_mu[1]}) + (W+9)'(c2 <<< 8)) >>> 8);
      c1_2 <= c1;
      centre2 <= centre1;
    end

    always_ff @(posedge stage_clk) begin
      v1 <= W'((v2 * $signed({1'b0, stage_mu[2]}) + (W+9)'(c1_2 <<< 8)) >>> 8);
      centre3 <= centre2;
    end

    always_ff @(posedge stage_clk) begin
      v0 <= W'((v1 * $signed({1'b0, stage_mu[3]}) + (W+9)'(6 * (W+9)'(centre3) <<< 8)) >>> 8);
    end

    // Scale by one sixth with rounding
    logic signed [17:0] result;

    always_ff @(posedge stage_clk) begin
      result <= 18'(((W+17)'(v0) * 43691 + (W+17)'(131072)) >>> 18);
    end

    if (part == 0) begin : g_i
      assign bin_i = result;
    end else begin : g_q
      assign bin_q = result;
    end
  end

endmodule
