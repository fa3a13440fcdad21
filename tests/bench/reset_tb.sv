// Four-state reset bench

`timescale 1ns / 1ps

module prd_reset_tb;

  localparam real CLK_PERIOD = 8.51;
  localparam real REG_PERIOD = 40.0;
  localparam int RESET_CLK_CYCLES = 16;
  localparam int RESET_REG_CYCLES = 8;
  localparam int WATCH_CYCLES = 1200;
  localparam int REG_TIMEOUT = 40;
  localparam int REPORT_LIMIT = 2;
  localparam logic [31:0] ID_VALUE = 32'h5052_4403;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // Host side of the register port, unknown until the first access
  logic cfg_req = 1'b0;
  logic cfg_we = 1'bx;
  logic [7:0] cfg_addr = 8'bx;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic [1:0] m_axis_tuser;
  logic [63:0] mbist_dout;
  logic [5:0] scan_out;

  // Every data input stays unknown, and every control input is idle
  prd_top dut (
    .clk           (clk),
    .reg_clk       (reg_clk),
    .rst_n         (rst_n),
    .reg_rst_n     (reg_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (6'bx),
    .scan_out      (scan_out),
    .rx0_i         (16'bx),
    .rx0_q         (16'bx),
    .rx0_valid     (1'b1),
    .rx1_i         (16'bx),
    .rx1_q         (16'bx),
    .rx1_valid     (1'b1),
    .rx2_i         (16'bx),
    .rx2_q         (16'bx),
    .rx2_valid     (1'b1),
    .rx3_i         (16'bx),
    .rx3_q         (16'bx),
    .rx3_valid     (1'b1),
    .trig          (1'b0),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (32'bx),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .mbist_en      (1'b0),
    .mbist_sel     (5'bx),
    .mbist_a_men   (1'b0),
    .mbist_a_wen   (1'b0),
    .mbist_a_ren   (1'b0),
    .mbist_a_addr  (9'bx),
    .mbist_b_men   (1'b0),
    .mbist_b_ren   (1'b0),
    .mbist_b_addr  (9'bx),
    .mbist_din     (32'bx),
    .mbist_dout    (mbist_dout)
  );

  // Control outputs on clk: the top's stream controls, then each partition's
  // A flat netlist keeps no partition ports, so only the top's are watched there.
`ifdef FLAT_NETLIST
  localparam int CLK_WATCHED = 4;
  wire [CLK_WATCHED-1:0] clk_outputs = {m_axis_tuser, m_axis_tlast, m_axis_tvalid};
  string clk_names [CLK_WATCHED] = '{"m_axis_tvalid", "m_axis_tlast", "m_axis_tuser[0]", "m_axis_tuser[1]"};
