// Trigger and beat log of the top-level testbench

`timescale 1ns / 1ps

module prd_beat_log (
  input logic        clk,
  input longint      cycle,
  input logic        trig,
  input logic        tvalid,
  input logic        tready,
  input logic        tlast,
  input logic [1:0]  tuser,
  input logic [63:0] tdata
);

  logic trig_before = 1'b1;

  // Read each cycle's pins in its middle, where the bench's cycle count is that cycle's
  always @(negedge clk) begin
    if (trig === 1'b1 && trig_before !== 1'b1)
      $display("TRIG %0d", cycle);
    trig_before <= trig;
    if (tvalid === 1'b1 && tready === 1'b1)
      $display("BEAT %0d %0d %b %h", cycle, tuser, tlast, tdata);
  end

endmodule

bind prd_tb prd_beat_log u_beat_log (
  .clk    (clk),
  .cycle  (cycle),
  .trig   (trig),
  .tvalid (m_axis_tvalid),
  .tready (m_axis_tready),
  .tlast  (m_axis_tlast),
  .tuser  (m_axis_tuser),
  .tdata  (m_axis_tdata)
);
