// Two scan chains of three flops, the middle flop of chain 1 with its scan enable tied low

module scan_bad (clk,
    rst_n,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire chain0_1;
 wire chain0_2;
 wire chain1_1;
 wire chain1_2;
 wire held_low;

 sg13g2_sdfrbpq_1 first0 (.Q(chain0_1),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(scan_in[0]),
    .D(test_mode),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 middle0 (.Q(chain0_2),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(chain0_1),
    .D(test_mode),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 last0 (.Q(scan_out[0]),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(chain0_2),
    .D(test_mode),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 first1 (.Q(chain1_1),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(scan_in[1]),
    .D(test_mode),
    .SCE(scan_en));
 sg13g2_tielo tie (.L_LO(held_low));
 sg13g2_sdfrbpq_1 middle1 (.Q(chain1_2),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(chain1_1),
    .D(test_mode),
    .SCE(held_low));
 sg13g2_sdfrbpq_1 last1 (.Q(scan_out[1]),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(chain1_2),
    .D(test_mode),
    .SCE(scan_en));
endmodule
