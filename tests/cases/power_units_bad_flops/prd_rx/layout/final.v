module prd_rx (clk,
    rst_n,
    scan_en,
    scan_in,
    count_en);
 input clk;
 input rst_n;
 input scan_en;
 input scan_in;
 input count_en;

 wire clknet_0_clk;
 wire count_clk;
 wire count0;
 wire count1;
 wire next0;
 wire next1;
 wire flag;

 sg13g2_buf_4 clkbuf_0_clk (.A(clk),
    .X(clknet_0_clk));
 sg13g2_slgcp_1 \u_cnt.u_gate.u_cell  (.GATE(count_en),
    .SCE(scan_en),
    .CLK(clknet_0_clk),
    .GCLK(count_clk));
 sg13g2_sdfrbpq_1 \u_cnt.count[0]  (.Q(count0),
    .CLK(count_clk),
    .RESET_B(rst_n),
    .SCD(scan_in),
    .D(next0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_cnt.count[1]  (.Q(count1),
    .CLK(count_clk),
    .RESET_B(rst_n),
    .SCD(count0),
    .D(next1),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_cnt.flag  (.Q(flag),
    .CLK(clknet_0_clk),
    .RESET_B(rst_n),
    .SCD(count1),
    .D(count1),
    .SCE(scan_en));
 sg13g2_xor2_1 \u_cnt.add  (.A(count0),
    .B(count1),
    .X(next1));
 sg13g2_inv_1 \u_cnt.inc  (.A(count0),
    .Y(next0));
endmodule
