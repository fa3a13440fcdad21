// Two-port RAM in two halves, IHP

module prd_ram_2p #(
  parameter int WORDS = 512,
  parameter int BITS = 32,
  localparam int AW = $clog2(WORDS),
  localparam int HALF = BITS / 2
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          a_men,
  input  logic          a_wen,
  input  logic [AW-1:0] a_addr,
  input  logic [BITS-1:0] a_din,
  output logic [BITS-1:0] a_dout,

  input  logic          b_men,
  input  logic          b_ren,
  input  logic [AW-1:0] b_addr,
  output logic [BITS-1:0] b_dout,

  input  logic          bist_en,
  input  logic [1:0]    bist_a_men,
  input  logic          bist_a_wen,
  input  logic          bist_a_ren,
  input  logic [AW-1:0] bist_a_addr,
  input  logic [HALF-1:0] bist_a_din,
  input  logic [1:0]    bist_b_men,
  input  logic          bist_b_ren,
  input  logic [AW-1:0] bist_b_addr
);

  // One macro for each half of the word, at the same addresses. Port A
  // writes and port B reads in function; masks are unused.
  for (genvar half = 0; half < 2; half++) begin : g_half
    RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (a_men),
      .A_WEN       (a_wen),
      .A_REN       (1'b0),
      .A_ADDR      (a_addr),
      .A_DIN       (a_din[HALF*half +: HALF]),
      .A_DLY       (1'b1),
      .A_DOUT      (a_dout[HALF*half +: HALF]),
      .A_BM        ({HALF{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_a_men[half]),
      .A_BIST_WEN  (bist_a_wen),
      .A_BIST_REN  (bist_a_ren),
      .A_BIST_ADDR (bist_a_addr),
      .A_BIST_DIN  (bist_a_din),
      .A_BIST_BM   ({HALF{1'b1}}),
      .B_CLK       (clk),
      .B_MEN       (b_men),
      .B_WEN       (1'b0),
      .B_REN       (b_ren),
      .B_ADDR      (b_addr),
      .B_DIN       ({HALF{1'b0}}),
      .B_DLY       (1'b1),
      .B_DOUT      (b_dout[HALF*half +: HALF]),
      .B_BM        ({HALF{1'b1}}),
      .B_BIST_CLK  (clk),
      .B_BIST_EN   (bist_en),
      .B_BIST_MEN  (bist_b_men[half]),
      .B_BIST_WEN  (1'b0),
      .B_BIST_REN  (bist_b_ren),
      .B_BIST_ADDR (bist_b_addr),
      .B_BIST_DIN  ({HALF{1'b0}}),
      .B_BIST_BM   ({HALF{1'b1}})
    );
  end

  // Start the checks once rst_n has been low at eight successive edges, and
  // keep them on through every later reset. The BIST enables hold zero from
  // the third cycle of a reset, and the other five edges are margin.
`ifndef SYNTHESIS
  bit checks_on = 1'b0;
  int unsigned low_edges = 0;

  always @(posedge clk) begin
    low_edges <= (rst_n === 1'b0) ? low_edges + 1 : 0;
    checks_on <= checks_on || low_edges >= 8;
  end

  // Each check reads the start condition in its body, where every simulator
  // takes the values sampled before the edge. Verilator reads a disable iff
  // after the edge's update, which started the checks one edge late there.

  // Fail a run that ends before the checks started
  final
    assert (checks_on)
      else $error("prd_ram_2p: checks never started, rst_n never low for 8 edges");

  // Check that no port is enabled in the cycle before or after BIST_EN
  // changes, as the macros require, in reset too, since a reset can fall in
  // the middle of a memory test. An unknown BIST_EN passes.
  logic any_men;
  assign any_men = a_men | b_men | (|bist_a_men) | (|bist_b_men);

  assert property (@(posedge clk)
    !(checks_on || low_edges >= 8) || ((bist_en ^ $past(bist_en)) !== 1'b1) || ((any_men | $past(any_men)) === 1'b0))
    else $error("prd_ram_2p: memory access next to a BIST_EN change");
`endif

endmodule
