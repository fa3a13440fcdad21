// Banked RAM with one write and one read port, sky130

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

  // One macro holds both banks, with the bank as address bit 0. Writes take
  // the read-write port and reads the read port, also in memory test.
  logic          port0_men;
  logic [AW-1:0] port0_addr;
  logic [BITS-1:0] port0_din;
  logic          port1_men;
  logic [AW-1:0] port1_addr;

  assign port0_men = bist_en ? (|bist_men) & bist_wen : w_men;
  assign port0_addr = bist_en ? {bist_addr, bist_men[1]} : w_addr;
  assign port0_din = bist_en ? bist_din : w_din;
  assign port1_men = bist_en ? (|bist_men) & bist_ren : r_men;
  assign port1_addr = bist_en ? {bist_addr, bist_men[1]} : r_addr;

  /* verilator lint_off PINCONNECTEMPTY */
  logic [BITS-1:0] port1_dout;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~port0_men),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (port0_addr),
    .din0   (port0_din),
    .dout0  (),
    .clk1   (clk),
    .csb1   (~port1_men),
    .addr1  (port1_addr),
    .dout1  (port1_dout)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Hold read data until the next read, as the IHP banks do. The macro
  // drives its output only from the falling edge after a read to the next
  // rising edge.
  logic          port1_read;
  logic [BITS-1:0] port1_hold;

  always_ff @(posedge clk) begin
    port1_read <= port1_men;
  end

  always_ff @(posedge clk) begin
    if (port1_read)
      port1_hold <= port1_dout;
  end

  assign r_dout = port1_read ? port1_dout : port1_hold;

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
      else $error("prd_ram_banked (sky130): checks never started, rst_n never low for 8 edges");

  // Check that the write and the read of a cycle use different banks, only
  // while the reset is known and high.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(checks_on || low_edges >= 8) || !(w_men && r_men && !bist_en) || (w_addr[0] !== r_addr[0]))
    else $error("prd_ram_banked (sky130): write and read of one bank in one cycle");
`endif

endmodule
