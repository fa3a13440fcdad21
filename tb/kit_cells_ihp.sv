// IHP cell models for simulation

// Flip-flop with active-low asynchronous reset
module sg13g2_dfrbpq_1 (
  input  logic CLK,
  input  logic D,
  input  logic RESET_B,
  output logic Q
);

  always_ff @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= D;
  end

endmodule

// Integrated clock gate, enable latched while the clock is low
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK)
      enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
