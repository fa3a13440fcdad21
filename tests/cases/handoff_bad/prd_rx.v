module prd_rx (clk);
 input clk;
endmodule
