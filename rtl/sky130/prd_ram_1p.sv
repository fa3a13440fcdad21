// Single-port RAM, sky130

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

  // Select the memory test port onto the functional port
  logic          port_men;
  logic          port_wen;
  logic          port_ren;
  logic [AW-1:0] port_addr;
  logic [BITS-1:0] port_din;

  assign port_men = bist_en ? bist_men : men;
  assign port_wen = bist_en ? bist_wen : wen;
  assign port_ren = bist_en ? bist_ren : ren;
  assign port_addr = bist_en ? bist_addr : addr;
  assign port_din = bist_en ? bist_din : din;

  // Split the word over two 32-bit macros on their read-write port. Their
  // read-only ports are left unused.
  /* verilator lint_off PINCONNECTEMPTY */
  logic          select_n;
  logic [BITS-1:0] macro_dout;

  assign select_n = ~(port_men & (port_wen | port_ren));

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro_low (
    .clk0   (clk),
    .csb0   (select_n),
    .web0   (~port_wen),
    .wmask0 (4'hf),
    .addr0  (port_addr),
    .din0   (port_din[31:0]),
    .dout0  (macro_dout[31:0]),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  ({AW{1'b0}}),
    .dout1  ()
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro_high (
    .clk0   (clk),
    .csb0   (select_n),
    .web0   (~port_wen),
    .wmask0 (4'hf),
    .addr0  (port_addr),
    .din0   (port_din[63:32]),
    .dout0  (macro_dout[63:32]),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  ({AW{1'b0}}),
    .dout1  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Hold read data until the next read, as the IHP macro does. The macros
  // drive their outputs only from the falling edge after a read to the next
  // rising edge. A write with read enable returns the written word, as a
  // write-through does on IHP.
  logic          port_read;
  logic [BITS-1:0] port_hold;

  always_ff @(posedge clk) begin
    port_read <= port_men & port_ren & ~port_wen;
  end

  always_ff @(posedge clk) begin
    if (port_men & port_ren & port_wen)
      port_hold <= port_din;
    else if (port_read)
      port_hold <= macro_dout;
  end

  assign dout = port_read ? macro_dout : port_hold;

endmodule
