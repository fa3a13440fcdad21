// Synchronizer, IHP

module prd_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic [STAGES:0] chain;

  assign chain[0] = d;

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    sg13g2_dfrbpq_1 u_flop (
      .CLK     (clk),
      .D       (chain[i]),
      .RESET_B (rst_n),
      .Q       (chain[i+1])
    );
  end

  assign q = chain[STAGES];

endmodule
