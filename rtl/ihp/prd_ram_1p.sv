// Single-port RAM, IHP

module prd_ram_1p #(
  parameter int WORDS = 256,
  parameter int BITS = 64,
  localparam int AW = $clog2(WORDS)
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          men,
  input  logic          wen,
  input  logic          ren,
  input  logic [AW-1:0] addr,
  input  logic [BITS-1:0] din,
  output logic [BITS-1:0] dout,

  input  logic          bist_en,
  input  logic          bist_men,
  input  logic          bist_wen,
  input  logic          bist_ren,
  input  logic [AW-1:0] bist_addr,
  input  logic [BITS-1:0] bist_din
);

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({BITS{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({BITS{1'b1}})
  );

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
      else $error("prd_ram_1p: checks never started, rst_n never low for 8 edges");

  // Check that no port is enabled in the cycle before or after BIST_EN
  // changes, as the macro requires, in reset too, since a reset can fall in
  // the middle of a memory test. An unknown BIST_EN passes.
  logic any_men;
  assign any_men = men | bist_men;

  assert property (@(posedge clk)
    !(checks_on || low_edges >= 8) || ((bist_en ^ $past(bist_en)) !== 1'b1) || ((any_men | $past(any_men)) === 1'b0))
    else $error("prd_ram_1p: memory access next to a BIST_EN change");
`endif

endmodule
