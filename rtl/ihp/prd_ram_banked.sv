// Banked RAM with one write and one read port, IHP

module prd_ram_banked #(
  parameter int WORDS = 512,
  parameter int BITS = 32,
  localparam int AW = $clog2(WORDS)
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          w_men,
  input  logic [AW-1:0] w_addr,
  input  logic [BITS-1:0] w_din,

  input  logic          r_men,
  input  logic [AW-1:0] r_addr,
  output logic [BITS-1:0] r_dout,

  input  logic          bist_en,
  input  logic [1:0]    bist_men,
  input  logic          bist_wen,
  input  logic          bist_ren,
  input  logic [AW-2:0] bist_addr,
  input  logic [BITS-1:0] bist_din
);

  // Word k lives in bank k[0] at k[AW-1:1]. Each access enables only its
  // bank, and the two accesses of a cycle go to different banks.
  logic [1:0]      bank_men;
  logic [1:0]      bank_wen;
  logic [1:0]      bank_ren;
  logic [AW-2:0]   bank_addr [2];
  logic [BITS-1:0] bank_dout [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic write_here;
    logic read_here;

    assign write_here = w_men & (w_addr[0] == 1'(bank));
    assign read_here = r_men & (r_addr[0] == 1'(bank));
    assign bank_men[bank] = write_here | read_here;
    assign bank_wen[bank] = write_here;
    assign bank_ren[bank] = read_here;
    assign bank_addr[bank] = write_here ? w_addr[AW-1:1] : r_addr[AW-1:1];

    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (bank_men[bank]),
      .A_WEN       (bank_wen[bank]),
      .A_REN       (bank_ren[bank]),
      .A_ADDR      (bank_addr[bank]),
      .A_DIN       (w_din),
      .A_DLY       (1'b1),
      .A_DOUT      (bank_dout[bank]),
      .A_BM        ({BITS{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_men[bank]),
      .A_BIST_WEN  (bist_wen),
      .A_BIST_REN  (bist_ren),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  (bist_din),
      .A_BIST_BM   ({BITS{1'b1}})
    );
  end

  // Take the read data from the bank of the last read, functional or test.
  // A bank keeps its output until its next read.
  logic read_bank;

  always_ff @(posedge clk) begin
    if (bist_en ? (bist_men[0] ^ bist_men[1]) & bist_ren : r_men)
      read_bank <= bist_en ? bist_men[1] : r_addr[0];
  end

  assign r_dout = bank_dout[read_bank];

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
      else $error("prd_ram_banked (IHP): checks never started, rst_n never low for 8 edges");

  // Check that the write and the read of a cycle use different banks, only
  // while the reset is known and high.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(checks_on || low_edges >= 8) || !(w_men && r_men && !bist_en) || (w_addr[0] !== r_addr[0]))
    else $error("prd_ram_banked (IHP): write and read of one bank in one cycle");

  // Check that no port is enabled in the cycle before or after BIST_EN
  // changes, as the macros require, in reset too, since a reset can fall in
  // the middle of a memory test. An unknown BIST_EN passes.
  logic any_men;
  assign any_men = w_men | r_men | (|bist_men);

  assert property (@(posedge clk)
    !(checks_on || low_edges >= 8) || ((bist_en ^ $past(bist_en)) !== 1'b1) || ((any_men | $past(any_men)) === 1'b0))
    else $error("prd_ram_banked (IHP): memory access next to a BIST_EN change");
`endif

endmodule
