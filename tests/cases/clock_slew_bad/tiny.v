module tiny (clk, rst_n, d, q);
 input clk;
 input rst_n;
 input d;
 output q;
 wire clk_root;
 wire clk_light;
 wire clk_heavy;
 wire first;

 sg13g2_buf_4 u_root (.A(clk), .X(clk_root));
 sg13g2_buf_2 u_light (.A(clk_root), .X(clk_light));
 sg13g2_buf_1 u_heavy (.A(clk_root), .X(clk_heavy));
 sg13g2_dfrbpq_1 u_first (.CLK(clk_light), .RESET_B(rst_n), .D(d), .Q(first));
 sg13g2_dfrbpq_1 u_second (.CLK(clk_heavy), .RESET_B(rst_n), .D(first), .Q(q));
endmodule
