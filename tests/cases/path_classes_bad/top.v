module tiny_top (clk, rst_n, d, q);
 input clk;
 input rst_n;
 input d;
 output q;
 wire first;
 wire middle;

 tiny_rx u_rx0 (.clk(clk), .rst_n(rst_n), .d(d), .q(first));
 sg13g2_buf_1 u_buffer (.A(first), .X(middle));
 tiny_rx u_rx1 (.clk(clk), .rst_n(rst_n), .d(middle), .q(q));
endmodule
