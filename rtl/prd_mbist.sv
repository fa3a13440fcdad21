// Memory test port

module prd_mbist (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // port group at the north edge
  input  logic            mbist_en,
  input  logic [4:0]      mbist_sel,
  input  logic            mbist_a_men,
  input  logic            mbist_a_wen,
  input  logic            mbist_a_ren,
  input  logic [8:0]      mbist_a_addr,
  input  logic            mbist_b_men,
  input  logic            mbist_b_ren,
  input  logic [8:0]      mbist_b_addr,
  input  logic [31:0]     mbist_din,
  output logic [63:0]     mbist_dout,

  // registered enable for the timer and the readout
  output logic            enabled,

  // toward the partitions, registered again next to each
  output logic [3:0][2:0] rx_sel,
  output logic            rx_a_men,
  output logic            rx_a_wen,
  output logic            rx_a_ren,
  output logic [8:0]      rx_a_addr,
  output logic            rx_b_men,
  output logic            rx_b_ren,
  output logic [8:0]      rx_b_addr,
  output logic [31:0]     rx_din,

  // toward the log
  output logic            log_en_early,
  output logic            log_en,
  output logic            log_men,
  output logic            log_wen,
  output logic            log_ren,
  output logic [7:0]      log_addr,
  output logic [31:0]     log_din,

  // return bus halves
  input  logic [63:0]     west_data,
  input  logic            west_valid,
  input  logic [63:0]     east_data,
  input  logic            east_valid,
  input  logic            log_valid,
  output logic [63:0]     ret_data,
  output logic            ret_valid
);

  // The log sits one stage from this port and answers in 2 cycles, so
  // its requests wait 3 stages to meet the partitions' 8-cycle latency.
  localparam int LOG_STAGES = 3;
  localparam logic [4:0] LOG_SELECT = 5'd24;
  localparam int RX_MACROS = 6;

  logic [4:0]  sel_q;
  logic        a_men_q;
  logic        a_wen_q;
  logic        a_ren_q;
  logic [8:0]  a_addr_q;
  logic        b_men_q;
  logic        b_ren_q;
  logic [8:0]  b_addr_q;
  logic [31:0] din_q;
  logic        log_hit;
  logic        test_clk;
  logic        word_held;
  logic        return_clk;

  logic [LOG_STAGES-1:0] log_en_pipe;
  logic [LOG_STAGES-1:0] log_men_pipe;
  logic [LOG_STAGES-1:0] log_wen_pipe;
  logic [LOG_STAGES-1:0] log_ren_pipe;
  logic [7:0]            log_addr_pipe [LOG_STAGES];
  logic [31:0]           log_din_pipe [LOG_STAGES];

  // Clock the port group and the log's delay line only around a test
  // The gate stays open until the disable has passed the last log stage, and
  // during reset so that the registers without a reset hold a known word.
  prd_icg u_test_gate (
    .clk     (clk),
    .en      (mbist_en || enabled || (log_en_pipe != '0) || !rst_n),
    .test_en (scan_en),
    .gclk    (test_clk)
  );

  // Register the port group at the pins
  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled <= 1'b0;
      sel_q <= 5'h1F;
      a_men_q <= 1'b0;
      a_wen_q <= 1'b0;
      a_ren_q <= 1'b0;
      b_men_q <= 1'b0;
      b_ren_q <= 1'b0;
    end else begin
      enabled <= mbist_en;
      sel_q <= mbist_sel;
      a_men_q <= mbist_a_men;
      a_wen_q <= mbist_a_wen;
      a_ren_q <= mbist_a_ren;
      b_men_q <= mbist_b_men;
      b_ren_q <= mbist_b_ren;
    end
  end

  always_ff @(posedge test_clk) begin
    a_addr_q <= mbist_a_addr;
    b_addr_q <= mbist_b_addr;
    din_q <= mbist_din;
  end

  // Decode the macro select into each partition's select, 7 for none
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      rx_sel[n] = 3'd7;
      for (int m = 0; m < RX_MACROS; m++) begin
        if (sel_q == 5'(RX_MACROS * n + m)) begin
          rx_sel[n] = 3'(m);
        end
      end
    end
  end

  assign rx_a_men = a_men_q;
  assign rx_a_wen = a_wen_q;
  assign rx_a_ren = a_ren_q;
  assign rx_a_addr = a_addr_q;
  assign rx_b_men = b_men_q;
  assign rx_b_ren = b_ren_q;
  assign rx_b_addr = b_addr_q;
  assign rx_din = din_q;

  // Delay the log's port A requests
  assign log_hit = (sel_q == LOG_SELECT);

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      log_en_pipe <= '0;
      log_men_pipe <= '0;
      log_wen_pipe <= '0;
      log_ren_pipe <= '0;
    end else begin
      log_en_pipe <= {log_en_pipe[LOG_STAGES-2:0], enabled};
      log_men_pipe <= {log_men_pipe[LOG_STAGES-2:0], a_men_q && log_hit};
      log_wen_pipe <= {log_wen_pipe[LOG_STAGES-2:0], a_wen_q};
      log_ren_pipe <= {log_ren_pipe[LOG_STAGES-2:0], a_ren_q};
    end
  end

  always_ff @(posedge test_clk) begin
    log_addr_pipe[0] <= a_addr_q[7:0];
    log_din_pipe[0] <= din_q;
    for (int s = 1; s < LOG_STAGES; s++) begin
      log_addr_pipe[s] <= log_addr_pipe[s - 1];
      log_din_pipe[s] <= log_din_pipe[s - 1];
    end
  end

  assign log_en_early = log_en_pipe[LOG_STAGES-2];
  assign log_en = log_en_pipe[LOG_STAGES-1];
  assign log_men = log_men_pipe[LOG_STAGES-1];
  assign log_wen = log_wen_pipe[LOG_STAGES-1];
  assign log_ren = log_ren_pipe[LOG_STAGES-1];
  assign log_addr = log_addr_pipe[LOG_STAGES-1];
  assign log_din = log_din_pipe[LOG_STAGES-1];

  // Clock the return register while a word arrives and once after it, and
  // in reset
  // Every source holds its word at 0 between reads, so the register only has
  // to load in a cycle with a word and in the cycle that clears it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_held <= 1'b0;
    end else begin
      word_held <= west_valid || east_valid || log_valid;
    end
  end

  prd_icg u_return_gate (
    .clk     (clk),
    .en      (west_valid || east_valid || log_valid || word_held || !rst_n),
    .test_en (scan_en),
    .gclk    (return_clk)
  );

  // Merge the two halves of the return bus
  always_ff @(posedge return_clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_data <= '0;
      ret_valid <= 1'b0;
    end else begin
      ret_data <= west_data | east_data;
      ret_valid <= west_valid || east_valid;
    end
  end

  assign mbist_dout = ret_data;

endmodule
