// Two-port RAM in two halves, sky130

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

  // Select the memory test port onto the functional ports. One macro holds
  // both halves, and a test write masks the other half's bytes.
  logic          port0_men;
  logic          port0_wen;
  logic          port0_ren;
  logic [3:0]    port0_mask;
  logic [AW-1:0] port0_addr;
  logic [BITS-1:0] port0_din;
  logic          port1_men;
  logic          port1_ren;
  logic [AW-1:0] port1_addr;

  assign port0_men = bist_en ? |bist_a_men : a_men;
  assign port0_wen = bist_en ? bist_a_wen : a_wen;
  assign port0_ren = bist_en ? bist_a_ren : 1'b0;
  assign port0_mask = bist_en ? {{2{bist_a_men[1]}}, {2{bist_a_men[0]}}} : 4'hf;
  assign port0_addr = bist_en ? bist_a_addr : a_addr;
  assign port0_din = bist_en ? {bist_a_din, bist_a_din} : a_din;
  assign port1_men = bist_en ? |bist_b_men : b_men;
  assign port1_ren = bist_en ? bist_b_ren : b_ren;
  assign port1_addr = bist_en ? bist_b_addr : b_addr;

  // Port 0 reads and writes, port 1 reads
  logic [BITS-1:0] port0_dout;
  logic [BITS-1:0] port1_dout;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~(port0_men & (port0_wen | port0_ren))),
    .web0   (~port0_wen),
    .wmask0 (port0_mask),
    .addr0  (port0_addr),
    .din0   (port0_din),
    .dout0  (port0_dout),
    .clk1   (clk),
    .csb1   (~(port1_men & port1_ren)),
    .addr1  (port1_addr),
    .dout1  (port1_dout)
  );

  // Hold read data until the next read, as the IHP macros do. The macro
  // drives its output only from the falling edge after a read to the next
  // rising edge, so the output is taken from the macro in that cycle and from
  // the hold register afterwards. A write with read enable returns the
  // written word, as a write-through does on IHP.
  logic          port0_read;
  logic          port1_read;
  logic [BITS-1:0] port0_hold;
  logic [BITS-1:0] port1_hold;

  always_ff @(posedge clk) begin
    port0_read <= port0_men & port0_ren & ~port0_wen;
    port1_read <= port1_men & port1_ren;
  end

  always_ff @(posedge clk) begin
    if (port0_men & port0_ren & port0_wen)
      port0_hold <= port0_din;
    else if (port0_read)
      port0_hold <= port0_dout;
  end

  always_ff @(posedge clk) begin
    if (port1_read)
      port1_hold <= port1_dout;
  end

  assign a_dout = port0_read ? port0_dout : port0_hold;
  assign b_dout = port1_read ? port1_dout : port1_hold;

endmodule
