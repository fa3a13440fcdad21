// Partition port registers

module prd_rx_port #(
  // register the return bus here when the partition answers in 4 cycles
  parameter bit RETURN_CAPTURE = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        raw_rst_n,
  input  logic        rx_rst_stage,

  // from the top's units
  input  logic        sch_win_in,
  input  logic        sch_prof_in,
  input  logic        sch_first_in,
  input  logic        sch_clr_in,
  input  logic        tmpl_we_in,
  input  logic [4:0]  tmpl_idx_in,
  input  logic [4:0]  tmpl_tap_in,
  input  logic [16:0] dly_delay_in,
  input  logic        dly_valid_in,
  input  logic        rd_en_in,
  input  logic [8:0]  rd_addr_in,
  input  logic        mbist_en_in,
  input  logic [2:0]  mbist_sel_in,
  input  logic        mbist_a_men_in,
  input  logic        mbist_a_wen_in,
  input  logic        mbist_a_ren_in,
  input  logic [8:0]  mbist_a_addr_in,
  input  logic        mbist_b_men_in,
  input  logic        mbist_b_ren_in,
  input  logic [8:0]  mbist_b_addr_in,
  input  logic [31:0] mbist_din_in,

  // to the partition pins
  output logic        rx_rst_n,
  output logic        sch_win,
  output logic        sch_prof,
  output logic        sch_first,
  output logic        sch_clr,
  output logic        tmpl_we,
  output logic [4:0]  tmpl_idx,
  output logic [4:0]  tmpl_tap,
  output logic [16:0] dly_delay,
  output logic        dly_valid,
  output logic        rd_en,
  output logic [8:0]  rd_addr,
  output logic        mbist_en,
  output logic [2:0]  mbist_sel,
  output logic        mbist_a_men,
  output logic        mbist_a_wen,
  output logic        mbist_a_ren,
  output logic [8:0]  mbist_a_addr,
  output logic        mbist_b_men,
  output logic        mbist_b_ren,
  output logic [8:0]  mbist_b_addr,
  output logic [31:0] mbist_din,

  // from the partition pins
  input  logic [15:0] est_delay,
  input  logic        est_valid,
  input  logic        est_flag,
  input  logic        gap,
  input  logic [63:0] ret_data,
  input  logic        ret_valid,

  // captured toward the top's units
  output logic [15:0] est_delay_q,
  output logic        est_valid_q,
  output logic        est_flag_q,
  output logic        gap_q,

  // return bus of this half
  input  logic [63:0] chain_data,
  input  logic        chain_valid,
  output logic [63:0] chain_data_out,
  output logic        chain_valid_out
);

  logic        rst_stage;
  logic        data_clk;
  logic        test_clk;
  logic [63:0] ret_data_q;
  logic        ret_valid_q;

  // Hold the partition in reset through the last stage of the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_stage <= 1'b0;
    end else begin
      rst_stage <= rx_rst_stage;
    end
  end

  assign rx_rst_n = test_mode ? raw_rst_n : rst_stage;

  // Drive the control inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sch_win <= 1'b0;
      sch_prof <= 1'b0;
      sch_first <= 1'b0;
      sch_clr <= 1'b0;
      tmpl_we <= 1'b0;
      dly_valid <= 1'b0;
      rd_en <= 1'b0;
      mbist_en <= 1'b0;
    end else begin
      sch_win <= sch_win_in;
      sch_prof <= sch_prof_in;
      sch_first <= sch_first_in;
      sch_clr <= sch_clr_in;
      tmpl_we <= tmpl_we_in;
      dly_valid <= dly_valid_in;
      rd_en <= rd_en_in;
      mbist_en <= mbist_en_in;
    end
  end

  // Clock the data inputs and the estimate only when one of them is taken
  // The partition reads each data input only beside its strobe, and its
  // estimate changes only with est_valid. The gate also opens during reset,
  // so that the pins carry a known word after it.
  prd_icg u_data_gate (
    .clk     (clk),
    .en      (tmpl_we_in || dly_valid_in || rd_en_in || est_valid || !rst_n),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    tmpl_idx <= tmpl_idx_in;
    tmpl_tap <= tmpl_tap_in;
    dly_delay <= dly_delay_in;
    rd_addr <= rd_addr_in;
  end

  // Capture the estimate
  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      est_flag_q <= 1'b0;
      est_delay_q <= '0;
    end else begin
      est_flag_q <= est_flag;
      est_delay_q <= est_delay;
    end
  end

  // Capture the estimate strobe and the gap flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_valid_q <= 1'b0;
      gap_q <= 1'b0;
    end else begin
      est_valid_q <= est_valid;
      gap_q <= gap;
    end
  end

  // Clock the memory test inputs only while the test port is enabled
  // The partition takes them only while its registered mbist_en is high.
  prd_icg u_test_gate (
    .clk     (clk),
    .en      (mbist_en_in || !rst_n),
    .test_en (scan_en),
    .gclk    (test_clk)
  );

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_sel <= 3'd7;
      mbist_a_men <= 1'b0;
      mbist_a_wen <= 1'b0;
      mbist_a_ren <= 1'b0;
      mbist_b_men <= 1'b0;
      mbist_b_ren <= 1'b0;
    end else begin
      mbist_sel <= mbist_sel_in;
      mbist_a_men <= mbist_a_men_in;
      mbist_a_wen <= mbist_a_wen_in;
      mbist_a_ren <= mbist_a_ren_in;
      mbist_b_men <= mbist_b_men_in;
      mbist_b_ren <= mbist_b_ren_in;
    end
  end

  always_ff @(posedge test_clk) begin
    mbist_a_addr <= mbist_a_addr_in;
    mbist_b_addr <= mbist_b_addr_in;
    mbist_din <= mbist_din_in;
  end

  // Take the return bus, which the partition holds at zero when silent
  if (RETURN_CAPTURE) begin : g_capture
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ret_data_q <= '0;
        ret_valid_q <= 1'b0;
      end else begin
        ret_data_q <= ret_data;
        ret_valid_q <= ret_valid;
      end
    end
  end else begin : g_direct
    assign ret_data_q = ret_data;
    assign ret_valid_q = ret_valid;
  end

  // Merge this partition's word into the return bus
  assign chain_data_out = chain_data | ret_data_q;
  assign chain_valid_out = chain_valid || ret_valid_q;

endmodule