`else
  localparam int CLK_WATCHED = 24;
  wire [CLK_WATCHED-1:0] clk_outputs = {
    dut.u_rx3.ret_valid, dut.u_rx3.gap, dut.u_rx3.env_valid, dut.u_rx3.est_flag, dut.u_rx3.est_valid,
    dut.u_rx2.ret_valid, dut.u_rx2.gap, dut.u_rx2.env_valid, dut.u_rx2.est_flag, dut.u_rx2.est_valid,
    dut.u_rx1.ret_valid, dut.u_rx1.gap, dut.u_rx1.env_valid, dut.u_rx1.est_flag, dut.u_rx1.est_valid,
    dut.u_rx0.ret_valid, dut.u_rx0.gap, dut.u_rx0.env_valid, dut.u_rx0.est_flag, dut.u_rx0.est_valid,
    m_axis_tuser, m_axis_tlast, m_axis_tvalid};
  string clk_names [CLK_WATCHED] = '{"m_axis_tvalid", "m_axis_tlast", "m_axis_tuser[0]", "m_axis_tuser[1]",
    "u_rx0.est_valid", "u_rx0.est_flag", "u_rx0.env_valid", "u_rx0.gap", "u_rx0.ret_valid",
    "u_rx1.est_valid", "u_rx1.est_flag", "u_rx1.env_valid", "u_rx1.gap", "u_rx1.ret_valid",
    "u_rx2.est_valid", "u_rx2.est_flag", "u_rx2.env_valid", "u_rx2.gap", "u_rx2.ret_valid",
    "u_rx3.est_valid", "u_rx3.est_flag", "u_rx3.env_valid", "u_rx3.gap", "u_rx3.ret_valid"};
`endif

  int errors = 0;
  int reported [CLK_WATCHED + 1];
  real known_from [CLK_WATCHED + 1];
  bit watch_clk = 1'b0;
  bit watch_reg = 1'b0;
  longint cycle = 0;

  task automatic unknown(input int index, input string name, input logic value);
    errors++;
    known_from[index] = -1.0;
    if (reported[index] < REPORT_LIMIT)
      $display("ERROR %0.2f ns: %s is %b after reset", $realtime, name, value);
    reported[index]++;
  endtask

  // Clocks, with reg_clk offset so that the two drift against each other
  initial begin
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // Note the first time each output is known
  initial begin
    for (int k = 0; k <= CLK_WATCHED; k++) begin
      known_from[k] = -1.0;
      reported[k] = 0;
    end
  end

  always @(negedge clk) begin
    cycle <= cycle + 1;
    for (int k = 0; k < CLK_WATCHED; k++) begin
      if ($isunknown(clk_outputs[k]))
        if (watch_clk)
          unknown(k, clk_names[k], clk_outputs[k]);
        else
          known_from[k] = -1.0;
      else if (known_from[k] < 0.0 && reported[k] == 0)
        known_from[k] = $realtime;
    end
  end

  always @(negedge reg_clk) begin
    if ($isunknown(cfg_ack))
      if (watch_reg)
        unknown(CLK_WATCHED, "cfg_ack", cfg_ack);
      else
        known_from[CLK_WATCHED] = -1.0;
    else if (known_from[CLK_WATCHED] < 0.0 && reported[CLK_WATCHED] == 0)
      known_from[CLK_WATCHED] = $realtime;
  end

  // Hold each reset for its minimum length from time 0, then watch the outputs
  initial begin
    $display("reset: rst_n for %0d clk cycles, reg_rst_n for %0d reg_clk cycles, from an unknown state",
             RESET_CLK_CYCLES, RESET_REG_CYCLES);
    fork
      begin
        repeat (RESET_CLK_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        watch_clk = 1'b1;
        $display("reset: rst_n released at %0.2f ns", $realtime);
      end
      begin
        repeat (RESET_REG_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        watch_reg = 1'b1;
        $display("reset: reg_rst_n released at %0.2f ns", $realtime);
      end
    join
  end

  // Read ID once the 512-sample warm-up has passed, to show the port leaves reset working
  task automatic read_id();
    int waited;
    @(negedge reg_clk);
    cfg_we = 1'b0;
    cfg_addr = 8'h00;
    cfg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < REG_TIMEOUT);
    if (cfg_ack !== 1'b1) begin
      errors++;
      $display("ERROR no cfg_ack for a read of ID after reset");
    end else if (cfg_rdata !== ID_VALUE) begin
      errors++;
      $display("ERROR ID read %h after reset, want %h", cfg_rdata, ID_VALUE);
    end else begin
      $display("reset: ID read %h in %0d reg_clk cycles", cfg_rdata, waited);
    end
    @(negedge reg_clk);
    cfg_req = 1'b0;
    repeat (4) @(posedge reg_clk);
  endtask

  initial begin
    wait (watch_clk && watch_reg);
    repeat (WATCH_CYCLES) @(posedge clk);
    read_id();
    $display("reset: watched %0d clk cycles", cycle);
`ifdef FLAT_NETLIST
    $display("reset: flat netlist, partition outputs not visible");
`endif
    for (int k = 0; k <= CLK_WATCHED; k++) begin
      string name;
      name = k == CLK_WATCHED ? "cfg_ack" : clk_names[k];
      if (known_from[k] < 0.0)
        $display("reset: %-16s unknown %0d times", name, reported[k]);
      else
        $display("reset: %-16s known from %0.2f ns", name, known_from[k]);
    end
    if (errors == 0)
      $display("RESET PASS");
    else
      $display("RESET FAIL (%0d unknown samples)", errors);
    $finish;
  end

endmodule
