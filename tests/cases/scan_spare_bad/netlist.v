// One scan chain of two flops, beside a spare flop that the functional clock drives instead of a tie cell

module scan_spare_bad (clk,
    rst_n,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire chain0_1;
 wire held_low;

 sg13g2_sdfrbpq_1 first0 (.Q(chain0_1),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(scan_in[0]),
    .D(test_mode),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 last0 (.Q(scan_out[0]),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(chain0_1),
    .D(test_mode),
    .SCE(scan_en));
 sg13g2_tielo tie (.L_LO(held_low));
 sg13g2_sdfrbpq_1 spare_flop (.Q(),
    .CLK(clk),
    .RESET_B(held_low),
    .SCD(held_low),
    .D(held_low),
    .SCE(held_low));
endmodule
