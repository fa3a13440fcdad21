module tiny_top (clk, rst_n, d, q);
 input clk;
 input rst_n;
 input d;
 output q;
 wire first;
 wire late_clk;
 wire later_clk;

 tiny_rx u_rx0 (.clk(clk), .rst_n(rst_n), .d(d), .q(first));
 sg13g2_dlygate4sd3_1 u_delay0 (.A(clk), .X(late_clk));
 sg13g2_dlygate4sd3_1 u_delay1 (.A(late_clk), .X(later_clk));
 tiny_rx u_rx1 (.clk(later_clk), .rst_n(rst_n), .d(first), .q(q));
endmodule
